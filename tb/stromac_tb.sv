// ===========================================================================
// stromac_tb.sv  Self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module stromac_tb;

    import stromac_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    real    period_ns      = 10.0;
    real    ring_period_ns = 40.0;
    real    ring_phase_ns  = 13.7;
    real    ring_align_ns  = -1.0;

    // four ring_clk periods, the shortest reset allowed
    localparam real MIN_RESET_NS = 160.0;
    logic   clk            = 1'b0;
    logic   ring_clk       = 1'b0;
    logic   rst_n          = 1'b1;
    logic   ring_rst_n     = 1'b1;
    bit     core_in_reset  = 1'b0;
    bit     ring_in_reset  = 1'b0;
    int     core_resets    = 0;

    string     test_name = "workload";
    int        seed_value = 1;
    bit [63:0] seed;
    bit [63:0] rng;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic         cmd_valid;
    logic [95:0]  cmd_data;
    logic         cmd_ready;
    logic         cpl_valid;
    logic [31:0]  cpl_data;
    logic         cpl_ready;
    logic         host_tvalid;
    logic [127:0] host_tdata;
    logic         host_tlast;
    logic [7:0]   host_tid;
    logic         host_tready;
    logic         drd_tvalid;
    logic [127:0] drd_tdata;
    logic         drd_tlast;
    logic [7:0]   drd_tid;
    logic [1:0]   drd_tuser;
    logic         drd_tready;
    logic         dwr_tvalid;
    logic [127:0] dwr_tdata;
    logic         dwr_tlast;
    logic [7:0]   dwr_tid;
    logic [1:0]   dwr_tuser;
    logic         dwr_tready;
    logic         ring_si;
    logic         ring_capture;
    logic         ring_shift;
    logic         ring_update;
    logic         ring_so;
    logic         test_mode = 1'b0;
    logic         scan_en   = 1'b0;
    logic [15:0]  scan_in   = 16'h0000;
    logic [15:0]  scan_out;

    // ------------------------------------------------------------------------
    // Design and bench components
    // ------------------------------------------------------------------------

    stromac dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .cmd_valid    (cmd_valid),
        .cmd_data     (cmd_data),
        .cmd_ready    (cmd_ready),
        .cpl_valid    (cpl_valid),
        .cpl_data     (cpl_data),
        .cpl_ready    (cpl_ready),
        .host_tvalid  (host_tvalid),
        .host_tdata   (host_tdata),
        .host_tlast   (host_tlast),
        .host_tid     (host_tid),
        .host_tready  (host_tready),
        .drd_tvalid   (drd_tvalid),
        .drd_tdata    (drd_tdata),
        .drd_tlast    (drd_tlast),
        .drd_tid      (drd_tid),
        .drd_tuser    (drd_tuser),
        .drd_tready   (drd_tready),
        .dwr_tvalid   (dwr_tvalid),
        .dwr_tdata    (dwr_tdata),
        .dwr_tlast    (dwr_tlast),
        .dwr_tid      (dwr_tid),
        .dwr_tuser    (dwr_tuser),
        .dwr_tready   (dwr_tready),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .ring_si      (ring_si),
        .ring_capture (ring_capture),
        .ring_shift   (ring_shift),
        .ring_update  (ring_update),
        .ring_so      (ring_so),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    stromac_cmd_driver u_cmd (
        .clk       (clk),
        .rst_n     (rst_n),
        .seed      (seed),
        .cmd_valid (cmd_valid),
        .cmd_data  (cmd_data),
        .cmd_ready (cmd_ready),
        .cpl_valid (cpl_valid),
        .cpl_data  (cpl_data),
        .cpl_ready (cpl_ready),
        .test_mode (test_mode),
        .scan_en   (scan_en)
    );

    stromac_cpl_monitor u_cpl (
        .clk       (clk),
        .rst_n     (rst_n),
        .seed      (seed),
        .cpl_valid (cpl_valid),
        .cpl_data  (cpl_data),
        .cpl_ready (cpl_ready)
    );

    stromac_host_dma u_host (
        .clk         (clk),
        .rst_n       (rst_n),
        .seed        (seed),
        .host_tvalid (host_tvalid),
        .host_tdata  (host_tdata),
        .host_tlast  (host_tlast),
        .host_tid    (host_tid),
        .host_tready (host_tready)
    );

    stromac_drive_model u_drive (
        .clk        (clk),
        .rst_n      (rst_n),
        .seed       (seed),
        .drd_tvalid (drd_tvalid),
        .drd_tdata  (drd_tdata),
        .drd_tlast  (drd_tlast),
        .drd_tid    (drd_tid),
        .drd_tuser  (drd_tuser),
        .drd_tready (drd_tready),
        .dwr_tvalid (dwr_tvalid),
        .dwr_tdata  (dwr_tdata),
        .dwr_tlast  (dwr_tlast),
        .dwr_tid    (dwr_tid),
        .dwr_tuser  (dwr_tuser),
        .dwr_tready (dwr_tready)
    );

    stromac_ring_driver u_ring (
        .ring_clk     (ring_clk),
        .ring_si      (ring_si),
        .ring_capture (ring_capture),
        .ring_shift   (ring_shift),
        .ring_update  (ring_update),
        .ring_so      (ring_so)
    );

    // ------------------------------------------------------------------------
    // Set-up
    // ------------------------------------------------------------------------

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed_value));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("max_errors=%d", max_errors));
        seed = mix64(64'(seed_value));
        rng  = mix64(seed ^ 64'h746F70);
        init_state(seed);

        // The ring clock keeps its 25 MHz period, at a phase drawn from the
        // seed that never meets a core clock edge.
        ring_phase_ns = 1.3 + real'(below(rng, 7)) * 1.1;
    end

    // The core clock counts its edges just before it rises, so that every
    // process reads the number of the edge it runs at. A rising edge in the
    // time step that clk_late_ps names waits until the flops of the ring_clk
    // edge in that step have taken their values, as a core register does
    // whose input changes in its hold time.
    longint clk_late_ps = -1;
    bit     ring_ticked = 1'b0;

    always @(posedge ring_clk) begin
        ring_ticked <= !ring_ticked;
    end

    initial begin
        #0.2;
        forever begin
            #(period_ns / 2.0);
            cycle++;
            if (now_ps() == clk_late_ps) begin
                @(ring_ticked);
            end
            clk = 1'b1;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    // The time in picoseconds. Verilator rounds $realtime to the time unit
    // inside a product, so it is read into a variable first.
    function automatic longint now_ps();
        real now;
        now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    // Time from now to the first rising edge of ring_clk, at least half a
    // ring period away, that lies the given offset after a rising edge of
    // clk. It is worked out in picoseconds, so that an offset of zero puts
    // both edges in one time step.
    function automatic real ring_gap(real offset_ns);
        longint start_ps;
        longint period_ps;
        longint base_ps;
        longint earliest_ps;
        longint edges;
        start_ps    = now_ps();
        period_ps   = longint'(period_ns * 1000.0);
        base_ps     = 200 + period_ps / 2 + longint'(offset_ns * 1000.0);
        earliest_ps = start_ps + longint'(ring_period_ns * 500.0);
        edges       = (earliest_ps - base_ps + period_ps - 1) / period_ps;
        return real'(base_ps + edges * period_ps - start_ps) / 1000.0;
    endfunction

    // A test may set another period, and move the next rising edge to an
    // offset after a rising edge of clk (ring_align_ns).
    initial begin
        #0.2;
        #(ring_phase_ns);
        forever begin
            ring_clk = 1'b1;
            #(ring_period_ns / 2.0);
            ring_clk = 1'b0;
            if (ring_align_ns >= 0.0) begin
                #(ring_gap(ring_align_ns));
                ring_align_ns = -1.0;
            end else begin
                #(ring_period_ns / 2.0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reset windows
    // ------------------------------------------------------------------------

    function automatic void check_core_quiet(string when);
        if (cmd_ready !== 1'b0 || host_tready !== 1'b0 || drd_tready !== 1'b0 ||
            cpl_valid !== 1'b0 || dwr_tvalid !== 1'b0) begin
            fail($sformatf("%s: cmd_ready %b host_tready %b drd_tready %b cpl_valid %b dwr_tvalid %b",
                           when, cmd_ready, host_tready, drd_tready, cpl_valid, dwr_tvalid));
        end
    endfunction

    always @(posedge clk) begin
        if (core_in_reset) begin
            check_core_quiet("during core reset");
        end
    end

`ifdef SRAM_SELECT_CHECK
    // No SRAM port may be selected at a clk edge of the core reset, or the
    // macro takes a write or read of a pipeline that the reset cut. Only the
    // simulator's own runs define this, because the sign-off runs take the
    // design flattened and bar the bench from names inside it.
    int parity_write_resets = 0;

`define SRAM_SELECTS(pin) \
        {dut.u_buffer_manager.u_sram_s0.u_macro.pin, dut.u_buffer_manager.u_sram_s1.u_macro.pin, \
         dut.u_buffer_manager.u_sram_s2.u_macro.pin, dut.u_buffer_manager.u_sram_s3.u_macro.pin, \
         dut.u_buffer_manager.u_sram_d0.u_macro.pin, dut.u_buffer_manager.u_sram_d1.u_macro.pin, \
         dut.u_buffer_manager.u_sram_d2.u_macro.pin, dut.u_buffer_manager.u_sram_d3.u_macro.pin, \
         dut.u_buffer_manager.u_sram_p0.u_macro.pin, dut.u_buffer_manager.u_sram_p1.u_macro.pin, \
         dut.u_buffer_manager.u_sram_p2.u_macro.pin, dut.u_buffer_manager.u_sram_p3.u_macro.pin}

    function automatic logic [11:0] write_selects();
        return `SRAM_SELECTS(csb0);
    endfunction

    function automatic logic [11:0] read_selects();
        return `SRAM_SELECTS(csb1);
    endfunction

    always @(posedge clk) begin
        if (core_in_reset && (write_selects() !== 12'hFFF || read_selects() !== 12'hFFF)) begin
            fail($sformatf("SRAM selected during core reset: csb0 %b csb1 %b (s0 to p3)",
                           write_selects(), read_selects()));
        end
    end
`endif

    // No neighbour may offer a command or beat while rst_n is low, nor
    // hold one across its rise, or it would be taken for a new entry.
    function automatic void check_neighbours_quiet(string when);
        if (cmd_valid !== 1'b0 || host_tvalid !== 1'b0 || drd_tvalid !== 1'b0) begin
            fail($sformatf("%s: cmd_valid %b host_tvalid %b drd_tvalid %b",
                           when, cmd_valid, host_tvalid, drd_tvalid));
        end
    endfunction

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            check_neighbours_quiet("a neighbour offers while rst_n is low");
        end
    end

    always @(posedge rst_n) begin
        check_neighbours_quiet("a neighbour offers as rst_n rises");
    end

    always @(negedge ring_clk) begin
        if (ring_in_reset && ring_so !== 1'b0) begin
            fail("ring_so is not low during ring reset");
        end
    end

    // The core reset ends on the second clk edge after rst_n rises;
    // cmd_ready must stay low for one more cycle and rise in the next.
    task automatic core_reset_body(input real length_ns);
`ifdef SRAM_SELECT_CHECK
        if (dut.u_buffer_manager.u_sram_p3.u_macro.csb0 === 1'b0) begin
            parity_write_resets++;
        end
`endif
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        core_resets++;
        core_flush();
        #0.5;
        check_core_quiet("just after rst_n fell");
        #(length_ns - 0.5);
        rst_n = 1'b1;
        core_armed = 1'b1;
        @(posedge clk);
        @(posedge clk);
        @(negedge clk);
        core_in_reset = 1'b0;
        if (cmd_ready !== 1'b0) begin
            fail("cmd_ready is high in the first cycle after the core reset");
        end
        @(negedge clk);
        if (cmd_ready !== 1'b1) begin
            fail("cmd_ready did not rise in the second cycle after the core reset");
        end
    endtask

    // Returns just after the edge that ends the ring reset, so that a
    // control set now acts in the first cycle after it.
    task automatic ring_reset_body(input real length_ns);
        ring_rst_n = 1'b0;
        ring_in_reset = 1'b1;
        #(length_ns);
        ring_rst_n = 1'b1;
        ring_armed = 1'b1;
        @(posedge ring_clk);
        @(negedge ring_clk);
        if (ring_so !== 1'b0) begin
            fail("ring_so is not low in the last cycle of the ring reset");
        end
        @(posedge ring_clk);
        ring_in_reset = 1'b0;
        #1.0;
    endtask

    // Resets are served by one process for each domain, so that each body
    // exists once however many tests call it.
    int  core_requests = 0;
    int  core_served   = 0;
    real core_length   = 0.0;
    int  ring_requests = 0;
    int  ring_served   = 0;
    real ring_length   = 0.0;

    initial begin
        forever begin
            wait (core_requests != core_served);
            core_reset_body(core_length);
            core_served++;
        end
    end

    initial begin
        forever begin
            wait (ring_requests != ring_served);
            ring_reset_body(ring_length);
            ring_served++;
        end
    end

    task automatic core_reset(input real length_ns);
        core_length = length_ns;
        core_requests++;
        wait (core_served == core_requests);
    endtask

    task automatic ring_reset(input real length_ns);
        ring_length = length_ns;
        ring_requests++;
        wait (ring_served == ring_requests);
    endtask

    task automatic both_reset(input real length_ns);
        fork
            core_reset(length_ns);
            ring_reset(length_ns);
        join
    endtask

    // ------------------------------------------------------------------------
    // Invariants and watchdogs
    // ------------------------------------------------------------------------

    longint last_progress = 0;
    longint run_limit     = 400000;
    int     stall_limit   = 6000;

    always @(negedge clk) begin
        if (n_verdict_wait > 4) begin
            fail($sformatf("%0d accepted commands wait for their verdict, the queue has four places", n_verdict_wait));
        end
        if (n_held > int'(entries)) begin
            fail($sformatf("%0d commands held in a table of %0d entries", n_held, entries));
        end
        if (errors > max_errors) begin
            finish_run();
        end
    end

    always @(posedge clk) begin
        if ((cmd_valid && cmd_ready) || (cpl_valid && cpl_ready) || (host_tvalid && host_tready) ||
            (drd_tvalid && drd_tready) || (dwr_tvalid && dwr_tready) || outstanding() == 0 ||
            host_pause || drd_pause || cpl_hold || dwr_hold_last || core_in_reset) begin
            last_progress = cycle;
        end
        if (cycle - last_progress > stall_limit) begin
            fail($sformatf("no transfer on any port for %0d cycles with %0d commands outstanding",
                           stall_limit, outstanding()));
            finish_run();
        end
        if (cycle > run_limit) begin
            fail($sformatf("watchdog: the run passed %0d cycles", run_limit));
            finish_run();
        end
    end

    task automatic finish_run();
        $display("summary: test %s seed %0d, %0d accepted, %0d rejected, %0d done (%0d with error status), %0d lost to resets",
                 test_name, seed_value, total_accepted, total_rejected, total_done, total_faulty, total_lost);
        $display("summary: %0d drive write beats, %0d checked exactly; %0d verdict latencies checked (max %0d), %0d under contention; %0d ring accesses",
                 total_beats_out, total_beats_exact, latency_checked, latency_max, latency_excused, ring_accesses);
        $display("summary: %0d cycles of clk", cycle);
        $display("summary: ready checked in %0d cycles of %0d host transfers and %0d cycles of %0d drive read sectors without error",
                 ready_checked[0], ready_transfers[0], ready_checked[1], ready_transfers[1]);
        $display("summary: cmd_ready checked against the intake credits in %0d cycles, %0d without verdict credits and %0d without entry credits",
                 u_cmd.ready_checked, u_cmd.verdict_lows, u_cmd.entry_lows);
        if (u_cmd.ready_checked == 0) begin
            fail("cmd_ready was never checked against the intake credits");
        end
`ifdef SRAM_SELECT_CHECK
        $display("summary: %0d of %0d core resets fell while u_sram_p3 was written", parity_write_resets, core_resets);
`endif
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL  %0d errors", errors);
            $error("the testbench found %0d errors", errors);
        end
        $finish(0);
    endtask

    // ------------------------------------------------------------------------
    // Commands and waits
    // ------------------------------------------------------------------------

    int unsigned key_counter = 0;
    bit [39:0]   sector_pool [0:15];
    bit [31:0]   row_pool    [0:15];

    function automatic bit [39:0] fresh_sector();
        bit [23:0] upper;
        upper = 24'(draw(rng));
        key_counter++;
        return {upper, 16'(key_counter)};
    endfunction

    function automatic bit [31:0] fresh_row();
        bit [15:0] upper;
        upper = 16'(draw(rng));
        key_counter++;
        return {upper, 16'(key_counter)};
    endfunction

    function automatic void fill_pools();
        for (int i = 0; i < 16; i++) begin
            sector_pool[i] = {24'(draw(rng)), 16'hF000 + 16'(i)};
            row_pool[i]    = {16'(draw(rng)), 16'hF000 + 16'(i)};
        end
    endfunction

    function automatic void draw_range(output int first, output int count, input bit single);
        first = below(rng, 8);
        count = single ? 0 : below(rng, 8 - first);
    endfunction

    function automatic int plain_command(bit [39:0] sector, bit [31:0] row, bit single);
        int first;
        int count;
        draw_range(first, count, single);
        return new_command(first, count, 0, 0, sector, row);
    endfunction

    // One of the reject cases, drawn at random.
    function automatic int rejected_command(bit [39:0] sector, bit [31:0] row);
        int first;
        int count;
        draw_range(first, count, 1'b0);
        case (below(rng, 5))
            0: return new_command(first, count, 1, 0, sector, row);
            1: return new_command(first, count, 2 + below(rng, 2), below(rng, 256), sector, row);
            2: return new_command(first, count, 0, 1 + below(rng, 255), sector, row);
            3: return new_command(1 + below(rng, 7), 7, 0, 0, sector, row);
            default: return new_command(7, 1 + below(rng, 7), 0, below(rng, 2) * 3, sector, row);
        endcase
    endfunction

    function automatic fault_t draw_fault(int stream, int length);
        fault_t fault;
        int choice;
        choice = below(rng, stream == 0 ? 3 : 4);
        fault.beat  = 1 + below(rng, length - 2);
        fault.value = 0;
        case (choice)
            0: begin
                fault.kind  = FAULT_TID;
                fault.value = OTHER_ENTRY;
            end
            1: begin
                fault.kind = FAULT_EARLY_LAST;
                fault.beat = below(rng, length - 1);
            end
            2: begin
                fault.kind  = FAULT_NO_LAST;
                fault.value = 1 + below(rng, 3);
            end
            default: begin
                fault.kind  = FAULT_TUSER;
                fault.value = stream == 1 ? 2 + below(rng, 2) : (below(rng, 2) == 0 ? 0 : 2 + below(rng, 2));
            end
        endcase
        return fault;
    endfunction

    // A random command from the pools. A wrong TID or TUSER falls inside
    // the sector, since on a first beat it would be matched against other
    // entries' sectors. Faulty commands take fresh keys.
    function automatic int random_command(int sector_pool_size, int row_pool_size,
                                          int reject_pct, int fault_pct, bit single);
        bit [39:0] sector;
        bit [31:0] row;
        int seq;
        bit faulty;
        faulty = chance(rng, fault_pct);
        sector = (sector_pool_size > 0 && !faulty) ? sector_pool[below(rng, sector_pool_size)] : fresh_sector();
        row    = (row_pool_size > 0 && !faulty) ? row_pool[below(rng, row_pool_size)] : fresh_row();
        if (chance(rng, reject_pct)) begin
            return rejected_command(sector, row);
        end
        seq = plain_command(sector, row, single);
        if (faulty) begin
            case (below(rng, 4))
                0: host_fault[seq] = draw_fault(0, host_beats(seq));
                1: data_fault[seq] = draw_fault(1, 256);
                2: parity_fault[seq] = draw_fault(2, 256);
                default: begin
                    host_fault[seq]   = draw_fault(0, host_beats(seq));
                    parity_fault[seq] = draw_fault(2, 256);
                end
            endcase
        end
        return seq;
    endfunction

    task automatic wait_cycles(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
        end
    endtask

    task automatic wait_idle(input int limit);
        longint deadline;
        deadline = cycle + limit;
        while (outstanding() > 0) begin
            @(negedge clk);
            if (cycle > deadline) begin
                fail($sformatf("%0d commands still outstanding after %0d cycles", outstanding(), limit));
                finish_run();
            end
        end
        wait_cycles(4);
    endtask

    task automatic clear_knobs();
        cmd_gap_pct     = 0;
        host_gap_pct    = 0;
        drd_gap_pct     = 0;
        dwr_stall_pct   = 0;
        cpl_stall_pct   = 0;
        cpl_hold        = 1'b0;
        host_pause      = 1'b0;
        drd_pause       = 1'b0;
        copy_hold       = 1'b0;
        dwr_hold_last   = 1'b0;
        write_delay_min = 0;
        write_delay_max = 0;
    endtask

    // ------------------------------------------------------------------------
    // Ring accesses
    // ------------------------------------------------------------------------

    task automatic ring_call(input int code, input int cycles, input bit write, input bit [7:0] address,
                             input bit [31:0] data, input int polls, input logic [40:0] frame,
                             input string what);
        u_ring.post(code, cycles, write, address, data, polls, frame, what);
        wait (u_ring.done_count == u_ring.request_count);
    endtask

    task automatic ring_wait_edge();
        ring_call(u_ring.OP_SYNC, 0, 1'b0, 8'h00, 32'h0, 0, 41'h0, "");
    endtask

    task automatic ring_idle(input int cycles);
        ring_call(u_ring.OP_IDLE, cycles, 1'b0, 8'h00, 32'h0, 0, 41'h0, "");
    endtask

    task automatic ring_frame(input logic [40:0] frame_in, output logic [40:0] frame_out);
        ring_call(u_ring.OP_SHIFT, 0, 1'b0, 8'h00, 32'h0, 0, frame_in, "");
        frame_out = u_ring.out_frame;
    endtask

    task automatic ring_pulse_update();
        ring_call(u_ring.OP_UPDATE, 0, 1'b0, 8'h00, 32'h0, 0, 41'h0, "");
    endtask

    task automatic ring_pulse_capture();
        ring_call(u_ring.OP_CAPTURE, 0, 1'b0, 8'h00, 32'h0, 0, 41'h0, "");
    endtask

    task automatic ring_result(input logic [40:0] next_request, output bit [1:0] status,
                               output bit [31:0] data, input string what);
        ring_call(u_ring.OP_RESULT, 0, 1'b0, 8'h00, 32'h0, 0, next_request, what);
        status = u_ring.out_status;
        data   = u_ring.out_data;
    endtask

    task automatic ring_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                               input int spacing, input int polls,
                               output bit [1:0] status, output bit [31:0] read_data);
        ring_call(u_ring.OP_ACCESS, spacing, write, address, data, polls, 41'h0, "");
        status    = u_ring.out_status;
        read_data = u_ring.out_data;
    endtask

    task automatic ring_read(input bit [7:0] address, output bit [31:0] value);
        ring_call(u_ring.OP_READ, 0, 1'b0, address, 32'h0, 0, 41'h0, "");
        value = u_ring.out_data;
    endtask

    task automatic ring_write(input bit [7:0] address, input bit [31:0] value);
        ring_call(u_ring.OP_WRITE, 0, 1'b1, address, value, 0, 41'h0, "");
    endtask

    task automatic ring_expect(input bit [7:0] address, input bit [31:0] expected, input string name);
        ring_call(u_ring.OP_EXPECT, 0, 1'b0, address, expected, 0, 41'h0, name);
    endtask

    task automatic learn_entries();
        ring_call(u_ring.OP_LEARN, 0, 1'b0, 8'h00, 32'h0, 0, 41'h0, "");
    endtask

    task automatic check_counters();
        ring_call(u_ring.OP_COUNTS, 0, 1'b0, 8'h00, 32'h0, 0, 41'h0, "");
    endtask

    // ------------------------------------------------------------------------
    // Background traffic
    // ------------------------------------------------------------------------

    bit traffic_on     = 1'b0;
    int traffic_depth  = 6;
    int traffic_sectors = 6;
    int traffic_rows    = 4;
    int traffic_reject  = 5;
    int traffic_fault   = 0;

    task automatic traffic_loop();
        forever begin
            @(negedge clk);
            if (traffic_on && rst_n && outstanding() < traffic_depth) begin
                submit(random_command(traffic_sectors, traffic_rows, traffic_reject, traffic_fault, 1'b0));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Test: workload
    // ------------------------------------------------------------------------

    // Independent single-sector updates back to back with no back-pressure.
    task automatic test_workload();
        int count;
        real interval;
        count = 40;
        learn_entries();
        ring_write(REG_SCRATCH, 32'h5A5A_A5A5);
        ring_expect(REG_SCRATCH, 32'h5A5A_A5A5, "SCRATCH");
        done_edges.delete();
        for (int i = 0; i < count; i++) begin
            submit(plain_command(fresh_sector(), fresh_row(), 1'b1));
        end
        wait_idle(count * 700 + 2000);
        if (done_edges.size() != count) begin
            fail($sformatf("workload gave %0d done messages for %0d commands", done_edges.size(), count));
        end else begin
            interval = real'(done_edges[count - 1] - done_edges[0]) / real'(count - 1);
            $display("FIGURE update_interval_cycles %0.2f", interval);
            if (interval > 512.0) begin
                fail($sformatf("mean interval between done messages is %0.2f cycles, more than 512", interval));
            end
        end
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test: hazards
    // ------------------------------------------------------------------------

    // Sends the last beat of the first command d cycles after the
    // acceptance of a second one that shares a key, for d from -2 to 3.
    // The release takes effect one edge after that beat, so the second
    // command sees a hit from d = 1 on.
    task automatic release_sweep(input bit by_row, input int d);
        int first_seq;
        int second_seq;
        int submit_at;
        int release_at;
        int seen;
        bit expect_hit;
        bit [39:0] sector;
        bit [31:0] row;
        sector = fresh_sector();
        row    = fresh_row();
        first_seq = plain_command(sector, row, 1'b0);
        second_seq = by_row ? plain_command(fresh_sector(), row, 1'b0) : plain_command(sector, fresh_row(), 1'b0);
        dwr_hold_last = 1'b1;
        submit(first_seq);
        while (!(dwr_cur_seq == first_seq && dwr_cur_kind == 1 && dwr_cur_index == 255 && dwr_tvalid)) begin
            @(negedge clk);
        end
        submit_at  = 2;
        release_at = submit_at + 1 + d;
        for (int n = 0; n <= 8; n++) begin
            if (n == submit_at) begin
                submit(second_seq);
            end
            if (n == release_at) begin
                dwr_hold_last = 1'b0;
            end
            @(negedge clk);
        end
        wait_idle(4000);
        seen = int'(rel_edge[first_seq] - acc_edge[second_seq]);
        if (seen != d) begin
            fail($sformatf("release sweep meant the last beat %0d cycles after acceptance, got %0d", d, seen));
        end
        expect_hit = d >= 1;
        if ((by_row ? dut_row_hit[second_seq] : dut_sector_hit[second_seq]) != expect_hit) begin
            fail($sformatf("last beat %0d cycles after acceptance: %s hit %0d, expected %0d",
                           d, by_row ? "row" : "sector", by_row ? dut_row_hit[second_seq] : dut_sector_hit[second_seq],
                           expect_hit));
        end
    endtask

    task automatic test_hazards();
        bit [39:0] sector;
        bit [31:0] row;
        int seq;

        // back to back on one sector, then on one row
        sector = fresh_sector();
        submit(plain_command(sector, fresh_row(), 1'b0));
        submit(plain_command(sector, fresh_row(), 1'b0));
        row = fresh_row();
        submit(plain_command(fresh_sector(), row, 1'b0));
        submit(plain_command(fresh_sector(), row, 1'b0));
        wait_idle(6000);

        // chains on one sector, one row, and both
        sector = fresh_sector();
        for (int i = 0; i < 5; i++) begin
            submit(plain_command(sector, fresh_row(), 1'b0));
        end
        row = fresh_row();
        for (int i = 0; i < 5; i++) begin
            submit(plain_command(fresh_sector(), row, 1'b0));
        end
        wait_idle(12000);
        sector = fresh_sector();
        row = fresh_row();
        for (int i = 0; i < 4; i++) begin
            submit(plain_command(sector, row, 1'b0));
            submit(plain_command(fresh_sector(), row, 1'b1));
        end
        wait_idle(10000);

        // keys one bit away from a held key
        sector = fresh_sector();
        row = fresh_row();
        submit(plain_command(sector, row, 1'b1));
        for (int i = 0; i < 6; i++) begin
            bit [39:0] near_sector;
            bit [31:0] near_row;
            near_sector = sector ^ (40'd1 << below(rng, 40));
            near_row    = row ^ (32'd1 << below(rng, 32));
            submit(plain_command(near_sector, near_row, 1'b1));
        end
        wait_idle(6000);

        // release in each cycle around the lookup
        for (int d = -2; d <= 3; d++) begin
            release_sweep(1'b0, d);
            release_sweep(1'b1, d);
        end

        // small pools, random ranges and back-pressure
        fill_pools();
        cmd_gap_pct   = 20;
        cpl_stall_pct = 20;
        dwr_stall_pct = 10;
        host_gap_pct  = 10;
        drd_gap_pct   = 10;
        for (int i = 0; i < 32; i++) begin
            seq = random_command(3, 3, 0, 0, 1'b0);
            submit(seq);
        end
        wait_idle(32 * 1000);
        clear_knobs();
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test: ordering
    // ------------------------------------------------------------------------

    // The drive model delays its writes, so that a read that overtook a
    // write would see stale data.
    task automatic test_ordering();
        bit [39:0] sector;
        bit [31:0] row;
        write_delay_min = 100;
        write_delay_max = 600;

        // the case of two sub-sectors of one 4K sector back to back
        sector = fresh_sector();
        row = fresh_row();
        submit(new_command(0, 0, 0, 0, sector, row));
        submit(new_command(1, 0, 0, 0, sector, row));
        wait_idle(5000);

        // one row, then one sector, with independent work between
        row = fresh_row();
        for (int i = 0; i < 4; i++) begin
            submit(plain_command(fresh_sector(), row, 1'b0));
            submit(plain_command(fresh_sector(), fresh_row(), 1'b1));
        end
        sector = fresh_sector();
        for (int i = 0; i < 4; i++) begin
            submit(plain_command(sector, fresh_row(), 1'b0));
        end
        wait_idle(16000);

        // One stream far slower than the others, so that the merge waits
        // for host beats, for old sectors, and for the drive write stream.
        write_delay_min = 0;
        write_delay_max = 0;
        host_gap_pct = 85;
        for (int i = 0; i < 3; i++) begin
            submit(new_command(below(rng, 2), 6, 0, 0, fresh_sector(), fresh_row()));
        end
        wait_idle(3 * 3000);

        // the slow host stream from every first sub-sector to the last
        for (int first = 0; first < 8; first++) begin
            submit(new_command(first, 7 - first, 0, 0, fresh_sector(), fresh_row()));
        end
        wait_idle(8 * 3000);

        // Two updates of one sub-sector take both buffers, and all their old
        // sectors are in before the first host beat. The first one's host
        // beats come at full rate and the second one's slowly, so that the
        // second buffer's merge waits on the host stream from its first beat.
        for (int first = 0; first < 4; first++) begin
            int pair[2];
            longint deadline;
            host_pause = 1'b1;
            host_gap_pct = 0;
            for (int i = 0; i < 2; i++) begin
                pair[i] = new_command(first, 0, 0, 0, fresh_sector(), fresh_row());
                submit(pair[i]);
            end
            deadline = cycle + 3000;
            while (!(cmd_state[pair[1]] == STARTED && n_drd_pending == 0) && cycle < deadline) begin
                @(negedge clk);
            end
            if (cmd_state[pair[1]] != STARTED || n_drd_pending != 0) begin
                fail("two updates did not take both buffers with their old sectors in");
            end
            host_pause = 1'b0;
            while (n_host_pending > 1 && cycle < deadline + 3000) begin
                @(negedge clk);
            end
            host_gap_pct = 95;
            wait_idle(4000);
        end
        host_gap_pct = 0;
        drd_gap_pct = 75;
        for (int i = 0; i < 3; i++) begin
            submit(plain_command(fresh_sector(), fresh_row(), 1'b0));
        end
        wait_idle(3 * 3000);
        drd_gap_pct = 0;
        dwr_stall_pct = 70;
        for (int i = 0; i < 3; i++) begin
            submit(plain_command(fresh_sector(), fresh_row(), 1'b0));
        end
        wait_idle(3 * 3000);

        // pools with back-pressure on the drive write stream
        write_delay_min = 100;
        write_delay_max = 600;
        fill_pools();
        dwr_stall_pct = 20;
        cmd_gap_pct = 30;
        for (int i = 0; i < 14; i++) begin
            submit(random_command(2, 2, 0, 0, 1'b0));
        end
        wait_idle(14 * 1500);
        clear_knobs();
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test: full table
    // ------------------------------------------------------------------------

    // One round of the key march: spacers take the lowest entries, then
    // targets and probes as in the full-table test, and a core reset clears
    // the table without draining it. With invert set the targets take the
    // complements of the last round's keys, so that every key bit of an
    // entry is seen at both values.
    bit [39:0] march_sector [0:79];
    bit [31:0] march_row    [0:79];

    task automatic march_round(input int spacers, input int count, input bit invert);
        int targets[$];
        int seq;
        host_pause = 1'b1;
        for (int i = 0; i < spacers; i++) begin
            submit(plain_command(fresh_sector(), fresh_row(), 1'b1));
        end
        for (int i = 0; i < count; i++) begin
            if (!invert) begin
                march_sector[i] = fresh_sector();
                march_row[i]    = fresh_row();
            end
            seq = plain_command(invert ? ~march_sector[i] : march_sector[i],
                                invert ? ~march_row[i] : march_row[i], 1'b1);
            targets.push_back(seq);
            submit(seq);
        end
        for (int i = 0; i < count; i++) begin
            submit(plain_command(desc_sector(cmd_desc[targets[i]]), cmd_desc[targets[(i + 1) % count]][95:64], 1'b1));
        end
        while (cmd_q.size() > 0 || cmd_current >= 0 || n_verdict_wait > 0) begin
            @(negedge clk);
        end
        wait_cycles(4);
        #(1.3);
        core_reset(MIN_RESET_NS);
        host_pause = 1'b0;
    endtask

    // Eight commands are offered with the completion port held. Four
    // verdicts wait, then cmd_ready stays low.
    task automatic four_verdicts_wait(input string when);
        int accepted_before;
        int accepted;
        cpl_hold = 1'b1;
        accepted_before = int'(total_accepted);
        for (int i = 0; i < 8; i++) begin
            submit(plain_command(fresh_sector(), fresh_row(), 1'b1));
        end
        wait_cycles(80);
        accepted = int'(total_accepted) - accepted_before;
        if (accepted != 4) begin
            fail($sformatf("%0d commands accepted while the completion port was held%s, expected 4", accepted, when));
        end
        if (cmd_ready !== 1'b0) begin
            fail($sformatf("cmd_ready is %b with four verdicts waiting%s", cmd_ready, when));
        end
        cpl_hold = 1'b0;
        wait_idle(8 * 700 + 1000);
    endtask

    task automatic test_full();
        int accepted_before;
        int first_seq;
        int last_holder;
        int half;
        int probed;
        int missed;
        int targets[$];
        int probes[$];
        bit checked[int];
        bit [31:0] value;
        learn_entries();

        // key march over the lower three quarters of the table
        for (int spacers = 0; spacers + 2 * (int'(entries) / 4) <= int'(entries); spacers += int'(entries) / 4) begin
            march_round(spacers, int'(entries) / 4, 1'b0);
            march_round(spacers, int'(entries) / 4, 1'b1);
        end

        four_verdicts_wait("");

        // Fill the table with commands on every cycle while completions
        // stall: half of it with targets that have keys of their own, the
        // other half with probes, each probe taking the sector key of one
        // target and the row key of the next. Each hit then tests the key
        // storage of exactly one entry.
        half = int'(entries) / 2;
        first_seq = n_seq;
        cpl_stall_pct = 50;
        host_pause = 1'b1;
        for (int i = 0; i < half; i++) begin
            targets.push_back(plain_command(fresh_sector(), fresh_row(), 1'b1));
            submit(targets[i]);
            if (chance(rng, 10)) begin
                submit(rejected_command(fresh_sector(), fresh_row()));
            end
        end
        for (int i = 0; i < half; i++) begin
            probes.push_back(plain_command(desc_sector(cmd_desc[targets[i]]),
                                           cmd_desc[targets[(i + 1) % half]][95:64], 1'b1));
            submit(probes[i]);
        end
        for (int i = 0; i < 4; i++) begin
            submit(plain_command(fresh_sector(), fresh_row(), 1'b1));
            submit(rejected_command(fresh_sector(), fresh_row()));
        end
        begin
            longint deadline;
            deadline = cycle + 20 * entries + 2000;
            while (n_held < int'(entries) && cycle < deadline) begin
                @(negedge clk);
            end
        end
        if (n_held != int'(entries)) begin
            fail($sformatf("table filled to %0d of %0d entries", n_held, entries));
        end
        accepted_before = int'(total_accepted);
        wait_cycles(200);
        if (int'(total_accepted) != accepted_before) begin
            fail($sformatf("%0d commands accepted into a full table", int'(total_accepted) - accepted_before));
        end
        if (cmd_ready !== 1'b0) begin
            fail("cmd_ready is high with the table full");
        end
        ring_read(REG_IN_USE, value);
        if (value != entries) begin
            fail($sformatf("IN_USE reads %0d with the table full, expected %0d", value, entries));
        end

        // Each release admits one more command. Once both targets of a
        // probe are released, a second probe with the same keys hits only
        // the first probe's entry.
        host_pause = 1'b0;
        probed = 0;
        missed = 0;
        for (int i = 0; i < half; i++) begin
            checked[i] = 1'b0;
        end
        while (probed + missed < half) begin
            @(negedge clk);
            if (cmd_q.size() > 0 || cmd_current >= 0) begin
                continue;
            end
            for (int i = 0; i < half; i++) begin
                if (checked[i] || cmd_state[targets[i]] < RELEASED ||
                    cmd_state[targets[(i + 1) % half]] < RELEASED) begin
                    continue;
                end
                checked[i] = 1'b1;
                if (cmd_state[probes[i]] >= RELEASED) begin
                    missed++;
                end else begin
                    probed++;
                    submit(plain_command(desc_sector(cmd_desc[probes[i]]), cmd_desc[probes[i]][95:64], 1'b0));
                    break;
                end
            end
        end
        $display("full: %0d of %0d probe entries probed again, %0d released first", probed, half, missed);
        if (missed > half / 8) begin
            fail($sformatf("only %0d of %0d probe entries were probed again", probed, half));
        end
        wait_idle(int'(entries) * 2 * 560 + 4000);

        // the fill took the last entry, and the four verdicts wait again
        last_holder = -1;
        for (int t = first_seq; t < n_seq; t++) begin
            if (cmd_state[t] == DONE && cmd_entry[t] == int'(entries) - 1) begin
                last_holder = t;
            end
        end
        if (last_holder < 0) begin
            fail($sformatf("no command of the filled table took entry %0d", int'(entries) - 1));
        end
        four_verdicts_wait(" after a full table");

        // Each entry of a full table is released alone and given at once to
        // a command on the released entry's sector key, which must see no
        // hit, and on the row key of the next entry due on the drive write
        // stream, which must see a hit. Every index is then seen released,
        // and seen held while its sectors leave.
        targets.delete();
        host_pause = 1'b1;
        for (int i = 0; i < int'(entries); i++) begin
            targets.push_back(plain_command(fresh_sector(), fresh_row(), 1'b1));
            submit(targets[i]);
        end
        begin
            longint deadline;
            deadline = cycle + 20 * entries + 2000;
            while (n_held < int'(entries) && cycle < deadline) begin
                @(negedge clk);
            end
        end
        if (n_held != int'(entries)) begin
            fail($sformatf("table filled to %0d of %0d entries before the release probes", n_held, entries));
        end
        host_pause = 1'b0;
        checked.delete();
        probed = 0;
        while (probed < int'(entries)) begin
            @(negedge clk);
            foreach (targets[i]) begin
                if (!checked.exists(i) && cmd_state[targets[i]] >= RELEASED) begin
                    checked[i] = 1'b1;
                    probed++;
                    submit(plain_command(desc_sector(cmd_desc[targets[i]]),
                                         dwr_q.size() > 0 ? cmd_desc[dwr_q[0]][95:64] : fresh_row(), 1'b1));
                end
            end
        end

        // the probes are dropped by a core reset once their verdicts are in
        while (cmd_q.size() > 0 || cmd_current >= 0 || n_verdict_wait > 0) begin
            @(negedge clk);
        end
        wait_cycles(4);
        #(1.3);
        core_reset(MIN_RESET_NS);
        clear_knobs();
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test: stream errors
    // ------------------------------------------------------------------------

    // A beat of -1 is drawn: inside the sector for a wrong TID or TUSER,
    // anywhere before the last beat for an early TLAST.
    function automatic int faulty_command(int stream, int kind, int beat, int value);
        int seq;
        int first;
        int count;
        int length;
        fault_t fault;
        draw_range(first, count, 1'b0);
        seq = new_command(first, count, 0, 0, fresh_sector(), fresh_row());
        length = stream == 0 ? host_beats(seq) : 256;
        fault.kind  = kind;
        fault.beat  = beat;
        fault.value = value;
        if (beat < 0) begin
            fault.beat = kind == FAULT_EARLY_LAST ? below(rng, length - 1) : 1 + below(rng, length - 2);
        end
        case (stream)
            0: host_fault[seq] = fault;
            1: data_fault[seq] = fault;
            default: parity_fault[seq] = fault;
        endcase
        return seq;
    endfunction

    function automatic void check_drive(bit [39:0] sector, bit [31:0] row, string what);
        int wrong;
        wrong = 0;
        for (int b = 0; b < 256; b++) begin
            if (store_read(0, sector, b) !== golden_read(0, sector, b) ||
                store_read(1, row, b) !== golden_read(1, row, b)) begin
                wrong++;
            end
        end
        if (wrong != 0) begin
            fail($sformatf("%s: %0d beats of sector %h or row %h differ from the updates that passed",
                           what, wrong, sector, row));
        end
    endfunction

    // The stream rules must give the case's status, and so must the block.
    function automatic void expect_status(int seq, bit [3:0] status, string what);
        if (cmd_state[seq] != DONE) begin
            fail($sformatf("%s: seq %0d ended in state %0d", what, seq, cmd_state[seq]));
        end else if (expected_status(seq) != status) begin
            fail($sformatf("%s: seq %0d failed with flags %b, the case means %b", what, seq,
                           expected_status(seq), status));
        end else if (dut_status[seq] != status) begin
            fail($sformatf("%s: seq %0d done with status %b, the case means %b", what, seq,
                           dut_status[seq], status));
        end
    endfunction

    // Waits for the done messages of the given commands. Without them by
    // the deadline the case fails, and a core reset frees their rows for
    // the rest of the test.
    task automatic await_done(input int seqs[$], input int limit, input string what, output bit all_done);
        longint deadline;
        deadline = cycle + limit;
        all_done = 1'b0;
        while (!all_done && cycle < deadline) begin
            @(negedge clk);
            all_done = 1'b1;
            foreach (seqs[i]) begin
                if (cmd_state[seqs[i]] != DONE) begin
                    all_done = 1'b0;
                end
            end
        end
        if (!all_done) begin
            foreach (seqs[i]) begin
                if (cmd_state[seqs[i]] != DONE) begin
                    fail($sformatf("%s: seq %0d has no done message after %0d cycles (state %0d)",
                                   what, seqs[i], limit, cmd_state[seqs[i]]));
                end
            end
            #(1.3);
            core_reset(MIN_RESET_NS);
        end
    endtask

    // Each faulty command stands between clean ones, so that the other
    // buffer is in use on both sides of every error. The discard after an
    // error lasts through the next TLAST, so a sector without TLAST on its
    // last beat is followed by overrun beats that end with one, and a
    // first beat that matches no expected sector is dropped without
    // failing anything (interface, section 5.4).
    task automatic test_errors();
        int faulty[$];
        int seq;
        int a;
        int b;
        int c;
        bit [39:0] sector;
        bit [31:0] row;
        faulty.push_back(faulty_command(0, FAULT_TID, -1, OTHER_ENTRY));
        faulty.push_back(faulty_command(0, FAULT_STRAY, 0, 255));
        faulty.push_back(faulty_command(0, FAULT_EARLY_LAST, -1, 0));
        faulty.push_back(faulty_command(0, FAULT_EARLY_LAST, 0, 0));
        faulty.push_back(faulty_command(0, FAULT_NO_LAST, 0, 1));
        faulty.push_back(faulty_command(1, FAULT_TID, -1, OTHER_ENTRY));
        faulty.push_back(faulty_command(1, FAULT_TUSER, -1, 2));
        faulty.push_back(faulty_command(1, FAULT_TUSER, -1, 3));
        faulty.push_back(faulty_command(1, FAULT_TUSER, 0, 3));
        faulty.push_back(faulty_command(1, FAULT_TUSER, 0, 1));
        faulty.push_back(faulty_command(1, FAULT_EARLY_LAST, -1, 0));
        faulty.push_back(faulty_command(1, FAULT_NO_LAST, 0, 2));
        faulty.push_back(faulty_command(2, FAULT_TID, -1, OTHER_ENTRY));
        faulty.push_back(faulty_command(2, FAULT_TUSER, -1, 2));
        faulty.push_back(faulty_command(2, FAULT_TUSER, -1, 3));
        faulty.push_back(faulty_command(2, FAULT_TUSER, 0, 0));
        faulty.push_back(faulty_command(2, FAULT_EARLY_LAST, -1, 0));
        faulty.push_back(faulty_command(2, FAULT_NO_LAST, 0, 3));
        seq = faulty_command(0, FAULT_NO_LAST, 0, 1);
        data_fault[seq]   = '{kind: FAULT_TUSER, beat: 17, value: 2};
        parity_fault[seq] = '{kind: FAULT_EARLY_LAST, beat: 200, value: 0};
        faulty.push_back(seq);

        dwr_stall_pct = 10;
        drd_gap_pct = 5;
        submit(plain_command(fresh_sector(), fresh_row(), 1'b0));
        foreach (faulty[i]) begin
            submit(faulty[i]);
            submit(plain_command(fresh_sector(), fresh_row(), 1'b0));
        end
        wait_idle(40 * 800);
        clear_knobs();
        check_counters();

        // Good old data and a parity sector with TLAST on beat 100: both
        // output sectors leave in full, and the next update of the row
        // reads the old data and parity that the drive kept.
        sector = fresh_sector();
        row = fresh_row();
        a = new_command(0, 7, 0, 0, sector, row);
        parity_fault[a] = '{kind: FAULT_EARLY_LAST, beat: 100, value: 0};
        b = new_command(2, 3, 0, 0, sector, row);
        submit(a);
        submit(b);
        submit(plain_command(fresh_sector(), fresh_row(), 1'b0));
        wait_idle(4000);
        expect_status(a, 4'b0100, "parity sector ended on beat 100");
        expect_status(b, 4'b0000, "update after a failed one on its row");
        check_drive(sector, row, "update after a failed one on its row");

        // An overlong old data sector between good sectors fails its own
        // update alone.
        a = new_command(0, 0, 0, 0, fresh_sector(), fresh_row());
        data_fault[a] = '{kind: FAULT_NO_LAST, beat: 0, value: 1};
        b = new_command(3, 4, 0, 0, fresh_sector(), fresh_row());
        submit(a);
        submit(b);
        wait_idle(4000);
        expect_status(a, 4'b0010, "old data sector of 257 beats");
        expect_status(b, 4'b0000, "update after an overlong sector");

        // B's old data ahead of A's: A's two sectors fail when B's first
        // beat arrives, and A's sectors sent after it are dropped.
        a = new_command(1, 2, 0, 0, fresh_sector(), fresh_row());
        b = new_command(0, 7, 0, 0, fresh_sector(), fresh_row());
        c = new_command(4, 1, 0, 0, fresh_sector(), fresh_row());
        doomed[a] = 1'b1;
        drd_script = '{b * 4, a * 4, a * 4 + 1, b * 4 + 1};
        submit(a);
        submit(b);
        wait_idle(5000);
        if (drd_script.size() != 0) begin
            fail("the drive read stream never sent the reordered sectors");
        end
        expect_status(a, 4'b0110, "old sectors skipped by a later entry's");
        expect_status(b, 4'b0000, "old sectors sent ahead of an earlier entry's");
        submit(c);
        wait_idle(2000);
        expect_status(c, 4'b0000, "update after reordered sectors");

        // The same reordering with the first beat of the early sector at
        // each of the four places of the port's input buffer. Each round is
        // led by an update whose old data sector ends with TLAST on beat
        // 100, which moves that place on by one (101 beats, then 256 or
        // none), and gaps on the stream leave the buffer's other places
        // holding beats of earlier sectors. The script waits for both of its
        // entries to start, so each lead ends first.
        drd_gap_pct = 50;
        for (int round = 0; round < 4; round++) begin
            int lead;
            lead = new_command(0, 0, 0, 0, fresh_sector(), fresh_row());
            data_fault[lead] = '{kind: FAULT_EARLY_LAST, beat: 100, value: 0};
            a = new_command(1, 2, 0, 0, fresh_sector(), fresh_row());
            b = new_command(0, 7, 0, 0, fresh_sector(), fresh_row());
            doomed[a] = 1'b1;
            submit(lead);
            wait_idle(4000);
            drd_script = '{b * 4, a * 4, a * 4 + 1, b * 4 + 1};
            submit(a);
            submit(b);
            wait_idle(5000);
            if (drd_script.size() != 0) begin
                fail($sformatf("round %0d: the drive read stream never sent the reordered sectors", round));
            end
            expect_status(lead, 4'b0010, $sformatf("round %0d: old data sector of 101 beats", round));
            expect_status(a, 4'b0110, $sformatf("round %0d: old sectors skipped by a later entry's", round));
            expect_status(b, 4'b0000, $sformatf("round %0d: old sectors sent ahead of an earlier entry's", round));
        end
        clear_knobs();
        check_counters();
        sectors_after_missing_last();
        beats_after_early_last();
        sectors_cut_short();
        host_end_without_last();
        parity_end_without_last();
        stray_beat_of_awaited_entry();
        overrun_into_next_update();
        host_overrun_into_next_update();
        host_transfers_out_of_order();
        host_overrun_into_reused_entry(600);
        host_overrun_into_reused_entry(2000);
        second_copy_into_reused_entry(1'b0);
        second_copy_into_reused_entry(1'b1);
        host_copy_into_reused_entry();
        check_counters();
    endtask

    // A sector or host transfer without TLAST on its last beat is followed
    // at once by the next one on its stream, which has another TID or
    // TUSER. That beat ends the discard and is taken, so only the entry of
    // the malformed one fails. First an old data sector ahead of its own
    // old parity sector, with three updates waiting on the row, then an old
    // parity sector and a host transfer ahead of an independent update's.
    task automatic sectors_after_missing_last();
        int  a;
        int  b;
        int  waiting[$];
        bit  done;
        bit [31:0] row;
        row = fresh_row();
        a = new_command(below(rng, 8), 0, 0, 0, fresh_sector(), row);
        data_fault[a] = '{kind: FAULT_NO_LAST, beat: 0, value: 0};
        for (int i = 0; i < 3; i++) begin
            waiting.push_back(plain_command(fresh_sector(), row, 1'b1));
        end
        submit(a);
        foreach (waiting[i]) begin
            submit(waiting[i]);
        end
        await_done('{a}, 1500, "old data sector without TLAST ahead of its old parity", done);
        if (done) begin
            expect_status(a, 4'b0010, "old data sector without TLAST ahead of its old parity");
            await_done(waiting, 2500, "update waiting on the row of an old data sector without TLAST", done);
        end
        if (done) begin
            foreach (waiting[i]) begin
                expect_status(waiting[i], 4'b0000, "update waiting on the row of an old data sector without TLAST");
            end
        end

        for (int stream = 0; stream < 3; stream += 2) begin
            string what;
            what = stream == 0 ? "a host transfer" : "an old parity sector";
            a = faulty_command(stream, FAULT_NO_LAST, 0, 0);
            b = plain_command(fresh_sector(), fresh_row(), 1'b0);
            submit(a);
            submit(b);
            await_done('{a, b}, 2500, {what, " without TLAST ahead of another update's"}, done);
            if (done) begin
                expect_status(a, stream == 0 ? 4'b0001 : 4'b0100, {what, " without TLAST"});
                expect_status(b, 4'b0000, {"update after ", what, " without TLAST"});
            end
        end
    endtask

    // An old parity sector with TLAST on beat 100 whose source goes on to
    // beat 255, one beat a cycle, and stops at the done message. No started
    // entry awaits the beats after beat 100, so they are dropped, and the
    // next command on the same entry index, a hundred cycles after the done
    // message, takes only its own beats.
    task automatic beats_after_early_last();
        int  a;
        int  b;
        bit  done;
        bit [39:0] sector;
        bit [31:0] row;
        a = new_command(0, 7, 0, 0, fresh_sector(), fresh_row());
        parity_fault[a] = '{kind: FAULT_EARLY_LAST, beat: 100, value: 1};
        submit(a);
        await_done('{a}, 2000, "old parity sector with beats after an early TLAST", done);
        if (!done) begin
            return;
        end
        expect_status(a, 4'b0100, "old parity sector with beats after an early TLAST");
        wait_cycles(100);
        sector = fresh_sector();
        row = fresh_row();
        b = plain_command(sector, row, 1'b0);
        submit(b);
        await_done('{b}, 2000, "update after beats that followed an early TLAST", done);
        if (!done) begin
            return;
        end
        if (cmd_entry[b] != cmd_entry[a]) begin
            fail($sformatf("the update after beats that followed an early TLAST took entry %0d, not %0d",
                           cmd_entry[b], cmd_entry[a]));
        end
        expect_status(b, 4'b0000, "update after beats that followed an early TLAST");
        check_drive(sector, row, "update after beats that followed an early TLAST");
    endtask

    // every listed command started within the limit
    task automatic await_start(input int seqs[$], input int limit, input string what);
        longint deadline;
        bit started;
        deadline = cycle + limit;
        started = 1'b0;
        while (!started && cycle < deadline) begin
            @(negedge clk);
            started = 1'b1;
            foreach (seqs[i]) begin
                if (cmd_state[seqs[i]] < STARTED) begin
                    started = 1'b0;
                end
            end
        end
        if (!started) begin
            fail($sformatf("%s: not every update started within %0d cycles", what, limit));
        end
    endtask

    // A sector or host transfer cut short after beat N, without TLAST, is
    // followed at once by the next one on its stream, with no gap. That
    // beat ends the cut one with an error and is taken as a first beat, so
    // only the cut entry fails and nothing waits for its missing beats.
    // First an old data sector cut ahead of its own old parity with three
    // updates waiting on the row, then an old parity sector and a host
    // transfer cut ahead of an independent update's.
    task automatic sectors_cut_short();
        int  x;
        int  y;
        int  waiting[$];
        bit  done;
        bit [39:0] sector;
        bit [31:0] row;
        string what;
        clear_knobs();

        // old data cut ahead of its own old parity
        what = "old data sector cut after beat 199 ahead of its old parity";
        row = fresh_row();
        x = new_command(below(rng, 8), 0, 0, 0, fresh_sector(), row);
        data_fault[x] = '{kind: FAULT_CUT, beat: 199, value: 0};
        for (int i = 0; i < 3; i++) begin
            waiting.push_back(plain_command(fresh_sector(), row, 1'b1));
        end
        submit(x);
        foreach (waiting[i]) begin
            submit(waiting[i]);
        end
        await_done('{x}, 2000, what, done);
        if (done) begin
            expect_status(x, 4'b0010, what);
            await_done(waiting, 3000, {"update waiting on the row of an ", what}, done);
        end
        if (done) begin
            foreach (waiting[i]) begin
                expect_status(waiting[i], 4'b0000, {"update waiting on the row of an ", what});
            end
            check_drive(desc_sector(cmd_desc[waiting[2]]), row, {"update waiting on the row of an ", what});
        end

        // old parity cut ahead of the next entry's old data
        what = "old parity sector cut after beat 199 ahead of another update's old data";
        x = plain_command(fresh_sector(), fresh_row(), 1'b0);
        parity_fault[x] = '{kind: FAULT_CUT, beat: 199, value: 0};
        sector = fresh_sector();
        row = fresh_row();
        y = plain_command(sector, row, 1'b0);
        drd_script = '{x * 4, x * 4 + 1, y * 4, y * 4 + 1};
        submit(x);
        await_start('{x}, 500, what);
        submit(y);
        await_done('{x, y}, 3000, what, done);
        if (done) begin
            expect_status(x, 4'b0100, what);
            expect_status(y, 4'b0000, {"update after an ", what});
            check_drive(sector, row, {"update after an ", what});
        end

        // host transfer cut ahead of the next entry's
        what = "host transfer cut after beat 40 ahead of another update's";
        x = new_command(below(rng, 7), 1, 0, 0, fresh_sector(), fresh_row());
        host_fault[x] = '{kind: FAULT_CUT, beat: 40, value: 0};
        sector = fresh_sector();
        row = fresh_row();
        y = plain_command(sector, row, 1'b0);
        host_pause = 1'b1;
        submit(x);
        await_start('{x}, 500, what);
        submit(y);
        await_start('{y}, 500, what);
        host_pause = 1'b0;
        await_done('{x, y}, 3000, what, done);
        if (done) begin
            expect_status(x, 4'b0001, what);
            expect_status(y, 4'b0000, {"update after a ", what});
            check_drive(sector, row, {"update after a ", what});
        end
        clear_knobs();
    endtask

    // A host transfer of the right length without TLAST on its last beat,
    // with nothing after it, fails its entry. The next command, fifty
    // cycles after the done message, takes the same entry index, and its
    // own host transfer must be taken rather than discarded.
    task automatic host_end_without_last();
        int  x;
        int  y;
        bit  done;
        bit [39:0] sector;
        bit [31:0] row;
        string what;
        what = "host transfer of 64 beats without TLAST";
        wait_idle(4000);
        x = new_command(below(rng, 7), 1, 0, 0, fresh_sector(), fresh_row());
        host_fault[x] = '{kind: FAULT_NO_LAST, beat: 0, value: 0};
        submit(x);
        await_done('{x}, 2000, what, done);
        if (!done) begin
            return;
        end
        if (cmd_entry[x] != 0) begin
            fail($sformatf("%s: the update took entry %0d in an empty table, not 0", what, cmd_entry[x]));
        end
        expect_status(x, 4'b0001, what);

        wait_cycles(50);
        what = "update on the entry index of a host transfer without TLAST";
        sector = fresh_sector();
        row = fresh_row();
        y = new_command(below(rng, 7), 1, 0, 0, sector, row);
        submit(y);
        await_done('{y}, 2000, what, done);
        if (!done) begin
            return;
        end
        if (cmd_entry[y] != cmd_entry[x]) begin
            fail($sformatf("%s: it took entry %0d, not %0d", what, cmd_entry[y], cmd_entry[x]));
        end
        expect_status(y, 4'b0000, what);
        check_drive(sector, row, what);
    endtask

    // An old parity sector of 256 beats without TLAST on its last beat, the
    // last drive read sector of its update, with nothing after it. The
    // discard that it begins has dropped nothing when the next command
    // takes the same entry index fifty cycles after the done message. That
    // command's old data sector, with the same TID and another TUSER, must
    // end the discard and be taken.
    task automatic parity_end_without_last();
        int  x;
        int  y;
        bit  done;
        bit [39:0] sector;
        bit [31:0] row;
        string what;
        clear_knobs();
        what = "old parity sector of 256 beats without TLAST";
        wait_idle(4000);
        x = plain_command(fresh_sector(), fresh_row(), 1'b0);
        parity_fault[x] = '{kind: FAULT_NO_LAST, beat: 0, value: 0};
        submit(x);
        await_done('{x}, 2000, what, done);
        if (!done) begin
            return;
        end
        if (cmd_entry[x] != 0) begin
            fail($sformatf("%s: the update took entry %0d in an empty table, not 0", what, cmd_entry[x]));
        end
        expect_status(x, 4'b0100, what);

        wait_cycles(50);
        what = "update on the entry index of an old parity sector without TLAST";
        if (port_mode[1] != PORT_DROP || drop_spent[1]) begin
            fail($sformatf("%s: the drive read port is not in a discard that has dropped nothing", what));
        end
        sector = fresh_sector();
        row = fresh_row();
        y = plain_command(sector, row, 1'b0);
        submit(y);
        await_done('{y}, 2000, what, done);
        if (!done) begin
            return;
        end
        if (cmd_entry[y] != cmd_entry[x]) begin
            fail($sformatf("%s: it took entry %0d, not %0d", what, cmd_entry[y], cmd_entry[x]));
        end
        expect_status(y, 4'b0000, what);
        check_drive(sector, row, what);
    endtask

    // One beat inside X's old data sector, and then inside X's host
    // transfer, carries the TID of Y, which started next and awaits its own
    // sector on that stream. The port cannot tell it from a first beat after
    // a cut, so it ends X's sector and is taken as Y's first beat, which
    // fails every sector ahead of Y's. X's next beat then ends Y's sector.
    // Y's entry index is known only once Y starts, so the fault is set
    // then, well ahead of its beat.
    task automatic stray_beat_of_awaited_entry();
        int  x;
        int  y;
        int  z;
        bit  done;
        bit [39:0] sector;
        bit [31:0] row;
        string what;
        string next_update;
        clear_knobs();

        // drive read stream
        what = "old data sector with the next update's TID at beat 100";
        next_update = "update whose TID came at beat 100 of the old data sector ahead";
        x = plain_command(fresh_sector(), fresh_row(), 1'b0);
        y = plain_command(fresh_sector(), fresh_row(), 1'b0);
        doomed[x] = 1'b1;
        doomed[y] = 1'b1;
        drd_script = '{x * 4, x * 4 + 1, y * 4, y * 4 + 1};
        submit(x);
        await_start('{x}, 500, what);
        submit(y);
        await_start('{y}, 500, what);
        data_fault[x] = '{kind: FAULT_TID, beat: 100, value: cmd_entry[y]};
        await_done('{x, y}, 3000, what, done);
        if (done) begin
            expect_status(x, 4'b0110, what);
            expect_status(y, 4'b0010, next_update);
            check_drive(desc_sector(cmd_desc[x]), desc_row(cmd_desc[x]), what);
            check_drive(desc_sector(cmd_desc[y]), desc_row(cmd_desc[y]), next_update);
        end

        what = "update after an old data sector with another update's TID inside";
        sector = fresh_sector();
        row = fresh_row();
        z = plain_command(sector, row, 1'b0);
        submit(z);
        await_done('{z}, 2000, what, done);
        if (done) begin
            expect_status(z, 4'b0000, what);
            check_drive(sector, row, what);
        end

        // host stream
        what = "host transfer with the next update's TID at beat 40";
        next_update = "update whose TID came at beat 40 of the host transfer ahead";
        x = new_command(below(rng, 7), 1, 0, 0, fresh_sector(), fresh_row());
        y = plain_command(fresh_sector(), fresh_row(), 1'b0);
        doomed[x] = 1'b1;
        doomed[y] = 1'b1;
        host_pause = 1'b1;
        submit(x);
        await_start('{x}, 500, what);
        submit(y);
        await_start('{y}, 500, what);
        host_fault[x] = '{kind: FAULT_TID, beat: 40, value: cmd_entry[y]};
        host_pause = 1'b0;
        await_done('{x, y}, 3000, what, done);
        if (done) begin
            expect_status(x, 4'b0001, what);
            expect_status(y, 4'b0001, next_update);
            check_drive(desc_sector(cmd_desc[x]), desc_row(cmd_desc[x]), what);
            check_drive(desc_sector(cmd_desc[y]), desc_row(cmd_desc[y]), next_update);
        end

        what = "update after a host transfer with another update's TID inside";
        sector = fresh_sector();
        row = fresh_row();
        z = plain_command(sector, row, 1'b0);
        submit(z);
        await_done('{z}, 2000, what, done);
        if (done) begin
            expect_status(z, 4'b0000, what);
            check_drive(sector, row, what);
        end
        clear_knobs();
    endtask

    // Old parity of X runs 1500 beats past its last beat before its TLAST,
    // one beat a cycle, and X fails on it. Y takes X's entry index while
    // those beats still stream in. They match Y's old parity but not its
    // old data, which Y awaits first, so they stay discarded and Y's own
    // sectors, which the drive model sends behind them, are taken.
    task automatic overrun_into_next_update();
        int  x;
        int  y;
        bit  done;
        bit [39:0] sector;
        bit [31:0] row;
        string what;
        clear_knobs();
        what = "old parity sector that runs 1500 beats long";
        wait_idle(4000);
        x = plain_command(fresh_sector(), fresh_row(), 1'b0);
        parity_fault[x] = '{kind: FAULT_NO_LAST, beat: 0, value: 1500};
        submit(x);
        await_done('{x}, 3000, what, done);
        if (!done) begin
            return;
        end
        if (cmd_entry[x] != 0) begin
            fail($sformatf("%s: the update took entry %0d in an empty table, not 0", what, cmd_entry[x]));
        end
        expect_status(x, 4'b0100, what);

        // Y must start while the drive model is still on X's sector
        what = "update on the entry index of an old parity sector that still streams in";
        sector = fresh_sector();
        row = fresh_row();
        y = plain_command(sector, row, 1'b0);
        submit(y);
        await_start('{y}, 500, what);
        if (cmd_entry[y] != cmd_entry[x]) begin
            fail($sformatf("%s: it took entry %0d, not %0d", what, cmd_entry[y], cmd_entry[x]));
        end
        if (drd_cur_seq != x) begin
            fail($sformatf("%s: it started after the TLAST of the sector ahead", what));
        end
        await_done('{y}, 4000, what, done);
        if (done) begin
            expect_status(y, 4'b0000, what);
            check_drive(sector, row, what);
        end
        clear_knobs();
    endtask

    // Host transfer of X runs 1500 beats past its last beat before its
    // TLAST, and X fails on it. Z starts while X is held and awaits its
    // host transfer behind those beats, and W takes X's entry index once X
    // is done. The beats match W's transfer, which is awaited second, but
    // not Z's, which is awaited first, so they stay discarded, and Z and W
    // take their own transfers.
    task automatic host_overrun_into_next_update();
        int  x;
        int  z;
        int  w;
        bit  done;
        bit [39:0] sector;
        bit [31:0] row;
        string what;
        clear_knobs();
        what = "host transfer that runs 1500 beats long";
        wait_idle(4000);
        x = new_command(below(rng, 7), 1, 0, 0, fresh_sector(), fresh_row());
        host_fault[x] = '{kind: FAULT_NO_LAST, beat: 0, value: 1500};
        z = plain_command(fresh_sector(), fresh_row(), 1'b0);
        submit(x);
        await_start('{x}, 500, what);
        submit(z);
        await_start('{z}, 500, what);
        await_done('{x}, 3000, what, done);
        if (!done) begin
            return;
        end
        if (cmd_entry[x] != 0) begin
            fail($sformatf("%s: the update took entry %0d in an empty table, not 0", what, cmd_entry[x]));
        end
        expect_status(x, 4'b0001, what);

        // W must start while the host DMA is still on X's transfer
        what = "update on the entry index of a host transfer that still streams in";
        sector = fresh_sector();
        row = fresh_row();
        w = plain_command(sector, row, 1'b0);
        submit(w);
        await_start('{w}, 500, what);
        if (cmd_entry[w] != cmd_entry[x]) begin
            fail($sformatf("%s: it took entry %0d, not %0d", what, cmd_entry[w], cmd_entry[x]));
        end
        if (host_cur_seq != x) begin
            fail($sformatf("%s: it started after the TLAST of the transfer ahead", what));
        end
        await_done('{z, w}, 4000, what, done);
        if (done) begin
            expect_status(z, 4'b0000, "update awaiting its host transfer behind another's overrun");
            expect_status(w, 4'b0000, what);
            check_drive(desc_sector(cmd_desc[z]), desc_row(cmd_desc[z]),
                        "update awaiting its host transfer behind another's overrun");
            check_drive(sector, row, what);
        end
        clear_knobs();
    endtask

    // W's host transfer is sent ahead of Z's, which started first, so its
    // first beat skips Z's transfer and is taken for W. P runs on the entry
    // index that W takes later and sends the last host transfer before the
    // pause, so the buffer place that W's first beat fills last held a beat
    // with the same TID.
    task automatic host_transfers_out_of_order();
        int  p;
        int  z;
        int  w;
        bit  done;
        bit [39:0] sector;
        bit [31:0] row;
        string what;
        clear_knobs();
        what = "update whose host transfer precedes a reordered pair";
        wait_idle(4000);
        p = plain_command(fresh_sector(), fresh_row(), 1'b0);
        z = plain_command(fresh_sector(), fresh_row(), 1'b0);
        sector = fresh_sector();
        row = fresh_row();
        w = plain_command(sector, row, 1'b0);
        doomed[z] = 1'b1;
        host_script = '{w, z};
        submit(p);
        await_start('{p}, 500, what);
        submit(z);
        await_start('{z}, 500, what);
        await_done('{p}, 3000, what, done);
        if (!done) begin
            return;
        end
        expect_status(p, 4'b0000, what);

        what = "host transfer sent ahead of an earlier entry's";
        submit(w);
        await_start('{w}, 500, what);
        if (cmd_entry[w] != cmd_entry[p]) begin
            fail($sformatf("%s: it took entry %0d, not %0d", what, cmd_entry[w], cmd_entry[p]));
        end
        await_done('{z, w}, 3000, what, done);
        if (host_script.size() != 0) begin
            fail("the host stream never sent the reordered transfers");
        end
        if (done) begin
            expect_status(z, 4'b0001, "host transfer skipped by a later entry's");
            expect_status(w, 4'b0000, what);
            check_drive(desc_sector(cmd_desc[z]), desc_row(cmd_desc[z]), "host transfer skipped by a later entry's");
            check_drive(sector, row, what);
        end
        clear_knobs();
    endtask

    // X's host transfer of 64 beats has no TLAST on its last beat and runs
    // on for the given number of beats, one a cycle, the last with TLAST. Y
    // takes X's entry index while those beats still stream in and awaits
    // its own transfer first, so they match it. The discard has dropped
    // beats by then and runs through their TLAST, and Y takes its own
    // transfer, which the host DMA sends behind them.
    task automatic host_overrun_into_reused_entry(input int extra);
        int  x;
        int  y;
        bit  done;
        bit [39:0] sector;
        bit [31:0] row;
        string what;
        clear_knobs();
        what = $sformatf("host transfer that runs %0d beats long, alone in the table", extra);
        wait_idle(4000);
        x = new_command(0, 1, 0, 0, fresh_sector(), fresh_row());
        host_fault[x] = '{kind: FAULT_NO_LAST, beat: 0, value: extra};
        submit(x);
        await_done('{x}, 3000, what, done);
        if (!done) begin
            return;
        end
        if (cmd_entry[x] != 0) begin
            fail($sformatf("%s: the update took entry %0d in an empty table, not 0", what, cmd_entry[x]));
        end
        expect_status(x, 4'b0001, what);

        // Y must start while the host DMA is still on X's extra beats
        what = $sformatf("update on the entry index of a host transfer %0d beats long that still streams in", extra);
        sector = fresh_sector();
        row = fresh_row();
        y = new_command(0, 1, 0, 0, sector, row);
        submit(y);
        await_start('{y}, 500, what);
        if (cmd_entry[y] != cmd_entry[x]) begin
            fail($sformatf("%s: it took entry %0d, not %0d", what, cmd_entry[y], cmd_entry[x]));
        end
        if (host_cur_seq != x) begin
            fail($sformatf("%s: it started after the TLAST of the transfer ahead", what));
        end
        await_done('{y}, extra + 3000, what, done);
        if (done) begin
            expect_status(y, 4'b0000, what);
            check_drive(sector, row, what);
        end
        clear_knobs();
    endtask

    // The drive read DMA sends X's old data sector a second time after X's
    // old parity, and Y takes X's entry index while the copy streams in. No
    // started entry awaits the copy, so its first beat is dropped and the
    // discard runs through its TLAST, although Y awaits an old data sector
    // first. With paused set the copy stops after its first beat until Y
    // has started, which leaves the port's input buffer empty with one of
    // X's old parity beats at its read place. No DMA that keeps the stream
    // rules sends such a copy, but the port must get Y its own sectors.
    task automatic second_copy_into_reused_entry(input bit paused);
        int  x;
        int  y;
        bit  done;
        bit [39:0] sector;
        bit [31:0] row;
        string what;
        clear_knobs();
        what = paused ? "old data sector sent again after its old parity, paused after its first beat" :
                        "old data sector sent again after its old parity";
        wait_idle(4000);
        x = plain_command(fresh_sector(), fresh_row(), 1'b1);
        drd_script = '{x * 4, x * 4 + 1, x * 4};
        copy_hold = paused;
        submit(x);
        await_done('{x}, 3000, what, done);
        if (!done) begin
            return;
        end
        if (cmd_entry[x] != 0) begin
            fail($sformatf("%s: the update took entry %0d in an empty table, not 0", what, cmd_entry[x]));
        end
        expect_status(x, 4'b0000, what);

        // Y must start while the copy is under way, or held after its
        // first beat
        what = {"update on the entry index of an ", what};
        sector = fresh_sector();
        row = fresh_row();
        y = plain_command(sector, row, 1'b0);
        submit(y);
        await_start('{y}, 500, what);
        if (cmd_entry[y] != cmd_entry[x]) begin
            fail($sformatf("%s: it took entry %0d, not %0d", what, cmd_entry[y], cmd_entry[x]));
        end
        if (drd_cur_seq != x) begin
            fail($sformatf("%s: it started after the TLAST of the copy", what));
        end
        if (paused && (u_drive.beat != 1 || drd_tvalid === 1'b1)) begin
            fail($sformatf("%s: the copy is at beat %0d with drd_tvalid %b, not held after its first beat",
                           what, u_drive.beat, drd_tvalid));
        end
        copy_hold = 1'b0;
        await_done('{y}, 3000, what, done);
        if (done) begin
            expect_status(y, 4'b0000, what);
            check_drive(sector, row, what);
        end
        clear_knobs();
    endtask

    // The host DMA sends X's transfer, Z's, and X's again, which stops
    // after its first beat until Y has taken X's entry index. That beat is
    // dropped and begins a discard, and while the port's input buffer is
    // empty its read place keeps one of Z's beats, with another TID. The
    // discard must last through the copy's TLAST, so that Y takes its own
    // transfer, sent behind the copy.
    task automatic host_copy_into_reused_entry();
        int  x;
        int  z;
        int  y;
        bit  done;
        bit [39:0] sector;
        bit [31:0] row;
        string what;
        clear_knobs();
        what = "host transfer sent again after another entry's, paused after its first beat";
        wait_idle(4000);
        x = new_command(0, 1, 0, 0, fresh_sector(), fresh_row());
        z = new_command(0, 1, 0, 0, fresh_sector(), fresh_row());
        host_script = '{x, z, x};
        copy_hold = 1'b1;
        submit(x);
        submit(z);
        await_done('{x}, 3000, what, done);
        if (!done) begin
            return;
        end
        if (cmd_entry[x] != 0 || cmd_entry[z] != 1) begin
            fail($sformatf("%s: the updates took entries %0d and %0d in an empty table, not 0 and 1",
                           what, cmd_entry[x], cmd_entry[z]));
        end
        expect_status(x, 4'b0000, what);

        what = {"update on the entry index of a ", what};
        sector = fresh_sector();
        row = fresh_row();
        y = new_command(0, 1, 0, 0, sector, row);
        submit(y);
        await_start('{y}, 500, what);
        if (cmd_entry[y] != cmd_entry[x]) begin
            fail($sformatf("%s: it took entry %0d, not %0d", what, cmd_entry[y], cmd_entry[x]));
        end
        if (host_cur_seq != x || u_host.beat != 1 || host_tvalid === 1'b1) begin
            fail($sformatf("%s: the copy is not held after its first beat (seq %0d, beat %0d, host_tvalid %b)",
                           what, host_cur_seq, u_host.beat, host_tvalid));
        end
        copy_hold = 1'b0;
        await_done('{z, y}, 3000, what, done);
        if (done) begin
            expect_status(z, 4'b0000, "update whose transfer came between a transfer and its copy");
            expect_status(y, 4'b0000, what);
            check_drive(sector, row, what);
        end
        clear_knobs();
    endtask

    // ------------------------------------------------------------------------
    // Test: register ring
    // ------------------------------------------------------------------------

    // A ring write to SCRATCH whose ring_update stays high from its update
    // edge through a ring reset that falls half a ring_clk cycle later, at
    // the 3:1 clock ratio. The ring clock's phase is swept over a clk
    // period. At offset zero the core's read of the request fields falls on
    // the first ring_clk edge of the reset, and clk rises there after that
    // edge has acted, the worst case of two edges in one time step. The
    // core has taken the request before the reset falls, so the write is
    // performed once, with its own fields.
    task automatic ring_reset_at_update();
        real         saved_period;
        bit [31:0]   written;
        logic [40:0] unused;
        saved_period = ring_period_ns;
        ring_period_ns = 3.0 * period_ns;
        for (int step = 0; step < 10; step++) begin
            ring_align_ns = real'(step) * period_ns / 10.0;
            ring_wait_edge();
            ring_wait_edge();
            written = draw(rng) | 32'h1;
            ring_frame({1'b1, REG_SCRATCH, written}, unused);
            u_ring.set_controls(1'b0, 1'b0, 1'b1, 1'b0);
            @(posedge ring_clk);
            clk_late_ps = now_ps() + longint'(ring_period_ns * 1000.0);
            @(negedge ring_clk);
            ring_reset(MIN_RESET_NS);
            clk_late_ps = -1;
            u_ring.set_controls(1'b0, 1'b0, 1'b0, 1'b0);
            ring_idle(4);
            ring_expect(REG_SCRATCH, written,
                        $sformatf("SCRATCH after a ring reset in the update of its write, ring_clk %0.1f ns after clk",
                                  real'(step) * period_ns / 10.0));
        end

        // back to the run's own period and phase
        ring_period_ns = saved_period;
        ring_align_ns = ring_phase_ns - period_ns / 2.0;
        while (ring_align_ns < 0.0) begin
            ring_align_ns += period_ns;
        end
        ring_wait_edge();
        ring_wait_edge();
    endtask

    task automatic test_ring();
        bit [1:0]    status;
        bit [31:0]   value;
        bit [31:0]   scratch;
        logic [40:0] unused;

        // nothing has finished since the ring reset
        ring_wait_edge();
        ring_result(41'h0, status, value, "first capture");
        if (status != RING_IDLE) begin
            fail($sformatf("first capture after ring reset gave status %0d, expected idle", status));
        end
        learn_entries();

        // registers, read-only and unlisted addresses
        ring_write(REG_SCRATCH, 32'hFFFF_FFFF);
        ring_expect(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
        ring_write(REG_SCRATCH, 32'h0);
        ring_expect(REG_SCRATCH, 32'h0, "SCRATCH");
        ring_write(REG_ID, 32'h0);
        ring_expect(REG_ID, ID_VALUE, "ID after a write");
        ring_write(REG_CONFIG, 32'hFFFF_FFFF);
        ring_expect(REG_CONFIG, entries, "CONFIG after a write");
        ring_write(REG_IN_USE, 32'h1234);
        ring_write(REG_DONE_COUNT, 32'h1234);
        ring_write(REG_REJECT_COUNT, 32'h1234);
        ring_write(REG_ERROR_COUNT, 32'h1234);
        ring_write(8'h03, 32'hDEAD_BEEF);
        ring_expect(8'h03, 32'h0, "address 03");
        ring_write(8'h80, 32'hDEAD_BEEF);
        ring_expect(8'h80, 32'h0, "address 80");
        ring_expect(8'hFF, 32'h0, "address FF");
        ring_expect(8'h08, 32'h0, "address 08");
        check_counters();

        // a capture one edge early returns busy or the result
        scratch = draw(rng);
        ring_wait_edge();
        ring_access(1'b1, REG_SCRATCH, scratch, RESULT_EDGE - 1, 0, status, value);
        if (status != RING_BUSY && status != RING_DONE) begin
            fail($sformatf("capture one edge early after a write gave status %0d", status));
        end
        if (status == RING_BUSY) begin
            ring_result(41'h0, status, value, "second capture");
            if (status != RING_DONE) begin
                fail($sformatf("second capture after a busy one gave status %0d", status));
            end
        end
        ring_access(1'b0, REG_SCRATCH, 32'h0, RESULT_EDGE - 1, 0, status, value);
        if (status == RING_BUSY) begin
            ring_result(41'h0, status, value, "second capture");
        end
        if (status != RING_DONE || value != scratch) begin
            fail($sformatf("SCRATCH read with an early capture gave status %0d value %h, expected %h",
                           status, value, scratch));
        end

        // An update while an access is in flight is ignored. One shift
        // turns the pending read of IN_USE into a read of SCRATCH, which
        // would show in the next capture had the update been taken.
        ring_frame({1'b0, REG_IN_USE, 32'h0}, unused);
        ring_pulse_update();
        u_ring.set_controls(1'b1, 1'b0, 1'b0, 1'b0);
        ring_wait_edge();
        u_ring.set_controls(1'b0, 1'b0, 1'b0, 1'b0);
        ring_pulse_update();
        ring_idle(RESULT_EDGE - 3);
        ring_result(41'h0, status, value, "in-flight update");
        if (status != RING_DONE || value != 0) begin
            fail($sformatf("read of IN_USE with an update in flight gave status %0d value %h", status, value));
        end
        ring_idle(8);
        ring_result(41'h0, status, value, "recapture");
        if (status != RING_DONE || value != 0) begin
            fail($sformatf("an update in flight was not ignored: recapture gave status %0d value %h", status, value));
        end

        // An update right after a capture launches the result frame, a
        // read of CONFIG, once the handshake has returned to zero.
        ring_frame({1'b0, REG_ID, 32'h0}, unused);
        ring_pulse_update();
        ring_idle(RESULT_EDGE - 1);
        ring_pulse_capture();
        ring_pulse_update();
        ring_idle(RESULT_EDGE - 1);
        ring_result(41'h0, status, value, "update after capture");
        for (int i = 0; i < 3 && status == RING_BUSY; i++) begin
            ring_result(41'h0, status, value, "update after capture");
        end
        if (status != RING_DONE || value != entries) begin
            fail($sformatf("update right after a capture gave status %0d value %h, expected CONFIG %h",
                           status, value, entries));
        end

        ring_reset_at_update();

        // registers under traffic
        fill_pools();
        traffic_fault = 10;
        traffic_on = 1'b1;
        fork
            traffic_loop();
        join_none
        for (int i = 0; i < 12; i++) begin
            scratch = draw(rng);
            ring_write(REG_SCRATCH, scratch);
            ring_expect(REG_SCRATCH, scratch, "SCRATCH under traffic");
            ring_read(REG_IN_USE, value);
            if (value > entries) begin
                fail($sformatf("IN_USE reads %0d", value));
            end
        end
        traffic_on = 1'b0;
        wait_idle(20000);
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test: resets
    // ------------------------------------------------------------------------

    bit [31:0] scratch_old;

    // One point of the sweep: a write of SCRATCH is updated, and the reset
    // falls the given number of clk cycles after the update edge.
    task automatic sweep_point(input int kind, input int offset);
        bit [1:0]  status;
        bit [31:0] value;
        bit [31:0] written;
        logic [40:0] unused;
        string     name;
        name = kind == 0 ? "core" : (kind == 1 ? "ring" : "both");
        written = draw(rng) | 32'h1;

        if (traffic_on && cmd_q.size() == 0) begin
            submit(random_command(traffic_sectors, traffic_rows, 0, 0, 1'b0));
        end
        ring_wait_edge();
        ring_frame({1'b1, REG_SCRATCH, written}, unused);
        ring_pulse_update();
        #(real'(offset) * period_ns + 1.3);
        case (kind)
            0: core_reset(MIN_RESET_NS);
            1: ring_reset(MIN_RESET_NS);
            default: both_reset(MIN_RESET_NS);
        endcase

        if (kind == 0) begin
            // the swept access is done or aborted, never left busy
            ring_wait_edge();
            ring_result({1'b0, REG_SCRATCH, 32'h0}, status, value, "swept access");
            for (int i = 0; i < 3 && status == RING_BUSY; i++) begin
                ring_result({1'b0, REG_SCRATCH, 32'h0}, status, value, "swept access");
            end
            if (status != RING_DONE && status != RING_ABORTED) begin
                fail($sformatf("core reset %0d cycles into an access: status %0d", offset, status));
            end
        end else begin
            // an update in the first cycle after the ring reset reads ID
            ring_pulse_update();
            ring_idle(RESULT_EDGE - 1);
            ring_result({1'b0, REG_SCRATCH, 32'h0}, status, value, "first access");
            for (int i = 0; i < 3 && status == RING_BUSY; i++) begin
                ring_result({1'b0, REG_SCRATCH, 32'h0}, status, value, "first access");
            end
            if (!(status == RING_DONE && value == ID_VALUE) && !(kind == 2 && status == RING_ABORTED)) begin
                fail($sformatf("%s reset %0d cycles into an access: first access gave status %0d value %h",
                               name, offset, status, value));
            end
        end

        // the swept write took effect at most once, and a core reset cleared it
        ring_pulse_update();
        ring_idle(RESULT_EDGE - 1);
        ring_result(41'h0, status, value, "SCRATCH after reset");
        for (int i = 0; i < 3 && status == RING_BUSY; i++) begin
            ring_result(41'h0, status, value, "SCRATCH after reset");
        end
        if (status != RING_DONE) begin
            fail($sformatf("%s reset %0d cycles into an access: SCRATCH read gave status %0d", name, offset, status));
        end else if (kind == 1 ? (value != scratch_old && value != written) : value != 0) begin
            fail($sformatf("%s reset %0d cycles into a write of %h: SCRATCH reads %h (before %h)",
                           name, offset, written, value, scratch_old));
        end
        scratch_old = value;
    endtask

    // A core reset with entry A started and a beat of its old data sector
    // offered, and B held on A's row. The drive read DMA offers none of B's
    // beats before B's start message, and the neighbours drop A's beats
    // before rst_n rises, so the commands after the reset, on entries 0 and
    // 1 again, take only their own beats, and the drive keeps B's sectors as
    // they were.
    task automatic reset_with_offered_beat();
        int a;
        int b;
        int c;
        int d;
        int e;
        longint deadline;
        bit [39:0] sector;
        bit [31:0] row;
        sector = fresh_sector();
        row = fresh_row();
        a = plain_command(fresh_sector(), row, 1'b0);
        b = plain_command(sector, row, 1'b0);
        host_pause = 1'b1;
        submit(a);
        submit(b);
        deadline = cycle + 3000;
        while (!(cmd_state[a] == STARTED && cmd_state[b] == HELD && drd_tvalid === 1'b1 &&
                 int'(drd_tid) == cmd_entry[a] && drd_tuser === 2'd0) && cycle < deadline) begin
            @(negedge clk);
        end
        wait_cycles(40);
        if (cmd_state[a] != STARTED || cmd_state[b] != HELD || drd_tvalid !== 1'b1 || int'(drd_tid) != cmd_entry[a]) begin
            fail("no old data beat of the started entry was offered before the core reset");
        end
        #(1.3);
        core_reset(MIN_RESET_NS);
        host_pause = 1'b0;

        c = plain_command(fresh_sector(), fresh_row(), 1'b0);
        d = plain_command(fresh_sector(), fresh_row(), 1'b0);
        e = plain_command(sector, row, 1'b0);
        submit(c);
        submit(d);
        submit(e);
        wait_idle(6000);
        if (cmd_entry[c] != 0) begin
            fail($sformatf("the first command after a core reset took entry %0d, expected 0", cmd_entry[c]));
        end
        expect_status(c, 4'b0000, "first command after a core reset");
        expect_status(d, 4'b0000, "second command after a core reset");
        expect_status(e, 4'b0000, "update of a sector whose update a core reset cut");
        check_drive(sector, row, "update of a sector whose update a core reset cut");
    endtask

    // A SCRATCH write whose request is up when the core is reset ends
    // aborted and is not performed, and the next accesses are. With
    // launch set the update comes on the first or second ring_clk edge
    // after rst_n falls, before the ring side can have seen the reset.
    task automatic aborted_write(input bit launch, input real delay_ns);
        bit [1:0]    status;
        bit [31:0]   value;
        bit [31:0]   written;
        logic [40:0] frame;
        string       what;
        what = $sformatf("%s %0.1f ns", launch ? "update after rst_n fell, edge" : "rst_n fell after the update by",
                         launch ? delay_ns + 1.0 : delay_ns);
        written = draw(rng) | 32'h1;
        ring_wait_edge();
        ring_frame({1'b1, REG_SCRATCH, written}, frame);
        if (!launch) begin
            u_ring.set_controls(1'b0, 1'b0, 1'b1, 1'b0);
            @(posedge ring_clk);
            fork
                begin
                    #(delay_ns);
                    core_reset(MIN_RESET_NS);
                end
                begin
                    @(negedge ring_clk);
                    u_ring.set_controls(1'b0, 1'b0, 1'b0, 1'b0);
                end
            join
        end else begin
            fork
                core_reset(MIN_RESET_NS);
                begin
                    #(0.5);
                    if (ring_clk) begin
                        @(negedge ring_clk);
                    end
                    if (delay_ns > 0.0) begin
                        @(negedge ring_clk);
                    end
                    u_ring.set_controls(1'b0, 1'b0, 1'b1, 1'b0);
                    @(negedge ring_clk);
                    u_ring.set_controls(1'b0, 1'b0, 1'b0, 1'b0);
                end
            join
        end

        ring_result({1'b0, REG_SCRATCH, 32'h0}, status, value, what);
        for (int i = 0; i < 10 && status == RING_BUSY; i++) begin
            ring_result({1'b0, REG_SCRATCH, 32'h0}, status, value, what);
        end
        if (status != RING_ABORTED) begin
            fail($sformatf("ring write cut by a core reset (%s) gave status %0d, expected aborted", what, status));
        end

        // first accesses after the reset, once the ring side has seen it end
        ring_idle(4);
        ring_expect(REG_SCRATCH, 32'h0, $sformatf("SCRATCH after an aborted write (%s)", what));
        ring_expect(REG_ID, ID_VALUE, $sformatf("ID after an aborted write (%s)", what));
        ring_write(REG_SCRATCH, ~written);
        ring_expect(REG_SCRATCH, ~written, $sformatf("SCRATCH written after an aborted write (%s)", what));
        ring_write(REG_SCRATCH, 32'h0);
    endtask

    // A core reset while old parity beats stream in, so that the beat taken
    // a few edges before rst_n falls is at the parity SRAMs' write pins.
    task automatic reset_in_parity_beats();
        int     taken;
        longint deadline;
        taken = 0;
        deadline = cycle + 6000;
        while (taken < 4 && cycle < deadline) begin
            @(negedge clk);
            taken = (drd_tvalid === 1'b1 && drd_tready === 1'b1 && drd_tuser === 2'd1) ? taken + 1 : 0;
        end
        if (taken < 4) begin
            fail("no old parity beats streamed in before the directed core reset");
        end
        @(posedge clk);
        #(1.3);
        core_reset(MIN_RESET_NS);
    endtask

    task automatic test_resets();
        bit [1:0]    status;
        bit [31:0]   value;
        logic [40:0] frame;

        // ring controls are ignored during the ring reset
        ring_wait_edge();
        ring_rst_n = 1'b0;
        ring_in_reset = 1'b1;
        u_ring.set_controls(1'b1, 1'b1, 1'b0, 1'b0);
        ring_idle(3);
        u_ring.set_controls(1'b0, 1'b0, 1'b1, 1'b0);
        ring_idle(2);
        u_ring.set_controls(1'b0, 1'b0, 1'b0, 1'b1);
        ring_idle(2);
        u_ring.set_controls(1'b0, 1'b0, 1'b0, 1'b0);
        #1.0;
        ring_reset(MIN_RESET_NS);
        ring_wait_edge();
        ring_pulse_capture();
        ring_frame(41'h0, frame);
        if (frame !== 41'h0) begin
            fail($sformatf("capture in the first cycle after a ring reset with controls toggled gave %h", frame));
        end

        // an update during a core reset is aborted
        ring_frame({1'b0, REG_ID, 32'h0}, frame);
        #1.0;
        fork
            core_reset(500.0);
            begin
                ring_idle(6);
                ring_pulse_update();
                ring_idle(RESULT_EDGE - 1);
                ring_result(41'h0, status, value, "update in core reset");
                for (int i = 0; i < 10 && status == RING_BUSY; i++) begin
                    ring_result(41'h0, status, value, "update in core reset");
                end
                if (status != RING_ABORTED) begin
                    fail($sformatf("update during a core reset gave status %0d, expected aborted", status));
                end
            end
        join
        ring_expect(REG_SCRATCH, 32'h0, "SCRATCH after core reset");

        // accesses cut by a core reset of the shortest length
        for (int i = 0; i < 4; i++) begin
            aborted_write(1'b0, 1.3 + 10.0 * real'(i));
        end
        aborted_write(1'b1, 0.0);
        aborted_write(1'b1, 40.0);
        scratch_old = 32'h0;

        // neighbours dropping their work over a core reset
        reset_with_offered_beat();

        // resets in mid-traffic
        fill_pools();
        traffic_on = 1'b1;
        traffic_reject = 5;
        traffic_fault = 5;
        dwr_stall_pct = 10;
        cpl_stall_pct = 10;
        fork
            traffic_loop();
        join_none
        wait_cycles(1500 + below(rng, 1000));
        #(1.7);
        core_reset(MIN_RESET_NS);
        reset_in_parity_beats();
        wait_cycles(1200 + below(rng, 800));
        fork
            begin
                bit [1:0] access_status;
                bit [31:0] access_value;
                ring_wait_edge();
                ring_access(1'b0, REG_IN_USE, 32'h0, RESULT_EDGE, 0, access_status, access_value);
            end
            begin
                wait_cycles(20 + below(rng, 120));
                #(0.9);
                ring_reset(MIN_RESET_NS);
            end
        join
        ring_expect(REG_ID, ID_VALUE, "ID after ring reset");
        wait_cycles(1200 + below(rng, 800));
        #(3.1);
        both_reset(MIN_RESET_NS);
        ring_expect(REG_ID, ID_VALUE, "ID after both resets");
        scratch_old = 32'h0;

        // the sweep over a ring-to-core transfer
        for (int offset = 0; offset < 48; offset++) begin
            sweep_point(0, offset);
        end
        for (int offset = 0; offset < 48; offset += 2) begin
            sweep_point(1, offset);
        end
        for (int offset = 1; offset < 48; offset += 2) begin
            sweep_point(2, offset);
        end

        traffic_on = 1'b0;
        wait_idle(30000);
        clear_knobs();
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test: command checks
    // ------------------------------------------------------------------------

    task automatic test_commands();
        int first_seq;
        int second_seq;
        int taken[0:1];
        longint deadline;
        bit [39:0] sector;
        bit [31:0] row;

        // each reject code, and the first of several that apply
        sector = fresh_sector();
        row = fresh_row();
        submit(new_command(0, 0, 1, 0, sector, row));
        submit(new_command(0, 0, 2, 0, sector, row));
        submit(new_command(3, 2, 3, 0, sector, row));
        submit(new_command(2, 1, 0, 1, sector, row));
        submit(new_command(2, 1, 0, 128, sector, row));
        submit(new_command(7, 1, 0, 0, sector, row));
        submit(new_command(4, 4, 0, 0, sector, row));
        submit(new_command(1, 7, 0, 0, sector, row));
        submit(new_command(0, 7, 2, 9, sector, row));
        submit(new_command(5, 5, 0, 77, sector, row));
        submit(new_command(6, 3, 1, 0, sector, row));
        submit(new_command(7, 7, 3, 255, sector, row));
        // a rejected command leaves no entry to hit
        submit(new_command(7, 0, 0, 0, sector, row));
        submit(new_command(0, 7, 0, 0, fresh_sector(), fresh_row()));
        wait_idle(4000);

        // spaced commands, each verdict without contention
        for (int i = 0; i < 12; i++) begin
            submit(random_command(0, 0, 30, 0, 1'b1));
            wait_cycles(12);
        end
        wait_idle(12 * 700);

        // rejects mixed into accepted commands on every cycle
        fill_pools();
        cpl_stall_pct = 30;
        for (int i = 0; i < 24; i++) begin
            submit(random_command(4, 4, 35, 0, 1'b0));
        end
        wait_idle(24 * 900);

        // Beats offered while no started entry awaits them are taken at
        // once and dropped through their TLAST. The first command has all
        // its input beats in and waits on the drive write stream, the second
        // hits it on its row, and a host transfer and an old data sector with
        // the second's entry index are offered ahead of its start. The
        // second command then takes only its own beats.
        cpl_stall_pct = 0;
        sector = fresh_sector();
        row = fresh_row();
        first_seq  = plain_command(fresh_sector(), row, 1'b0);
        second_seq = plain_command(sector, row, 1'b0);
        dwr_hold_last = 1'b1;
        submit(first_seq);
        submit(second_seq);
        deadline = cycle + 3000;
        while (!(cmd_state[second_seq] == HELD && dwr_cur_seq == first_seq && dwr_cur_kind == 1 &&
                 dwr_cur_index == 255 && dwr_tvalid === 1'b1) && cycle < deadline) begin
            @(negedge clk);
        end
        if (cmd_state[second_seq] != HELD || !port_idle(0) || !port_idle(1)) begin
            fail("the first command did not hold the drive write stream with both input streams idle");
        end
        taken = orphans_taken;
        orphans.push_back('{stream: 0, tid: cmd_entry[second_seq], tuser: 0, beats: host_beats(second_seq)});
        orphans.push_back('{stream: 1, tid: cmd_entry[second_seq], tuser: 0, beats: 256});
        wait_cycles(300);
        if (orphans_taken[0] - taken[0] != host_beats(second_seq) || orphans_taken[1] - taken[1] != 256) begin
            fail($sformatf("beats offered while no started entry awaits them: %0d of %0d host beats and %0d of 256 drive read beats taken in 300 cycles",
                           orphans_taken[0] - taken[0], host_beats(second_seq), orphans_taken[1] - taken[1]));
        end
        dwr_hold_last = 1'b0;
        wait_idle(4000);
        expect_status(first_seq, 4'b0000, "update held on the drive write stream");
        expect_status(second_seq, 4'b0000, "update whose entry index was offered beats ahead of its start");
        check_drive(sector, row, "update whose entry index was offered beats ahead of its start");

        // A start message held in the completion output register stops
        // further starts. The port stalls once both verdicts have left, so
        // the first start message waits there while the second command is
        // ready, and the two start messages must not leave on consecutive
        // edges.
        first_seq  = plain_command(fresh_sector(), fresh_row(), 1'b1);
        second_seq = plain_command(fresh_sector(), fresh_row(), 1'b1);
        cpl_hold = 1'b1;
        submit(first_seq);
        submit(second_seq);
        wait_cycles(40);
        cpl_hold = 1'b0;
        deadline = cycle + 100;
        while (!(cpl_valid === 1'b1 && cpl_data[31:30] == 2'(MSG_VERDICT) && cpl_data[21:14] == cmd_desc[second_seq][7:0]) &&
               cycle < deadline) begin
            @(negedge clk);
        end
        cpl_hold = 1'b1;
        wait_cycles(30);
        if (cpl_valid !== 1'b1 || cpl_data[31:30] != 2'(MSG_START)) begin
            fail("no start message waited in the completion output register after both verdicts");
        end
        cpl_hold = 1'b0;
        wait_idle(3000);
        if (!start_edge.exists(first_seq) || !start_edge.exists(second_seq)) begin
            fail("a command held behind a waiting start message never started");
        end else if (start_edge[second_seq] - start_edge[first_seq] <= 1 &&
                     start_edge[first_seq] - start_edge[second_seq] <= 1) begin
            fail($sformatf("start messages of seq %0d and seq %0d transferred at edges %0d and %0d, the second started while the first waited in the output register",
                           first_seq, second_seq, start_edge[first_seq], start_edge[second_seq]));
        end

        // With test_mode high the reset synchronizers are bypassed, so the
        // block runs while rst_n is high and stops at once when it falls.
        @(negedge clk);
        test_mode = 1'b1;
        for (int i = 0; i < 4; i++) begin
            submit(random_command(0, 0, 20, 0, 1'b0));
        end
        ring_expect(REG_ID, ID_VALUE, "ID in test mode");
        wait_idle(4 * 900);
        #(2.1);
        rst_n = 1'b0;
        core_flush();
        #(1.0);
        check_core_quiet("with rst_n low in test mode");
        #(MIN_RESET_NS);
        rst_n = 1'b1;
        wait_cycles(4);
        test_mode = 1'b0;
        wait_cycles(4);
        submit(random_command(0, 0, 0, 0, 1'b0));
        wait_idle(900);

        // completion port held for a while, then let go
        for (int i = 0; i < 10; i++) begin
            submit(random_command(4, 4, 20, 0, 1'b0));
        end
        wait_cycles(700);
        cpl_hold = 1'b1;
        wait_cycles(900);
        cpl_hold = 1'b0;
        wait_idle(12000);
        clear_knobs();
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test: random
    // ------------------------------------------------------------------------

    task automatic random_knobs();
        cmd_gap_pct     = below(rng, 60);
        host_gap_pct    = below(rng, 25);
        drd_gap_pct     = below(rng, 25);
        dwr_stall_pct   = below(rng, 35);
        cpl_stall_pct   = below(rng, 35);
        write_delay_min = below(rng, 50);
        write_delay_max = write_delay_min + below(rng, 300);
    endtask

    // A write and read of SCRATCH that a core reset may overlap. Without
    // one both must be done and agree.
    task automatic ring_pair(input bit [31:0] scratch);
        bit [1:0]  write_status;
        bit [1:0]  read_status;
        bit [31:0] value;
        int        resets_before;
        resets_before = core_resets;
        ring_wait_edge();
        ring_access(1'b1, REG_SCRATCH, scratch, RESULT_EDGE, 3, write_status, value);
        ring_access(1'b0, REG_SCRATCH, 32'h0, RESULT_EDGE, 3, read_status, value);
        if (core_resets == resets_before) begin
            if (write_status != RING_DONE || read_status != RING_DONE || value != scratch) begin
                fail($sformatf("SCRATCH write of %h and read gave status %0d and %0d, value %h",
                               scratch, write_status, read_status, value));
            end
        end else if (write_status == RING_BUSY || write_status == RING_IDLE ||
                     read_status == RING_BUSY || read_status == RING_IDLE) begin
            fail($sformatf("SCRATCH write and read across a core reset gave status %0d and %0d",
                           write_status, read_status));
        end
    endtask

    task automatic test_random();
        int commands;
        longint reset_at;
        longint ring_reset_at;
        learn_entries();
        fill_pools();
        random_knobs();
        commands = 48;
        reset_at = cycle + 4000 + below(rng, 12000);
        ring_reset_at = cycle + 2000 + below(rng, 12000);
        fork
            begin
                for (int i = 0; i < commands; i++) begin
                    submit(random_command(1 + below(rng, 6), 1 + below(rng, 4), 8, 6, chance(rng, 30)));
                    if (i % 12 == 11) begin
                        random_knobs();
                    end
                    if (chance(rng, 10)) begin
                        cpl_hold = 1'b1;
                        wait_cycles(below(rng, 300));
                        cpl_hold = 1'b0;
                    end
                    wait_cycles(below(rng, 400));
                end
            end
            begin
                while (cycle < reset_at) begin
                    @(negedge clk);
                end
                #(0.3 + real'(below(rng, 9)));
                core_reset(MIN_RESET_NS + real'(below(rng, 100)));
            end
            begin
                for (int i = 0; i < 7; i++) begin
                    if (i == 3) begin
                        while (cycle < ring_reset_at) begin
                            @(negedge clk);
                        end
                        #(0.7);
                        ring_reset(MIN_RESET_NS + real'(below(rng, 100)));
                    end
                    ring_pair(draw(rng));
                    ring_idle(below(rng, 100));
                end
            end
        join
        wait_idle(40000);
        clear_knobs();
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Test: reference model cases
    // ------------------------------------------------------------------------

    logic [31:0]  case_meta   [0:2];
    logic [95:0]  case_cmds   [0:255];
    logic [3:0]   case_reject [0:255];
    logic [127:0] case_host   [0:8191];
    logic [47:0]  case_keys   [0:63];
    logic [127:0] case_before [0:16383];
    logic [127:0] case_after  [0:16383];

    // Runs one case of the reference model from a fresh core reset and
    // compares every listed key with the model's contents after it.
    task automatic run_case(input string name);
        string folder;
        int commands;
        int keys;
        int host_total;
        int host_next;
        int accepted;
        int rejected;
        folder = {"tests/cases/", name, "/"};
        case_meta[0] = 'x;
        $readmemh({folder, "meta.hex"}, case_meta);
        if ($isunknown(case_meta[0]) || $isunknown(case_meta[2])) begin
            fail($sformatf("case %s: meta.hex could not be read", name));
            return;
        end
        commands   = int'(case_meta[0]);
        keys       = int'(case_meta[1]);
        host_total = int'(case_meta[2]);
        if (commands > 256 || keys > 64 || host_total > 8192) begin
            fail($sformatf("case %s is larger than the bench holds", name));
            return;
        end
        $readmemh({folder, "cmds.hex"}, case_cmds);
        $readmemh({folder, "rejects.hex"}, case_reject);
        $readmemh({folder, "host.hex"}, case_host);
        $readmemh({folder, "keys.hex"}, case_keys);
        $readmemh({folder, "before.hex"}, case_before);
        $readmemh({folder, "after.hex"}, case_after);

        // fresh counters and drive contents
        #(1.3);
        core_reset(MIN_RESET_NS);
        store.delete();
        listed.delete();
        for (int k = 0; k < keys; k++) begin
            int kind;
            kind = int'(case_keys[k][47:40]);
            listed[{kind[0], case_keys[k][39:0]}] = 1'b1;
            for (int b = 0; b < 256; b++) begin
                store[beat_index(kind, case_keys[k][39:0], b)] = case_before[k * 256 + b];
            end
        end
        only_listed = 1'b1;

        host_next = 0;
        accepted  = 0;
        rejected  = 0;
        for (int i = 0; i < commands; i++) begin
            int seq;
            if (reject_code(case_cmds[i]) != int'(case_reject[i])) begin
                fail($sformatf("case %s command %0d: the bench gives reject code %0d, the model %0d",
                               name, i, reject_code(case_cmds[i]), case_reject[i]));
            end
            while (tag_owner[case_cmds[i][7:0]] >= 0) begin
                @(negedge clk);
            end
            seq = new_command_desc(case_cmds[i]);
            if (cmd_reject[seq] == 0) begin
                for (int h = 0; h < host_beats(seq); h++) begin
                    host_data[longint'(seq) * 256 + desc_first(case_cmds[i]) * 32 + h] = case_host[host_next];
                    host_next++;
                end
                accepted++;
            end else begin
                rejected++;
            end
            submit(seq);
        end
        if (host_next != host_total) begin
            fail($sformatf("case %s: %0d host beats used, meta.hex gives %0d", name, host_next, host_total));
        end

        wait_idle(commands * 1200 + 4000);
        apply_due_writes(cycle, 1'b1);
        for (int k = 0; k < keys; k++) begin
            int kind;
            int wrong;
            kind  = int'(case_keys[k][47:40]);
            wrong = 0;
            for (int b = 0; b < 256; b++) begin
                if (store_read(kind, case_keys[k][39:0], b) !== case_after[k * 256 + b]) begin
                    wrong++;
                end
            end
            if (wrong != 0) begin
                fail($sformatf("case %s: %0d beats of %s key %h differ from the model after the case",
                               name, wrong, kind == 0 ? "sector" : "row", case_keys[k][39:0]));
            end
        end
        if (dones_since_reset != accepted || rejects_since_reset != rejected) begin
            fail($sformatf("case %s: %0d done and %0d rejected, the model gives %0d and %0d",
                           name, dones_since_reset, rejects_since_reset, accepted, rejected));
        end
        check_counters();
        only_listed = 1'b0;
    endtask

    task automatic test_vectors();
        write_delay_min = 10;
        write_delay_max = 200;
        run_case("directed");
        run_case("random");
        clear_knobs();
    endtask

    // ------------------------------------------------------------------------
    // Test: protocol model counterexamples
    // ------------------------------------------------------------------------

    // The protocol models found no fault in the specification. Their one
    // counterexample (the drive ordering rule removed) and the cases that
    // show what each stated stall and bypass of the pipeline prevents are
    // run here as directed tests.
    task automatic test_murphi();
        bit [39:0] sector;
        bit [31:0] row;
        int a;
        int b;
        int c;
        int first_message;
        int accepted_before;
        int held_seqs[$];
        learn_entries();

        // Two sub-sectors of one sector, then two sectors of one row, back
        // to back, with writes held up to 600 cycles and completed out of
        // order across sectors.
        write_delay_min = 0;
        write_delay_max = 600;
        sector = fresh_sector();
        row = fresh_row();
        submit(new_command(0, 0, 0, 0, sector, row));
        submit(new_command(1, 0, 0, 0, sector, row));
        row = fresh_row();
        submit(new_command(2, 1, 0, 0, fresh_sector(), row));
        submit(new_command(5, 2, 0, 0, fresh_sector(), row));
        for (int i = 0; i < 4; i++) begin
            submit(plain_command(fresh_sector(), fresh_row(), 1'b1));
        end
        wait_idle(12000);

        // The same with the drive model's rule switched off must read
        // stale data, which shows that the check is live.
        write_delay_min = 600;
        write_delay_max = 600;
        drive_rule_off = 1'b1;
        stale_seen = 0;
        sector = fresh_sector();
        row = fresh_row();
        submit(new_command(0, 0, 0, 0, sector, row));
        submit(new_command(1, 0, 0, 0, sector, row));
        wait_idle(6000);
        $display("murphi: %0d stale old-sector reads with the drive ordering rule off", stale_seen);
        if (stale_seen == 0) begin
            fail("with the drive ordering rule off the drive model served no stale beat");
        end
        apply_due_writes(cycle, 1'b1);
        drive_rule_off = 1'b0;
        write_delay_min = 0;
        write_delay_max = 0;

        // Verdict credits from reset: with the completion port held,
        // commands offered on every cycle, rejects among them, transfer on
        // four consecutive edges and no more.
        cpl_hold = 1'b1;
        for (int i = 0; i < 8; i++) begin
            if (i % 3 == 1) begin
                submit(rejected_command(fresh_sector(), fresh_row()));
            end else begin
                submit(plain_command(fresh_sector(), fresh_row(), 1'b1));
            end
        end
        first_message = n_seq - 8;
        #(1.3);
        core_reset(MIN_RESET_NS);
        wait_cycles(60);
        held_seqs.delete();
        for (int t = first_message; t < n_seq; t++) begin
            if (cmd_state[t] != QUEUED) begin
                held_seqs.push_back(t);
            end
        end
        if (held_seqs.size() != 4) begin
            fail($sformatf("%0d commands accepted after reset with the completion port held, expected 4", held_seqs.size()));
        end else if (acc_edge[held_seqs[3]] - acc_edge[held_seqs[0]] != 3) begin
            fail("the four commands after reset did not transfer on consecutive edges");
        end
        first_message = msg_kind.size();
        cpl_hold = 1'b0;
        wait_idle(8 * 700);
        for (int i = 0; i < 4 && first_message + i < msg_kind.size(); i++) begin
            if (msg_kind[first_message + i] != MSG_VERDICT || msg_seq[first_message + i] != held_seqs[i]) begin
                fail("the four held verdicts did not leave first and in acceptance order");
            end
        end

        // Two independent commands with the port held: both verdicts, then
        // one start, then the other; no start message is lost.
        cpl_hold = 1'b1;
        a = plain_command(fresh_sector(), fresh_row(), 1'b1);
        b = plain_command(fresh_sector(), fresh_row(), 1'b1);
        submit(a);
        submit(b);
        wait_cycles(100);
        first_message = msg_kind.size();
        cpl_hold = 1'b0;
        wait_idle(2000);
        if (msg_kind[first_message] != MSG_VERDICT || msg_seq[first_message] != a ||
            msg_kind[first_message + 1] != MSG_VERDICT || msg_seq[first_message + 1] != b ||
            msg_kind[first_message + 2] != MSG_START) begin
            fail("after a held port the messages were not verdict, verdict, start");
        end

        // A start message held in the output register blocks the next
        // start: A and B share keys, C is independent, and the port stops
        // after the second verdict.
        sector = fresh_sector();
        row = fresh_row();
        a = plain_command(sector, row, 1'b1);
        b = plain_command(sector, row, 1'b1);
        c = plain_command(fresh_sector(), fresh_row(), 1'b1);
        submit(a);
        submit(b);
        wait_cycles(2);
        submit(c);
        while (cmd_state[b] < HELD) begin
            @(negedge clk);
        end
        cpl_hold = 1'b1;
        wait_cycles(300);
        cpl_hold = 1'b0;
        wait_idle(3000);

        // Entry credits: a full table takes no command until a release, a
        // release lets exactly one more in, and the new holder's verdict
        // leaves ahead of the done of the entry's previous holder.
        host_pause = 1'b1;
        for (int i = 0; i < int'(entries) + 4; i++) begin
            submit(plain_command(fresh_sector(), fresh_row(), 1'b1));
        end
        while (n_held < int'(entries)) begin
            @(negedge clk);
        end
        accepted_before = int'(total_accepted);
        wait_cycles(100);
        if (int'(total_accepted) != accepted_before || cmd_ready !== 1'b0) begin
            fail("a command was accepted into a full table");
        end
        reuse_ahead = 0;
        cpl_hold = 1'b1;
        host_pause = 1'b0;
        while (done_wait_q.size() < 2 || n_held < int'(entries)) begin
            @(negedge clk);
        end
        wait_cycles(50);
        if (int'(total_accepted) != accepted_before + 2) begin
            fail($sformatf("%0d commands accepted after two releases into a full table", int'(total_accepted) - accepted_before));
        end
        host_pause = 1'b1;
        cpl_hold = 1'b0;
        wait_cycles(50);
        $display("murphi: %0d verdicts of reused entries left ahead of the previous holder's done", reuse_ahead);
        if (reuse_ahead == 0) begin
            fail("no verdict of a reused entry left ahead of its previous holder's done");
        end

        // the rest of the table is dropped by a core reset
        #(1.3);
        core_reset(MIN_RESET_NS);
        host_pause = 1'b0;
        submit(plain_command(fresh_sector(), fresh_row(), 1'b0));
        wait_idle(2000);
        check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    bit setup_done = 1'b0;

    initial begin
        #1.0;
        clear_knobs();
        case (test_name)
            "workload": run_limit = 60000;
            "full":     run_limit = 400000;
            "resets":   run_limit = 120000;
            "hazards", "ordering", "errors", "ring", "commands", "random", "vectors", "murphi": run_limit = 100000;
            default: begin
                fail($sformatf("no test named %s", test_name));
                finish_run();
            end
        endcase
        both_reset(MIN_RESET_NS + 40.0);
        setup_done = 1'b1;
    end

    task automatic end_test();
        wait_idle(20000);
        finish_run();
    endtask

    // Each test runs in a process of its own.

    initial begin
        wait (setup_done);
        if (test_name == "workload") begin
            test_workload();
            end_test();
        end
    end

    initial begin
        wait (setup_done);
        if (test_name == "hazards") begin
            test_hazards();
            end_test();
        end
    end

    initial begin
        wait (setup_done);
        if (test_name == "ordering") begin
            test_ordering();
            end_test();
        end
    end

    initial begin
        wait (setup_done);
        if (test_name == "full") begin
            test_full();
            end_test();
        end
    end

    initial begin
        wait (setup_done);
        if (test_name == "errors") begin
            test_errors();
            end_test();
        end
    end

    initial begin
        wait (setup_done);
        if (test_name == "ring") begin
            test_ring();
            end_test();
        end
    end

    initial begin
        wait (setup_done);
        if (test_name == "resets") begin
            test_resets();
            end_test();
        end
    end

    initial begin
        wait (setup_done);
        if (test_name == "commands") begin
            test_commands();
            end_test();
        end
    end

    initial begin
        wait (setup_done);
        if (test_name == "random") begin
            test_random();
            end_test();
        end
    end

    initial begin
        wait (setup_done);
        if (test_name == "murphi") begin
            test_murphi();
            end_test();
        end
    end

    initial begin
        wait (setup_done);
        if (test_name == "vectors") begin
            test_vectors();
            end_test();
        end
    end

endmodule
