// ===========================================================================
// sram_scope.sv  Parity SRAM wrapper behind the core reset synchronizer
// ===========================================================================

`ifndef SRAM_P3
`define SRAM_P3 sram_512x32
`endif

module sram_scope (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write_en,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_en,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data
);

    logic core_rst_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    `SRAM_P3 u_sram_p3 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .write_en   (write_en),
        .write_addr (write_addr),
        .write_data (write_data),
        .read_en    (read_en),
        .read_addr  (read_addr),
        .read_data  (read_data)
    );

endmodule
