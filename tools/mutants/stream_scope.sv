// ===========================================================================
// stream_scope.sv  Buffer manager between its drive read and write ports
// ===========================================================================

module stream_scope (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start_request,
    input  logic [7:0]   start_entry,
    input  logic [7:0]   start_tag,
    input  logic [2:0]   start_first,
    input  logic [2:0]   start_count,
    input  logic [1:0]   start_opcode,
    input  logic [7:0]   start_drive,
    output logic         slot_free,
    output logic         release_valid,
    output logic [7:0]   release_entry,
    output logic [7:0]   release_tag,
    output logic [3:0]   release_status,
    output logic         host_push,
    output logic [2:0]   host_push_count,
    output logic         host_expect_valid,
    output logic [7:0]   host_expect_entry,
    output logic [2:0]   host_expect_count,
    output logic         host_expect_second_valid,
    output logic [7:0]   host_expect_second_entry,
    input  logic         host_write_valid,
    input  logic [7:0]   host_write_beat,
    input  logic [127:0] host_write_data,
    input  logic         host_sector_end,
    input  logic         host_sector_error,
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
    input  logic         dwr_tready
);

    logic core_rst_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    // Dispatch starts an entry only while a slot is free, and the host
    // port's outputs are left free, since they only delay reads and set
    // error flags.
    logic start_valid;

    assign start_valid = start_request & slot_free;

    // drive read port
    logic         drd_push;
    logic         drd_push_raid6;
    logic         drd_expect_valid;
    logic [7:0]   drd_expect_entry;
    logic         drd_expect_raid6;
    logic         drd_expect_second_valid;
    logic [7:0]   drd_expect_second_entry;
    logic         drd_expect_second_raid6;
    logic         parity_slot_free;
    logic         q_slot_free;
    logic         drd_write_valid;
    logic [1:0]   drd_write_kind;
    logic [7:0]   drd_write_beat;
    logic [127:0] drd_write_data;
    logic         drd_parity_bind;
    logic         drd_sector_end;
    logic [1:0]   drd_sector_kind;
    logic         drd_sector_error;

    drd_port u_drd_port (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (1'b0),
        .drd_tvalid          (drd_tvalid),
        .drd_tdata           (drd_tdata),
        .drd_tlast           (drd_tlast),
        .drd_tid             (drd_tid),
        .drd_tuser           (drd_tuser),
        .drd_tready          (drd_tready),
        .entry_push          (drd_push),
        .entry_push_raid6    (drd_push_raid6),
        .expect_valid        (drd_expect_valid),
        .expect_entry        (drd_expect_entry),
        .expect_raid6        (drd_expect_raid6),
        .expect_second_valid (drd_expect_second_valid),
        .expect_second_entry (drd_expect_second_entry),
        .expect_second_raid6 (drd_expect_second_raid6),
        .parity_slot_free    (parity_slot_free),
        .q_slot_free         (q_slot_free),
        .write_valid         (drd_write_valid),
        .write_kind          (drd_write_kind),
        .write_beat          (drd_write_beat),
        .write_data          (drd_write_data),
        .parity_bind         (drd_parity_bind),
        .sector_end          (drd_sector_end),
        .sector_kind         (drd_sector_kind),
        .sector_error        (drd_sector_error)
    );

    // drive write port
    logic         read_issue;
    logic         read_credit;
    logic         out_valid;
    logic [127:0] out_data;
    logic         out_last;
    logic [1:0]   out_kind;
    logic         out_entry_last;
    logic [7:0]   out_entry;
    logic         out_slot;
    logic [1:0]   slot_failed;
    logic         last_sector_sent;
    logic [7:0]   last_sector_entry;

    dwr_port u_dwr_port (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (1'b0),
        .read_issue        (read_issue),
        .read_credit       (read_credit),
        .push_valid        (out_valid),
        .push_data         (out_data),
        .push_last         (out_last),
        .push_kind         (out_kind),
        .push_entry_last   (out_entry_last),
        .push_entry        (out_entry),
        .push_slot         (out_slot),
        .slot_failed       (slot_failed),
        .last_sector_sent  (last_sector_sent),
        .last_sector_entry (last_sector_entry),
        .dwr_tvalid        (dwr_tvalid),
        .dwr_tdata         (dwr_tdata),
        .dwr_tlast         (dwr_tlast),
        .dwr_tid           (dwr_tid),
        .dwr_tuser         (dwr_tuser),
        .dwr_tready        (dwr_tready)
    );

    buffer_manager u_buffer_manager (
        .clk                      (clk),
        .rst_n                    (core_rst_n),
        .scan_en                  (1'b0),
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
        .drd_push_raid6           (drd_push_raid6),
        .drd_expect_valid         (drd_expect_valid),
        .drd_expect_entry         (drd_expect_entry),
        .drd_expect_raid6         (drd_expect_raid6),
        .drd_expect_second_valid  (drd_expect_second_valid),
        .drd_expect_second_entry  (drd_expect_second_entry),
        .drd_expect_second_raid6  (drd_expect_second_raid6),
        .parity_slot_free         (parity_slot_free),
        .q_slot_free              (q_slot_free),
        .drd_write_valid          (drd_write_valid),
        .drd_write_kind           (drd_write_kind),
        .drd_write_beat           (drd_write_beat),
        .drd_write_data           (drd_write_data),
        .drd_parity_bind          (drd_parity_bind),
        .drd_sector_end           (drd_sector_end),
        .drd_sector_kind          (drd_sector_kind),
        .drd_sector_error         (drd_sector_error),
        .read_credit              (read_credit),
        .read_issue               (read_issue),
        .out_valid                (out_valid),
        .out_data                 (out_data),
        .out_last                 (out_last),
        .out_kind                 (out_kind),
        .out_entry_last           (out_entry_last),
        .out_entry                (out_entry),
        .out_slot                 (out_slot),
        .slot_failed              (slot_failed),
        .last_sector_sent         (last_sector_sent),
        .last_sector_entry        (last_sector_entry)
    );

endmodule
