// ===========================================================================
// stromac.sv  Stromac-RMW top level
// ===========================================================================

module stromac #(
    parameter int ENTRIES = 129
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cmd_valid,
    input  logic [95:0]  cmd_data,
    output logic         cmd_ready,
    output logic         cpl_valid,
    output logic [31:0]  cpl_data,
    input  logic         cpl_ready,
    input  logic         host_tvalid,
    input  logic [127:0] host_tdata,
    input  logic         host_tlast,
    input  logic [7:0]   host_tid,
    output logic         host_tready,
    input  logic         drd_tvalid,
    input  logic [127:0] drd_tdata,
    input  logic         drd_tlast,
    input  logic [7:0]   drd_tid,
    input  logic [1:0]   drd_tuser,
    output logic         drd_tready,
    output logic         dwr_tvalid,
    output logic [127:0] dwr_tdata,
    output logic         dwr_tlast,
    output logic [7:0]   dwr_tid,
    output logic [1:0]   dwr_tuser,
    input  logic         dwr_tready,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_si,
    input  logic         ring_capture,
    input  logic         ring_shift,
    input  logic         ring_update,
    output logic         ring_so,
    input  logic         test_mode,
    input  logic         scan_en,
    // chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    logic core_rst_n;
    logic ring_reset_n;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

    assign scan_out = 16'd0;

    // -----------------------------------------------------------------------
    // Command intake and hazard table
    // -----------------------------------------------------------------------

    logic        lookup_valid;
    logic [95:0] lookup_data;
    logic [1:0]  lookup_reject;
    logic        verdict_sent;
    logic        release_valid;
    logic [7:0]  release_entry;
    logic [7:0]  release_tag;
    logic [3:0]  release_status;

    cmd_intake #(
        .ENTRIES (ENTRIES)
    ) u_cmd_intake (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .cmd_valid     (cmd_valid),
        .cmd_data      (cmd_data),
        .cmd_ready     (cmd_ready),
        .release_valid (release_valid),
        .verdict_sent  (verdict_sent),
        .lookup_valid  (lookup_valid),
        .lookup_data   (lookup_data),
        .lookup_reject (lookup_reject)
    );

    logic               start_valid;
    logic [7:0]         start_entry;
    logic [7:0]         start_tag;
    logic [2:0]         start_first;
    logic [2:0]         start_count;
    logic [1:0]         start_opcode;
    logic [7:0]         start_drive;
    logic [7:0]         read_entry;
    logic [7:0]         read_tag;
    logic [2:0]         read_first;
    logic [2:0]         read_count;
    logic [1:0]         read_opcode;
    logic [7:0]         read_drive;
    logic               verdict_valid;
    logic [7:0]         verdict_entry;
    logic [7:0]         verdict_tag;
    logic               verdict_sector_hit;
    logic               verdict_row_hit;
    logic [1:0]         verdict_reject;
    logic [ENTRIES-1:0] ready;
    logic [7:0]         in_use;

    hazard_table #(
        .ENTRIES (ENTRIES)
    ) u_hazard_table (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .lookup_valid       (lookup_valid),
        .lookup_data        (lookup_data),
        .lookup_reject      (lookup_reject),
        .release_valid      (release_valid),
        .release_entry      (release_entry),
        .start_valid        (start_valid),
        .start_entry        (start_entry),
        .read_entry         (read_entry),
        .read_tag           (read_tag),
        .read_first         (read_first),
        .read_count         (read_count),
        .read_opcode        (read_opcode),
        .read_drive         (read_drive),
        .verdict_valid      (verdict_valid),
        .verdict_entry      (verdict_entry),
        .verdict_tag        (verdict_tag),
        .verdict_sector_hit (verdict_sector_hit),
        .verdict_row_hit    (verdict_row_hit),
        .verdict_reject     (verdict_reject),
        .ready              (ready),
        .in_use             (in_use)
    );

    // -----------------------------------------------------------------------
    // Dispatch and completion
    // -----------------------------------------------------------------------

    logic slot_free;
    logic start_free;

    dispatch #(
        .ENTRIES (ENTRIES)
    ) u_dispatch (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .ready        (ready),
        .slot_free    (slot_free),
        .start_free   (start_free),
        .read_entry   (read_entry),
        .read_tag     (read_tag),
        .read_first   (read_first),
        .read_count   (read_count),
        .read_opcode  (read_opcode),
        .read_drive   (read_drive),
        .start_valid  (start_valid),
        .start_entry  (start_entry),
        .start_tag    (start_tag),
        .start_first  (start_first),
        .start_count  (start_count),
        .start_opcode (start_opcode),
        .start_drive  (start_drive)
    );

    cpl_arbiter u_cpl_arbiter (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .verdict_valid      (verdict_valid),
        .verdict_entry      (verdict_entry),
        .verdict_tag        (verdict_tag),
        .verdict_sector_hit (verdict_sector_hit),
        .verdict_row_hit    (verdict_row_hit),
        .verdict_reject     (verdict_reject),
        .start_valid        (start_valid),
        .start_entry        (start_entry),
        .start_tag          (start_tag),
        .release_valid      (release_valid),
        .release_entry      (release_entry),
        .release_tag        (release_tag),
        .release_status     (release_status),
        .start_free         (start_free),
        .verdict_sent       (verdict_sent),
        .cpl_valid          (cpl_valid),
        .cpl_data           (cpl_data),
        .cpl_ready          (cpl_ready)
    );

    // -----------------------------------------------------------------------
    // Stream ports
    // -----------------------------------------------------------------------

    logic         host_push;
    logic [2:0]   host_push_count;
    logic         host_expect_valid;
    logic [7:0]   host_expect_entry;
    logic [2:0]   host_expect_count;
    logic         host_expect_second_valid;
    logic [7:0]   host_expect_second_entry;
    logic         host_write_valid;
    logic [7:0]   host_write_beat;
    logic [127:0] host_write_data;
    logic         host_sector_end;
    logic         host_sector_error;

    host_port u_host_port (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .host_tvalid         (host_tvalid),
        .host_tdata          (host_tdata),
        .host_tlast          (host_tlast),
        .host_tid            (host_tid),
        .host_tready         (host_tready),
        .entry_push          (host_push),
        .entry_push_count    (host_push_count),
        .expect_valid        (host_expect_valid),
        .expect_entry        (host_expect_entry),
        .expect_count        (host_expect_count),
        .expect_second_valid (host_expect_second_valid),
        .expect_second_entry (host_expect_second_entry),
        .write_valid         (host_write_valid),
        .write_beat          (host_write_beat),
        .write_data          (host_write_data),
        .sector_end          (host_sector_end),
        .sector_error        (host_sector_error)
    );

    logic         drd_push;
    logic         drd_expect_valid;
    logic [7:0]   drd_expect_entry;
    logic         drd_expect_second_valid;
    logic [7:0]   drd_expect_second_entry;
    logic         parity_slot_free;
    logic         drd_write_valid;
    logic         drd_write_parity;
    logic [7:0]   drd_write_beat;
    logic [127:0] drd_write_data;
    logic         drd_parity_bind;
    logic         drd_sector_end;
    logic         drd_sector_parity;
    logic         drd_sector_error;

    drd_port u_drd_port (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .drd_tvalid          (drd_tvalid),
        .drd_tdata           (drd_tdata),
        .drd_tlast           (drd_tlast),
        .drd_tid             (drd_tid),
        .drd_tuser           (drd_tuser),
        .drd_tready          (drd_tready),
        .entry_push          (drd_push),
        .expect_valid        (drd_expect_valid),
        .expect_entry        (drd_expect_entry),
        .expect_second_valid (drd_expect_second_valid),
        .expect_second_entry (drd_expect_second_entry),
        .parity_slot_free    (parity_slot_free),
        .write_valid         (drd_write_valid),
        .write_parity        (drd_write_parity),
        .write_beat          (drd_write_beat),
        .write_data          (drd_write_data),
        .parity_bind         (drd_parity_bind),
        .sector_end          (drd_sector_end),
        .sector_parity       (drd_sector_parity),
        .sector_error        (drd_sector_error)
    );

    logic         read_issue;
    logic         read_credit;
    logic         out_valid;
    logic [127:0] out_data;
    logic         out_last;
    logic         out_parity;
    logic [7:0]   out_entry;
    logic         out_slot;
    logic [1:0]   slot_failed;
    logic         last_parity_sent;
    logic [7:0]   last_parity_entry;

    dwr_port u_dwr_port (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .read_issue        (read_issue),
        .read_credit       (read_credit),
        .push_valid        (out_valid),
        .push_data         (out_data),
        .push_last         (out_last),
        .push_parity       (out_parity),
        .push_entry        (out_entry),
        .push_slot         (out_slot),
        .slot_failed       (slot_failed),
        .last_parity_sent  (last_parity_sent),
        .last_parity_entry (last_parity_entry),
        .dwr_tvalid        (dwr_tvalid),
        .dwr_tdata         (dwr_tdata),
        .dwr_tlast         (dwr_tlast),
        .dwr_tid           (dwr_tid),
        .dwr_tuser         (dwr_tuser),
        .dwr_tready        (dwr_tready)
    );

    // -----------------------------------------------------------------------
    // Buffer manager
    // -----------------------------------------------------------------------

    buffer_manager u_buffer_manager (
        .clk                      (clk),
        .rst_n                    (core_rst_n),
        .scan_en                  (scan_en),
        .start_valid              (start_valid),
        .start_entry              (start_entry),
        .start_tag                (start_tag),
        .start_first              (start_first),
        .start_count              (start_count),
        .start_opcode             (start_opcode),
        .start_drive              (start_drive),
        .slot_free                (slot_free),
        .release_valid            (release_valid),
        .release_entry            (release_entry),
        .release_tag              (release_tag),
        .release_status           (release_status),
        .host_push                (host_push),
        .host_push_count          (host_push_count),
        .host_expect_valid        (host_expect_valid),
        .host_expect_entry        (host_expect_entry),
        .host_expect_count        (host_expect_count),
        .host_expect_second_valid (host_expect_second_valid),
        .host_expect_second_entry (host_expect_second_entry),
        .host_write_valid         (host_write_valid),
        .host_write_beat          (host_write_beat),
        .host_write_data          (host_write_data),
        .host_sector_end          (host_sector_end),
        .host_sector_error        (host_sector_error),
        .drd_push                 (drd_push),
        .drd_expect_valid         (drd_expect_valid),
        .drd_expect_entry         (drd_expect_entry),
        .drd_expect_second_valid  (drd_expect_second_valid),
        .drd_expect_second_entry  (drd_expect_second_entry),
        .parity_slot_free         (parity_slot_free),
        .drd_write_valid          (drd_write_valid),
        .drd_write_parity         (drd_write_parity),
        .drd_write_beat           (drd_write_beat),
        .drd_write_data           (drd_write_data),
        .drd_parity_bind          (drd_parity_bind),
        .drd_sector_end           (drd_sector_end),
        .drd_sector_parity        (drd_sector_parity),
        .drd_sector_error         (drd_sector_error),
        .read_credit              (read_credit),
        .read_issue               (read_issue),
        .out_valid                (out_valid),
        .out_data                 (out_data),
        .out_last                 (out_last),
        .out_parity               (out_parity),
        .out_entry                (out_entry),
        .out_slot                 (out_slot),
        .slot_failed              (slot_failed),
        .last_parity_sent         (last_parity_sent),
        .last_parity_entry        (last_parity_entry)
    );

    // -----------------------------------------------------------------------
    // Register ring
    // -----------------------------------------------------------------------

    logic        update_valid;
    logic        update_ready;
    logic        request_write;
    logic [7:0]  request_address;
    logic [31:0] request_write_data;
    logic [1:0]  result_status;
    logic [31:0] result_data;
    logic        access_valid;
    logic        access_write;
    logic [7:0]  access_address;
    logic [31:0] access_write_data;
    logic [31:0] access_read_data;

    ring_slave u_ring_slave (
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_reset_n),
        .ring_si            (ring_si),
        .ring_capture       (ring_capture),
        .ring_shift         (ring_shift),
        .ring_update        (ring_update),
        .ring_so            (ring_so),
        .update_ready       (update_ready),
        .update_valid       (update_valid),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .result_status      (result_status),
        .result_data        (result_data)
    );

    ring_bridge u_ring_bridge (
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_reset_n),
        .clk                (clk),
        .rst_n              (core_rst_n),
        .update_valid       (update_valid),
        .update_ready       (update_ready),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .result_status      (result_status),
        .result_data        (result_data),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_read_data   (access_read_data)
    );

    csr #(
        .ENTRIES (ENTRIES)
    ) u_csr (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .in_use            (in_use),
        .release_valid     (release_valid),
        .release_status    (release_status),
        .verdict_valid     (verdict_valid),
        .verdict_reject    (verdict_reject),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data)
    );

endmodule
