// ===========================================================================
// dispatch.sv  Round-robin start of ready entries
// ===========================================================================

module dispatch #(
    parameter int ENTRIES = 128
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [ENTRIES-1:0] ready,
    input  logic               slot_free,
    input  logic               start_free,
    output logic [7:0]         read_entry,
    input  logic [7:0]         read_tag,
    input  logic [2:0]         read_first,
    input  logic [2:0]         read_count,
    input  logic [1:0]         read_opcode,
    input  logic [7:0]         read_drive,
    output logic               start_valid,
    output logic [7:0]         start_entry,
    output logic [7:0]         start_tag,
    output logic [2:0]         start_first,
    output logic [2:0]         start_count,
    output logic [1:0]         start_opcode,
    output logic [7:0]         start_drive
);

    function automatic logic [ENTRIES-1:0] below_any(input logic [ENTRIES-1:0] request);
        logic [ENTRIES-1:0] spread;
        spread = request << 1;
        for (int distance = 1; distance < ENTRIES; distance = distance * 2) begin
            spread = spread | (spread << distance);
        end
        return spread;
    endfunction

    function automatic logic [7:0] index_of(input logic [ENTRIES-1:0] onehot);
        logic [7:0]         index;
        logic [ENTRIES-1:0] select;
        for (int position = 0; position < 8; position++) begin
            for (int i = 0; i < ENTRIES; i++) begin
                select[i] = ((i >> position) & 1) == 1;
            end
            index[position] = |(onehot & select);
        end
        return index;
    endfunction

    logic               grant_valid;
    logic               read_valid;
    logic               data_valid;
    logic               busy;
    logic               pick;
    logic [ENTRIES-1:0] upper_mask;
    logic [ENTRIES-1:0] upper_request;
    logic [ENTRIES-1:0] upper_grant;
    logic [ENTRIES-1:0] lower_grant;
    logic [ENTRIES-1:0] grant;

    // round-robin pick
    assign upper_request = ready & upper_mask;
    assign upper_grant   = upper_request & ~below_any(upper_request);
    assign lower_grant   = ready & ~below_any(ready);

    // The pick waits for the previous start to leave the pipeline and for
    // one more cycle, so slot_free and start_free already count that start
    // and the ready vector no longer shows the started entry.
    assign busy = grant_valid || read_valid || data_valid || start_valid;
    assign pick = !busy && slot_free && start_free && (|ready);

    always_ff @(posedge clk) begin
        grant <= (|upper_request) ? upper_grant : lower_grant;
    end

    // grant, descriptor read and start stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_valid <= 1'b0;
            read_valid  <= 1'b0;
            data_valid  <= 1'b0;
            start_valid <= 1'b0;
            upper_mask  <= '0;
            read_entry  <= 8'd0;
        end else begin
            grant_valid <= pick;
            read_valid  <= grant_valid;
            data_valid  <= read_valid;
            start_valid <= data_valid;
            if (grant_valid) begin
                upper_mask <= below_any(grant);
                read_entry <= index_of(grant);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (data_valid) begin
            start_entry  <= read_entry;
            start_tag    <= read_tag;
            start_first  <= read_first;
            start_count  <= read_count;
            start_opcode <= read_opcode;
            start_drive  <= read_drive;
        end
    end

endmodule
