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
    logic [7:0]   head_id;
    logic [1:0]   head_kind;
    logic         parity;
    logic [7:0]   beat;
    logic         discarding;
    logic         error_q;
    logic         wait_parity_slot;
    logic         take;
    logic         beat_match;
    logic         beat_good;
    logic         final_beat;
    logic         ends;
    logic         new_error;

    assign head_valid = fill != 3'd0;
    assign head_data  = entry_data[read_pointer];
    assign head_last  = entry_last[read_pointer];
    assign head_id    = entry_id[read_pointer];
    assign head_kind  = entry_kind[read_pointer];

    // first beat of a parity sector waits for a parity slot
    assign wait_parity_slot = parity & (beat == 8'd0) & ~parity_slot_free;

    assign take       = head_valid & expect_valid & ~wait_parity_slot;
    assign beat_match = (head_id == expect_entry) & (head_kind == {1'b0, parity});
    assign beat_good  = ~discarding & beat_match;
    assign final_beat = beat == 8'd255;
    assign ends       = head_last | final_beat;
    assign new_error  = (~discarding & ~beat_match) | (beat_good & (head_last ^ final_beat));

    assign pop           = take;
    assign write_valid   = take & beat_good;
    assign write_parity  = parity;
    assign write_beat    = beat;
    assign write_data    = head_data;
    assign parity_bind   = take & parity & (beat == 8'd0);
    assign sector_end    = take & ends;
    assign sector_parity = parity;
    assign sector_error  = error_q | new_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity     <= 1'b0;
            beat       <= 8'd0;
            discarding <= 1'b0;
            error_q    <= 1'b0;
        end else if (take) begin
            if (ends) begin
                parity     <= ~parity;
                beat       <= 8'd0;
                discarding <= 1'b0;
                error_q    <= 1'b0;
            end else begin
                beat       <= beat + 8'd1;
                discarding <= ~beat_good;
                error_q    <= sector_error;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Ready
    // -----------------------------------------------------------------------

    // Beats still awaited by started entries, less those already taken. A
    // sector that ends early gives back its missing beats. The count goes
    // negative when beats of an entry not yet started sit in the buffer.
    logic [11:0] awaited;
    logic [11:0] awaited_next;
    logic [11:0] push_beats;
    logic [11:0] shortfall;
    logic [11:0] margin;
    logic        awaited_ok;
    logic        space_ok;

    assign push_beats   = entry_push ? 12'd512 : 12'd0;
    // 255 - beat is zero on the last beat, so only TLAST is looked at
    assign shortfall    = (take & head_last) ? {4'd0, ~beat} : 12'd0;
    assign awaited_next = awaited + push_beats - {11'd0, beat_in} - shortfall;

    // A beat may still transfer at the coming edge, so ready must leave room
    // for it in both the awaited count and the buffer.
    assign margin     = awaited_next - {11'd0, drd_tready};
    assign awaited_ok = ~margin[11] & (margin != 12'd0);
    assign space_ok   = (fill_next + {2'd0, drd_tready}) < 3'(DEPTH);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awaited    <= 12'd0;
            drd_tready <= 1'b0;
        end else begin
            awaited    <= awaited_next;
            drd_tready <= awaited_ok & space_ok;
        end
    end

endmodule
