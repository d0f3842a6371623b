// ===========================================================================
// stromac_ring_driver.sv  Register ring master
// ===========================================================================

`timescale 1ns/1ps

module stromac_ring_driver (
    input  logic ring_clk,
    output logic ring_si,
    output logic ring_capture,
    output logic ring_shift,
    output logic ring_update,
    input  logic ring_so
);

    import stromac_tb_pkg::*;

    initial begin
        ring_si      = 1'b0;
        ring_capture = 1'b0;
        ring_shift   = 1'b0;
        ring_update  = 1'b0;
    end

    always @(posedge ring_clk) begin
        if (ring_armed && $isunknown(ring_so)) begin
            fail("ring_so is unknown");
        end
    end

    // Every task returns in the low half of a ring_clk cycle. Controls set
    // there act on the next rising edge, and ring_so is sampled there, clear
    // of the edge. A task entered in the high half first waits for the
    // falling edge, or a one-cycle pulse would end before the edge it is
    // meant for.

    task automatic low_half();
        if (ring_clk) begin
            @(negedge ring_clk);
        end
    endtask

    task automatic sync();
        @(negedge ring_clk);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge ring_clk);
        end
    endtask

    task automatic set_controls(input bit shift, input bit serial_in, input bit load, input bit take);
        ring_shift   = shift;
        ring_si      = serial_in;
        ring_update  = load;
        ring_capture = take;
    endtask

    task automatic shift_frame(input logic [40:0] frame_in, output logic [40:0] frame_out);
        low_half();
        for (int i = 0; i < 41; i++) begin
            ring_shift   = 1'b1;
            ring_si      = frame_in[i];
            frame_out[i] = ring_so;
            @(negedge ring_clk);
        end
        ring_shift = 1'b0;
        ring_si    = 1'b0;
    endtask

    // the update edge is the one just passed on return
    task automatic update();
        low_half();
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
    endtask

    task automatic capture();
        low_half();
        ring_capture = 1'b1;
        @(negedge ring_clk);
        ring_capture = 1'b0;
    endtask

    function automatic void check_result(logic [40:0] result, string what);
        if (result[40:34] != 0) begin
            fail($sformatf("ring %s: result frame bits 40:34 are %b", what, result[40:34]));
        end
        if (result[33:32] != RING_DONE && result[31:0] != 0) begin
            fail($sformatf("ring %s: status %0d with data %h", what, result[33:32], result[31:0]));
        end
    endfunction

    // Captures and reads out the result frame, loading the next request.
    task automatic read_result(input logic [40:0] next_request, output bit [1:0] status,
                               output bit [31:0] data, input string what);
        logic [40:0] result;
        capture();
        shift_frame(next_request, result);
        check_result(result, what);
        status = result[33:32];
        data   = result[31:0];
    endtask

    // One access: the request is shifted in, updated, and captured on the
    // given edge after the update. A busy capture is repeated until the
    // result comes, at most polls times.
    task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data,
                          input int spacing, input int polls,
                          output bit [1:0] status, output bit [31:0] read_data);
        logic [40:0] unused;
        string what;
        what = $sformatf("%s of %h", write ? "write" : "read", address);
        shift_frame({write, address, data}, unused);
        update();
        idle(spacing - 1);
        read_result(41'h0, status, read_data, what);
        for (int i = 0; i < polls && status == RING_BUSY; i++) begin
            read_result(41'h0, status, read_data, what);
        end
        ring_accesses++;
    endtask

    // ------------------------------------------------------------------------
    // Operation server
    // ------------------------------------------------------------------------

    // The bench posts one operation at a time and waits for done_count to
    // reach request_count. Serving them here keeps a single copy of each
    // task, where calls from many places would each be expanded.

    localparam int OP_SYNC    = 0;
    localparam int OP_IDLE    = 1;
    localparam int OP_SHIFT   = 2;
    localparam int OP_UPDATE  = 3;
    localparam int OP_CAPTURE = 4;
    localparam int OP_RESULT  = 5;
    localparam int OP_ACCESS  = 6;
    localparam int OP_READ    = 7;
    localparam int OP_WRITE   = 8;
    localparam int OP_EXPECT  = 9;
    localparam int OP_LEARN   = 10;
    localparam int OP_COUNTS  = 11;

    int          request_count = 0;
    int          done_count    = 0;
    int          op_code       = 0;
    int          op_cycles     = 0;
    bit          op_write      = 1'b0;
    bit [7:0]    op_address    = '0;
    bit [31:0]   op_data       = '0;
    int          op_polls      = 0;
    logic [40:0] op_frame      = '0;
    string       op_what       = "";
    logic [40:0] out_frame     = '0;
    bit [1:0]    out_status    = '0;
    bit [31:0]   out_data      = '0;

    function automatic void post(input int code, input int cycles, input bit write, input bit [7:0] address,
                                 input bit [31:0] data, input int polls, input logic [40:0] frame,
                                 input string what);
        op_code    = code;
        op_cycles  = cycles;
        op_write   = write;
        op_address = address;
        op_data    = data;
        op_polls   = polls;
        op_frame   = frame;
        op_what    = what;
        request_count++;
    endfunction

    // A read or write captured on the earliest edge that the result is
    // due must be done.
    task automatic register_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                                   output bit [31:0] value);
        bit [1:0] status;
        sync();
        access(write, address, data, RESULT_EDGE, 0, status, value);
        if (status != RING_DONE) begin
            fail($sformatf("ring %s of %h captured %0d edges after its update gave status %0d",
                           write ? "write" : "read", address, RESULT_EDGE, status));
        end
    endtask

    task automatic expect_register(input bit [7:0] address, input bit [31:0] expected, input string name);
        bit [31:0] value;
        register_access(1'b0, address, 32'h0, value);
        if (value !== expected) begin
            fail($sformatf("register %s reads %h, expected %h", name, value, expected));
        end
    endtask

    // Counts hold since the last core reset; read only when idle.
    task automatic expect_counts();
        expect_register(REG_IN_USE, 0, "IN_USE");
        expect_register(REG_DONE_COUNT, dones_since_reset, "DONE_COUNT");
        expect_register(REG_REJECT_COUNT, rejects_since_reset, "REJECT_COUNT");
        expect_register(REG_ERROR_COUNT, errors_since_reset, "ERROR_COUNT");
    endtask

    task automatic learn_entries();
        bit [31:0] value;
        expect_register(REG_ID, ID_VALUE, "ID");
        register_access(1'b0, REG_CONFIG, 32'h0, value);
        if (value < 64 || value > 160) begin
            fail($sformatf("CONFIG reads %0d entries, outside 64 to 160", value));
        end else begin
            entries         = value;
            entries_learned = 1'b1;
        end
    endtask

    initial begin
        forever begin
            wait (request_count != done_count);
            case (op_code)
                OP_SYNC:    sync();
                OP_IDLE:    idle(op_cycles);
                OP_SHIFT:   shift_frame(op_frame, out_frame);
                OP_UPDATE:  update();
                OP_CAPTURE: capture();
                OP_RESULT:  read_result(op_frame, out_status, out_data, op_what);
                OP_ACCESS:  access(op_write, op_address, op_data, op_cycles, op_polls, out_status, out_data);
                OP_READ:    register_access(1'b0, op_address, 32'h0, out_data);
                OP_WRITE:   register_access(1'b1, op_address, op_data, out_data);
                OP_EXPECT:  expect_register(op_address, op_data, op_what);
                OP_LEARN:   learn_entries();
                default:    expect_counts();
            endcase
            done_count++;
        end
    end

endmodule
