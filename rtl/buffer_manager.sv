// ===========================================================================
// buffer_manager.sv  Slot state, beat guards, SRAMs and merge lanes
// ===========================================================================

module buffer_manager (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start_valid,
    input  logic [7:0]   start_entry,
    input  logic [7:0]   start_tag,
    input  logic [2:0]   start_first,
    input  logic [2:0]   start_count,
    // reserved in the base revision
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   start_opcode,
    input  logic [7:0]   start_drive,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         slot_free,
    output logic         release_valid,
    output logic [7:0]   release_entry,
    output logic [7:0]   release_tag,
    output logic [3:0]   release_status,
    output logic         host_push,
    output logic [2:0]   host_push_count,
    output logic         host_expect_valid,
    output logic [7:0]   host_expect_entry,
    output logic [2:0]   host_expect_count,
    output logic         host_expect_second_valid,
    output logic [7:0]   host_expect_second_entry,
    input  logic         host_write_valid,
    input  logic [7:0]   host_write_beat,
    input  logic [127:0] host_write_data,
    input  logic         host_sector_end,
    input  logic         host_sector_error,
    output logic         drd_push,
    output logic         drd_expect_valid,
    output logic [7:0]   drd_expect_entry,
    output logic         drd_expect_second_valid,
    output logic [7:0]   drd_expect_second_entry,
    output logic         parity_slot_free,
    input  logic         drd_write_valid,
    input  logic         drd_write_parity,
    input  logic [7:0]   drd_write_beat,
    input  logic [127:0] drd_write_data,
    input  logic         drd_parity_bind,
    input  logic         drd_sector_end,
    input  logic         drd_sector_parity,
    input  logic         drd_sector_error,
    input  logic         read_credit,
    output logic         read_issue,
    output logic         out_valid,
    output logic [127:0] out_data,
    output logic         out_last,
    output logic         out_parity,
    output logic [7:0]   out_entry,
    output logic         out_slot,
    output logic [1:0]   slot_failed,
    input  logic         last_parity_sent,
    input  logic [7:0]   last_parity_entry
);

    // Start-order queues hold at most the two started entries, which always
    // sit in different slots, so a count and the head slot describe them.
    function automatic logic [2:0] queue_next(
        input logic [1:0] count,
        input logic       head,
        input logic       push,
        input logic       push_slot,
        input logic       pop
    );
        logic [1:0] next_count;
        logic       next_head;
        next_count = count + {1'b0, push} - {1'b0, pop};
        if (push && (count == 2'd0 || (pop && count == 2'd1))) begin
            next_head = push_slot;
        end else if (pop) begin
            next_head = ~head;
        end else begin
            next_head = head;
        end
        return {next_count, next_head};
    endfunction

    // -----------------------------------------------------------------------
    // Queues
    // -----------------------------------------------------------------------

    logic       start_slot;
    logic [1:0] host_queue_count;
    logic       host_queue_head;
    logic [1:0] drd_queue_count;
    logic       drd_queue_head;
    logic [1:0] read_queue_count;
    logic       read_queue_head;
    logic [1:0] release_queue_count;
    logic       release_queue_head;
    logic       read_pop;
    logic       busy [2];

    assign start_slot = busy[0];
    assign slot_free  = ~(busy[0] & busy[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            {host_queue_count, host_queue_head}       <= 3'd0;
            {drd_queue_count, drd_queue_head}         <= 3'd0;
            {read_queue_count, read_queue_head}       <= 3'd0;
            {release_queue_count, release_queue_head} <= 3'd0;
        end else begin
            {host_queue_count, host_queue_head} <= queue_next(
                host_queue_count, host_queue_head, start_valid, start_slot, host_sector_end);
            {drd_queue_count, drd_queue_head} <= queue_next(
                drd_queue_count, drd_queue_head, start_valid, start_slot,
                drd_sector_end & drd_sector_parity);
            {read_queue_count, read_queue_head} <= queue_next(
                read_queue_count, read_queue_head, start_valid, start_slot, read_pop);
            {release_queue_count, release_queue_head} <= queue_next(
                release_queue_count, release_queue_head, start_valid, start_slot,
                last_parity_sent);
        end
    end

    assign host_push       = start_valid;
    assign host_push_count = start_count;
    assign drd_push        = start_valid;

    // -----------------------------------------------------------------------
    // Staged and old data slots
    // -----------------------------------------------------------------------

    logic       parity_pick;
    logic [7:0] start_mask;
    logic [7:0] slot_entry        [2];
    logic [7:0] slot_tag          [2];
    logic [2:0] slot_first        [2];
    logic [2:0] slot_count        [2];
    logic [7:0] slot_mask         [2];
    logic [2:0] slot_status       [2];
    logic [8:0] staged_front      [2];
    logic [8:0] old_count         [2];
    logic       slot_parity_bound [2];
    logic       slot_parity       [2];

    // valid sub-sectors first to first + count
    assign start_mask = (8'hff << start_first) & ~(8'hfe << (start_first + start_count));

    for (genvar s = 0; s < 2; s++) begin : g_slot
        logic       start_here;
        logic       host_here;
        logic       drd_here;
        logic       release_here;
        logic       descriptor_clk;
        logic [7:0] entry_q;
        logic [7:0] tag_q;
        logic [2:0] first_q;
        logic [2:0] count_q;
        logic [7:0] mask_q;

        assign start_here   = start_valid & (start_slot == 1'(s));
        assign host_here    = host_queue_head == 1'(s);
        assign drd_here     = drd_queue_head == 1'(s);
        assign release_here = last_parity_sent & (release_queue_head == 1'(s));

        clock_gate u_descriptor_gate (
            .clk         (clk),
            .enable      (start_here),
            .test_enable (scan_en),
            .gated_clk   (descriptor_clk)
        );

        always_ff @(posedge descriptor_clk) begin
            entry_q <= start_entry;
            tag_q   <= start_tag;
            first_q <= start_first;
            count_q <= start_count;
            mask_q  <= start_mask;
        end

        assign slot_entry[s] = entry_q;
        assign slot_tag[s]   = tag_q;
        assign slot_first[s] = first_q;
        assign slot_count[s] = count_q;
        assign slot_mask[s]  = mask_q;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                busy[s] <= 1'b0;
            end else if (start_here) begin
                busy[s] <= 1'b1;
            end else if (release_here) begin
                busy[s] <= 1'b0;
            end
        end

        // error flags: host, old data sector, old parity sector
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_status[s] <= 3'd0;
            end else if (start_here) begin
                slot_status[s] <= 3'd0;
            end else begin
                if (host_here & host_sector_end & host_sector_error) begin
                    slot_status[s][0] <= 1'b1;
                end
                if (drd_here & drd_sector_end & drd_sector_error & ~drd_sector_parity) begin
                    slot_status[s][1] <= 1'b1;
                end
                if (drd_here & drd_sector_end & drd_sector_error & drd_sector_parity) begin
                    slot_status[s][2] <= 1'b1;
                end
            end
        end

        // Beat guards. A sector that ends, with or without an error, opens
        // its guard completely, so that an entry with missing beats still
        // drains and the stream stays framed.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                staged_front[s] <= 9'd0;
            end else if (start_here) begin
                staged_front[s] <= {1'b0, start_first, 5'd0};
            end else if (host_here & host_sector_end) begin
                staged_front[s] <= 9'd256;
            end else if (host_here & host_write_valid) begin
                staged_front[s] <= staged_front[s] + 9'd1;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                old_count[s] <= 9'd0;
            end else if (start_here) begin
                old_count[s] <= 9'd0;
            end else if (drd_here & drd_sector_end & ~drd_sector_parity) begin
                old_count[s] <= 9'd256;
            end else if (drd_here & drd_write_valid & ~drd_write_parity) begin
                old_count[s] <= old_count[s] + 9'd1;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_parity_bound[s] <= 1'b0;
                slot_parity[s]       <= 1'b0;
            end else if (start_here) begin
                slot_parity_bound[s] <= 1'b0;
            end else if (drd_here & drd_parity_bind) begin
                slot_parity_bound[s] <= 1'b1;
                slot_parity[s]       <= parity_pick;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Parity slots
    // -----------------------------------------------------------------------

    logic       parity_busy  [2];
    logic [8:0] parity_count [2];
    logic       parity_write_slot;
    logic       parity_done_q;
    logic       parity_read_enable_q;
    logic [8:0] parity_read_address_q;

    assign parity_pick       = parity_busy[0];
    assign parity_slot_free  = ~(parity_busy[0] & parity_busy[1]);
    assign parity_write_slot = drd_parity_bind ? parity_pick : slot_parity[drd_queue_head];

    for (genvar p = 0; p < 2; p++) begin : g_parity
        logic       bind_here;
        logic       write_here;
        logic       free_here;
        logic [8:0] count;

        assign bind_here  = drd_parity_bind & (parity_pick == 1'(p));
        assign write_here = parity_write_slot == 1'(p);
        assign free_here  = parity_done_q & (parity_read_address_q[8] == 1'(p));

        // taken at the first beat of an old parity sector, freed by the
        // read of its last beat
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                parity_busy[p] <= 1'b0;
            end else if (bind_here) begin
                parity_busy[p] <= 1'b1;
            end else if (free_here) begin
                parity_busy[p] <= 1'b0;
            end
        end

        // The count is a register of the slot's own, so that the netlist
        // names it as the RTL does.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= 9'd0;
            end else if (write_here & drd_sector_end & drd_sector_parity) begin
                count <= 9'd256;
            end else if (bind_here) begin
                count <= {8'd0, drd_write_valid};
            end else if (write_here & drd_write_valid & drd_write_parity) begin
                count <= count + 9'd1;
            end
        end

        assign parity_count[p] = count;
    end

    // -----------------------------------------------------------------------
    // Stream expectations and release
    // -----------------------------------------------------------------------

    assign host_expect_valid = host_queue_count != 2'd0;
    assign host_expect_entry = slot_entry[host_queue_head];
    assign host_expect_count = slot_count[host_queue_head];

    assign host_expect_second_valid = host_queue_count == 2'd2;
    assign host_expect_second_entry = slot_entry[~host_queue_head];

    assign drd_expect_valid = drd_queue_count != 2'd0;
    assign drd_expect_entry = slot_entry[drd_queue_head];

    assign drd_expect_second_valid = drd_queue_count == 2'd2;
    assign drd_expect_second_entry = slot_entry[~drd_queue_head];

    assign slot_failed[0] = slot_status[0] != 3'd0;
    assign slot_failed[1] = slot_status[1] != 3'd0;

    assign release_valid  = last_parity_sent;
    assign release_entry  = last_parity_entry;
    assign release_tag    = slot_tag[release_queue_head];
    assign release_status = {1'b0, slot_status[release_queue_head]};

    // -----------------------------------------------------------------------
    // Read sequencer
    // -----------------------------------------------------------------------

    logic       read_head;
    logic       read_parity;
    logic [7:0] read_beat;
    logic       read_merge;
    logic       parity_beat_ready [2];
    logic       slot_ready        [2];

    // The guards are evaluated for both slots and the head picks one
    // result, which keeps the head register off the comparators.
    for (genvar p = 0; p < 2; p++) begin : g_parity_guard
        assign parity_beat_ready[p] = {1'b0, read_beat} < parity_count[p];
    end

    for (genvar s = 0; s < 2; s++) begin : g_guard
        logic merge_here;
        logic old_ready;
        logic staged_ready;
        logic parity_ready;

        assign merge_here   = slot_mask[s][read_beat[7:5]];
        assign old_ready    = {1'b0, read_beat} < old_count[s];
        assign staged_ready = ~merge_here | ({1'b0, read_beat} < staged_front[s]);
        assign parity_ready = ~read_parity
                            | (slot_parity_bound[s] & parity_beat_ready[slot_parity[s]]);
        assign slot_ready[s] = old_ready & staged_ready & parity_ready;
    end

    assign read_head  = read_queue_head;
    assign read_merge = slot_mask[read_head][read_beat[7:5]];
    assign read_issue = (read_queue_count != 2'd0) & read_credit & slot_ready[read_head];
    assign read_pop   = read_issue & read_parity & (read_beat == 8'd255);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_parity <= 1'b0;
            read_beat   <= 8'd0;
        end else if (read_issue) begin
            read_beat <= read_beat + 8'd1;
            if (read_beat == 8'd255) begin
                read_parity <= ~read_parity;
            end
        end
    end

    // Old parity is read one cycle after staged and old data, so that it
    // meets the merged beat beside its macro.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_read_enable_q <= 1'b0;
            parity_done_q        <= 1'b0;
        end else begin
            parity_read_enable_q <= read_issue & read_parity;
            parity_done_q        <= read_pop;
        end
    end

    always_ff @(posedge clk) begin
        parity_read_address_q <= {slot_parity[read_head], read_beat};
    end

    // -----------------------------------------------------------------------
    // Beat sideband
    // -----------------------------------------------------------------------

    // stage 3 meets the SRAM read data, stage 5 the lane results
    logic [5:1] side_valid;
    logic [3:1] side_merge;
    logic [5:1] side_parity;
    logic [5:1] side_last;
    logic [5:1] side_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            side_valid <= 5'd0;
        end else begin
            side_valid <= {side_valid[4:1], read_issue};
        end
    end

    always_ff @(posedge clk) begin
        side_merge  <= {side_merge[2:1], read_merge};
        side_parity <= {side_parity[4:1], read_parity};
        side_last   <= {side_last[4:1], read_beat == 8'd255};
        side_slot   <= {side_slot[4:1], read_head};
    end

    assign out_valid  = side_valid[5];
    assign out_last   = side_last[5];
    assign out_parity = side_parity[5];
    assign out_entry  = slot_entry[side_slot[5]];
    assign out_slot   = side_slot[5];

    // -----------------------------------------------------------------------
    // SRAMs
    // -----------------------------------------------------------------------

    logic       staged_write;
    logic [8:0] staged_write_address;
    logic [2:0] staged_sub_sector;
    logic       old_write;
    logic [8:0] old_write_address;
    logic       parity_write;
    logic [8:0] parity_write_address;
    logic [8:0] read_address;

    // host beat h lands on frame beat first x 32 + h
    assign staged_sub_sector    = slot_first[host_queue_head] + host_write_beat[7:5];
    assign staged_write         = host_write_valid;
    assign staged_write_address = {host_queue_head, staged_sub_sector, host_write_beat[4:0]};

    assign old_write            = drd_write_valid & ~drd_write_parity;
    assign old_write_address    = {drd_queue_head, drd_write_beat};
    assign parity_write         = drd_write_valid & drd_write_parity;
    assign parity_write_address = {parity_write_slot, drd_write_beat};

    assign read_address = {read_head, read_beat};

    logic [31:0] staged_read [4];
    logic [31:0] old_read    [4];
    logic [31:0] parity_read [4];

    sram_512x32 u_sram_s0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_en   (staged_write),
        .write_addr (staged_write_address),
        .write_data (host_write_data[31:0]),
        .read_en    (read_issue),
        .read_addr  (read_address),
        .read_data  (staged_read[0])
    );

    sram_512x32 u_sram_s1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_en   (staged_write),
        .write_addr (staged_write_address),
        .write_data (host_write_data[63:32]),
        .read_en    (read_issue),
        .read_addr  (read_address),
        .read_data  (staged_read[1])
    );

    sram_512x32 u_sram_s2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_en   (staged_write),
        .write_addr (staged_write_address),
        .write_data (host_write_data[95:64]),
        .read_en    (read_issue),
        .read_addr  (read_address),
        .read_data  (staged_read[2])
    );

    sram_512x32 u_sram_s3 (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_en   (staged_write),
        .write_addr (staged_write_address),
        .write_data (host_write_data[127:96]),
        .read_en    (read_issue),
        .read_addr  (read_address),
        .read_data  (staged_read[3])
    );

    sram_512x32 u_sram_d0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_en   (old_write),
        .write_addr (old_write_address),
        .write_data (drd_write_data[31:0]),
        .read_en    (read_issue),
        .read_addr  (read_address),
        .read_data  (old_read[0])
    );

    sram_512x32 u_sram_d1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_en   (old_write),
        .write_addr (old_write_address),
        .write_data (drd_write_data[63:32]),
        .read_en    (read_issue),
        .read_addr  (read_address),
        .read_data  (old_read[1])
    );

    sram_512x32 u_sram_d2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_en   (old_write),
        .write_addr (old_write_address),
        .write_data (drd_write_data[95:64]),
        .read_en    (read_issue),
        .read_addr  (read_address),
        .read_data  (old_read[2])
    );

    sram_512x32 u_sram_d3 (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_en   (old_write),
        .write_addr (old_write_address),
        .write_data (drd_write_data[127:96]),
        .read_en    (read_issue),
        .read_addr  (read_address),
        .read_data  (old_read[3])
    );

    sram_512x32 u_sram_p0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_en   (parity_write),
        .write_addr (parity_write_address),
        .write_data (drd_write_data[31:0]),
        .read_en    (parity_read_enable_q),
        .read_addr  (parity_read_address_q),
        .read_data  (parity_read[0])
    );

    sram_512x32 u_sram_p1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_en   (parity_write),
        .write_addr (parity_write_address),
        .write_data (drd_write_data[63:32]),
        .read_en    (parity_read_enable_q),
        .read_addr  (parity_read_address_q),
        .read_data  (parity_read[1])
    );

    sram_512x32 u_sram_p2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_en   (parity_write),
        .write_addr (parity_write_address),
        .write_data (drd_write_data[95:64]),
        .read_en    (parity_read_enable_q),
        .read_addr  (parity_read_address_q),
        .read_data  (parity_read[2])
    );

    sram_512x32 u_sram_p3 (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_en   (parity_write),
        .write_addr (parity_write_address),
        .write_data (drd_write_data[127:96]),
        .read_en    (parity_read_enable_q),
        .read_addr  (parity_read_address_q),
        .read_data  (parity_read[3])
    );

    // -----------------------------------------------------------------------
    // Merge and parity lanes
    // -----------------------------------------------------------------------

    rmw_slice u_slice0 (
        .clk           (clk),
        .staged_data   (staged_read[0]),
        .old_data      (old_read[0]),
        .merge_select  (side_merge[3]),
        .old_parity    (parity_read[0]),
        .parity_select (side_parity[4]),
        .result        (out_data[31:0])
    );

    rmw_slice u_slice1 (
        .clk           (clk),
        .staged_data   (staged_read[1]),
        .old_data      (old_read[1]),
        .merge_select  (side_merge[3]),
        .old_parity    (parity_read[1]),
        .parity_select (side_parity[4]),
        .result        (out_data[63:32])
    );

    rmw_slice u_slice2 (
        .clk           (clk),
        .staged_data   (staged_read[2]),
        .old_data      (old_read[2]),
        .merge_select  (side_merge[3]),
        .old_parity    (parity_read[2]),
        .parity_select (side_parity[4]),
        .result        (out_data[95:64])
    );

    rmw_slice u_slice3 (
        .clk           (clk),
        .staged_data   (staged_read[3]),
        .old_data      (old_read[3]),
        .merge_select  (side_merge[3]),
        .old_parity    (parity_read[3]),
        .parity_select (side_parity[4]),
        .result        (out_data[127:96])
    );

endmodule
