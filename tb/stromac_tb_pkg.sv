// ===========================================================================
// stromac_tb_pkg.sv  Testbench state, reference model and checks
// ===========================================================================

`timescale 1ns/1ps

package stromac_tb_pkg;

    // ------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------

    // stream faults
    localparam int FAULT_NONE       = 0;
    localparam int FAULT_TID        = 1;
    localparam int FAULT_TUSER      = 2;
    localparam int FAULT_EARLY_LAST = 3;
    localparam int FAULT_NO_LAST    = 4;
    localparam int FAULT_STRAY      = 5;
    localparam int FAULT_CUT        = 6;

    // A faulty TID of this value is replaced by the entry of another
    // command in flight, so that a wrong beat aims at a live buffer. That
    // entry awaits nothing more on the stream, because a beat that matches
    // an awaited sector is that sector's first beat, not a wrong one.
    localparam int OTHER_ENTRY = -1;

    // command states
    localparam int QUEUED   = 0;
    localparam int ACCEPTED = 1;
    localparam int HELD     = 2;
    localparam int STARTED  = 3;
    localparam int RELEASED = 4;
    localparam int DONE     = 5;
    localparam int REJECTED = 6;
    localparam int LOST     = 7;

    // message kinds
    localparam int MSG_VERDICT = 0;
    localparam int MSG_START   = 1;
    localparam int MSG_DONE    = 2;

    // register addresses
    localparam bit [7:0] REG_ID           = 8'h00;
    localparam bit [7:0] REG_CONFIG       = 8'h01;
    localparam bit [7:0] REG_SCRATCH      = 8'h02;
    localparam bit [7:0] REG_IN_USE       = 8'h04;
    localparam bit [7:0] REG_DONE_COUNT   = 8'h05;
    localparam bit [7:0] REG_REJECT_COUNT = 8'h06;
    localparam bit [7:0] REG_ERROR_COUNT  = 8'h07;
    localparam bit [31:0] ID_VALUE        = 32'h524D_0100;

    // ring result status
    localparam bit [1:0] RING_IDLE    = 2'd0;
    localparam bit [1:0] RING_DONE    = 2'd1;
    localparam bit [1:0] RING_BUSY    = 2'd2;
    localparam bit [1:0] RING_ABORTED = 2'd3;

    // least number of ring_clk edges from an update to the capture of its
    // result
    localparam int RESULT_EDGE = 7;

    typedef struct packed {
        int kind;
        int beat;
        int value;
    } fault_t;

    localparam fault_t NO_FAULT = '{kind: FAULT_NONE, beat: 0, value: 0};

    // ------------------------------------------------------------------------
    // Knobs set by the tests
    // ------------------------------------------------------------------------

    int unsigned entries         = 128;
    bit          entries_learned = 1'b0;
    int          cmd_gap_pct     = 0;
    int          host_gap_pct    = 0;
    int          drd_gap_pct     = 0;
    int          dwr_stall_pct   = 0;
    int          cpl_stall_pct   = 0;
    bit          cpl_hold        = 1'b0;
    bit          host_pause      = 1'b0;
    bit          drd_pause       = 1'b0;
    bit          copy_hold       = 1'b0;
    bit          dwr_hold_last   = 1'b0;
    int          write_delay_min = 0;
    int          write_delay_max = 0;

    // With the drive ordering rule switched off the drive model serves a
    // read at once; stale reads are then counted instead of failed, to show
    // that the check is live.
    bit          drive_rule_off  = 1'b0;
    int unsigned stale_seen      = 0;

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    longint cycle      = 0;
    int     errors     = 0;
    int     max_errors = 25;
    bit     core_armed = 1'b0;
    bit     ring_armed = 1'b0;
    bit [63:0] test_rng = 64'h1;

    // counts since the last core reset, as the registers hold them
    int unsigned dones_since_reset   = 0;
    int unsigned rejects_since_reset = 0;
    int unsigned errors_since_reset  = 0;

    // whole-run statistics
    int unsigned total_accepted    = 0;
    int unsigned total_rejected    = 0;
    int unsigned total_done        = 0;
    int unsigned total_faulty      = 0;
    int unsigned total_lost        = 0;
    int unsigned total_beats_out   = 0;
    int unsigned total_beats_exact = 0;
    int unsigned latency_checked   = 0;
    int unsigned latency_excused   = 0;
    int          latency_max       = 0;
    int unsigned ring_accesses     = 0;
    int unsigned reuse_ahead       = 0;

    // completion messages in transfer order
    int          msg_kind[$];
    int          msg_seq[$];

    // ------------------------------------------------------------------------
    // Command records, indexed by sequence number
    // ------------------------------------------------------------------------

    int            n_seq = 0;
    logic [95:0]   cmd_desc       [int];
    int            cmd_state      [int];
    int            cmd_reject     [int];
    int            cmd_entry      [int];
    bit            dut_sector_hit [int];
    bit            dut_row_hit    [int];
    bit [3:0]      dut_status     [int];
    // Edges of acceptance, of the start message and of the last drive
    // write beat; the release takes effect one edge after that beat.
    longint        acc_edge        [int];
    longint        start_edge      [int];
    longint        rel_edge        [int];
    fault_t        host_fault   [int];
    fault_t        data_fault   [int];
    fault_t        parity_fault [int];
    bit            host_taken   [int];
    bit            drd_taken    [int];
    int            wait_count   [int];
    int            wait_on      [longint];
    int            rr_count     [int];

    // beat stores: host data and received beats by (seq, frame beat),
    // golden old sectors and received old sectors by (seq, kind, beat)
    logic [127:0]  host_data [longint];
    logic [127:0]  rx_host   [longint];
    logic [127:0]  exp_old   [longint];
    logic [127:0]  rx_old    [longint];
    bit            exp_valid [longint];

    int            tag_owner [0:255];
    int            next_tag = 0;

    // flow queues in acceptance or start order
    int            cmd_q[$];
    int            cmd_current = -1;
    int            verdict_wait_q[$];
    int            done_wait_q[$];
    int            host_q[$];
    int            drd_q[$];
    int            dwr_q[$];
    longint        done_edges[$];

    // Stream port reference. Expected sectors are held as seq * 4 + kind
    // (0 data, 1 parity, 2 host) in start order, for both streams.
    localparam int PORT_FIRST  = 0;
    localparam int PORT_SECTOR = 1;
    localparam int PORT_DROP   = 2;
    localparam int KIND_HOST   = 2;

    int            expected_sectors[$];
    int            port_mode  [0:1] = '{PORT_FIRST, PORT_FIRST};
    int            port_item  [0:1] = '{-1, -1};
    int            port_index [0:1] = '{0, 0};
    int            drop_tid   [0:1] = '{0, 0};
    int            drop_tuser [0:1] = '{0, 0};
    bit            drop_spent [0:1] = '{1'b0, 1'b0};
    int            drd_ended [int];
    bit            sectors_expected [int];
    bit            sector_failed [longint];
    longint        fail_edge [int];

    // An update that a directed test makes fail through another entry's
    // beats; its writes are dropped like those of a faulty command.
    bit            doomed [int];

    // drive read sectors and host transfers in an order that a directed
    // test sets
    int            drd_script[$];
    int            host_script[$];

    // Ready inside the transfer under way on each stream. A low ready is
    // noted against the transfer and judged when it ends, since only then
    // is it known to have had no error.
    localparam int DROP_BEATS = 8;

    int unsigned   ready_checked   [0:1] = '{0, 0};
    int unsigned   ready_transfers [0:1] = '{0, 0};
    int            ready_cycles    [0:1] = '{0, 0};
    int            ready_lows      [0:1] = '{0, 0};
    longint        ready_low_edge  [0:1] = '{0, 0};
    int            ready_low_beat  [0:1] = '{0, 0};
    bit            offered_last    [0:1] = '{1'b0, 1'b0};
    int            drop_beats      [0:1] = '{DROP_BEATS, DROP_BEATS};
    int            drop_lows       [0:1] = '{0, 0};

    // Transfers that a test offers with no command behind them, as if sent
    // for an entry that has not started or has already ended. Each DMA
    // sends its own stream's transfers when it has nothing else to send.
    typedef struct {
        int stream;
        int tid;
        int tuser;
        int beats;
    } orphan_t;

    orphan_t       orphans[$];
    int            orphans_taken [0:1] = '{0, 0};

    int            n_active       = 0;
    int            n_verdict_wait = 0;
    int            n_held         = 0;
    int            n_host_pending = 0;
    int            n_drd_pending  = 0;

    // drive contents: stored (as the drive holds it) and golden (as it
    // must be after every accepted update, in acceptance order)
    logic [127:0]  store  [bit [48:0]];
    logic [127:0]  golden [bit [48:0]];

    // Drive writes held until due, in emission order. A write is committed
    // by its entry's done message with status zero, and dropped otherwise.
    int            pw_kind  [$];
    bit [39:0]     pw_key   [$];
    longint        pw_emit  [$];
    longint        pw_apply [$];
    int            pw_id    [$];
    int            pw_seq   [$];
    bit            pw_commit[$];
    logic [127:0]  pw_data  [longint];
    int            pw_next_id = 0;

    // keys that a case lists; any other key is an error while only_listed
    bit            only_listed = 1'b0;
    bit            listed [bit [40:0]];

    // drive write stream position, for the ordering checks
    int            dwr_cur_seq   = -1;
    int            dwr_cur_kind  = 0;
    int            dwr_cur_index = 0;

    // command whose old sector the drive read stream is sending, and whose
    // host transfer the host stream is sending
    int            drd_cur_seq   = -1;
    int            host_cur_seq  = -1;

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function automatic void fail(string text);
        errors++;
        if (errors <= max_errors) begin
            $display("ERROR  cycle %0d: %s", cycle, text);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    // splitmix64, so that both simulators draw the same sequence
    function automatic bit [63:0] mix64(bit [63:0] value);
        bit [63:0] x;
        x = value + 64'h9E37_79B9_7F4A_7C15;
        x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
        return x ^ (x >> 31);
    endfunction

    function automatic bit [31:0] draw(inout bit [63:0] state);
        bit [63:0] x;
        state = state + 64'h9E37_79B9_7F4A_7C15;
        x = mix64(state);
        return x[63:32];
    endfunction

    function automatic int below(inout bit [63:0] state, input int limit);
        if (limit <= 1) begin
            return 0;
        end
        return int'(draw(state) % limit);
    endfunction

    function automatic bit chance(inout bit [63:0] state, input int percent);
        if (percent <= 0) begin
            return 1'b0;
        end
        return below(state, 100) < percent;
    endfunction

    function automatic logic [127:0] draw128(inout bit [63:0] state);
        logic [127:0] value;
        for (int i = 0; i < 4; i++) begin
            value[i*32 +: 32] = draw(state);
        end
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Descriptor fields
    // ------------------------------------------------------------------------

    function automatic int desc_first(logic [95:0] desc);
        return int'(desc[10:8]);
    endfunction

    function automatic int desc_count(logic [95:0] desc);
        return int'(desc[13:11]);
    endfunction

    function automatic bit [39:0] desc_sector(logic [95:0] desc);
        return desc[63:24];
    endfunction

    function automatic bit [39:0] desc_row(logic [95:0] desc);
        return {8'h00, desc[95:64]};
    endfunction

    function automatic bit [39:0] desc_key(logic [95:0] desc, int kind);
        return (kind == 0) ? desc_sector(desc) : desc_row(desc);
    endfunction

    function automatic bit [7:0] desc_mask(logic [95:0] desc);
        bit [7:0] mask;
        int first;
        int last;
        first = desc_first(desc);
        last  = first + desc_count(desc);
        for (int i = 0; i < 8; i++) begin
            mask[i] = (i >= first) && (i <= last);
        end
        return mask;
    endfunction

    // first reject code that applies
    function automatic int reject_code(logic [95:0] desc);
        if (desc[15:14] != 2'd0) begin
            return 1;
        end
        if (desc[23:16] != 8'd0) begin
            return 2;
        end
        if (desc_first(desc) + desc_count(desc) > 7) begin
            return 3;
        end
        return 0;
    endfunction

    function automatic int host_beats(int seq);
        return (desc_count(cmd_desc[seq]) + 1) * 32;
    endfunction

    // ------------------------------------------------------------------------
    // Drive contents
    // ------------------------------------------------------------------------

    function automatic bit [48:0] beat_index(int kind, bit [39:0] key, int beat);
        return {kind[0], key, beat[7:0]};
    endfunction

    function automatic logic [127:0] initial_beat(int kind, bit [39:0] key, int beat);
        bit [63:0] upper;
        bit [63:0] lower;
        upper = mix64({key, beat[7:0], 7'd0, kind[0], 8'h5A});
        lower = mix64({key, beat[7:0], 7'd1, kind[0], 8'hC3});
        return {upper, lower};
    endfunction

    function automatic logic [127:0] store_read(int kind, bit [39:0] key, int beat);
        bit [48:0] index;
        index = beat_index(kind, key, beat);
        if (store.exists(index)) begin
            return store[index];
        end
        return initial_beat(kind, key, beat);
    endfunction

    function automatic void check_listed(int kind, bit [39:0] key);
        if (only_listed && !listed.exists({kind[0], key})) begin
            fail($sformatf("drive access to %s key %h, which the case does not list",
                           kind == 0 ? "sector" : "row", key));
        end
    endfunction

    function automatic logic [127:0] golden_read(int kind, bit [39:0] key, int beat);
        bit [48:0] index;
        index = beat_index(kind, key, beat);
        if (golden.exists(index)) begin
            return golden[index];
        end
        return store_read(kind, key, beat);
    endfunction

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    function automatic int alloc_tag();
        for (int i = 0; i < 256; i++) begin
            int tag;
            tag = (next_tag + i) % 256;
            if (tag_owner[tag] < 0) begin
                next_tag = (tag + 1) % 256;
                return tag;
            end
        end
        fail("bench ran out of host tags");
        return 0;
    endfunction

    function automatic void free_tag(int seq);
        int tag;
        tag = int'(cmd_desc[seq][7:0]);
        if (tag_owner[tag] == seq) begin
            tag_owner[tag] = -1;
        end
    endfunction

    // A command is built and its host data drawn here, then the test may
    // set faults before it calls submit.
    function automatic int new_command(int first, int count, int opcode, int drive,
                                       bit [39:0] sector, bit [31:0] row);
        int seq;
        int tag;
        logic [95:0] desc;
        seq = n_seq;
        n_seq++;
        tag = alloc_tag();
        tag_owner[tag] = seq;
        desc = {row, sector, drive[7:0], opcode[1:0], count[2:0], first[2:0], tag[7:0]};
        cmd_desc[seq]     = desc;
        cmd_state[seq]    = QUEUED;
        cmd_reject[seq]   = reject_code(desc);
        cmd_entry[seq]    = -1;
        host_fault[seq]   = NO_FAULT;
        data_fault[seq]   = NO_FAULT;
        parity_fault[seq] = NO_FAULT;
        wait_count[seq]   = 0;
        rr_count[seq]     = 0;
        if (cmd_reject[seq] == 0) begin
            for (int h = 0; h < (count + 1) * 32; h++) begin
                host_data[longint'(seq) * 256 + first * 32 + h] = draw128(test_rng);
            end
        end
        return seq;
    endfunction

    // A command given whole, as the reference model's cases give it. The
    // caller fills in its host data and must wait for its tag to be free.
    function automatic int new_command_desc(logic [95:0] desc);
        int seq;
        seq = n_seq;
        n_seq++;
        tag_owner[desc[7:0]] = seq;
        cmd_desc[seq]     = desc;
        cmd_state[seq]    = QUEUED;
        cmd_reject[seq]   = reject_code(desc);
        cmd_entry[seq]    = -1;
        host_fault[seq]   = NO_FAULT;
        data_fault[seq]   = NO_FAULT;
        parity_fault[seq] = NO_FAULT;
        wait_count[seq]   = 0;
        rr_count[seq]     = 0;
        return seq;
    endfunction

    function automatic void submit(int seq);
        cmd_q.push_back(seq);
    endfunction

    function automatic bit is_faulty(int seq);
        return host_fault[seq].kind != FAULT_NONE || data_fault[seq].kind != FAULT_NONE ||
               parity_fault[seq].kind != FAULT_NONE;
    endfunction

    function automatic bit will_fail(int seq);
        return (is_faulty(seq) && host_fault[seq].kind != FAULT_STRAY) || doomed.exists(seq);
    endfunction

    function automatic bit failed_sector(int seq, int kind);
        return sector_failed.exists(longint'(seq) * 4 + kind);
    endfunction

    // status flags as the port reference found them
    function automatic bit [3:0] expected_status(int seq);
        bit [3:0] status;
        status    = 4'd0;
        status[0] = failed_sector(seq, KIND_HOST);
        status[1] = failed_sector(seq, 0);
        status[2] = failed_sector(seq, 1);
        return status;
    endfunction

    // Golden old sectors are taken at acceptance, because commands that
    // share a key complete in acceptance order.
    function automatic void on_accept(int seq, longint edge_number);
        logic [95:0] desc;
        bit [7:0] mask;
        bit [39:0] sector;
        bit [39:0] row;
        desc   = cmd_desc[seq];
        sector = desc_sector(desc);
        row    = desc_row(desc);
        acc_edge[seq]  = edge_number;
        cmd_state[seq] = ACCEPTED;
        n_active++;
        n_verdict_wait++;
        verdict_wait_q.push_back(seq);
        total_accepted++;
        if (cmd_reject[seq] != 0) begin
            return;
        end
        n_held++;
        n_host_pending++;
        n_drd_pending++;
        drd_ended[seq] = 0;
        mask = desc_mask(desc);
        exp_valid[longint'(seq) * 2]     = 1'b1;
        exp_valid[longint'(seq) * 2 + 1] = 1'b1;
        for (int b = 0; b < 256; b++) begin
            exp_old[(longint'(seq) * 2) * 256 + b]     = golden_read(0, sector, b);
            exp_old[(longint'(seq) * 2 + 1) * 256 + b] = golden_read(1, row, b);
        end

        // a failed update leaves the drive as it was
        if (will_fail(seq)) begin
            return;
        end
        for (int b = 0; b < 256; b++) begin
            logic [127:0] old_data;
            logic [127:0] old_parity;
            logic [127:0] host;
            old_data   = exp_old[(longint'(seq) * 2) * 256 + b];
            old_parity = exp_old[(longint'(seq) * 2 + 1) * 256 + b];
            if (mask[b / 32]) begin
                host = host_data[longint'(seq) * 256 + b];
                golden[beat_index(0, sector, b)] = host;
                golden[beat_index(1, row, b)]    = old_parity ^ host ^ old_data;
            end else begin
                golden[beat_index(0, sector, b)] = old_data;
                golden[beat_index(1, row, b)]    = old_parity;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stream faults
    // ------------------------------------------------------------------------

    // An early TLAST with a value goes on to the sector's last beat, which
    // carries TLAST as well.
    function automatic bit goes_on(fault_t fault);
        return fault.kind == FAULT_EARLY_LAST && fault.value != 0;
    endfunction

    // Last beat that the source sends with its sector, counting the overrun
    // beats of a sector without TLAST on its last beat. A cut sector stops
    // after its fault beat without TLAST, and the next one follows at once.
    function automatic int sector_last(fault_t fault, int length);
        if ((fault.kind == FAULT_EARLY_LAST && !goes_on(fault)) || fault.kind == FAULT_CUT) begin
            return fault.beat;
        end
        if (fault.kind == FAULT_NO_LAST) begin
            return length - 1 + fault.value;
        end
        return length - 1;
    endfunction

    function automatic bit sends_last(fault_t fault, int length, int beat);
        if (fault.kind == FAULT_CUT) begin
            return 1'b0;
        end
        if (fault.kind == FAULT_NO_LAST) begin
            return beat == length - 1 + fault.value && fault.value > 0;
        end
        if (goes_on(fault) && beat == fault.beat) begin
            return 1'b1;
        end
        return beat == sector_last(fault, length);
    endfunction

    // ------------------------------------------------------------------------
    // Stream port reference
    // ------------------------------------------------------------------------

    function automatic int item_seq(int item);
        return item / 4;
    endfunction

    function automatic int item_kind(int item);
        return item % 4;
    endfunction

    function automatic bit item_on(int item, int stream);
        return (item_kind(item) == KIND_HOST) == (stream == 0);
    endfunction

    function automatic int item_length(int item);
        return item_kind(item) == KIND_HOST ? host_beats(item_seq(item)) : 256;
    endfunction

    function automatic void expect_sectors(int seq);
        if (sectors_expected.exists(seq)) begin
            return;
        end
        sectors_expected[seq] = 1'b1;
        expected_sectors.push_back(seq * 4 + KIND_HOST);
        expected_sectors.push_back(seq * 4);
        expected_sectors.push_back(seq * 4 + 1);
    endfunction

    function automatic void sector_ended(int item, bit failed, longint now);
        int seq;
        seq = item_seq(item);
        if (failed) begin
            sector_failed[longint'(item)] = 1'b1;
            if (!fail_edge.exists(seq)) begin
                fail_edge[seq] = now;
            end
        end
        if (item_kind(item) == KIND_HOST) begin
            n_host_pending--;
        end else begin
            drd_ended[seq]++;
            if (drd_ended[seq] == 2) begin
                n_drd_pending--;
            end
        end
    endfunction

    // The port's ready may fall for a few cycles once a drop, a discard or
    // a skip begins, so the next beats of the stream are counted from it.
    function automatic void drop_began(int stream);
        drop_beats[stream] = 0;
        drop_lows[stream]  = 0;
    endfunction

    // first expected sector on the stream that a beat matches, or -1
    function automatic int matched_sector(int stream, int tid, int tuser);
        foreach (expected_sectors[i]) begin
            if (item_on(expected_sectors[i], stream) && cmd_entry[item_seq(expected_sectors[i])] == tid &&
                (stream == 0 || item_kind(expected_sectors[i]) == tuser)) begin
                return i;
            end
        end
        return -1;
    endfunction

    // the first expected sector on the stream matches a beat
    function automatic bit first_matches(int stream, int tid, int tuser);
        foreach (expected_sectors[i]) begin
            if (item_on(expected_sectors[i], stream)) begin
                return cmd_entry[item_seq(expected_sectors[i])] == tid &&
                       (stream == 0 || item_kind(expected_sectors[i]) == tuser);
            end
        end
        return 1'b0;
    endfunction

    // A discard holds the TID and TUSER of the beat that began it. A beat
    // with another TID or TUSER ends it and is judged as a first beat. So
    // does a beat that the first expected sector matches, which belongs to
    // a command started on the same entry index since, but only while the
    // discard has dropped nothing. A discard that began at a dropped first
    // beat, or has dropped one since, runs through its TLAST, so the rest
    // of a malformed sector never reaches the next command on the index.
    function automatic void discard_from(int stream, int tid, int tuser, bit spent);
        port_mode[stream]  = PORT_DROP;
        drop_tid[stream]   = tid;
        drop_tuser[stream] = tuser;
        drop_spent[stream] = spent;
        drop_began(stream);
    endfunction

    // A beat that transferred on the host (stream 0) or drive read (stream
    // 1) port, judged as the stream error rules say. Kept beats are stored
    // at their place in the sector that took them.
    function automatic void port_beat(int stream, int tid, int tuser, bit last, logic [127:0] data, longint now);
        int item;
        int seq;
        int index;
        if (drop_beats[stream] < DROP_BEATS) begin
            drop_beats[stream]++;
        end
        if (port_mode[stream] == PORT_DROP &&
            (tid != drop_tid[stream] || (stream == 1 && tuser != drop_tuser[stream]) ||
             (!drop_spent[stream] && first_matches(stream, tid, tuser)))) begin
            port_mode[stream] = PORT_FIRST;
        end
        if (port_mode[stream] == PORT_DROP) begin
            drop_spent[stream] = 1'b1;
            if (last) begin
                port_mode[stream] = PORT_FIRST;
            end
            return;
        end

        // A beat of another TID or TUSER ends the sector under way with an
        // error, and is then matched as a first beat.
        if (port_mode[stream] == PORT_SECTOR) begin
            item = port_item[stream];
            if (tid != cmd_entry[item_seq(item)] || (stream == 1 && tuser != item_kind(item))) begin
                sector_ended(item, 1'b1, now);
                ready_judged(stream, 1'b1);
                drop_began(stream);
                port_mode[stream] = PORT_FIRST;
            end
        end

        if (port_mode[stream] == PORT_FIRST) begin
            int found;
            found = matched_sector(stream, tid, tuser);
            if (found < 0) begin
                if (last) begin
                    drop_began(stream);
                end else begin
                    discard_from(stream, tid, tuser, 1'b1);
                end
                return;
            end

            // sectors ahead of the matched one fail
            item = expected_sectors[found];
            for (int i = found; i >= 0; i--) begin
                if (item_on(expected_sectors[i], stream)) begin
                    int skipped;
                    skipped = expected_sectors[i];
                    expected_sectors.delete(i);
                    if (skipped != item) begin
                        sector_ended(skipped, 1'b1, now);
                        drop_began(stream);
                    end
                end
            end
            port_item[stream]    = item;
            port_index[stream]   = 0;
            port_mode[stream]    = PORT_SECTOR;
            ready_cycles[stream] = 0;
            ready_lows[stream]   = 0;
        end

        item  = port_item[stream];
        seq   = item_seq(item);
        index = port_index[stream];
        if (stream == 0) begin
            rx_host[longint'(seq) * 256 + desc_first(cmd_desc[seq]) * 32 + index] = data;
        end else begin
            rx_old[(longint'(seq) * 2 + item_kind(item)) * 256 + index] = data;
        end
        if (index == item_length(item) - 1 || last) begin
            sector_ended(item, index != item_length(item) - 1 || !last, now);
            ready_judged(stream, index != item_length(item) - 1 || !last);
            port_mode[stream] = PORT_FIRST;
            if (index == item_length(item) - 1 && !last) begin
                discard_from(stream, tid, tuser, 1'b0);
            end
        end else begin
            port_index[stream]++;
        end
    endfunction

    // a started entry awaits a sector or host transfer on the stream
    function automatic bit awaits_more(int stream);
        foreach (expected_sectors[i]) begin
            if (item_on(expected_sectors[i], stream)) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // no started entry awaits a sector or host transfer on the stream, or
    // has one under way
    function automatic bit port_idle(int stream);
        return port_mode[stream] != PORT_SECTOR && !awaits_more(stream);
    endfunction

    // ------------------------------------------------------------------------
    // Ready inside transfers without error
    // ------------------------------------------------------------------------

    // At the last beat that the started entries await, the ready can fall
    // for one cycle after each cycle in which the source offered no beat.
    // It can also be low for up to four cycles as a drop, a discard or a
    // skip begins. The port acts on a beat only once it leaves the pin
    // register and the four-beat input buffer, so those cycles are allowed
    // within the next eight beats.
    function automatic bit ready_excused(int stream);
        if (!offered_last[stream] && port_index[stream] == item_length(port_item[stream]) - 1 &&
            !awaits_more(stream)) begin
            return 1'b1;
        end
        if (drop_beats[stream] < DROP_BEATS && drop_lows[stream] < 4) begin
            drop_lows[stream]++;
            return 1'b1;
        end
        return 1'b0;
    endfunction

    // Samples a stream's ready at a clk edge, before the beat of that edge
    // is judged, so the edges between the first and last beat of a
    // transfer are the ones checked.
    function automatic void ready_edge(int stream, logic ready, logic valid);
        if (port_mode[stream] == PORT_SECTOR) begin
            ready_cycles[stream]++;
            if (ready !== 1'b1 && !ready_excused(stream)) begin
                if (ready_lows[stream] == 0) begin
                    ready_low_edge[stream] = cycle;
                    ready_low_beat[stream] = port_index[stream];
                end
                ready_lows[stream]++;
            end
        end
        offered_last[stream] = valid === 1'b1;
    endfunction

    function automatic void ready_judged(int stream, bit failed);
        int item;
        string ready;
        string transfer;
        item = port_item[stream];
        if (!failed) begin
            ready_checked[stream] += ready_cycles[stream];
            ready_transfers[stream]++;
        end
        if (!failed && ready_lows[stream] > 0) begin
            if (stream == 0) begin
                ready    = "host_tready";
                transfer = "host transfer";
            end else if (item_kind(item) == 0) begin
                ready    = "drd_tready";
                transfer = "old data sector";
            end else begin
                ready    = "drd_tready";
                transfer = "old parity sector";
            end
            fail($sformatf("%s low in %0d of %0d cycles inside the %s of entry %0d (seq %0d), which had no error; first low at cycle %0d before beat %0d",
                           ready, ready_lows[stream], ready_cycles[stream], transfer,
                           cmd_entry[item_seq(item)], item_seq(item), ready_low_edge[stream], ready_low_beat[stream]));
        end
        ready_cycles[stream] = 0;
        ready_lows[stream]   = 0;
    endfunction

    // An entry that the command in flight could be taken for, started or
    // released, with nothing awaited on the stream. A held entry is passed
    // over, since the block may start it before its start message arrives.
    // Without one the highest free index is used, which the lowest-free
    // allocation reaches last.
    function automatic int wrong_tid(int seq, int value, int stream);
        bit used [int];
        if (value != OTHER_ENTRY) begin
            return value;
        end
        for (int t = n_seq - 1; t >= 0; t--) begin
            bit awaited;
            awaited = 1'b0;
            foreach (expected_sectors[i]) begin
                if (item_seq(expected_sectors[i]) == t && item_on(expected_sectors[i], stream)) begin
                    awaited = 1'b1;
                end
            end
            if (t != seq && cmd_state.exists(t) && cmd_entry[t] >= 0 && !awaited &&
                (cmd_state[t] == STARTED || cmd_state[t] == RELEASED) && cmd_entry[t] != cmd_entry[seq]) begin
                return cmd_entry[t];
            end
        end
        for (int t = 0; t < n_seq; t++) begin
            if (cmd_state.exists(t) && cmd_entry[t] >= 0 && cmd_state[t] >= ACCEPTED && cmd_state[t] <= RELEASED) begin
                used[cmd_entry[t]] = 1'b1;
            end
        end
        for (int e = int'(entries) - 1; e >= 0; e--) begin
            if (!used.exists(e)) begin
                return e;
            end
        end
        return (cmd_entry[seq] + 1) % int'(entries);
    endfunction

    // ------------------------------------------------------------------------
    // Output reference
    // ------------------------------------------------------------------------

    // An input beat that an output beat needs is either taken, or its
    // sector has failed and the output beat is undefined.
    function automatic int input_state(int seq, int kind, longint index);
        bit taken;
        taken = kind == KIND_HOST ? rx_host.exists(index) : rx_old.exists(index);
        if (taken) begin
            return 0;
        end
        return failed_sector(seq, kind) ? 1 : 2;
    endfunction

    // Checks one drive write beat against the old sectors and host beats
    // that the block took. A beat that depends on a discarded input is
    // left unchecked, as the stream error rules allow.
    function automatic void check_output(int seq, int kind, int beat, logic [127:0] value);
        bit [7:0] mask;
        bit v;
        int state;
        longint host_index;
        longint data_index;
        longint parity_index;
        logic [127:0] expected;
        mask = desc_mask(cmd_desc[seq]);
        v    = mask[beat / 32];
        host_index   = longint'(seq) * 256 + beat;
        data_index   = (longint'(seq) * 2) * 256 + beat;
        parity_index = (longint'(seq) * 2 + 1) * 256 + beat;
        state = 0;
        if (v) begin
            state = input_state(seq, KIND_HOST, host_index);
        end
        if ((kind == 1 || !v) && input_state(seq, 0, data_index) > state) begin
            state = input_state(seq, 0, data_index);
        end
        if (kind == 1 && input_state(seq, 1, parity_index) > state) begin
            state = input_state(seq, 1, parity_index);
        end
        total_beats_out++;
        if (state == 2) begin
            fail($sformatf("entry %0d (seq %0d) %s beat %0d left before its input beats were taken",
                           cmd_entry[seq], seq, kind == 0 ? "data" : "parity", beat));
            return;
        end
        if (state == 1) begin
            return;
        end
        // Each read is guarded, since reading a missing key of an
        // associative array may create it in some simulators.
        if (kind == 0 && v) begin
            expected = rx_host[host_index];
        end else if (kind == 0) begin
            expected = rx_old[data_index];
        end else begin
            expected = rx_old[parity_index];
            if (v) begin
                expected = expected ^ rx_host[host_index] ^ rx_old[data_index];
            end
        end
        if (value !== expected) begin
            fail($sformatf("entry %0d (seq %0d) new %s beat %0d is %h, expected %h",
                           cmd_entry[seq], seq, kind == 0 ? "data" : "parity", beat, value, expected));
            return;
        end
        total_beats_exact++;
    endfunction

    // ------------------------------------------------------------------------
    // Drive writes
    // ------------------------------------------------------------------------

    function automatic void apply_write(int kind, bit [39:0] key, int id);
        for (int b = 0; b < 256; b++) begin
            store[beat_index(kind, key, b)] = pw_data[longint'(id) * 256 + b];
        end
    endfunction

    function automatic void drop_write(int i);
        for (int b = 0; b < 256; b++) begin
            pw_data.delete(longint'(pw_id[i]) * 256 + b);
        end
        pw_kind.delete(i);
        pw_key.delete(i);
        pw_emit.delete(i);
        pw_apply.delete(i);
        pw_id.delete(i);
        pw_seq.delete(i);
        pw_commit.delete(i);
    endfunction

    // The done message of an entry commits its held writes, or drops them
    // when its status is not zero.
    function automatic void settle_writes(int seq, bit good, longint now);
        int i;
        i = 0;
        while (i < pw_kind.size()) begin
            if (pw_seq[i] == seq && good) begin
                pw_commit[i] = 1'b1;
                if (pw_apply[i] < now) begin
                    pw_apply[i] = now;
                end
                i++;
            end else if (pw_seq[i] == seq) begin
                drop_write(i);
            end else begin
                i++;
            end
        end
        apply_due_writes(now, 1'b0);
    endfunction

    // Writes to different keys complete in any order, those to one key in
    // the order they were emitted.
    function automatic void apply_due_writes(longint now, bit all);
        int i;
        i = 0;
        while (i < pw_kind.size()) begin
            bit blocked;
            blocked = 1'b0;
            for (int j = 0; j < i; j++) begin
                if (pw_kind[j] == pw_kind[i] && pw_key[j] == pw_key[i]) begin
                    blocked = 1'b1;
                end
            end
            if (!blocked && pw_commit[i] && (all || pw_apply[i] <= now)) begin
                apply_write(pw_kind[i], pw_key[i], pw_id[i]);
                drop_write(i);
            end else begin
                i++;
            end
        end
    endfunction

    // A read of a sector must wait for every write to it that left before
    // the reading entry's start message.
    function automatic bit read_blocked(int seq, int kind);
        bit [39:0] key;
        if (drive_rule_off) begin
            return 1'b0;
        end
        key = desc_key(cmd_desc[seq], kind);
        for (int i = 0; i < pw_kind.size(); i++) begin
            if (pw_kind[i] == kind && pw_key[i] == key) begin
                if (!start_edge.exists(seq) || pw_emit[i] <= start_edge[seq]) begin
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function automatic void core_flush();
        for (int s = 0; s < n_seq; s++) begin
            if (cmd_state[s] >= ACCEPTED && cmd_state[s] <= RELEASED) begin
                cmd_state[s] = LOST;
                total_lost++;
                free_tag(s);
            end
        end
        if (cmd_current >= 0) begin
            cmd_q.push_front(cmd_current);
            cmd_current = -1;
        end
        verdict_wait_q.delete();
        done_wait_q.delete();
        host_q.delete();
        drd_q.delete();
        dwr_q.delete();
        n_active       = 0;
        n_verdict_wait = 0;
        n_held         = 0;
        n_host_pending = 0;
        n_drd_pending  = 0;
        dwr_cur_seq    = -1;
        expected_sectors.delete();
        drd_script.delete();
        host_script.delete();
        orphans.delete();
        port_mode  = '{PORT_FIRST, PORT_FIRST};
        port_item  = '{-1, -1};
        ready_cycles = '{0, 0};
        ready_lows   = '{0, 0};
        offered_last = '{1'b0, 1'b0};
        drop_beats   = '{DROP_BEATS, DROP_BEATS};

        // updates without a done message have failed
        for (int i = pw_kind.size() - 1; i >= 0; i--) begin
            if (!pw_commit[i]) begin
                drop_write(i);
            end
        end
        apply_due_writes(cycle, 1'b1);
        golden.delete();
        dones_since_reset   = 0;
        rejects_since_reset = 0;
        errors_since_reset  = 0;
    endfunction

    function automatic void init_state(bit [63:0] seed);
        for (int t = 0; t < 256; t++) begin
            tag_owner[t] = -1;
        end
        test_rng = mix64(seed ^ 64'h7465_7374);
    endfunction

    function automatic int outstanding();
        return cmd_q.size() + (cmd_current >= 0 ? 1 : 0) + n_active;
    endfunction

    function automatic void forget_old(int seq);
        for (int b = 0; b < 256; b++) begin
            exp_old.delete(longint'(seq) * 512 + b);
            exp_old.delete(longint'(seq) * 512 + 256 + b);
        end
        exp_valid.delete(longint'(seq) * 2);
        exp_valid.delete(longint'(seq) * 2 + 1);
    endfunction

    // A failed entry's done message can arrive while the drive still sends
    // one of its skipped sectors. Its golden old sectors are then kept until
    // the drive model ends that sector, so that every served beat is checked.
    function automatic void forget(int seq);
        for (int b = 0; b < 256; b++) begin
            host_data.delete(longint'(seq) * 256 + b);
            rx_host.delete(longint'(seq) * 256 + b);
            rx_old.delete(longint'(seq) * 512 + b);
            rx_old.delete(longint'(seq) * 512 + 256 + b);
        end
        if (seq != drd_cur_seq) begin
            forget_old(seq);
        end
    endfunction

endpackage
