// ===========================================================================
// stromac_cmd_driver.sv  Command port driver
// ===========================================================================

`timescale 1ns/1ps

module stromac_cmd_driver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] seed,
    output logic        cmd_valid,
    output logic [95:0] cmd_data,
    input  logic        cmd_ready
);

    import stromac_tb_pkg::*;

    bit [63:0] rng;

    initial begin
        cmd_valid = 1'b0;
        cmd_data  = '0;
        #0.1;
        rng = mix64(seed ^ 64'h636D_64);
    end

    // A command stays on the port through a core reset, so that the reset
    // and the first cycle after it are tried with a command waiting.
    always @(posedge clk) begin
        if (core_armed && $isunknown(cmd_ready)) begin
            fail("cmd_ready is unknown");
        end

        if (cmd_valid && cmd_ready && rst_n) begin
            on_accept(cmd_current, cycle);
            cmd_current = -1;
        end

        if (cmd_current < 0 && cmd_q.size() > 0 && !chance(rng, cmd_gap_pct)) begin
            cmd_current = cmd_q.pop_front();
        end

        cmd_valid <= cmd_current >= 0;
        if (cmd_current >= 0) begin
            cmd_data <= cmd_desc[cmd_current];
        end
    end

endmodule
