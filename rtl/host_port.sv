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
    logic [7:0]   head_id;
    logic [7:0]   beat;
    logic         discarding;
    logic         error_q;
    logic [7:0]   last_beat;
    logic         take;
    logic         id_match;
    logic         beat_good;
    logic         final_beat;
    logic         ends;
    logic         new_error;

    assign head_valid = fill != 3'd0;
    assign head_data  = entry_data[read_pointer];
    assign head_last  = entry_last[read_pointer];
    assign head_id    = entry_id[read_pointer];

    assign last_beat  = {expect_count, 5'h1f};
    assign take       = head_valid & expect_valid;
    assign id_match   = head_id == expect_entry;
    assign beat_good  = ~discarding & id_match;
    assign final_beat = beat == last_beat;
    assign ends       = head_last | final_beat;
    assign new_error  = (~discarding & ~id_match) | (beat_good & (head_last ^ final_beat));

    assign pop          = take;
    assign write_valid  = take & beat_good;
    assign write_beat   = beat;
    assign write_data   = head_data;
    assign sector_end   = take & ends;
    assign sector_error = error_q | new_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat       <= 8'd0;
            discarding <= 1'b0;
            error_q    <= 1'b0;
        end else if (take) begin
            if (ends) begin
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
    logic [10:0] awaited;
    logic [10:0] awaited_next;
    logic [10:0] push_beats;
    logic [10:0] shortfall;
    logic [10:0] margin;
    logic        awaited_ok;
    logic        space_ok;

    assign push_beats   = entry_push ? {2'd0, {1'b0, entry_push_count} + 4'd1, 5'd0} : 11'd0;
    // last_beat - beat is zero on the last beat, so only TLAST is looked at
    assign shortfall    = (take & head_last) ? {3'd0, last_beat - beat} : 11'd0;
    assign awaited_next = awaited + push_beats - {10'd0, beat_in} - shortfall;

    // A beat may still transfer at the coming edge, so ready must leave room
    // for it in both the awaited count and the buffer.
    assign margin     = awaited_next - {10'd0, host_tready};
    assign awaited_ok = ~margin[10] & (margin != 11'd0);
    assign space_ok   = (fill_next + {2'd0, host_tready}) < 3'(DEPTH);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awaited     <= 11'd0;
            host_tready <= 1'b0;
        end else begin
            awaited     <= awaited_next;
            host_tready <= awaited_ok & space_ok;
        end
    end

endmodule
