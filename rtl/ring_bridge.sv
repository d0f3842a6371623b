// ===========================================================================
// ring_bridge.sv  Four-phase crossing between ring and core
// ===========================================================================

module ring_bridge (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        update_valid,
    output logic        update_ready,
    input  logic        request_write,
    input  logic [7:0]  request_address,
    input  logic [31:0] request_write_data,
    output logic [1:0]  result_status,
    output logic [31:0] result_data,
    output logic        access_valid,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [31:0] access_write_data,
    input  logic [31:0] access_read_data
);

    localparam logic [1:0] STATUS_IDLE    = 2'd0;
    localparam logic [1:0] STATUS_DONE    = 2'd1;
    localparam logic [1:0] STATUS_BUSY    = 2'd2;
    localparam logic [1:0] STATUS_ABORTED = 2'd3;

    // crossing signals
    logic        request;
    logic        acknowledge;
    logic        core_active;
    logic [31:0] response;

    // ===================================================================
    // Ring side
    // ===================================================================

    logic        pending;
    logic        returning;
    logic [1:0]  status;
    logic [31:0] data;
    logic        acknowledge_seen;
    logic        core_running;
    logic        return_done;
    logic        start;
    logic        request_next;
    logic        pending_next;
    logic        returning_next;
    logic [1:0]  status_next;
    logic [31:0] data_next;

    // crossing synchronizers
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_core_reset_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_active),
        .q     (core_running)
    );

    // handshake state
    //
    // The reset is released on a ring_clk edge, so it can gate the update
    // like any other register. Updates are then refused through the reset
    // and at the edge that ends it, and the update stage keeps its fields.
    assign update_ready = ring_rst_n && !request && !pending;
    assign return_done  = returning && !acknowledge_seen;
    assign start        = (update_valid || pending) && (!returning || return_done);

    always_comb begin
        request_next   = request;
        pending_next   = pending;
        returning_next = returning;
        status_next    = status;
        data_next      = data;

        if (request) begin
            if (!core_running) begin
                request_next   = 1'b0;
                returning_next = 1'b1;
                status_next    = STATUS_ABORTED;
                data_next      = '0;
            end else if (acknowledge_seen) begin
                request_next   = 1'b0;
                returning_next = 1'b1;
                status_next    = STATUS_DONE;
                data_next      = response;
            end
        end else begin
            if (return_done) begin
                returning_next = 1'b0;
            end

            if (start) begin
                pending_next = 1'b0;
                data_next    = '0;
                if (core_running) begin
                    request_next = 1'b1;
                    status_next  = STATUS_BUSY;
                end else begin
                    status_next  = STATUS_ABORTED;
                end
            end else if (update_valid) begin
                pending_next = 1'b1;
                status_next  = STATUS_BUSY;
                data_next    = '0;
            end
        end
    end

    // The capture takes the state after its own edge, so a result that
    // arrives at that edge is already returned.
    assign result_status = status_next;
    assign result_data   = data_next;

    // Reset leaves the handshake waiting for a low acknowledge, because the
    // core may still be answering a request that the reset cut short.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            request   <= 1'b0;
            pending   <= 1'b0;
            returning <= 1'b1;
            status    <= STATUS_IDLE;
            data      <= '0;
        end else begin
            request   <= request_next;
            pending   <= pending_next;
            returning <= returning_next;
            status    <= status_next;
            data      <= data_next;
        end
    end

    // ===================================================================
    // Core side
    // ===================================================================

    logic request_seen;
    logic request_last;

    // core reset state for the ring side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_active <= 1'b0;
        end else begin
            core_active <= 1'b1;
        end
    end

    // Both reset to one, so a request still high when the core reset ends
    // is never taken as a new one.
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_last <= 1'b1;
        end else begin
            request_last <= request_seen;
        end
    end

    assign access_valid      = request_seen && !request_last;
    assign access_write      = request_write;
    assign access_address    = request_address;
    assign access_write_data = request_write_data;

    // acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end else if (access_valid) begin
            acknowledge <= 1'b1;
        end
    end

    // The response register has no reset, so a core reset that cuts the
    // acknowledge short leaves the data that the ring side may still take.
    always_ff @(posedge clk) begin
        if (access_valid) begin
            response <= access_read_data;
        end
    end

endmodule
