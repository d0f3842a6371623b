// ===========================================================================
// csr.sv  Core registers behind the register ring
// ===========================================================================

module csr #(
    parameter int ENTRIES = 128
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  in_use,
    input  logic        release_valid,
    input  logic [3:0]  release_status,
    input  logic        verdict_valid,
    input  logic [1:0]  verdict_reject,
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [7:0]  access_address,
    input  logic [31:0] access_write_data,
    output logic [31:0] access_read_data
);

    localparam logic [7:0] ADDRESS_ID           = 8'h00;
    localparam logic [7:0] ADDRESS_CONFIG       = 8'h01;
    localparam logic [7:0] ADDRESS_SCRATCH      = 8'h02;
    localparam logic [7:0] ADDRESS_IN_USE       = 8'h04;
    localparam logic [7:0] ADDRESS_DONE_COUNT   = 8'h05;
    localparam logic [7:0] ADDRESS_REJECT_COUNT = 8'h06;
    localparam logic [7:0] ADDRESS_ERROR_COUNT  = 8'h07;

    localparam logic [31:0] BLOCK_ID    = 32'h524D_0100;
    localparam logic [31:0] CONFIG_WORD = {24'b0, 8'(ENTRIES)};

    logic [31:0] scratch;
    logic [7:0]  in_use_held;
    logic [31:0] done_count;
    logic [31:0] reject_count;
    logic [31:0] error_count;
    logic [31:0] read_word;

    // scratch
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch <= '0;
        end else if (access_valid && access_write && access_address == ADDRESS_SCRATCH) begin
            scratch <= access_write_data;
        end
    end

    // event counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_use_held  <= '0;
            done_count   <= '0;
            reject_count <= '0;
            error_count  <= '0;
        end else begin
            in_use_held <= in_use;
            if (release_valid) begin
                done_count <= done_count + 32'd1;
            end
            if (release_valid && release_status != 4'd0) begin
                error_count <= error_count + 32'd1;
            end
            if (verdict_valid && verdict_reject != 2'd0) begin
                reject_count <= reject_count + 32'd1;
            end
        end
    end

    // read decode
    always_comb begin
        case (access_address)
            ADDRESS_ID:           read_word = BLOCK_ID;
            ADDRESS_CONFIG:       read_word = CONFIG_WORD;
            ADDRESS_SCRATCH:      read_word = scratch;
            ADDRESS_IN_USE:       read_word = {24'b0, in_use_held};
            ADDRESS_DONE_COUNT:   read_word = done_count;
            ADDRESS_REJECT_COUNT: read_word = reject_count;
            ADDRESS_ERROR_COUNT:  read_word = error_count;
            default:              read_word = '0;
        endcase
    end

    assign access_read_data = access_write ? 32'd0 : read_word;

endmodule
