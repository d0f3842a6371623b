// ===========================================================================
// stromac_host_dma.sv  Host write stream source
// ===========================================================================

`timescale 1ns/1ps

module stromac_host_dma (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [63:0]  seed,
    output logic         host_tvalid,
    output logic [127:0] host_tdata,
    output logic         host_tlast,
    output logic [7:0]   host_tid,
    input  logic         host_tready
);

    import stromac_tb_pkg::*;

    bit [63:0] rng;
    int        job        = -1;
    int        beat       = 0;
    bit        stray      = 1'b0;
    bit        presenting = 1'b0;
    orphan_t   orphan;
    bit        orphan_on  = 1'b0;
    int        idle_low   = 0;
    int        scripted[$];

    // A transfer that a script sends twice is sent again as it was first
    // sent, since its entry's host data is dropped at its done message.
    // With copy_hold set the copy stops after its first beat.
    bit           begun [int];
    bit           second_copy = 1'b0;
    logic [127:0] copy_beats [0:255];

    initial begin
        host_tvalid = 1'b0;
        host_tdata  = '0;
        host_tlast  = 1'b0;
        host_tid    = '0;
        #0.1;
        rng = mix64(seed ^ 64'h686F7374);
    end

    function automatic void present();
        fault_t fault;
        int length;
        fault  = host_fault[job];
        length = host_beats(job);
        host_tvalid <= 1'b1;
        if (second_copy && beat < length) begin
            host_tdata <= copy_beats[beat];
        end else if (beat < length) begin
            host_tdata <= host_data[longint'(job) * 256 + desc_first(cmd_desc[job]) * 32 + beat];
        end else begin
            host_tdata <= {4{32'h0BAD_0000 | 32'(beat)}};
        end
        if (stray) begin
            host_tlast <= beat == length - 1;
            host_tid   <= 8'(fault.value);
        end else begin
            host_tlast <= sends_last(fault, length, beat);
            if (fault.kind == FAULT_TID && beat == fault.beat) begin
                host_tid <= 8'(wrong_tid(job, fault.value, 0));
            end else begin
                host_tid <= 8'(cmd_entry[job]);
            end
        end
        presenting = 1'b1;
    endfunction

    // A transfer that a test offers with no command behind it
    function automatic void present_orphan();
        host_tvalid <= 1'b1;
        host_tdata  <= {4{32'h57A7_0000 | 32'(beat)}};
        host_tlast  <= beat == orphan.beats - 1;
        host_tid    <= 8'(orphan.tid);
        presenting = 1'b1;
    endfunction

    function automatic void pick_orphan();
        foreach (orphans[i]) begin
            if (orphans[i].stream == 0) begin
                orphan    = orphans[i];
                orphan_on = 1'b1;
                beat      = 0;
                orphans.delete(i);
                return;
            end
        end
    endfunction

    // A scripted order begins once every entry in it has started, since a
    // beat sent ahead of its start message is lost.
    function automatic bit script_ready();
        foreach (host_script[i]) begin
            if (cmd_state[host_script[i]] != STARTED) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic bit in_script(int seq);
        foreach (host_script[i]) begin
            if (host_script[i] == seq) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // A job is taken in start order, or in the order that a directed test
    // scripts, and dropped once its entry is done.
    function automatic void pick();
        if (scripted.size() == 0 && host_script.size() > 0 && script_ready()) begin
            foreach (host_script[i]) begin
                scripted.push_back(host_script[i]);
                host_taken[host_script[i]] = 1'b1;
            end
            host_script.delete();
        end
        while (scripted.size() > 0 && cmd_state[scripted[0]] >= DONE) begin
            void'(scripted.pop_front());
        end
        if (scripted.size() > 0) begin
            job = scripted.pop_front();
        end else begin
            while (host_q.size() > 0 && (host_taken.exists(host_q[0]) || in_script(host_q[0]) ||
                                         cmd_state[host_q[0]] >= DONE)) begin
                void'(host_q.pop_front());
            end
            if (host_q.size() == 0) begin
                return;
            end
            job = host_q.pop_front();
            host_taken[job] = 1'b1;
        end
        host_cur_seq = job;
        beat  = 0;
        stray = host_fault[job].kind == FAULT_STRAY;
        second_copy = begun.exists(job);
        begun[job] = 1'b1;
        if (second_copy) begin
            for (int h = 0; h < host_beats(job); h++) begin
                copy_beats[h] = host_data[longint'(job) * 256 + desc_first(cmd_desc[job]) * 32 + h];
            end
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_tvalid <= 1'b0;
            host_tlast  <= 1'b0;
            job        = -1;
            presenting = 1'b0;
            scripted.delete();
            host_cur_seq = -1;
            orphan_on  = 1'b0;
            idle_low   = 0;
        end else begin
            if (core_armed && $isunknown(host_tready)) begin
                fail("host_tready is unknown");
            end

            // With no started entry awaiting host data the port takes and
            // drops whatever is offered, so its ready stays high.
            idle_low = (host_tready !== 1'b1 && port_idle(0)) ? idle_low + 1 : 0;
            if (idle_low == 16) begin
                fail("host_tready has been low for 16 cycles while no started entry awaits host data");
            end
            ready_edge(0, host_tready, host_tvalid);

            if (host_tvalid && host_tready && orphan_on) begin
                port_beat(0, int'(host_tid), 0, host_tlast, host_tdata, cycle);
                orphans_taken[0]++;
                presenting = 1'b0;
                if (beat == orphan.beats - 1) begin
                    orphan_on = 1'b0;
                end else begin
                    beat++;
                end
            end else if (host_tvalid && host_tready) begin
                port_beat(0, int'(host_tid), 0, host_tlast, host_tdata, cycle);
                presenting = 1'b0;
                if (stray && beat == host_beats(job) - 1) begin
                    stray = 1'b0;
                    beat  = 0;
                end else if (!stray && beat == sector_last(host_fault[job], host_beats(job))) begin
                    job = -1;
                    host_cur_seq = -1;
                end else begin
                    beat++;
                end
            end

            if (!presenting) begin
                host_tvalid <= 1'b0;
                if (job < 0 && !orphan_on) begin
                    pick_orphan();
                end
                if (job < 0 && !orphan_on) begin
                    pick();
                end
                if (orphan_on && !host_pause) begin
                    present_orphan();
                end else if (job >= 0 && !host_pause && !(second_copy && copy_hold && beat > 0) &&
                             !chance(rng, host_gap_pct)) begin
                    present();
                end
            end
        end
    end

endmodule
