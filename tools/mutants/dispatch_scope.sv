// ===========================================================================
// dispatch_scope.sv  Dispatch behind the core reset synchronizer
// ===========================================================================

module dispatch_scope #(
    parameter int ENTRIES = 128
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [ENTRIES-1:0] ready,
    input  logic               slot_free,
    input  logic               start_free,
    output logic [7:0]         read_entry,
    input  logic [7:0]         read_tag,
    input  logic [2:0]         read_first,
    input  logic [2:0]         read_count,
    input  logic [1:0]         read_opcode,
    input  logic [7:0]         read_drive,
    output logic               start_valid,
    output logic [31:0]        start_fields
);

    logic       core_rst_n;
    logic [7:0] start_entry;
    logic [7:0] start_tag;
    logic [2:0] start_first;
    logic [2:0] start_count;
    logic [1:0] start_opcode;
    logic [7:0] start_drive;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    dispatch #(
        .ENTRIES (ENTRIES)
    ) u_dispatch (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .ready        (ready),
        .slot_free    (slot_free),
        .start_free   (start_free),
        .read_entry   (read_entry),
        .read_tag     (read_tag),
        .read_first   (read_first),
        .read_count   (read_count),
        .read_opcode  (read_opcode),
        .read_drive   (read_drive),
        .start_valid  (start_valid),
        .start_entry  (start_entry),
        .start_tag    (start_tag),
        .start_first  (start_first),
        .start_count  (start_count),
        .start_opcode (start_opcode),
        .start_drive  (start_drive)
    );

    // The hazard table, the completion arbiter and the buffer manager read
    // the start fields only with start_valid.
    assign start_fields = start_valid ? {start_entry, start_tag, start_first, start_count, start_opcode, start_drive}
                                      : 32'd0;

endmodule
