// ===========================================================================
// intake_scope.sv  Command intake as its readers see it
// ===========================================================================

module intake_scope #(
    parameter int ENTRIES = 128
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cmd_valid,
    input  logic [95:0] cmd_data,
    output logic        cmd_ready,
    input  logic        release_valid,
    input  logic        verdict_sent,
    output logic        lookup_valid,
    output logic [95:0] lookup_data,
    output logic [1:0]  lookup_reject_read
);

    logic       core_rst_n;
    logic [1:0] lookup_reject;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    cmd_intake #(
        .ENTRIES (ENTRIES)
    ) u_cmd_intake (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .cmd_valid     (cmd_valid),
        .cmd_data      (cmd_data),
        .cmd_ready     (cmd_ready),
        .release_valid (release_valid),
        .verdict_sent  (verdict_sent),
        .lookup_valid  (lookup_valid),
        .lookup_data   (lookup_data),
        .lookup_reject (lookup_reject)
    );

    // The allocation and the entry count read the code only with
    // lookup_valid. The verdict register copies it every cycle, but the
    // completion arbiter and the registers read that copy only with
    // verdict_valid, which is lookup_valid one cycle later.
    assign lookup_reject_read = lookup_valid ? lookup_reject : 2'd0;

endmodule
