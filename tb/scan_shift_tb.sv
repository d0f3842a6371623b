// ===========================================================================
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_lengths.svh"

    localparam int  CHAINS    = 16;
    localparam real PERIOD_NS = 40.0;
    localparam int  EXTRA     = 256;

    // every chain shifts as often as the longest chain plus the extra bits
    function automatic int longest_chain();
        int longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (CHAIN_LENGTH[chain] > longest) begin
                longest = CHAIN_LENGTH[chain];
            end
        end
        return longest;
    endfunction

    localparam int SHIFTS = longest_chain() + EXTRA;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    logic         cmd_ready;
    logic         cpl_valid;
    logic [31:0]  cpl_data;
    logic         host_tready;
    logic         drd_tready;
    logic         dwr_tvalid;
    logic [127:0] dwr_tdata;
    logic         dwr_tlast;
    logic [7:0]   dwr_tid;
    logic [1:0]   dwr_tuser;
    logic         ring_so;

    stromac dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .cmd_valid    (1'b0),
        .cmd_data     (96'd0),
        .cmd_ready    (cmd_ready),
        .cpl_valid    (cpl_valid),
        .cpl_data     (cpl_data),
        .cpl_ready    (1'b0),
        .host_tvalid  (1'b0),
        .host_tdata   (128'd0),
        .host_tlast   (1'b0),
        .host_tid     (8'd0),
        .host_tready  (host_tready),
        .drd_tvalid   (1'b0),
        .drd_tdata    (128'd0),
        .drd_tlast    (1'b0),
        .drd_tid      (8'd0),
        .drd_tuser    (2'd0),
        .drd_tready   (drd_tready),
        .dwr_tvalid   (dwr_tvalid),
        .dwr_tdata    (dwr_tdata),
        .dwr_tlast    (dwr_tlast),
        .dwr_tid      (dwr_tid),
        .dwr_tuser    (dwr_tuser),
        .dwr_tready   (1'b0),
        .ring_clk     (ring_clk),
        .ring_rst_n   (1'b1),
        .ring_si      (1'b0),
        .ring_capture (1'b0),
        .ring_shift   (1'b0),
        .ring_update  (1'b0),
        .ring_so      (ring_so),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // The ring clock lags by a quarter period so that the two domains never
    // share an edge.
    always #(PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #(PERIOD_NS / 4.0);
        forever #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Chains
    // ------------------------------------------------------------------------

    int errors [CHAINS];
    int checked [CHAINS];
    int finished = 0;

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        wire       chain_clock = CHAIN_CLOCK[chain] ? ring_clk : clk;
        bit [31:0] random = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
        bit        sent [SHIFTS];
        int        shifts = 0;

        // Galois LFSR, a fresh bit for every shift
        initial begin
            for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
                random = {1'b0, random[31:1]} ^ (random[0] ? 32'h8020_0003 : 32'd0);
                sent[bit_index] = random[0];
            end
            scan_in[chain] = sent[0];
        end

        always @(posedge chain_clock) begin
            shifts <= shifts + 1;
        end

        // The bit shifted in on edge n leaves the last flop after the edge
        // n + length - 1, and is read before the next rising edge.
        always @(negedge chain_clock) begin
            if (shifts <= SHIFTS) begin
                if (shifts >= CHAIN_LENGTH[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== sent[shifts - CHAIN_LENGTH[chain]]) begin
                        errors[chain]++;
                        if (errors[chain] <= 3) begin
                            $display("chain %0d: shift %0d gives %b, %b was shifted in %0d shifts before",
                                     chain, shifts, scan_out[chain], sent[shifts - CHAIN_LENGTH[chain]],
                                     CHAIN_LENGTH[chain]);
                        end
                    end
                end
                if (shifts == SHIFTS) begin
                    finished++;
                end else begin
                    scan_in[chain] = sent[shifts];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    initial begin
        int total_errors;
        int total_checked;
        wait (finished == CHAINS);
        total_errors = 0;
        total_checked = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %2d: %4d flops, %4d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
                     checked[chain], errors[chain]);
            total_errors += errors[chain];
            total_checked += checked[chain];
        end
        if (total_errors == 0 && total_checked > 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d shifts, %0d bits checked", CHAINS, SHIFTS,
                     total_checked);
            $finish;
        end
        $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", total_errors, total_checked);
        $fatal(1, "scan shift mismatch");
    end

    // watchdog
    initial begin
        #((SHIFTS + 16) * PERIOD_NS);
        $fatal(1, "SCAN SHIFT FAIL: the shift did not end");
    end

endmodule
