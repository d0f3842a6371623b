// ===========================================================================
// stromac_cpl_monitor.sv  Completion port monitor and scoreboard
// ===========================================================================

`timescale 1ns/1ps

module stromac_cpl_monitor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] seed,
    input  logic        cpl_valid,
    input  logic [31:0] cpl_data,
    output logic        cpl_ready
);

    import stromac_tb_pkg::*;

    bit [63:0]   rng;
    logic        last_valid    = 1'b0;
    logic        last_transfer = 1'b0;
    logic [31:0] last_data     = '0;
    longint      present_edge  = 0;
    int          last_start    = -1;
    longint      last_start_at = 0;

    // per-edge history for the verdict latency bound
    bit          edge_stalled [0:1023];
    bit          edge_busy    [0:1023];

    initial begin
        cpl_ready = 1'b1;
        #0.1;
        rng = mix64(seed ^ 64'h63706C);
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    // Entries held in the lookup cycle of a command accepted at edge A are
    // those accepted before A whose last drive write beat had not left by
    // edge A, since a release takes effect one edge after that beat.
    function automatic void lookup_hits(int seq, output bit sector_hit, output bit row_hit);
        longint accepted;
        bit [39:0] sector;
        bit [39:0] row;
        accepted   = acc_edge[seq];
        sector     = desc_sector(cmd_desc[seq]);
        row        = desc_row(cmd_desc[seq]);
        sector_hit = 1'b0;
        row_hit    = 1'b0;
        wait_count[seq] = 0;
        for (int t = 0; t < n_seq; t++) begin
            bit match_sector;
            bit match_row;
            if (t == seq || cmd_state[t] == QUEUED || cmd_state[t] == LOST || cmd_reject[t] != 0) begin
                continue;
            end
            if (acc_edge[t] >= accepted) begin
                continue;
            end
            if (rel_edge.exists(t) && rel_edge[t] <= accepted) begin
                continue;
            end
            match_sector = desc_sector(cmd_desc[t]) == sector;
            match_row    = desc_row(cmd_desc[t]) == row;
            if (match_sector || match_row) begin
                wait_on[longint'(seq) * 256 + wait_count[seq]] = t;
                wait_count[seq]++;
            end
            sector_hit |= match_sector;
            row_hit    |= match_row;
        end
    endfunction

    function automatic void take_verdict(int seq, logic [31:0] data, longint transfer);
        int code;
        int latency;
        int excuses;
        bit sector_hit;
        bit row_hit;
        if (cmd_state[seq] != ACCEPTED) begin
            fail($sformatf("verdict for tag %0d (seq %0d) in state %0d", data[21:14], seq, cmd_state[seq]));
            return;
        end
        foreach (verdict_wait_q[i]) begin
            if (verdict_wait_q[i] == seq) begin
                verdict_wait_q.delete(i);
                break;
            end
        end
        n_verdict_wait--;

        // latency, excused one cycle for each stall or other message
        latency = int'(transfer - acc_edge[seq]);
        excuses = 0;
        for (longint e = acc_edge[seq] + 1; e < transfer && e < acc_edge[seq] + 1000; e++) begin
            if (edge_stalled[e % 1024] || edge_busy[e % 1024]) begin
                excuses++;
            end
        end
        if (excuses == 0) begin
            latency_checked++;
            if (latency > latency_max) begin
                latency_max = latency;
            end
            if (latency > 4) begin
                fail($sformatf("verdict of seq %0d took %0d cycles without contention", seq, latency));
            end
        end else if (latency < 1000) begin
            latency_excused++;
            if (latency > 4 + excuses) begin
                fail($sformatf("verdict of seq %0d took %0d cycles with %0d cycles of contention",
                               seq, latency, excuses));
            end
        end

        code = int'(data[11:10]);
        if (data[9:0] != 0) begin
            fail($sformatf("verdict of seq %0d has bits 9:0 = %h", seq, data[9:0]));
        end
        if (code != cmd_reject[seq]) begin
            fail($sformatf("verdict of seq %0d has reject code %0d, expected %0d (descriptor %h)",
                           seq, code, cmd_reject[seq], cmd_desc[seq]));
        end
        if (cmd_reject[seq] != 0) begin
            if (data[29:22] != 0 || data[13:12] != 0) begin
                fail($sformatf("rejecting verdict of seq %0d names entry %0d with hits %b", seq, data[29:22], data[13:12]));
            end
            cmd_state[seq] = REJECTED;
            n_active--;
            rejects_since_reset++;
            total_rejected++;
            free_tag(seq);
            return;
        end

        cmd_entry[seq]      = int'(data[29:22]);
        dut_sector_hit[seq] = data[13];
        dut_row_hit[seq]    = data[12];
        if (cmd_entry[seq] >= int'(entries)) begin
            fail($sformatf("verdict of seq %0d gives entry %0d of %0d", seq, cmd_entry[seq], entries));
        end
        for (int t = 0; t < n_seq; t++) begin
            if (t != seq && cmd_entry[t] == cmd_entry[seq] && cmd_reject[t] == 0 &&
                cmd_state[t] != LOST && cmd_state[t] != QUEUED && acc_edge[t] < acc_edge[seq] &&
                (!rel_edge.exists(t) || rel_edge[t] > acc_edge[seq])) begin
                fail($sformatf("seq %0d got entry %0d, still held by seq %0d", seq, cmd_entry[seq], t));
            end
        end
        foreach (done_wait_q[i]) begin
            if (cmd_entry[done_wait_q[i]] == cmd_entry[seq]) begin
                reuse_ahead++;
            end
        end
        lookup_hits(seq, sector_hit, row_hit);
        if (data[13] != sector_hit || data[12] != row_hit) begin
            fail($sformatf("verdict of seq %0d has sector hit %0d row hit %0d, expected %0d %0d",
                           seq, data[13], data[12], sector_hit, row_hit));
        end
        cmd_state[seq] = HELD;
    endfunction

    // ------------------------------------------------------------------------
    // Start
    // ------------------------------------------------------------------------

    function automatic bit waits_released(int seq, longint cutoff);
        for (int i = 0; i < wait_count[seq]; i++) begin
            int t;
            t = wait_on[longint'(seq) * 256 + i];
            if (!rel_edge.exists(t) || rel_edge[t] >= cutoff) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic longint ready_edge(int seq);
        longint ready;
        ready = acc_edge[seq] + 2;
        for (int i = 0; i < wait_count[seq]; i++) begin
            int t;
            t = wait_on[longint'(seq) * 256 + i];
            if (rel_edge.exists(t) && rel_edge[t] + 1 > ready) begin
                ready = rel_edge[t] + 1;
            end
        end
        return ready;
    endfunction

    function automatic void take_start(int seq, logic [31:0] data, longint transfer, longint presented);
        bit [39:0] sector;
        bit [39:0] row;
        if (cmd_state[seq] != HELD) begin
            fail($sformatf("start for seq %0d in state %0d%s", seq, cmd_state[seq],
                           cmd_state[seq] == ACCEPTED ? " (before its verdict)" : ""));
            return;
        end
        if (int'(data[29:22]) != cmd_entry[seq]) begin
            fail($sformatf("start of seq %0d names entry %0d, verdict gave %0d", seq, data[29:22], cmd_entry[seq]));
        end
        if (data[13:0] != 0) begin
            fail($sformatf("start of seq %0d has bits 13:0 = %h", seq, data[13:0]));
        end
        for (int i = 0; i < wait_count[seq]; i++) begin
            int t;
            t = wait_on[longint'(seq) * 256 + i];
            if (!rel_edge.exists(t) || rel_edge[t] >= presented) begin
                fail($sformatf("seq %0d (entry %0d) started before the release of seq %0d (entry %0d) that it hit",
                               seq, cmd_entry[seq], t, cmd_entry[t]));
            end
        end

        // round-robin bound for every ready entry passed over
        for (int t = 0; t < n_seq; t++) begin
            if (t != seq && cmd_state[t] == HELD && waits_released(t, transfer) && ready_edge(t) + 4 <= transfer) begin
                rr_count[t]++;
                if (rr_count[t] == int'(entries) + 1) begin
                    fail($sformatf("ready seq %0d (entry %0d) passed over by %0d starts", t, cmd_entry[t], rr_count[t]));
                end
            end
        end

        // a write to the same sector must not be half emitted
        sector = desc_sector(cmd_desc[seq]);
        row    = desc_row(cmd_desc[seq]);
        if (dwr_cur_seq >= 0 && dwr_cur_index > 0) begin
            if ((dwr_cur_kind == 0 && desc_sector(cmd_desc[dwr_cur_seq]) == sector) ||
                (dwr_cur_kind == 1 && desc_row(cmd_desc[dwr_cur_seq]) == row)) begin
                fail($sformatf("drive ordering: seq %0d started while a write to its %s sector was half emitted",
                               seq, dwr_cur_kind == 0 ? "data" : "parity"));
            end
        end

        // no entry starts while a start message waits, the output register
        // included
        if (last_start >= 0 && transfer == last_start_at + 1) begin
            fail($sformatf("start messages of seq %0d and seq %0d transferred on consecutive edges",
                           last_start, seq));
        end
        last_start    = seq;
        last_start_at = transfer;

        cmd_state[seq]  = STARTED;
        start_edge[seq] = transfer;
        expect_sectors(seq);
        host_q.push_back(seq);
        drd_q.push_back(seq);
        dwr_q.push_back(seq);
    endfunction

    // ------------------------------------------------------------------------
    // Done
    // ------------------------------------------------------------------------

    function automatic void take_done(int seq, logic [31:0] data, longint transfer);
        bit [3:0] expected;
        if (cmd_state[seq] != RELEASED) begin
            fail($sformatf("done for seq %0d in state %0d%s", seq, cmd_state[seq],
                           cmd_state[seq] == STARTED ? " (before its release)" : ""));
            return;
        end
        if (done_wait_q.size() == 0 || done_wait_q[0] != seq) begin
            fail($sformatf("done of seq %0d out of release order", seq));
        end
        foreach (done_wait_q[i]) begin
            if (done_wait_q[i] == seq) begin
                done_wait_q.delete(i);
                break;
            end
        end
        if (int'(data[29:22]) != cmd_entry[seq]) begin
            fail($sformatf("done of seq %0d names entry %0d, verdict gave %0d", seq, data[29:22], cmd_entry[seq]));
        end
        if (data[9:0] != 0) begin
            fail($sformatf("done of seq %0d has bits 9:0 = %h", seq, data[9:0]));
        end
        expected = expected_status(seq);
        dut_status[seq] = data[13:10];
        if (data[13:10] != expected) begin
            fail($sformatf("done of seq %0d (entry %0d) has status %b, expected %b",
                           seq, cmd_entry[seq], data[13:10], expected));
        end
        if ((expected != 0) != will_fail(seq)) begin
            fail($sformatf("seq %0d: the test meant it to %s, the stream rules give status %b",
                           seq, will_fail(seq) ? "fail" : "pass", expected));
        end
        settle_writes(seq, data[13:10] == 0, transfer);
        cmd_state[seq] = DONE;
        n_active--;
        dones_since_reset++;
        total_done++;
        if (data[13:10] != 0) begin
            errors_since_reset++;
            total_faulty++;
        end
        done_edges.push_back(transfer);
        free_tag(seq);
        forget(seq);
    endfunction

    // ------------------------------------------------------------------------
    // Priority
    // ------------------------------------------------------------------------

    // A verdict is due for loading at edge A+2, a done at edge R+2 after
    // its last drive write beat. A done waits behind its own entry's start.
    function automatic void check_priority(logic [31:0] data, longint presented, int seq);
        int kind;
        kind = int'(data[31:30]);
        if (kind != MSG_VERDICT && verdict_wait_q.size() > 0) begin
            if (acc_edge[verdict_wait_q[0]] + 2 <= presented) begin
                fail($sformatf("message kind %0d sent while the verdict of seq %0d waited", kind, verdict_wait_q[0]));
            end
        end
        if (kind == MSG_START && done_wait_q.size() > 0 && done_wait_q[0] != seq) begin
            if (rel_edge[done_wait_q[0]] + 2 <= presented) begin
                fail($sformatf("start sent while the done of seq %0d waited", done_wait_q[0]));
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Port
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid    <= 1'b0;
            last_transfer <= 1'b0;
            last_start    = -1;
        end else begin
            logic transfer;
            longint now;
            now      = cycle;
            transfer = cpl_valid && cpl_ready;
            if (core_armed && $isunknown(cpl_valid)) begin
                fail("cpl_valid is unknown");
            end
            if (cpl_valid && $isunknown(cpl_data)) begin
                fail($sformatf("cpl_data is unknown: %h", cpl_data));
            end
            if (last_valid && !last_transfer) begin
                if (!cpl_valid) begin
                    fail("cpl_valid fell before its transfer");
                end else if (cpl_data !== last_data) begin
                    fail($sformatf("cpl_data changed from %h to %h before its transfer", last_data, cpl_data));
                end
            end
            if (cpl_valid && (!last_valid || last_transfer)) begin
                present_edge = now - 1;
                check_priority(cpl_data, present_edge, tag_owner[cpl_data[21:14]]);
            end
            edge_stalled[now % 1024] = !cpl_ready;
            edge_busy[now % 1024]    = transfer;

            if (transfer) begin
                int tag;
                int seq;
                tag = int'(cpl_data[21:14]);
                seq = tag_owner[tag];
                if (seq < 0) begin
                    fail($sformatf("message %h names host tag %0d, which no command holds", cpl_data, tag));
                end else begin
                    msg_kind.push_back(int'(cpl_data[31:30]));
                    msg_seq.push_back(seq);
                    case (int'(cpl_data[31:30]))
                        MSG_VERDICT: take_verdict(seq, cpl_data, now);
                        MSG_START:   take_start(seq, cpl_data, now, present_edge);
                        MSG_DONE:    take_done(seq, cpl_data, now);
                        default:     fail($sformatf("message %h has kind 3", cpl_data));
                    endcase
                end
            end

            last_valid    <= cpl_valid;
            last_transfer <= transfer;
            last_data     <= cpl_data;
            cpl_ready     <= !cpl_hold && !chance(rng, cpl_stall_pct);
        end
    end

endmodule
