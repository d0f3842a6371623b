// ===========================================================================
// cmd_intake.sv  Command register, field checks and credits
// ===========================================================================

module cmd_intake #(
    parameter int ENTRIES = 128
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cmd_valid,
    input  logic [95:0] cmd_data,
    output logic        cmd_ready,
    input  logic        release_valid,
    input  logic        verdict_sent,
    output logic        lookup_valid,
    output logic [95:0] lookup_data,
    output logic [1:0]  lookup_reject
);

    localparam int VERDICT_PLACES = 4;

    logic       accept;
    logic       range_over;
    logic [1:0] reject_code;
    logic       lookup_allocated;
    logic [7:0] entry_count;
    logic [7:0] entry_base;
    logic [2:0] verdict_count;
    logic [2:0] verdict_base;
    logic       entry_ok;
    logic       verdict_ok;

    assign accept = cmd_valid && cmd_ready;

    // field checks
    assign range_over = ({1'b0, cmd_data[10:8]} + {1'b0, cmd_data[13:11]}) > 4'd7;

    always_comb begin
        if (cmd_data[15:14] != 2'd0) begin
            reject_code = 2'd1;
        end else if (cmd_data[23:16] != 8'd0) begin
            reject_code = 2'd2;
        end else if (range_over) begin
            reject_code = 2'd3;
        end else begin
            reject_code = 2'd0;
        end
    end

    // command register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= accept;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            lookup_data   <= cmd_data;
            lookup_reject <= reject_code;
        end
    end

    // The stored counts leave out the command accepted in the previous
    // cycle, which lookup_valid takes off one cycle later. The late
    // handshake inputs then only select between precomputed compares.
    assign lookup_allocated = lookup_valid && (lookup_reject == 2'd0);
    assign entry_base       = entry_count + 8'(release_valid) - 8'(lookup_allocated);
    assign verdict_base     = verdict_count - 3'(lookup_valid);

    assign entry_ok = accept ? (entry_base > 8'd1) : (entry_base != 8'd0);

    always_comb begin
        case ({accept, verdict_sent})
            2'b01:   verdict_ok = 1'b1;
            2'b10:   verdict_ok = verdict_base > 3'd1;
            default: verdict_ok = verdict_base != 3'd0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_count   <= 8'(ENTRIES);
            verdict_count <= 3'(VERDICT_PLACES);
            cmd_ready     <= 1'b0;
        end else begin
            entry_count   <= entry_base;
            verdict_count <= verdict_base + 3'(verdict_sent);
            cmd_ready     <= entry_ok && verdict_ok;
        end
    end

endmodule
