// ===========================================================================
// cpl_arbiter.sv  Completion message queues and output register
// ===========================================================================

module cpl_arbiter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        verdict_valid,
    input  logic [7:0]  verdict_entry,
    input  logic [7:0]  verdict_tag,
    input  logic        verdict_sector_hit,
    input  logic        verdict_row_hit,
    input  logic [1:0]  verdict_reject,
    input  logic        start_valid,
    input  logic [7:0]  start_entry,
    input  logic [7:0]  start_tag,
    input  logic        release_valid,
    input  logic [7:0]  release_entry,
    input  logic [7:0]  release_tag,
    input  logic [3:0]  release_status,
    output logic        start_free,
    output logic        verdict_sent,
    output logic        cpl_valid,
    output logic [31:0] cpl_data,
    input  logic        cpl_ready
);

    localparam int QUEUE_DEPTH = 4;

    localparam logic [1:0] KIND_VERDICT = 2'd0;
    localparam logic [1:0] KIND_START   = 2'd1;
    localparam logic [1:0] KIND_DONE    = 2'd2;

    typedef enum logic [2:0] {
        SOURCE_NONE,
        SOURCE_VERDICT_QUEUE,
        SOURCE_VERDICT_INPUT,
        SOURCE_DONE_QUEUE,
        SOURCE_START
    } source_t;

    logic [31:0] verdict_message;
    logic [31:0] verdict_queue [QUEUE_DEPTH];
    logic [1:0]  verdict_write;
    logic [1:0]  verdict_read;
    logic [2:0]  verdict_count;
    logic        verdict_push;
    logic        verdict_pop;

    logic [31:0] done_queue [QUEUE_DEPTH];
    logic [1:0]  done_write;
    logic [1:0]  done_read;
    logic [2:0]  done_count;
    logic        done_pop;
    logic        done_eligible;

    logic        start_pending;
    logic [7:0]  start_message_entry;
    logic [7:0]  start_message_tag;
    logic        start_pop;

    source_t     source;
    logic [31:0] selected;
    logic        output_free;
    logic        load;

    assign verdict_message = {KIND_VERDICT, verdict_entry, verdict_tag, verdict_sector_hit, verdict_row_hit,
                              verdict_reject, 10'd0};

    // Queue words are written on every arrival. A verdict that goes straight
    // to the output register leaves its word behind without moving the write
    // pointer, so only the pointers depend on cpl_ready.
    always_ff @(posedge clk) begin
        if (verdict_valid) begin
            verdict_queue[verdict_write] <= verdict_message;
        end
        if (release_valid) begin
            done_queue[done_write] <= {KIND_DONE, release_entry, release_tag, release_status, 10'd0};
        end
        if (start_valid) begin
            start_message_entry <= start_entry;
            start_message_tag   <= start_tag;
        end
    end

    // A done message never overtakes the start message of its own entry,
    // which can still wait when the port has stalled for a whole update.
    assign done_eligible = (done_count != 3'd0)
                           && !(start_pending && (done_queue[done_read][29:22] == start_message_entry));

    // priority: verdict, done, start
    always_comb begin
        if (verdict_count != 3'd0) begin
            source = SOURCE_VERDICT_QUEUE;
        end else if (verdict_valid) begin
            source = SOURCE_VERDICT_INPUT;
        end else if (done_eligible) begin
            source = SOURCE_DONE_QUEUE;
        end else if (start_pending) begin
            source = SOURCE_START;
        end else begin
            source = SOURCE_NONE;
        end
    end

    always_comb begin
        case (source)
            SOURCE_VERDICT_QUEUE: selected = verdict_queue[verdict_read];
            SOURCE_VERDICT_INPUT: selected = verdict_message;
            SOURCE_DONE_QUEUE:    selected = done_queue[done_read];
            default:              selected = {KIND_START, start_message_entry, start_message_tag, 14'd0};
        endcase
    end

    assign output_free  = !cpl_valid || cpl_ready;
    assign load         = output_free && (source != SOURCE_NONE);
    assign verdict_pop  = load && (source == SOURCE_VERDICT_QUEUE);
    assign verdict_push = verdict_valid && !(load && (source == SOURCE_VERDICT_INPUT));
    assign done_pop     = load && (source == SOURCE_DONE_QUEUE);
    assign start_pop    = load && (source == SOURCE_START);

    // queue pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_write <= 2'd0;
            verdict_read  <= 2'd0;
            verdict_count <= 3'd0;
            done_write    <= 2'd0;
            done_read     <= 2'd0;
            done_count    <= 3'd0;
            start_pending <= 1'b0;
        end else begin
            verdict_write <= verdict_write + 2'(verdict_push);
            verdict_read  <= verdict_read + 2'(verdict_pop);
            verdict_count <= verdict_count + 3'(verdict_push) - 3'(verdict_pop);
            done_write    <= done_write + 2'(release_valid);
            done_read     <= done_read + 2'(done_pop);
            done_count    <= done_count + 3'(release_valid) - 3'(done_pop);
            start_pending <= start_valid || (start_pending && !start_pop);
        end
    end

    // A start message waits in the queue or in the output register, and
    // no entry starts while it does.
    assign start_free = !start_pending && !(cpl_valid && (cpl_data[31:30] == KIND_START));

    // output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cpl_valid <= 1'b0;
        end else begin
            cpl_valid <= load || !output_free;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            cpl_data <= selected;
        end
    end

    assign verdict_sent = cpl_valid && cpl_ready && (cpl_data[31:30] == KIND_VERDICT);

endmodule
