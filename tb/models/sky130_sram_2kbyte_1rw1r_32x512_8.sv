// ===========================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.sv  Quiet behavioural model of the SRAM
// ===========================================================================

// Timing follows the macro's Liberty view: inputs are taken on the rising
// edge, the write lands and the read data leaves after the falling edge.
// Read data is unknown from 1 ns after the rising edge until 3 ns after the
// falling edge, so a capture on the wrong edge shows up in simulation.
`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    logic [31:0] memory [0:511];

    logic        csb0_q;
    logic        web0_q;
    logic [3:0]  wmask0_q;
    logic [8:0]  addr0_q;
    logic [31:0] din0_q;
    logic        csb1_q;
    logic [8:0]  addr1_q;

    // port 0 inputs
    always @(posedge clk0) begin
        csb0_q   <= csb0;
        web0_q   <= web0;
        wmask0_q <= wmask0;
        addr0_q  <= addr0;
        din0_q   <= din0;
        dout0    <= #1 'x;
    end

    // port 0 write and read
    always @(negedge clk0) begin
        if (!csb0_q && !web0_q) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (wmask0_q[lane]) begin
                    memory[addr0_q][lane*8 +: 8] <= din0_q[lane*8 +: 8];
                end
            end
        end
        if (!csb0_q && web0_q) begin
            dout0 <= #3 memory[addr0_q];
        end
    end

    // port 1 inputs
    always @(posedge clk1) begin
        csb1_q  <= csb1;
        addr1_q <= addr1;
        dout1   <= #1 'x;
    end

    // port 1 read
    always @(negedge clk1) begin
        if (!csb1_q) begin
            dout1 <= #3 memory[addr1_q];
        end
    end

endmodule
