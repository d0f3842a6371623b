// ===========================================================================
// sram_512x32.sv  One 512x32 SRAM with its pin registers
// ===========================================================================

module sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        write_en,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_en,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data
);

    logic        write_en_q;
    logic [8:0]  write_addr_q;
    logic [31:0] write_data_q;
    logic        read_en_q;
    logic [8:0]  read_addr_q;
    logic [31:0] read_capture;
    logic [31:0] macro_dout1;
    logic [31:0] unused_dout0;

    // pin registers, placed beside the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en_q <= 1'b0;
            read_en_q  <= 1'b0;
        end else begin
            write_en_q <= write_en;
            read_en_q  <= read_en;
        end
    end

    always_ff @(posedge clk) begin
        write_addr_q <= write_addr;
        write_data_q <= write_data;
        read_addr_q  <= read_addr;
    end

    // Read data leaves the macro after the falling edge, so it is captured
    // on the next rising edge by a register within reach of the pins.
    always_ff @(posedge clk) begin
        read_capture <= macro_dout1;
    end

    assign read_data = read_capture;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~write_en_q),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_addr_q),
        .din0   (write_data_q),
        .dout0  (unused_dout0),
        .clk1   (clk),
        .csb1   (~read_en_q),
        .addr1  (read_addr_q),
        .dout1  (macro_dout1)
    );

endmodule
