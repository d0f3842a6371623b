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
    input  logic        cmd_ready,
    input  logic        cpl_valid,
    input  logic [31:0] cpl_data,
    input  logic        cpl_ready,
    input  logic        test_mode,
    input  logic        scan_en
);

    import stromac_tb_pkg::*;

    localparam int VERDICT_PLACES = 4;
    localparam int LEAST_ENTRIES  = 64;

    bit [63:0] rng;

    // intake credits
    bit        ready_armed     = 1'b0;
    bit        credits_running = 1'b0;
    logic      ready_expected  = 1'b0;
    int        verdict_credits = 0;
    int        entry_credits   = 0;
    int        held_settled    = 0;
    int        reset_edges     = 0;
    logic      reset_test_mode = 1'b0;
    int        ready_checked   = 0;
    int        verdict_lows    = 0;
    int        entry_lows      = 0;

    initial begin
        cmd_valid = 1'b0;
        cmd_data  = '0;
        #0.1;
        rng = mix64(seed ^ 64'h636D_64);
    end

    // ------------------------------------------------------------------------
    // Intake credits
    // ------------------------------------------------------------------------

    // The held count is sampled between edges, after the drive model has
    // counted the last beats of the edge before. A release takes effect
    // one edge after its last beat, which is the edge that the sample
    // serves.
    always @(negedge clk) begin
        held_settled = n_held;
    end

    // The messages are formed in functions of their own, called only on a
    // miss. Inline in the check they cost the simulator of the sign-off
    // runs about 10 us a cycle.
    function automatic void ready_failed();
        if (scan_en !== 1'b0 || $isunknown(test_mode)) begin
            fail($sformatf("scan_en %b test_mode %b: cmd_ready is checked in functional use only", scan_en, test_mode));
        end
        if (cmd_ready !== ready_expected && !credits_running) begin
            fail($sformatf("cmd_ready is %b in the core reset or in the first cycle after its end", cmd_ready));
        end else if (cmd_ready !== ready_expected) begin
            fail($sformatf("cmd_ready is %b against the intake credits, expected %b after a cycle that left %0d verdict and %0d entry credits",
                           cmd_ready, ready_expected, verdict_credits, entry_credits));
        end
    endfunction

    function automatic void size_unknown();
        fail($sformatf("%0d entries held before CONFIG was read, so cmd_ready cannot be checked", held_settled));
    endfunction

    // Checks cmd_ready against the credits left by the previous edge, then
    // counts this edge. The core reset ends at the second edge after rst_n
    // rises, or as rst_n rises in test mode, and counting starts at the
    // next edge, where cmd_ready is still low. Until CONFIG has been read
    // the table is taken at its smallest size, at which a lack of entries
    // cannot be judged.
    function automatic void check_ready();
        bit accepted;
        bit verdict;
        int size;
        if (!ready_armed) begin
            return;
        end
        if (scan_en !== 1'b0 || $isunknown(test_mode) || cmd_ready !== ready_expected) begin
            ready_failed();
        end

        if (!credits_running) begin
            reset_edges++;
            if (reset_edges == 1) begin
                reset_test_mode = test_mode;
            end else if (test_mode !== reset_test_mode) begin
                fail("test_mode changed while the core reset ended");
            end
            if (reset_edges < (reset_test_mode ? 1 : 3)) begin
                ready_expected = 1'b0;
                return;
            end
            credits_running = 1'b1;
            verdict_credits = VERDICT_PLACES;
        end

        accepted = cmd_valid === 1'b1 && cmd_ready === 1'b1;
        verdict  = cpl_valid === 1'b1 && cpl_ready === 1'b1 && cpl_data[31:30] === 2'(MSG_VERDICT);
        verdict_credits += int'(verdict) - int'(accepted);
        size = entries_learned ? int'(entries) : LEAST_ENTRIES;
        entry_credits = size - held_settled - int'(accepted);
        ready_checked++;
        if (verdict_credits < 1 || (entries_learned && entry_credits < 1)) begin
            ready_expected = 1'b0;
            verdict_lows += int'(verdict_credits < 1);
            entry_lows   += int'(entry_credits < 1);
        end else if (entry_credits >= 1) begin
            ready_expected = 1'b1;
        end else begin
            size_unknown();
            ready_expected = cmd_ready;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    // A command that waits when rst_n falls is withdrawn and offered
    // again once rst_n is high, as a new command.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
            ready_armed     = 1'b1;
            credits_running = 1'b0;
            ready_expected  = 1'b0;
            reset_edges     = 0;
        end else begin
            if (core_armed && $isunknown(cmd_ready)) begin
                fail("cmd_ready is unknown");
            end

            check_ready();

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
