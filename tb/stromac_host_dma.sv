// ===========================================================================
// stromac_host_dma.sv  Host write stream source
// ===========================================================================

`timescale 1ns/1ps

module stromac_host_dma (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [63:0]  seed,
    output logic         host_tvalid,
    output logic [127:0] host_tdata,
    output logic         host_tlast,
    output logic [7:0]   host_tid,
    input  logic         host_tready
);

    import stromac_tb_pkg::*;

    bit [63:0] rng;
    int        job        = -1;
    int        beat       = 0;
    bit        stray      = 1'b0;
    bit        presenting = 1'b0;

    initial begin
        host_tvalid = 1'b0;
        host_tdata  = '0;
        host_tlast  = 1'b0;
        host_tid    = '0;
        #0.1;
        rng = mix64(seed ^ 64'h686F7374);
    end

    function automatic void present();
        fault_t fault;
        int length;
        fault  = host_fault[job];
        length = host_beats(job);
        host_tvalid <= 1'b1;
        if (beat < length) begin
            host_tdata <= host_data[longint'(job) * 256 + desc_first(cmd_desc[job]) * 32 + beat];
        end else begin
            host_tdata <= {4{32'h0BAD_0000 | 32'(beat)}};
        end
        if (stray) begin
            host_tlast <= beat == length - 1;
            host_tid   <= 8'(fault.value);
        end else begin
            host_tlast <= sends_last(fault, length, beat);
            if (fault.kind == FAULT_TID && beat == fault.beat) begin
                host_tid <= 8'(wrong_tid(job, fault.value));
            end else begin
                host_tid <= 8'(cmd_entry[job]);
            end
        end
        presenting = 1'b1;
    endfunction

    // A job is taken in start order, and dropped once its entry is done.
    // The early job of a directed test is begun after its verdict, ahead
    // of its start message.
    function automatic void pick();
        while (host_q.size() > 0 && (host_taken.exists(host_q[0]) || cmd_state[host_q[0]] >= DONE)) begin
            void'(host_q.pop_front());
        end
        if (host_q.size() > 0) begin
            job = host_q.pop_front();
        end else if (early_seq >= 0 && !host_taken.exists(early_seq) && cmd_state[early_seq] == HELD &&
                     n_host_pending == 1) begin
            job = early_seq;
        end else begin
            return;
        end
        host_taken[job] = 1'b1;
        beat  = 0;
        stray = host_fault[job].kind == FAULT_STRAY;
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_tvalid <= 1'b0;
            host_tlast  <= 1'b0;
            job        = -1;
            presenting = 1'b0;
        end else begin
            if (core_armed && $isunknown(host_tready)) begin
                fail("host_tready is unknown");
            end
            if (host_tready === 1'b1 && !port_open(0)) begin
                fail("host_tready is high while no entry awaits host data");
            end

            if (host_tvalid && host_tready) begin
                if (beat == 0 && !stray) begin
                    host_first_edge[job] = cycle;
                end
                port_beat(0, int'(host_tid), 0, host_tlast, host_tdata, cycle);
                presenting = 1'b0;
                if (stray && beat == host_beats(job) - 1) begin
                    stray = 1'b0;
                    beat  = 0;
                end else if (!stray && beat == sector_last(host_fault[job], host_beats(job))) begin
                    job = -1;
                end else begin
                    beat++;
                end
            end

            if (!presenting) begin
                host_tvalid <= 1'b0;
                if (job < 0) begin
                    pick();
                end
                if (job >= 0 && !host_pause && !chance(rng, host_gap_pct)) begin
                    present();
                end
            end
        end
    end

endmodule
