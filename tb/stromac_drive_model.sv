// ===========================================================================
// stromac_drive_model.sv  Drive read and write streams with delayed writes
// ===========================================================================

`timescale 1ns/1ps

module stromac_drive_model (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [63:0]  seed,
    output logic         drd_tvalid,
    output logic [127:0] drd_tdata,
    output logic         drd_tlast,
    output logic [7:0]   drd_tid,
    output logic [1:0]   drd_tuser,
    input  logic         drd_tready,
    input  logic         dwr_tvalid,
    input  logic [127:0] dwr_tdata,
    input  logic         dwr_tlast,
    input  logic [7:0]   dwr_tid,
    input  logic [1:0]   dwr_tuser,
    output logic         dwr_tready
);

    import stromac_tb_pkg::*;

    bit [63:0]    rng;

    // read side: sectors as seq * 4 + kind, in the order they are sent
    int           sectors[$];
    int           job        = -1;
    int           kind       = 0;
    int           beat       = 0;
    bit           presenting = 1'b0;
    orphan_t      orphan;
    bit           orphan_on  = 1'b0;
    int           idle_low   = 0;

    // A sector that a script sends twice is sent again as it was served
    // the first time, since its entry's writes may land while the copy
    // streams. With copy_hold set the copy stops after its first beat.
    bit           begun [int];
    bit           second_copy = 1'b0;
    logic [127:0] copy_beats [0:255];

    // write side
    logic [127:0] write_beats [0:255];
    logic         ready_base = 1'b1;
    logic         hold_now;
    logic         last_valid    = 1'b0;
    logic         last_transfer = 1'b0;
    logic [138:0] last_beat     = '0;
    longint       present_edge  = 0;

    initial begin
        drd_tvalid = 1'b0;
        drd_tdata  = '0;
        drd_tlast  = 1'b0;
        drd_tid    = '0;
        drd_tuser  = '0;
        #0.1;
        rng = mix64(seed ^ 64'h64726976);
    end

    // ------------------------------------------------------------------------
    // Drive read stream
    // ------------------------------------------------------------------------

    function automatic fault_t read_fault();
        return (kind == 0) ? data_fault[job] : parity_fault[job];
    endfunction

    function automatic void present();
        fault_t fault;
        fault = read_fault();
        if (beat == 0) begin
            check_listed(kind, desc_key(cmd_desc[job], kind));
        end
        drd_tvalid <= 1'b1;
        if (second_copy && beat < 256) begin
            drd_tdata <= copy_beats[beat];
        end else if (beat < 256) begin
            drd_tdata <= store_read(kind, desc_key(cmd_desc[job], kind), beat);
        end else begin
            drd_tdata <= {4{32'h0BAD_D000 | 32'(beat)}};
        end
        drd_tlast <= sends_last(fault, 256, beat);
        if (fault.kind == FAULT_TID && beat == fault.beat) begin
            drd_tid <= 8'(wrong_tid(job, fault.value, 1));
        end else begin
            drd_tid <= 8'(cmd_entry[job]);
        end
        if (fault.kind == FAULT_TUSER && beat == fault.beat) begin
            drd_tuser <= 2'(fault.value);
        end else begin
            drd_tuser <= 2'(kind);
        end
        presenting = 1'b1;
    endfunction

    function automatic void present_orphan();
        drd_tvalid <= 1'b1;
        drd_tdata  <= {4{32'h57A7_D000 | 32'(beat)}};
        drd_tlast  <= beat == orphan.beats - 1;
        drd_tid    <= 8'(orphan.tid);
        drd_tuser  <= 2'(orphan.tuser);
        presenting = 1'b1;
    endfunction

    // Sectors are sent in start order, or in the order that a directed
    // test scripts, and an entry's beats only after its start message. A
    // sector of an entry whose done message has arrived is not begun.
    function automatic bit script_ready();
        foreach (drd_script[i]) begin
            if (cmd_state[drd_script[i] / 4] != STARTED) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic void pick();
        int next;
        if (sectors.size() == 0 && drd_script.size() > 0) begin
            if (!script_ready()) begin
                return;
            end
            foreach (drd_script[i]) begin
                sectors.push_back(drd_script[i]);
                drd_taken[drd_script[i] / 4] = 1'b1;
            end
            drd_script.delete();
        end
        if (sectors.size() == 0) begin
            while (drd_q.size() > 0 && drd_taken.exists(drd_q[0])) begin
                void'(drd_q.pop_front());
            end
            if (drd_q.size() == 0) begin
                return;
            end
            next = drd_q.pop_front();
            drd_taken[next] = 1'b1;
            sectors.push_back(next * 4);
            sectors.push_back(next * 4 + 1);
        end
        while (sectors.size() > 0 && cmd_state[sectors[0] / 4] >= DONE) begin
            void'(sectors.pop_front());
        end
        if (sectors.size() > 0) begin
            job  = sectors[0] / 4;
            kind = sectors[0] % 4;
            beat = 0;
            drd_cur_seq = job;
            second_copy = begun.exists(sectors[0]);
            begun[sectors[0]] = 1'b1;
            if (second_copy) begin
                for (int b = 0; b < 256; b++) begin
                    copy_beats[b] = store_read(kind, desc_key(cmd_desc[job], kind), b);
                end
            end
            void'(sectors.pop_front());
        end
    endfunction

    function automatic void end_sector();
        if (job >= 0 && cmd_state[job] == DONE) begin
            forget_old(job);
        end
        job = -1;
        drd_cur_seq = -1;
    endfunction

    function automatic void took_beat(logic [127:0] data);
        longint index;
        longint slot;
        bit     judged;
        slot  = longint'(job) * 2 + kind;
        index = slot * 256 + beat;
        port_beat(1, int'(drd_tid), int'(drd_tuser), drd_tlast, data, cycle);

        // The served beat must be the sector as every earlier update on
        // its key left it; a stale beat means a read overtook a write. A
        // second copy was judged when it was first served.
        judged = beat < 256 && !second_copy;
        if (judged && !exp_valid.exists(slot)) begin
            fail($sformatf("no golden old %s sector for seq %0d, beat %0d served unchecked",
                           kind == 0 ? "data" : "parity", job, beat));
        end else if (judged && exp_valid[slot] && data !== exp_old[index] && drive_rule_off) begin
            stale_seen++;
            exp_valid[slot] = 1'b0;
        end else if (judged && exp_valid[slot] && data !== exp_old[index]) begin
            fail($sformatf("drive ordering: seq %0d (entry %0d) read a stale %s beat %0d of key %h",
                           job, cmd_entry[job], kind == 0 ? "data" : "parity", beat,
                           desc_key(cmd_desc[job], kind)));
            exp_valid[slot] = 1'b0;
        end

        if (beat == sector_last(read_fault(), 256)) begin
            end_sector();
        end else begin
            beat++;
        end
    endfunction

    // An orphan sector is sent between two entries' sectors.
    function automatic void pick_orphan();
        foreach (orphans[i]) begin
            if (orphans[i].stream == 1) begin
                orphan    = orphans[i];
                orphan_on = 1'b1;
                beat      = 0;
                orphans.delete(i);
                return;
            end
        end
    endfunction

    function automatic void took_orphan();
        port_beat(1, int'(drd_tid), int'(drd_tuser), drd_tlast, drd_tdata, cycle);
        orphans_taken[1]++;
        if (beat == orphan.beats - 1) begin
            orphan_on = 1'b0;
        end else begin
            beat++;
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drd_tvalid <= 1'b0;
            drd_tlast  <= 1'b0;
            end_sector();
            presenting = 1'b0;
            orphan_on  = 1'b0;
            idle_low   = 0;
            sectors.delete();
        end else begin
            apply_due_writes(cycle, 1'b0);
            if (core_armed && $isunknown(drd_tready)) begin
                fail("drd_tready is unknown");
            end

            // With no started entry awaiting drive read data the port takes
            // and drops whatever is offered, so its ready stays high.
            idle_low = (drd_tready !== 1'b1 && port_idle(1)) ? idle_low + 1 : 0;
            if (idle_low == 16) begin
                fail("drd_tready has been low for 16 cycles while no started entry awaits drive read data");
            end
            ready_edge(1, drd_tready, drd_tvalid);

            if (drd_tvalid && drd_tready) begin
                if (orphan_on) begin
                    took_orphan();
                end else begin
                    took_beat(drd_tdata);
                end
                presenting = 1'b0;
            end

            // A source that goes on after an early TLAST stops at the
            // entry's done message, but for the beat it presents.
            if (!presenting && job >= 0 && cmd_state[job] >= DONE && goes_on(read_fault())) begin
                end_sector();
            end

            if (!presenting) begin
                drd_tvalid <= 1'b0;
                if (job < 0 && !orphan_on && sectors.size() == 0) begin
                    pick_orphan();
                end
                if (job < 0 && !orphan_on) begin
                    pick();
                end
                if (orphan_on && !drd_pause) begin
                    present_orphan();
                end else if (job >= 0 && !drd_pause && !(beat == 0 && read_blocked(job, kind)) &&
                             !(second_copy && copy_hold && beat > 0) && !chance(rng, drd_gap_pct)) begin
                    present();
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Drive write stream
    // ------------------------------------------------------------------------

    assign hold_now   = dwr_hold_last && dwr_cur_seq >= 0 && dwr_cur_kind == 1 && dwr_cur_index == 255;
    assign dwr_tready = ready_base && !hold_now;

    function automatic void emit_write(int seq, int sector_kind, longint now);
        bit [39:0] key;
        int delay;
        int id;
        key   = desc_key(cmd_desc[seq], sector_kind);
        check_listed(sector_kind, key);

        // The next writer of a sector reads it first, and that read waits
        // for the held write, so two writes to one key are never held.
        for (int i = 0; i < pw_kind.size(); i++) begin
            if (pw_kind[i] == sector_kind && pw_key[i] == key && !drive_rule_off) begin
                fail($sformatf("drive ordering: seq %0d wrote key %h while an earlier write to it was held",
                               seq, key));
            end
        end
        delay = write_delay_min + below(rng, write_delay_max - write_delay_min + 1);
        id    = pw_next_id;
        pw_next_id++;
        for (int b = 0; b < 256; b++) begin
            pw_data[longint'(id) * 256 + b] = write_beats[b];
        end
        pw_kind.push_back(sector_kind);
        pw_key.push_back(key);
        pw_emit.push_back(now);
        pw_apply.push_back(now + delay);
        pw_id.push_back(id);
        pw_seq.push_back(seq);
        pw_commit.push_back(1'b0);

        // every later command on this key must still be waiting
        for (int t = 0; t < n_seq; t++) begin
            if (t != seq && (cmd_state[t] == STARTED || cmd_state[t] == RELEASED) &&
                acc_edge[t] > acc_edge[seq] && desc_key(cmd_desc[t], sector_kind) == key) begin
                fail($sformatf("drive ordering: seq %0d started before seq %0d emitted its write to key %h",
                               t, seq, key));
            end
        end
    endfunction

    // The last beat of an output sector carries TUSER 3 once its entry has
    // an error flag. The flag may lag the faulty input beat by a few
    // cycles, so either code is taken within 16 cycles of the fault.
    function automatic void check_tuser(int seq, int sector_kind, int index, int tuser, longint presented);
        bit known;
        bit settled;
        known   = fail_edge.exists(seq) && fail_edge[seq] <= presented;
        settled = fail_edge.exists(seq) && fail_edge[seq] + 16 <= presented;
        if (index != 255 || !known) begin
            if (tuser != sector_kind) begin
                fail($sformatf("drive write TUSER %0d at beat %0d of entry %0d, expected %0d",
                               tuser, index, cmd_entry[seq], sector_kind));
            end
        end else if (sector_kind == 1 || settled) begin
            if (tuser != 3) begin
                fail($sformatf("drive write TUSER %0d on the last %s beat of failed entry %0d, expected 3",
                               tuser, sector_kind == 0 ? "data" : "parity", cmd_entry[seq]));
            end
        end else if (tuser != 3 && tuser != sector_kind) begin
            fail($sformatf("drive write TUSER %0d on the last data beat of entry %0d", tuser, cmd_entry[seq]));
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid    <= 1'b0;
            last_transfer <= 1'b0;
            dwr_cur_seq   = -1;
        end else begin
            logic transfer;
            transfer = dwr_tvalid && dwr_tready;
            if (core_armed && $isunknown(dwr_tvalid)) begin
                fail("dwr_tvalid is unknown");
            end
            if (dwr_tvalid && $isunknown({dwr_tlast, dwr_tid, dwr_tuser})) begin
                fail("dwr_tlast, dwr_tid or dwr_tuser is unknown while dwr_tvalid is high");
            end
            if (last_valid && !last_transfer) begin
                if (!dwr_tvalid) begin
                    fail("dwr_tvalid fell before its transfer");
                end else if ({dwr_tdata, dwr_tlast, dwr_tid, dwr_tuser} !== last_beat) begin
                    fail("drive write beat changed before its transfer");
                end
            end

            if (dwr_tvalid && (!last_valid || last_transfer)) begin
                present_edge = cycle - 1;
            end

            if (transfer) begin
                if (dwr_cur_seq < 0) begin
                    if (dwr_q.size() == 0) begin
                        fail($sformatf("drive write beat with TID %0d while no started entry is due", dwr_tid));
                    end else begin
                        dwr_cur_seq   = dwr_q[0];
                        dwr_cur_kind  = 0;
                        dwr_cur_index = 0;
                    end
                end
                if (dwr_cur_seq >= 0) begin
                    int seq;
                    seq = dwr_cur_seq;
                    if (int'(dwr_tid) != cmd_entry[seq]) begin
                        fail($sformatf("drive write TID %0d, expected entry %0d (seq %0d)", dwr_tid, cmd_entry[seq], seq));
                    end
                    check_tuser(seq, dwr_cur_kind, dwr_cur_index, int'(dwr_tuser), present_edge);
                    if (dwr_tlast != (dwr_cur_index == 255)) begin
                        fail($sformatf("drive write TLAST %0d at beat %0d of entry %0d", dwr_tlast, dwr_cur_index, cmd_entry[seq]));
                    end
                    check_output(seq, dwr_cur_kind, dwr_cur_index, dwr_tdata);
                    write_beats[dwr_cur_index] = dwr_tdata;
                    if (dwr_cur_index == 255) begin
                        emit_write(seq, dwr_cur_kind, cycle);
                        if (dwr_cur_kind == 0) begin
                            dwr_cur_kind  = 1;
                            dwr_cur_index = 0;
                        end else begin
                            rel_edge[seq]  = cycle;
                            cmd_state[seq] = RELEASED;
                            n_held--;
                            void'(dwr_q.pop_front());
                            done_wait_q.push_back(seq);
                            dwr_cur_seq = -1;
                        end
                    end else begin
                        dwr_cur_index++;
                    end
                end
            end

            last_valid    <= dwr_tvalid;
            last_transfer <= transfer;
            last_beat     <= {dwr_tdata, dwr_tlast, dwr_tid, dwr_tuser};
            ready_base    <= !chance(rng, dwr_stall_pct);
        end
    end

endmodule
