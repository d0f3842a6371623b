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
        int last;
        fault = host_fault[job];
        last  = sector_last(fault, host_beats(job));
        host_tvalid <= 1'b1;
        host_tdata  <= host_data[longint'(job) * 256 + desc_first(cmd_desc[job]) * 32 + beat];
        host_tlast  <= beat == last && fault.kind != FAULT_NO_LAST;
        if (fault.kind == FAULT_TID && beat == fault.beat) begin
            host_tid <= 8'(wrong_tid(job, fault.value));
        end else begin
            host_tid <= 8'(cmd_entry[job]);
        end
        presenting = 1'b1;
    endfunction

    // A job is taken in start order. The early job of a directed test is
    // begun after its verdict, ahead of its start message.
    function automatic void pick();
        while (host_q.size() > 0 && host_taken.exists(host_q[0])) begin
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
        beat = 0;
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
            if (host_tready === 1'b1 && n_host_pending == 0 && !host_ended_early) begin
                fail("host_tready is high while no entry awaits host data");
            end

            if (host_tvalid && host_tready) begin
                fault_t fault;
                fault = host_fault[job];
                if (beat == 0) begin
                    host_first_edge[job] = cycle;
                end
                if (beat_kept(fault, beat)) begin
                    rx_host[longint'(job) * 256 + desc_first(cmd_desc[job]) * 32 + beat] = host_tdata;
                end
                presenting = 1'b0;
                if (beat == sector_last(fault, host_beats(job))) begin
                    host_ended_early |= fault.kind == FAULT_EARLY_LAST;
                    job = -1;
                    n_host_pending--;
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
