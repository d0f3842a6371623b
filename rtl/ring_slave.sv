// ===========================================================================
// ring_slave.sv  Register ring shift and update stages
// ===========================================================================

module ring_slave (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_si,
    input  logic        ring_capture,
    input  logic        ring_shift,
    input  logic        ring_update,
    output logic        ring_so,
    input  logic        update_ready,
    output logic        update_valid,
    output logic        request_write,
    output logic [7:0]  request_address,
    output logic [31:0] request_write_data,
    input  logic [1:0]  result_status,
    input  logic [31:0] result_data
);

    logic [40:0] shift_stage;
    logic [40:0] update_stage;
    logic [40:0] result_frame;

    // result frame
    assign result_frame = {7'b0, result_status, result_data};

    // shift stage
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            shift_stage <= '0;
        end else if (ring_capture) begin
            shift_stage <= result_frame;
        end else if (ring_shift) begin
            shift_stage <= {ring_si, shift_stage[40:1]};
        end
    end

    assign ring_so = shift_stage[0];

    // update acceptance
    assign update_valid = ring_update && !ring_capture && !ring_shift && update_ready;

    // The update stage holds the request fields that the core reads, so the
    // ring reset leaves it alone.
    always_ff @(posedge ring_clk) begin
        if (update_valid) begin
            update_stage <= shift_stage;
        end
    end

    assign request_write      = update_stage[40];
    assign request_address    = update_stage[39:32];
    assign request_write_data = update_stage[31:0];

endmodule
