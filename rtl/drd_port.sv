// ===========================================================================
// drd_port.sv  Drive read stream registers, skid buffer and checks
// ===========================================================================

module drd_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         drd_tvalid,
    input  logic [127:0] drd_tdata,
    input  logic         drd_tlast,
    input  logic [7:0]   drd_tid,
    input  logic [1:0]   drd_tuser,
    output logic         drd_tready,
    input  logic         entry_push,
    input  logic         expect_valid,
    input  logic [7:0]   expect_entry,
    input  logic         expect_second_valid,
    input  logic [7:0]   expect_second_entry,
    input  logic         parity_slot_free,
    output logic         write_valid,
    output logic         write_parity,
    output logic [7:0]   write_beat,
    output logic [127:0] write_data,
    output logic         parity_bind,
    output logic         sector_end,
    output logic         sector_parity,
    output logic         sector_error
);

    localparam int DEPTH = 4;

    // -----------------------------------------------------------------------
    // Pin registers
    // -----------------------------------------------------------------------

    // The stream leaves 3.5 ns inside the block, so every pin goes straight
    // into a flop and drd_tready leaves straight from one.
    logic         pin_valid;
    logic         pin_ready;
    logic [127:0] pin_data;
    logic         pin_last;
    logic [7:0]   pin_id;
    logic [1:0]   pin_kind;
    logic         beat_in;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_ready <= 1'b0;
        end else begin
            pin_valid <= drd_tvalid;
            pin_ready <= drd_tready;
        end
    end

    always_ff @(posedge clk) begin
        pin_data <= drd_tdata;
        pin_last <= drd_tlast;
        pin_id   <= drd_tid;
        pin_kind <= drd_tuser;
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
    logic [1:0]   entry_kind [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic         entry_enable;
        logic         entry_clk;
        logic [127:0] data_q;
        logic         last_q;
        logic [7:0]   id_q;
        logic [1:0]   kind_q;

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
            kind_q <= pin_kind;
        end

        assign entry_data[i] = data_q;
        assign entry_last[i] = last_q;
        assign entry_id[i]   = id_q;
        assign entry_kind[i] = kind_q;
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
    logic         parity;
    logic [7:0]   beat;
    logic         discarding;
    logic [7:0]   discard_id;
    logic [1:0]   discard_kind;
    logic         spent;
    logic         escape;
    logic         discard_on;
    logic         idle;
    logic         first;
    logic         wait_parity_slot;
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

    // Expected sectors in order: the head entry's current and parity
    // sectors, then the second entry's data and parity sectors. Every
    // buffer place is compared and the head picks its result, which keeps
    // the read pointer's wide mux ahead of the comparators off the path
    // into the buffer manager.
    logic [DEPTH-1:0] first_hits;
    logic [DEPTH-1:0] later_hits;
    logic [DEPTH-1:0] other_hits;

    for (genvar i = 0; i < DEPTH; i++) begin : g_match
        logic head_entry;
        logic second_entry;

        assign head_entry    = entry_id[i] == expect_entry;
        assign second_entry  = expect_second_valid & (entry_id[i] == expect_second_entry);
        assign first_hits[i] = head_entry & (entry_kind[i] == {1'b0, parity});
        assign later_hits[i] = (head_entry & ~parity & (entry_kind[i] == 2'd1))
                             | (second_entry & ~entry_kind[i][1]);
        assign other_hits[i] = (entry_id[i] != discard_id) | (entry_kind[i] != discard_kind);
    end

    assign match_first = first_hits[read_pointer];
    assign match_later = later_hits[read_pointer];

    // A discard covers one sector's TID and TUSER. A beat of another sector
    // ends it and is taken as a first beat. So does a beat that the first
    // expected sector matches while the discard has dropped nothing (spent
    // low): a discard that began at a last beat without TLAST then meets a
    // later command on the same index, which gets its own sectors. Once a
    // discard has dropped a beat, it is dropping the rest of a malformed
    // sector and runs through its TLAST. Only a beat at the head decides.
    assign escape     = discarding & head_valid
                      & (other_hits[read_pointer] | (~spent & ~idle & match_first));
    assign discard_on = discarding & ~escape;
    assign idle       = ~expect_valid;

    // A first beat in the parity phase waits for a parity slot, whatever it
    // turns out to be, because taking or skipping the sector binds one.
    assign first            = beat == 8'd0;
    assign wait_parity_slot = ~discard_on & first & parity & ~parity_slot_free;

    // A beat that no started entry awaits is dropped at once, never kept
    // for the next entry, which may reuse its TID.
    assign act = head_valid & (discard_on | idle | ~wait_parity_slot);

    // first beat of a sector
    assign skip = act & ~discard_on & first & ~idle & ~match_first & match_later;
    assign drop = act & ~discard_on & first & (idle | (~match_first & ~match_later));

    // beat of the sector under way
    assign in_sector  = act & ~discard_on & (~first | (~idle & match_first));
    assign mismatch   = ~match_first;
    assign final_beat = beat == 8'd255;
    assign keep_end   = in_sector & (mismatch | head_last | final_beat);

    // A beat of another sector ends the one under way and stays at the head,
    // where it is matched as a first beat at the next edge.
    assign hold = in_sector & mismatch;

    assign pop           = act & ~skip & ~hold;
    assign write_valid   = in_sector & match_first;
    assign write_parity  = parity;
    assign write_beat    = beat;
    assign write_data    = head_data;
    assign parity_bind   = parity & (skip | (in_sector & first));
    assign sector_end    = skip | keep_end;
    assign sector_parity = parity;
    assign sector_error  = skip | (in_sector & (mismatch | (head_last ^ final_beat)));

    // A discard lasts through the next TLAST. It follows a dropped first
    // beat, spent from the start, and a last beat without TLAST, spent from
    // the first beat that it drops; it keeps the TID and TUSER of
    // that beat.
    assign discard_next = (discard_on | drop) ? ~(act & head_last)
                                              : keep_end & ~head_last & ~mismatch & final_beat;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity       <= 1'b0;
            beat         <= 8'd0;
            discarding   <= 1'b0;
            discard_id   <= 8'd0;
            discard_kind <= 2'd0;
            spent        <= 1'b0;
        end else begin
            discarding <= discard_next;
            spent      <= discard_on ? spent | act : drop;
            if (discard_next & ~discard_on) begin
                discard_id   <= entry_id[read_pointer];
                discard_kind <= entry_kind[read_pointer];
            end
            if (sector_end) begin
                parity <= ~parity;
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
    // sector that ends early or is skipped gives back its missing beats, and
    // a dropped or discarded beat gives back its own. A held beat counts
    // for the sector that takes it. The count goes negative while beats that
    // no started entry awaits sit in the buffer.
    logic [11:0] awaited;
    logic [11:0] awaited_next;
    logic [11:0] push_beats;
    logic [11:0] shortfall;
    logic        refund;
    logic [11:0] adjust;
    logic [11:0] adjust_q;
    logic [1:0]  incoming;
    logic [11:0] margin;
    logic        awaited_ok;
    logic        sure_pop;
    logic [2:0]  fill_bound;
    logic        space_ok;

    assign push_beats   = entry_push ? 12'd512 : 12'd0;
    // 255 - beat, one more when the head beat is held
    assign shortfall    = sector_end ? {4'd0, ~beat} + {11'd0, skip | hold} : 12'd0;
    assign refund       = act & (discard_on | drop);
    // a refund is a shortfall of minus one
    assign adjust       = refund ? '1 : shortfall;
    assign awaited_next = awaited + push_beats - adjust_q - {11'd0, beat_in};

    // A beat may still transfer at the coming edge, so ready must leave room
    // for it in both the awaited count and the buffer. A discard keeps ready
    // high until its TLAST, and so does a stream that no started entry
    // awaits, whose beats are dropped.
    //
    // The beat checks reach ready only through adjust_q, so that the
    // expected-sector match stays off the ready path. The count then runs
    // one cycle late after an error, which can let up to three more beats
    // into the buffer, where they are checked like any other. A first beat,
    // which may be held while a sector is skipped, and a beat of another
    // sector are not counted as leaving the buffer.
    assign sure_pop     = act & (discard_on | (~first & match_first));
    assign incoming     = {1'b0, beat_in} + {1'b0, drd_tready};
    assign margin       = awaited + push_beats - adjust_q - {10'd0, incoming};
    assign awaited_ok   = ~margin[11] & (margin != 12'd0);
    assign fill_bound   = fill + {2'd0, beat_in} - {2'd0, sure_pop};
    assign space_ok     = (fill_bound + {2'd0, drd_tready}) < 3'(DEPTH);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awaited     <= 12'd0;
            adjust_q    <= 12'd0;
            drd_tready  <= 1'b0;
        end else begin
            awaited     <= awaited_next;
            adjust_q    <= adjust;
            drd_tready  <= (awaited_ok | discarding | idle) & space_ok;
        end
    end

endmodule
