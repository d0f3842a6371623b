// ===========================================================================
// host_scope.sv  Buffer manager with its start, host and release drivers
// ===========================================================================

module host_scope #(
    parameter int ENTRIES = 128
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [ENTRIES-1:0] ready,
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
    output logic               release_valid,
    output logic [7:0]         release_entry,
    output logic [7:0]         release_tag,
    output logic [3:0]         release_status,
    input  logic               host_tvalid,
    input  logic [127:0]       host_tdata,
    input  logic               host_tlast,
    input  logic [7:0]         host_tid,
    output logic               host_tready,
    output logic               drd_push,
    output logic               drd_expect_valid,
    output logic [7:0]         drd_expect_entry,
    output logic               drd_expect_second_valid,
    output logic [7:0]         drd_expect_second_entry,
    output logic               parity_slot_free,
    input  logic               drd_write_valid,
    input  logic               drd_write_parity,
    input  logic [7:0]         drd_write_beat,
    input  logic [127:0]       drd_write_data,
    input  logic               drd_parity_bind,
    input  logic               drd_sector_end,
    input  logic               drd_sector_parity,
    input  logic               drd_sector_error,
    output logic               dwr_tvalid,
    output logic [127:0]       dwr_tdata,
    output logic               dwr_tlast,
    output logic [7:0]         dwr_tid,
    output logic [1:0]         dwr_tuser,
    input  logic               dwr_tready
);

    logic core_rst_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    // dispatch
    logic       slot_free;
    logic [2:0] start_first;
    logic [2:0] start_count;
    logic [1:0] start_opcode;
    logic [7:0] start_drive;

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

    // host port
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
        .scan_en             (1'b0),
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

    // drive write port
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
        .scan_en           (1'b0),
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

    // The drive read port's outputs are left free. They only hold back
    // reads and set error flags, and the host queue does not depend on them.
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

endmodule
