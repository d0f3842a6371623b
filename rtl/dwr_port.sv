// ===========================================================================
// dwr_port.sv  Drive write stream output stage and credits
// ===========================================================================

module dwr_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         read_issue,
    output logic         read_credit,
    input  logic         push_valid,
    input  logic [127:0] push_data,
    input  logic         push_last,
    input  logic         push_parity,
    input  logic [7:0]   push_entry,
    input  logic         push_slot,
    input  logic [1:0]   slot_failed,
    output logic         last_parity_sent,
    output logic [7:0]   last_parity_entry,
    output logic         dwr_tvalid,
    output logic [127:0] dwr_tdata,
    output logic         dwr_tlast,
    output logic [7:0]   dwr_tid,
    output logic [1:0]   dwr_tuser,
    input  logic         dwr_tready
);

    // Eight places cover the eight cycles from a read issue to the return
    // of its credit, so the stream runs without a gap.
    localparam int DEPTH = 8;

    // -----------------------------------------------------------------------
    // Output buffer
    // -----------------------------------------------------------------------

    logic [2:0]   write_pointer;
    logic [2:0]   read_pointer;
    logic [3:0]   fill;
    logic         pop;
    logic [127:0] entry_data   [DEPTH];
    logic         entry_last   [DEPTH];
    logic         entry_parity [DEPTH];
    logic [7:0]   entry_id     [DEPTH];
    logic         entry_slot   [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic         entry_enable;
        logic         entry_clk;
        logic [127:0] data_q;
        logic         last_q;
        logic         parity_q;
        logic [7:0]   id_q;
        logic         slot_q;

        assign entry_enable = push_valid & (write_pointer == 3'(i));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_enable),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data_q   <= push_data;
            last_q   <= push_last;
            parity_q <= push_parity;
            id_q     <= push_entry;
            slot_q   <= push_slot;
        end

        assign entry_data[i]   = data_q;
        assign entry_last[i]   = last_q;
        assign entry_parity[i] = parity_q;
        assign entry_id[i]     = id_q;
        assign entry_slot[i]   = slot_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            fill          <= 4'd0;
        end else begin
            write_pointer <= write_pointer + {2'd0, push_valid};
            read_pointer  <= read_pointer + {2'd0, pop};
            fill          <= fill + {3'd0, push_valid} - {3'd0, pop};
        end
    end

    // -----------------------------------------------------------------------
    // Head of the buffer
    // -----------------------------------------------------------------------

    // A load of the output register is seen one cycle later through
    // load_q, so the head skips the entry that was just loaded. This keeps
    // dwr_tready off every path but the output register's enable.
    logic       load_q;
    logic       head_q;
    logic [2:0] head_pointer;
    logic       head_valid;

    assign pop          = load_q & head_q;
    assign head_pointer = read_pointer + {2'd0, pop};
    assign head_valid   = (fill - {3'd0, pop}) != 4'd0;

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------

    logic load_enable;
    logic data_enable;
    logic data_clk;
    logic last_parity_q;
    logic head_failed;
    logic dwr_parity;

    // The last beat of a sector is marked with TUSER 3 when its entry has
    // failed by the time the beat is loaded. TUSER then no longer tells the
    // kind, so dwr_parity keeps it for the release.
    assign head_failed = entry_last[head_pointer] & slot_failed[entry_slot[head_pointer]];

    assign load_enable = dwr_tready | ~dwr_tvalid;
    assign data_enable = load_enable & head_valid;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (data_enable),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dwr_tvalid <= 1'b0;
        end else if (load_enable) begin
            dwr_tvalid <= head_valid;
        end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            dwr_tlast  <= 1'b0;
            dwr_tid    <= 8'd0;
            dwr_tuser  <= 2'd0;
            dwr_parity <= 1'b0;
        end else begin
            dwr_tlast  <= entry_last[head_pointer];
            dwr_tid    <= entry_id[head_pointer];
            dwr_tuser  <= head_failed ? 2'd3 : {1'b0, entry_parity[head_pointer]};
            dwr_parity <= entry_parity[head_pointer];
        end
    end

    always_ff @(posedge data_clk) begin
        dwr_tdata <= entry_data[head_pointer];
    end

    // -----------------------------------------------------------------------
    // Transfer record
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_q        <= 1'b0;
            head_q        <= 1'b0;
            last_parity_q <= 1'b0;
        end else begin
            load_q        <= load_enable;
            head_q        <= head_valid;
            last_parity_q <= dwr_tvalid & dwr_tlast & dwr_parity;
        end
    end

    // The entry leaves from a register because the release fans out to
    // every row of the dependency matrix.
    always_ff @(posedge clk) begin
        last_parity_entry <= dwr_tid;
    end

    // the last beat of a new parity sector left at the previous edge
    assign last_parity_sent = load_q & last_parity_q;

    // -----------------------------------------------------------------------
    // Read credits
    // -----------------------------------------------------------------------

    logic [3:0] credit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= 4'(DEPTH);
        end else begin
            credit <= credit - {3'd0, read_issue} + {3'd0, pop};
        end
    end

    assign read_credit = credit != 4'd0;

endmodule
