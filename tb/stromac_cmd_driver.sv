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

    // A command that waits when rst_n falls is withdrawn and offered
    // again once rst_n is high, as a new command.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
        end else begin
            if (core_armed && $isunknown(cmd_ready)) begin
                fail("cmd_ready is unknown");
            end

            if (cmd_valid && cmd_ready) begin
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
    end

endmodule
