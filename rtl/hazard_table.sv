// ===========================================================================
// hazard_table.sv  Entry store, two-key lookup and dependency matrix
// ===========================================================================

module hazard_table #(
    parameter int ENTRIES = 128
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               lookup_valid,
    input  logic [95:0]        lookup_data,
    input  logic [1:0]         lookup_reject,
    input  logic               release_valid,
    input  logic [7:0]         release_entry,
    input  logic               start_valid,
    input  logic [7:0]         start_entry,
    input  logic [7:0]         read_entry,
    output logic [7:0]         read_tag,
    output logic [2:0]         read_first,
    output logic [2:0]         read_count,
    output logic [1:0]         read_opcode,
    output logic [7:0]         read_drive,
    output logic               verdict_valid,
    output logic [7:0]         verdict_entry,
    output logic [7:0]         verdict_tag,
    output logic               verdict_sector_hit,
    output logic               verdict_row_hit,
    output logic [1:0]         verdict_reject,
    output logic [ENTRIES-1:0] ready,
    output logic [7:0]         in_use
);

    // Bit i of the result is set when any bit below i is set. Built as a
    // log-depth prefix OR so that the free-entry pick stays shallow.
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

    logic [ENTRIES-1:0] entry_valid;
    logic [ENTRIES-1:0] row_written;
    logic [ENTRIES-1:0] started;
    logic [ENTRIES-1:0] released;
    logic [ENTRIES-1:0] starting;
    logic [ENTRIES-1:0] read_select;

    logic               allocate;
    logic [ENTRIES-1:0] allocated;
    logic [ENTRIES-1:0] free_pick;
    logic [ENTRIES-1:0] valid_next;
    logic [ENTRIES-1:0] free_next;
    logic [ENTRIES-1:0] pick_next;

    logic [ENTRIES-1:0] sector_match;
    logic [ENTRIES-1:0] row_match;
    logic [ENTRIES-1:0] hazard;
    logic [ENTRIES-1:0] row_pending;
    logic               clear_rows;
    logic [ENTRIES-1:0] column_keep;
    logic [ENTRIES-1:0] column_new;

    logic               count_up;
    logic               count_down;

    logic [ENTRIES-1:0] row_written_next;
    logic [ENTRIES-1:0] started_next;
    logic [ENTRIES-1:0] row_clear_next;

    logic [ENTRIES-1:0] tag_plane    [8];
    logic [ENTRIES-1:0] first_plane  [3];
    logic [ENTRIES-1:0] count_plane  [3];
    logic [ENTRIES-1:0] opcode_plane [2];
    logic [ENTRIES-1:0] drive_plane  [8];

    // event decode
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            released[i]    = release_valid && (release_entry == 8'(i));
            starting[i]    = start_valid && (start_entry == 8'(i));
            read_select[i] = read_entry == 8'(i);
        end
    end

    // The lowest free entry is picked one cycle ahead from the next-state
    // valid bits, so the lookup cycle carries only the compare and reduce.
    assign allocate  = lookup_valid && (lookup_reject == 2'd0);
    assign allocated = allocate ? free_pick : '0;

    assign valid_next = (entry_valid | allocated) & ~released;
    assign free_next  = ~valid_next;
    assign pick_next  = free_next & ~below_any(free_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            free_pick   <= ENTRIES'(1);
        end else begin
            entry_valid <= valid_next;
            free_pick   <= pick_next;
        end
    end

    // entry registers and matrix rows
    for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
        logic               entry_clk;
        logic [39:0]        sector_key;
        logic [31:0]        row_key;
        logic [23:0]        descriptor;
        logic [ENTRIES-1:0] wait_row;
        logic [ENTRIES-1:0] wait_row_next;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (allocated[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            sector_key <= lookup_data[63:24];
            row_key    <= lookup_data[95:64];
            descriptor <= lookup_data[23:0];
        end

        assign sector_match[i] = entry_valid[i] && !released[i] && (sector_key == lookup_data[63:24]);
        assign row_match[i]    = entry_valid[i] && !released[i] && (row_key == lookup_data[95:64]);

        assign wait_row_next = (wait_row & column_keep) | (row_pending[i] ? column_new : '0);

        always_ff @(posedge clk) begin
            wait_row <= wait_row_next;
        end

        assign row_clear_next[i] = ~|wait_row_next;

        for (genvar b = 0; b < 8; b++) begin : gen_tag
            assign tag_plane[b][i] = descriptor[b];
        end
        for (genvar b = 0; b < 3; b++) begin : gen_range
            assign first_plane[b][i] = descriptor[8 + b];
            assign count_plane[b][i] = descriptor[11 + b];
        end
        for (genvar b = 0; b < 2; b++) begin : gen_opcode
            assign opcode_plane[b][i] = descriptor[14 + b];
        end
        for (genvar b = 0; b < 8; b++) begin : gen_drive
            assign drive_plane[b][i] = descriptor[16 + b];
        end
    end

    // The row write ORs into the row, which needs no load mux because a
    // free entry's row is zero: an entry starts only with a clear row and
    // gains no bits before it is allocated again. The unreset rows are
    // cleared while clear_rows is set, in reset and in the cycle after it.
    assign column_keep = ~released & ~{ENTRIES{clear_rows}};
    assign column_new  = hazard & ~released;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_rows <= 1'b1;
        end else begin
            clear_rows <= 1'b0;
        end
    end

    // verdict and match vector
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_valid <= 1'b0;
            row_pending   <= '0;
        end else begin
            verdict_valid <= lookup_valid;
            row_pending   <= allocated;
        end
    end

    always_ff @(posedge clk) begin
        verdict_entry      <= allocate ? index_of(free_pick) : 8'd0;
        verdict_tag        <= lookup_data[7:0];
        verdict_sector_hit <= allocate && (|sector_match);
        verdict_row_hit    <= allocate && (|row_match);
        verdict_reject     <= lookup_reject;
        hazard             <= sector_match | row_match;
    end

    // entry state and ready vector
    assign row_written_next = row_pending | (row_written & ~released);
    assign started_next     = starting | (started & ~released);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_written <= '0;
            started     <= '0;
            ready       <= '0;
        end else begin
            row_written <= row_written_next;
            started     <= started_next;
            ready       <= row_written_next & ~started_next & row_clear_next;
        end
    end

    // Occupancy follows the allocations and releases one cycle late, which
    // keeps its adder off the late allocate and release inputs.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_up   <= 1'b0;
            count_down <= 1'b0;
            in_use     <= 8'd0;
        end else begin
            count_up   <= allocate && !release_valid;
            count_down <= release_valid && !allocate;
            if (count_up) begin
                in_use <= in_use + 8'd1;
            end else if (count_down) begin
                in_use <= in_use - 8'd1;
            end
        end
    end

    // descriptor read port
    always_ff @(posedge clk) begin
        for (int b = 0; b < 8; b++) begin
            read_tag[b]   <= |(read_select & tag_plane[b]);
            read_drive[b] <= |(read_select & drive_plane[b]);
        end
        for (int b = 0; b < 3; b++) begin
            read_first[b] <= |(read_select & first_plane[b]);
            read_count[b] <= |(read_select & count_plane[b]);
        end
        for (int b = 0; b < 2; b++) begin
            read_opcode[b] <= |(read_select & opcode_plane[b]);
        end
    end

endmodule
