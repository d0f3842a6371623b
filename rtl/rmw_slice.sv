// ===========================================================================
// rmw_slice.sv  Merge and parity for one 32-bit lane
// ===========================================================================

module rmw_slice (
    input  logic        clk,
    input  logic [31:0] staged_data,
    input  logic [31:0] old_data,
    input  logic        merge_select,
    input  logic [31:0] old_parity,
    input  logic        parity_select,
    output logic [31:0] result
);

    logic [31:0] merged_q;
    logic [31:0] delta_q;
    logic [31:0] result_q;

    // merge, placed beside the old data macro
    always_ff @(posedge clk) begin
        merged_q <= merge_select ? staged_data : old_data;
        delta_q  <= merge_select ? (staged_data ^ old_data) : 32'd0;
    end

    // parity, placed beside the old parity macro
    always_ff @(posedge clk) begin
        result_q <= parity_select ? (old_parity ^ delta_q) : merged_q;
    end

    assign result = result_q;

endmodule
