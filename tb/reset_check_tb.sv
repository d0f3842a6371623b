// ===========================================================================
// reset_check_tb.sv  Control outputs known after the shortest reset
// ===========================================================================

`timescale 1ns/1ps

module reset_check_tb;

    localparam real PERIOD_NS      = 10.0;
    localparam real RING_PERIOD_NS = 40.0;
    localparam real RING_PHASE_NS  = 13.7;
    localparam real MIN_RESET_NS   = 4 * RING_PERIOD_NS;
    localparam int  CORE_CYCLES    = 64;
    localparam int  RING_CYCLES    = 16;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'bx;
    logic ring_rst_n = 1'bx;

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
    logic [15:0]  scan_out;

    stromac dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .cmd_valid    (1'b0),
        .cmd_data     (96'd0),
        .cmd_ready    (cmd_ready),
        .cpl_valid    (cpl_valid),
        .cpl_data     (cpl_data),
        .cpl_ready    (1'b1),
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
        .dwr_tready   (1'b1),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .ring_si      (1'b0),
        .ring_capture (1'b0),
        .ring_shift   (1'b0),
        .ring_update  (1'b0),
        .ring_so      (ring_so),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (16'd0),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    always #(PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    // Both resets start unknown, like every register, and are then held low
    // together for the specification's minimum length.
    initial begin
        #3.0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(MIN_RESET_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int errors = 0;
    int core_checks = 0;
    int ring_checks = 0;

    task automatic expect_known(string name, logic value);
        if ($isunknown(value)) begin
            errors++;
            if (errors <= 10) begin
                $display("%0.1f ns: %s is unknown after reset", $realtime, name);
            end
        end
    endtask

    // the core reset ends on the second rising edge of clk after rst_n rises
    initial begin
        @(posedge rst_n);
        repeat (2) @(posedge clk);
        repeat (CORE_CYCLES) begin
            @(negedge clk);
            expect_known("cmd_ready", cmd_ready);
            expect_known("cpl_valid", cpl_valid);
            expect_known("host_tready", host_tready);
            expect_known("drd_tready", drd_tready);
            expect_known("dwr_tvalid", dwr_tvalid);
            if (dwr_tvalid === 1'b1) begin
                expect_known("dwr_tlast", dwr_tlast);
                expect_known("dwr_tuser[0]", dwr_tuser[0]);
                expect_known("dwr_tuser[1]", dwr_tuser[1]);
            end
            core_checks++;
        end
    end

    // the ring reset ends on the second rising edge of ring_clk after ring_rst_n rises
    initial begin
        @(posedge ring_rst_n);
        repeat (2) @(posedge ring_clk);
        repeat (RING_CYCLES) begin
            @(negedge ring_clk);
            expect_known("ring_so", ring_so);
            ring_checks++;
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    initial begin
        wait (core_checks == CORE_CYCLES && ring_checks == RING_CYCLES);
        if (errors == 0) begin
            $display("RESET CHECK PASS: %0d core and %0d ring cycles after reset, every control output known",
                     core_checks, ring_checks);
            $finish;
        end
        $display("RESET CHECK FAIL: %0d unknown control outputs", errors);
        $fatal(1, "unknown control output after reset");
    end

    // watchdog
    initial begin
        #(MIN_RESET_NS + (RING_CYCLES + 8) * RING_PERIOD_NS);
        $fatal(1, "RESET CHECK FAIL: the run did not end");
    end

endmodule
