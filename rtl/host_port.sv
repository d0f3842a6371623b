// ===========================================================================
// host_port.sv  Host write stream registers, skid buffer and checks
// ===========================================================================

module host_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         host_tvalid,
    input  logic [127:0] host_tdata,
    input  logic         host_tlast,
    input  logic [7:0]   host_tid,
    output logic         host_tready,
    input  logic         entry_push,
    input  logic [2:0]   entry_push_count,
    input  logic         expect_valid,
    input  logic [7:0]   expect_entry,
    input  logic [2:0]   expect_count,
    input  logic         expect_second_valid,
    input  logic [7:0]   expect_second_entry,
    output logic         write_valid,
    output logic [7:0]   write_beat,
    output logic [127:0] write_data,
    output logic         sector_end,
    output logic         sector_error
);

    localparam int DEPTH = 4;

    // -----------------------------------------------------------------------
    // Pin registers
    // -----------------------------------------------------------------------

    logic         pin_valid;
    logic         pin_ready;
    logic [127:0] pin_data;
    logic         pin_last;
    logic [7:0]   pin_id;
    logic         beat_in;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_ready <= 1'b0;
        end else begin
            pin_valid <= host_tvalid;
            pin_ready <= host_tready;
        end
    end

    always_ff @(posedge clk) begin
        pin_data <= host_tdata;
        pin_last <= host_tlast;
        pin_id   <= host_tid;
    end

    assign beat_in = pin_valid & pin_ready;

    // -----------------------------------------------------------------------
    // Skid buffer
    // -----------------------------------------------------------------------

    logic [1:0]   write_pointer;
    logic [1:0]   read_pointer;
    logic [2:0]   fill;
    logic [2:0]   fill_next;
    logic         pop;
    logic [127:0] entry_data [DEPTH];
    logic         entry_last [DEPTH];
    logic [7:0]   entry_id   [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic         entry_enable;
        logic         entry_clk;
        logic [127:0] data_q;
        logic         last_q;
        logic [7:0]   id_q;

        assign entry_enable = beat_in & (write_pointer == 2'(i));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_enable),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data_q <= pin_data;
            last_q <= pin_last;
            id_q   <= pin_id;
        end

        assign entry_data[i] = data_q;
        assign entry_last[i] = last_q;
        assign entry_id[i]   = id_q;
    end

    assign fill_next = fill + {2'd0, beat_in} - {2'd0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            fill          <= 3'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, beat_in};
            read_pointer  <= read_pointer + {1'b0, pop};
            fill          <= fill_next;
        end
    end

    // -----------------------------------------------------------------------
    // Beat checks
    // -----------------------------------------------------------------------

    logic         head_valid;
    logic [127:0] head_data;
    logic         head_last;
    logic [7:0]   beat;
    logic         discarding;
    logic [7:0]   discard_id;
    logic         spent;
    logic         escape;
    logic         discard_on;
    logic         idle;
    logic [7:0]   last_beat;
    logic         first;
    logic         act;
    logic         match_first;
    logic         match_later;
    logic         skip;
    logic         drop;
    logic         in_sector;
    logic         mismatch;
    logic         hold;
    logic         final_beat;
    logic         keep_end;
    logic         discard_next;

    assign head_valid = fill != 3'd0;
    assign head_data  = entry_data[read_pointer];
    assign head_last  = entry_last[read_pointer];

    // Every buffer place is compared and the head picks its result, which
    // keeps the read pointer's wide mux ahead of the comparators off the
    // path into the buffer manager.
    logic [DEPTH-1:0] first_hits;
    logic [DEPTH-1:0] later_hits;
    logic [DEPTH-1:0] other_hits;

    for (genvar i = 0; i < DEPTH; i++) begin : g_match
        assign first_hits[i] = entry_id[i] == expect_entry;
        assign later_hits[i] = expect_second_valid & (entry_id[i] == expect_second_entry);
        assign other_hits[i] = entry_id[i] != discard_id;
    end

    assign last_beat   = {expect_count, 5'h1f};
    assign first       = beat == 8'd0;
    assign match_first = first_hits[read_pointer];
    assign match_later = later_hits[read_pointer];

    // A discard covers one transfer's TID. A beat of another transfer ends
    // it and is taken as a first beat. So does a beat that the first
    // expected transfer matches while the discard has dropped nothing (spent
    // low): a discard that began at a last beat without TLAST then meets a
    // later command on the same index, which gets its own transfer. Once a
    // discard has dropped a beat, it is dropping the rest of a malformed
    // transfer and runs through its TLAST. Only a beat at the head decides.
    assign escape     = discarding & head_valid
                      & (other_hits[read_pointer] | (~spent & ~idle & match_first));
    assign discard_on = discarding & ~escape;
    assign idle       = ~expect_valid;

    // A beat that no started entry awaits is dropped at once, never kept
    // for the next entry, which may reuse its TID.
    assign act = head_valid;

    // first beat of a transfer
    assign skip = act & ~discard_on & first & ~idle & ~match_first & match_later;
    assign drop = act & ~discard_on & first & (idle | (~match_first & ~match_later));

    // beat of the transfer under way
    assign in_sector  = act & ~discard_on & (~first | (~idle & match_first));
    assign mismatch   = ~match_first;
    assign final_beat = beat == last_beat;
    assign keep_end   = in_sector & (mismatch | head_last | final_beat);

    // A beat of another transfer ends the one under way and stays at the
    // head, where it is matched as a first beat at the next edge.
    assign hold = in_sector & mismatch;

    assign pop          = act & ~skip & ~hold;
    assign write_valid  = in_sector & match_first;
    assign write_beat   = beat;
    assign write_data   = head_data;
    assign sector_end   = skip | keep_end;
    assign sector_error = skip | (in_sector & (mismatch | (head_last ^ final_beat)));

    // A discard lasts through the next TLAST. It follows a dropped first
    // beat, spent from the start, and a last beat without TLAST, spent from
    // the first beat that it drops; it keeps the TID of that beat.
    assign discard_next = (discard_on | drop) ? ~(act & head_last)
                                              : keep_end & ~head_last & ~mismatch & final_beat;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat       <= 8'd0;
            discarding <= 1'b0;
            discard_id <= 8'd0;
            spent      <= 1'b0;
        end else begin
            discarding <= discard_next;
            spent      <= discard_on ? spent | act : drop;
            if (discard_next & ~discard_on) begin
                discard_id <= entry_id[read_pointer];
            end
            if (keep_end) begin
                beat <= 8'd0;
            end else if (in_sector) begin
                beat <= beat + 8'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Ready
    // -----------------------------------------------------------------------

    // Beats still awaited by started entries, less those already taken. A
    // transfer that ends early or is skipped gives back its missing beats,
    // and a dropped or discarded beat gives back its own. A held beat counts
    // for the transfer that takes it. The count goes negative while beats that
    // no started entry awaits sit in the buffer.
    logic [10:0] awaited;
    logic [10:0] awaited_next;
    logic [10:0] push_beats;
    logic [10:0] shortfall;
    logic        refund;
    logic [10:0] adjust;
    logic [10:0] adjust_q;
    logic [1:0]  incoming;
    logic [10:0] margin;
    logic        awaited_ok;
    logic        sure_pop;
    logic [2:0]  fill_bound;
    logic        space_ok;

    assign push_beats   = entry_push ? {2'd0, {1'b0, entry_push_count} + 4'd1, 5'd0} : 11'd0;
    // last_beat - beat, one more when the head beat is held
    assign shortfall    = sector_end ? {3'd0, last_beat - beat} + {10'd0, skip | hold} : 11'd0;
    assign refund       = act & (discard_on | drop);
    // a refund is a shortfall of minus one
    assign adjust       = refund ? '1 : shortfall;
    assign awaited_next = awaited + push_beats - adjust_q - {10'd0, beat_in};

    // A beat may still transfer at the coming edge, so ready must leave room
    // for it in both the awaited count and the buffer. A discard keeps ready
    // high until its TLAST, and so does a stream that no started entry
    // awaits, whose beats are dropped.
    //
    // The beat checks reach ready only through adjust_q, so that the
    // expected-sector match stays off the ready path. The count then runs
    // one cycle late after an error, which can let up to three more beats
    // into the buffer, where they are checked like any other. A first beat,
    // which may be held while a transfer is skipped, and a beat of another
    // transfer are not counted as leaving the buffer.
    assign sure_pop     = act & (discard_on | (~first & match_first));
    assign incoming     = {1'b0, beat_in} + {1'b0, host_tready};
    assign margin       = awaited + push_beats - adjust_q - {9'd0, incoming};
    assign awaited_ok   = ~margin[10] & (margin != 11'd0);
    assign fill_bound   = fill + {2'd0, beat_in} - {2'd0, sure_pop};
    assign space_ok     = (fill_bound + {2'd0, host_tready}) < 3'(DEPTH);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awaited     <= 11'd0;
            adjust_q    <= 11'd0;
            host_tready <= 1'b0;
        end else begin
            awaited     <= awaited_next;
            adjust_q    <= adjust;
            host_tready <= (awaited_ok | discarding | idle) & space_ok;
        end
    end

endmodule
