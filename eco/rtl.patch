diff -ruN a/rtl/buffer_manager.sv b/rtl/buffer_manager.sv
--- a/rtl/buffer_manager.sv
+++ b/rtl/buffer_manager.sv
@@ -11,11 +11,11 @@
     input  logic [7:0]   start_tag,
     input  logic [2:0]   start_first,
     input  logic [2:0]   start_count,
-    // reserved in the base revision
+    // opcode bit 1 is set only in rejected commands
     /* verilator lint_off UNUSEDSIGNAL */
     input  logic [1:0]   start_opcode,
-    input  logic [7:0]   start_drive,
     /* verilator lint_on UNUSEDSIGNAL */
+    input  logic [7:0]   start_drive,
     output logic         slot_free,
     output logic         release_valid,
     output logic [7:0]   release_entry,
@@ -34,30 +34,35 @@
     input  logic         host_sector_end,
     input  logic         host_sector_error,
     output logic         drd_push,
+    output logic         drd_push_raid6,
     output logic         drd_expect_valid,
     output logic [7:0]   drd_expect_entry,
+    output logic         drd_expect_raid6,
     output logic         drd_expect_second_valid,
     output logic [7:0]   drd_expect_second_entry,
+    output logic         drd_expect_second_raid6,
     output logic         parity_slot_free,
+    output logic         q_slot_free,
     input  logic         drd_write_valid,
-    input  logic         drd_write_parity,
+    input  logic [1:0]   drd_write_kind,
     input  logic [7:0]   drd_write_beat,
     input  logic [127:0] drd_write_data,
     input  logic         drd_parity_bind,
     input  logic         drd_sector_end,
-    input  logic         drd_sector_parity,
+    input  logic [1:0]   drd_sector_kind,
     input  logic         drd_sector_error,
     input  logic         read_credit,
     output logic         read_issue,
     output logic         out_valid,
     output logic [127:0] out_data,
     output logic         out_last,
-    output logic         out_parity,
+    output logic [1:0]   out_kind,
+    output logic         out_entry_last,
     output logic [7:0]   out_entry,
     output logic         out_slot,
     output logic [1:0]   slot_failed,
-    input  logic         last_parity_sent,
-    input  logic [7:0]   last_parity_entry
+    input  logic         last_sector_sent,
+    input  logic [7:0]   last_sector_entry
 );
 
     // Start-order queues hold at most the two started entries, which always
@@ -82,6 +87,20 @@
         return {next_count, next_head};
     endfunction
 
+    // g^i for every drive index i, with g = 2 over the polynomial 0x11D
+    function automatic logic [2047:0] generator_powers();
+        logic [2047:0] powers;
+        logic [7:0]    power;
+        power = 8'd1;
+        for (int i = 0; i < 256; i++) begin
+            powers[8 * i +: 8] = power;
+            power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1d : 8'h00);
+        end
+        return powers;
+    endfunction
+
+    localparam logic [2047:0] GENERATOR_POWERS = generator_powers();
+
     // -----------------------------------------------------------------------
     // Queues
     // -----------------------------------------------------------------------
@@ -96,6 +115,7 @@
     logic [1:0] release_queue_count;
     logic       release_queue_head;
     logic       read_pop;
+    logic       drd_entry_end;
     logic       busy [2];
 
     assign start_slot = busy[0];
@@ -111,19 +131,19 @@
             {host_queue_count, host_queue_head} <= queue_next(
                 host_queue_count, host_queue_head, start_valid, start_slot, host_sector_end);
             {drd_queue_count, drd_queue_head} <= queue_next(
-                drd_queue_count, drd_queue_head, start_valid, start_slot,
-                drd_sector_end & drd_sector_parity);
+                drd_queue_count, drd_queue_head, start_valid, start_slot, drd_entry_end);
             {read_queue_count, read_queue_head} <= queue_next(
                 read_queue_count, read_queue_head, start_valid, start_slot, read_pop);
             {release_queue_count, release_queue_head} <= queue_next(
                 release_queue_count, release_queue_head, start_valid, start_slot,
-                last_parity_sent);
+                last_sector_sent);
         end
     end
 
     assign host_push       = start_valid;
     assign host_push_count = start_count;
     assign drd_push        = start_valid;
+    assign drd_push_raid6  = start_opcode[0];
 
     // -----------------------------------------------------------------------
     // Staged and old data slots
@@ -131,20 +151,27 @@
 
     logic       parity_pick;
     logic [7:0] start_mask;
+    logic [7:0] start_coefficient;
     logic [7:0] slot_entry        [2];
     logic [7:0] slot_tag          [2];
     logic [2:0] slot_first        [2];
     logic [2:0] slot_count        [2];
     logic [7:0] slot_mask         [2];
-    logic [2:0] slot_status       [2];
+    logic       slot_raid6        [2];
+    logic [7:0] slot_coefficient  [2];
+    logic [3:0] slot_status       [2];
     logic [8:0] staged_front      [2];
     logic [8:0] old_count         [2];
     logic       slot_parity_bound [2];
     logic       slot_parity       [2];
+    logic       slot_q_bound      [2];
 
     // valid sub-sectors first to first + count
     assign start_mask = (8'hff << start_first) & ~(8'hfe << (start_first + start_count));
 
+    // Q multiplier of the drive index
+    assign start_coefficient = GENERATOR_POWERS[{start_drive, 3'd0} +: 8];
+
     for (genvar s = 0; s < 2; s++) begin : g_slot
         logic       start_here;
         logic       host_here;
@@ -156,11 +183,13 @@
         logic [2:0] first_q;
         logic [2:0] count_q;
         logic [7:0] mask_q;
+        logic       raid6_q;
+        logic [7:0] coefficient_q;
 
         assign start_here   = start_valid & (start_slot == 1'(s));
         assign host_here    = host_queue_head == 1'(s);
         assign drd_here     = drd_queue_head == 1'(s);
-        assign release_here = last_parity_sent & (release_queue_head == 1'(s));
+        assign release_here = last_sector_sent & (release_queue_head == 1'(s));
 
         clock_gate u_descriptor_gate (
             .clk         (clk),
@@ -170,18 +199,22 @@
         );
 
         always_ff @(posedge descriptor_clk) begin
-            entry_q <= start_entry;
-            tag_q   <= start_tag;
-            first_q <= start_first;
-            count_q <= start_count;
-            mask_q  <= start_mask;
-        end
-
-        assign slot_entry[s] = entry_q;
-        assign slot_tag[s]   = tag_q;
-        assign slot_first[s] = first_q;
-        assign slot_count[s] = count_q;
-        assign slot_mask[s]  = mask_q;
+            entry_q       <= start_entry;
+            tag_q         <= start_tag;
+            first_q       <= start_first;
+            count_q       <= start_count;
+            mask_q        <= start_mask;
+            raid6_q       <= start_opcode[0];
+            coefficient_q <= start_coefficient;
+        end
+
+        assign slot_entry[s]       = entry_q;
+        assign slot_tag[s]         = tag_q;
+        assign slot_first[s]       = first_q;
+        assign slot_count[s]       = count_q;
+        assign slot_mask[s]        = mask_q;
+        assign slot_raid6[s]       = raid6_q;
+        assign slot_coefficient[s] = coefficient_q;
 
         always_ff @(posedge clk or negedge rst_n) begin
             if (!rst_n) begin
@@ -193,22 +226,25 @@
             end
         end
 
-        // error flags: host, old data sector, old parity sector
+        // error flags: host, old data sector, old parity sector, old Q sector
         always_ff @(posedge clk or negedge rst_n) begin
             if (!rst_n) begin
-                slot_status[s] <= 3'd0;
+                slot_status[s] <= 4'd0;
             end else if (start_here) begin
-                slot_status[s] <= 3'd0;
+                slot_status[s] <= 4'd0;
             end else begin
                 if (host_here & host_sector_end & host_sector_error) begin
                     slot_status[s][0] <= 1'b1;
                 end
-                if (drd_here & drd_sector_end & drd_sector_error & ~drd_sector_parity) begin
+                if (drd_here & drd_sector_end & drd_sector_error & (drd_sector_kind == 2'd0)) begin
                     slot_status[s][1] <= 1'b1;
                 end
-                if (drd_here & drd_sector_end & drd_sector_error & drd_sector_parity) begin
+                if (drd_here & drd_sector_end & drd_sector_error & (drd_sector_kind == 2'd1)) begin
                     slot_status[s][2] <= 1'b1;
                 end
+                if (drd_here & drd_sector_end & drd_sector_error & (drd_sector_kind == 2'd2)) begin
+                    slot_status[s][3] <= 1'b1;
+                end
             end
         end
 
@@ -232,9 +268,9 @@
                 old_count[s] <= 9'd0;
             end else if (start_here) begin
                 old_count[s] <= 9'd0;
-            end else if (drd_here & drd_sector_end & ~drd_sector_parity) begin
+            end else if (drd_here & drd_sector_end & (drd_sector_kind == 2'd0)) begin
                 old_count[s] <= 9'd256;
-            end else if (drd_here & drd_write_valid & ~drd_write_parity) begin
+            end else if (drd_here & drd_write_valid & (drd_write_kind == 2'd0)) begin
                 old_count[s] <= old_count[s] + 9'd1;
             end
         end
@@ -245,11 +281,21 @@
                 slot_parity[s]       <= 1'b0;
             end else if (start_here) begin
                 slot_parity_bound[s] <= 1'b0;
-            end else if (drd_here & drd_parity_bind) begin
+            end else if (drd_here & drd_parity_bind & ~drd_write_kind[1]) begin
                 slot_parity_bound[s] <= 1'b1;
                 slot_parity[s]       <= parity_pick;
             end
         end
+
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                slot_q_bound[s] <= 1'b0;
+            end else if (start_here) begin
+                slot_q_bound[s] <= 1'b0;
+            end else if (drd_here & drd_parity_bind & drd_write_kind[1]) begin
+                slot_q_bound[s] <= 1'b1;
+            end
+        end
     end
 
     // -----------------------------------------------------------------------
@@ -263,9 +309,12 @@
     logic       parity_read_enable_q;
     logic [8:0] parity_read_address_q;
 
+    // Old parity takes the lower free slot, and old Q always slot 1.
     assign parity_pick       = parity_busy[0];
     assign parity_slot_free  = ~(parity_busy[0] & parity_busy[1]);
-    assign parity_write_slot = drd_parity_bind ? parity_pick : slot_parity[drd_queue_head];
+    assign q_slot_free       = ~parity_busy[1];
+    assign parity_write_slot = drd_write_kind[1]
+                             | (drd_parity_bind ? parity_pick : slot_parity[drd_queue_head]);
 
     for (genvar p = 0; p < 2; p++) begin : g_parity
         logic       bind_here;
@@ -273,11 +322,11 @@
         logic       free_here;
         logic [8:0] count;
 
-        assign bind_here  = drd_parity_bind & (parity_pick == 1'(p));
         assign write_here = parity_write_slot == 1'(p);
+        assign bind_here  = drd_parity_bind & write_here;
         assign free_here  = parity_done_q & (parity_read_address_q[8] == 1'(p));
 
-        // taken at the first beat of an old parity sector, freed by the
+        // taken at the first beat of an old parity or Q sector, freed by the
         // read of its last beat
         always_ff @(posedge clk or negedge rst_n) begin
             if (!rst_n) begin
@@ -294,11 +343,11 @@
         always_ff @(posedge clk or negedge rst_n) begin
             if (!rst_n) begin
                 count <= 9'd0;
-            end else if (write_here & drd_sector_end & drd_sector_parity) begin
+            end else if (write_here & drd_sector_end & (drd_sector_kind != 2'd0)) begin
                 count <= 9'd256;
             end else if (bind_here) begin
                 count <= {8'd0, drd_write_valid};
-            end else if (write_here & drd_write_valid & drd_write_parity) begin
+            end else if (write_here & drd_write_valid & (drd_write_kind != 2'd0)) begin
                 count <= count + 9'd1;
             end
         end
@@ -319,24 +368,31 @@
 
     assign drd_expect_valid = drd_queue_count != 2'd0;
     assign drd_expect_entry = slot_entry[drd_queue_head];
+    assign drd_expect_raid6 = slot_raid6[drd_queue_head];
 
     assign drd_expect_second_valid = drd_queue_count == 2'd2;
     assign drd_expect_second_entry = slot_entry[~drd_queue_head];
+    assign drd_expect_second_raid6 = slot_raid6[~drd_queue_head];
 
-    assign slot_failed[0] = slot_status[0] != 3'd0;
-    assign slot_failed[1] = slot_status[1] != 3'd0;
+    // the last input sector of the head entry ended
+    assign drd_entry_end = drd_sector_end
+                         & (drd_sector_kind[1] | (drd_sector_kind[0] & ~drd_expect_raid6));
 
-    assign release_valid  = last_parity_sent;
-    assign release_entry  = last_parity_entry;
+    assign slot_failed[0] = slot_status[0] != 4'd0;
+    assign slot_failed[1] = slot_status[1] != 4'd0;
+
+    assign release_valid  = last_sector_sent;
+    assign release_entry  = last_sector_entry;
     assign release_tag    = slot_tag[release_queue_head];
-    assign release_status = {1'b0, slot_status[release_queue_head]};
+    assign release_status = slot_status[release_queue_head];
 
     // -----------------------------------------------------------------------
     // Read sequencer
     // -----------------------------------------------------------------------
 
     logic       read_head;
-    logic       read_parity;
+    logic [1:0] read_pass;
+    logic       read_final;
     logic [7:0] read_beat;
     logic       read_merge;
     logic       parity_beat_ready [2];
@@ -357,42 +413,46 @@
         assign merge_here   = slot_mask[s][read_beat[7:5]];
         assign old_ready    = {1'b0, read_beat} < old_count[s];
         assign staged_ready = ~merge_here | ({1'b0, read_beat} < staged_front[s]);
-        assign parity_ready = ~read_parity
-                            | (slot_parity_bound[s] & parity_beat_ready[slot_parity[s]]);
+        assign parity_ready = ~(read_pass[0] | read_pass[1])
+                            | (read_pass[0] & slot_parity_bound[s] & parity_beat_ready[slot_parity[s]])
+                            | (read_pass[1] & slot_q_bound[s] & parity_beat_ready[1]);
         assign slot_ready[s] = old_ready & staged_ready & parity_ready;
     end
 
+    // Passes: new data (0), new parity (1), then new Q (2) for a RAID-6
+    // entry. Pass 3 never occurs, so each bit alone marks its pass.
     assign read_head  = read_queue_head;
+    assign read_final = read_pass[1] | (read_pass[0] & ~slot_raid6[read_head]);
     assign read_merge = slot_mask[read_head][read_beat[7:5]];
     assign read_issue = (read_queue_count != 2'd0) & read_credit & slot_ready[read_head];
-    assign read_pop   = read_issue & read_parity & (read_beat == 8'd255);
+    assign read_pop   = read_issue & read_final & (read_beat == 8'd255);
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            read_parity <= 1'b0;
-            read_beat   <= 8'd0;
+            read_pass <= 2'd0;
+            read_beat <= 8'd0;
         end else if (read_issue) begin
             read_beat <= read_beat + 8'd1;
             if (read_beat == 8'd255) begin
-                read_parity <= ~read_parity;
+                read_pass <= read_final ? 2'd0 : read_pass + 2'd1;
             end
         end
     end
 
-    // Old parity is read one cycle after staged and old data, so that it
-    // meets the merged beat beside its macro.
+    // Old parity and old Q are read one cycle after staged and old data, so
+    // that they meet the merged beat beside their macro.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             parity_read_enable_q <= 1'b0;
             parity_done_q        <= 1'b0;
         end else begin
-            parity_read_enable_q <= read_issue & read_parity;
-            parity_done_q        <= read_pop;
+            parity_read_enable_q <= read_issue & (read_pass != 2'd0);
+            parity_done_q        <= read_issue & (read_pass != 2'd0) & (read_beat == 8'd255);
         end
     end
 
     always_ff @(posedge clk) begin
-        parity_read_address_q <= {slot_parity[read_head], read_beat};
+        parity_read_address_q <= {read_pass[1] | slot_parity[read_head], read_beat};
     end
 
     // -----------------------------------------------------------------------
@@ -403,8 +463,11 @@
     logic [5:1] side_valid;
     logic [3:1] side_merge;
     logic [5:1] side_parity;
+    logic [5:1] side_q;
+    logic [5:1] side_final;
     logic [5:1] side_last;
     logic [5:1] side_slot;
+    logic [7:0] lane_coefficient;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -416,16 +479,32 @@
 
     always_ff @(posedge clk) begin
         side_merge  <= {side_merge[2:1], read_merge};
-        side_parity <= {side_parity[4:1], read_parity};
+        side_parity <= {side_parity[4:1], read_pass != 2'd0};
+        side_q      <= {side_q[4:1], read_pass == 2'd2};
+        side_final  <= {side_final[4:1], read_final};
         side_last   <= {side_last[4:1], read_beat == 8'd255};
         side_slot   <= {side_slot[4:1], read_head};
     end
 
-    assign out_valid  = side_valid[5];
-    assign out_last   = side_last[5];
-    assign out_parity = side_parity[5];
-    assign out_entry  = slot_entry[side_slot[5]];
-    assign out_slot   = side_slot[5];
+    // The lanes multiply the data change by 0 outside the valid
+    // sub-sectors and by 1 outside a Q pass, which keeps the merge select
+    // off the product path.
+    always_comb begin
+        if (!side_merge[2]) begin
+            lane_coefficient = 8'd0;
+        end else if (side_q[2]) begin
+            lane_coefficient = slot_coefficient[side_slot[2]];
+        end else begin
+            lane_coefficient = 8'd1;
+        end
+    end
+
+    assign out_valid      = side_valid[5];
+    assign out_last       = side_last[5];
+    assign out_kind       = side_q[5] ? 2'd2 : {1'b0, side_parity[5]};
+    assign out_entry_last = side_final[5];
+    assign out_entry      = slot_entry[side_slot[5]];
+    assign out_slot       = side_slot[5];
 
     // -----------------------------------------------------------------------
     // SRAMs
@@ -445,9 +524,9 @@
     assign staged_write         = host_write_valid;
     assign staged_write_address = {host_queue_head, staged_sub_sector, host_write_beat[4:0]};
 
-    assign old_write            = drd_write_valid & ~drd_write_parity;
+    assign old_write            = drd_write_valid & (drd_write_kind == 2'd0);
     assign old_write_address    = {drd_queue_head, drd_write_beat};
-    assign parity_write         = drd_write_valid & drd_write_parity;
+    assign parity_write         = drd_write_valid & (drd_write_kind != 2'd0);
     assign parity_write_address = {parity_write_slot, drd_write_beat};
 
     assign read_address = {read_head, read_beat};
@@ -597,6 +676,7 @@
         .staged_data   (staged_read[0]),
         .old_data      (old_read[0]),
         .merge_select  (side_merge[3]),
+        .coefficient   (lane_coefficient),
         .old_parity    (parity_read[0]),
         .parity_select (side_parity[4]),
         .result        (out_data[31:0])
@@ -607,6 +687,7 @@
         .staged_data   (staged_read[1]),
         .old_data      (old_read[1]),
         .merge_select  (side_merge[3]),
+        .coefficient   (lane_coefficient),
         .old_parity    (parity_read[1]),
         .parity_select (side_parity[4]),
         .result        (out_data[63:32])
@@ -617,6 +698,7 @@
         .staged_data   (staged_read[2]),
         .old_data      (old_read[2]),
         .merge_select  (side_merge[3]),
+        .coefficient   (lane_coefficient),
         .old_parity    (parity_read[2]),
         .parity_select (side_parity[4]),
         .result        (out_data[95:64])
@@ -627,6 +709,7 @@
         .staged_data   (staged_read[3]),
         .old_data      (old_read[3]),
         .merge_select  (side_merge[3]),
+        .coefficient   (lane_coefficient),
         .old_parity    (parity_read[3]),
         .parity_select (side_parity[4]),
         .result        (out_data[127:96])
diff -ruN a/rtl/cmd_intake.sv b/rtl/cmd_intake.sv
--- a/rtl/cmd_intake.sv
+++ b/rtl/cmd_intake.sv
@@ -21,6 +21,7 @@
 
     logic       accept;
     logic       range_over;
+    logic       drive_bad;
     logic [1:0] reject_code;
     logic       lookup_allocated;
     logic [7:0] entry_count;
@@ -35,10 +36,14 @@
     // field checks
     assign range_over = ({1'b0, cmd_data[10:8]} + {1'b0, cmd_data[13:11]}) > 4'd7;
 
+    // A RAID-5 command carries drive index 0, and a RAID-6 command any
+    // index but 255, which would alias index 0.
+    assign drive_bad = cmd_data[14] ? (cmd_data[23:16] == 8'hff) : (cmd_data[23:16] != 8'd0);
+
     always_comb begin
-        if (cmd_data[15:14] != 2'd0) begin
+        if (cmd_data[15]) begin
             reject_code = 2'd1;
-        end else if (cmd_data[23:16] != 8'd0) begin
+        end else if (drive_bad) begin
             reject_code = 2'd2;
         end else if (range_over) begin
             reject_code = 2'd3;
diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -27,7 +27,7 @@
     localparam logic [7:0] ADDRESS_REJECT_COUNT = 8'h06;
     localparam logic [7:0] ADDRESS_ERROR_COUNT  = 8'h07;
 
-    localparam logic [31:0] BLOCK_ID    = 32'h524D_0100;
+    localparam logic [31:0] BLOCK_ID    = 32'h524D_0200;
     localparam logic [31:0] CONFIG_WORD = {24'b0, 8'(ENTRIES)};
 
     logic [31:0] scratch;
diff -ruN a/rtl/drd_port.sv b/rtl/drd_port.sv
--- a/rtl/drd_port.sv
+++ b/rtl/drd_port.sv
@@ -13,18 +13,22 @@
     input  logic [1:0]   drd_tuser,
     output logic         drd_tready,
     input  logic         entry_push,
+    input  logic         entry_push_raid6,
     input  logic         expect_valid,
     input  logic [7:0]   expect_entry,
+    input  logic         expect_raid6,
     input  logic         expect_second_valid,
     input  logic [7:0]   expect_second_entry,
+    input  logic         expect_second_raid6,
     input  logic         parity_slot_free,
+    input  logic         q_slot_free,
     output logic         write_valid,
-    output logic         write_parity,
+    output logic [1:0]   write_kind,
     output logic [7:0]   write_beat,
     output logic [127:0] write_data,
     output logic         parity_bind,
     output logic         sector_end,
-    output logic         sector_parity,
+    output logic [1:0]   sector_kind,
     output logic         sector_error
 );
 
@@ -128,7 +132,8 @@
     logic         head_valid;
     logic [127:0] head_data;
     logic         head_last;
-    logic         parity;
+    logic [1:0]   phase;
+    logic [1:0]   phase_next;
     logic [7:0]   beat;
     logic         discarding;
     logic [7:0]   discard_id;
@@ -155,11 +160,12 @@
     assign head_data  = entry_data[read_pointer];
     assign head_last  = entry_last[read_pointer];
 
-    // Expected sectors in order: the head entry's current and parity
-    // sectors, then the second entry's data and parity sectors. Every
-    // buffer place is compared and the head picks its result, which keeps
-    // the read pointer's wide mux ahead of the comparators off the path
-    // into the buffer manager.
+    // Expected sectors in order: the head entry's current sector and the
+    // rest of its data, parity and Q sectors, then the second entry's. The
+    // phase is the kind of the head entry's current sector. Every buffer
+    // place is compared and the head picks its result, which keeps the
+    // read pointer's wide mux ahead of the comparators off the path into
+    // the buffer manager.
     logic [DEPTH-1:0] first_hits;
     logic [DEPTH-1:0] later_hits;
     logic [DEPTH-1:0] other_hits;
@@ -167,12 +173,18 @@
     for (genvar i = 0; i < DEPTH; i++) begin : g_match
         logic head_entry;
         logic second_entry;
+        logic head_later;
+        logic second_any;
 
-        assign head_entry    = entry_id[i] == expect_entry;
-        assign second_entry  = expect_second_valid & (entry_id[i] == expect_second_entry);
-        assign first_hits[i] = head_entry & (entry_kind[i] == {1'b0, parity});
-        assign later_hits[i] = (head_entry & ~parity & (entry_kind[i] == 2'd1))
-                             | (second_entry & ~entry_kind[i][1]);
+        assign head_entry   = entry_id[i] == expect_entry;
+        assign second_entry = expect_second_valid & (entry_id[i] == expect_second_entry);
+
+        assign head_later = ((phase == 2'd0) & (entry_kind[i] == 2'd1))
+                          | (expect_raid6 & ~phase[1] & (entry_kind[i] == 2'd2));
+        assign second_any = ~entry_kind[i][1] | (expect_second_raid6 & (entry_kind[i] == 2'd2));
+
+        assign first_hits[i] = head_entry & (entry_kind[i] == phase);
+        assign later_hits[i] = (head_entry & head_later) | (second_entry & second_any);
         assign other_hits[i] = (entry_id[i] != discard_id) | (entry_kind[i] != discard_kind);
     end
 
@@ -191,10 +203,13 @@
     assign discard_on = discarding & ~escape;
     assign idle       = ~expect_valid;
 
-    // A first beat in the parity phase waits for a parity slot, whatever it
-    // turns out to be, because taking or skipping the sector binds one.
+    // A first beat in the parity or Q phase waits for its slot, whatever it
+    // turns out to be, because taking or skipping the sector binds one. Old
+    // Q always takes the second parity slot.
     assign first            = beat == 8'd0;
-    assign wait_parity_slot = ~discard_on & first & parity & ~parity_slot_free;
+    assign wait_parity_slot = ~discard_on & first
+                            & (((phase == 2'd1) & ~parity_slot_free)
+                             | ((phase == 2'd2) & ~q_slot_free));
 
     // A beat that no started entry awaits is dropped at once, never kept
     // for the next entry, which may reuse its TID.
@@ -216,12 +231,12 @@
 
     assign pop           = act & ~skip & ~hold;
     assign write_valid   = in_sector & match_first;
-    assign write_parity  = parity;
+    assign write_kind    = phase;
     assign write_beat    = beat;
     assign write_data    = head_data;
-    assign parity_bind   = parity & (skip | (in_sector & first));
+    assign parity_bind   = (phase != 2'd0) & (skip | (in_sector & first));
     assign sector_end    = skip | keep_end;
-    assign sector_parity = parity;
+    assign sector_kind   = phase;
     assign sector_error  = skip | (in_sector & (mismatch | (head_last ^ final_beat)));
 
     // A discard lasts through the next TLAST. It follows a dropped first
@@ -231,9 +246,18 @@
     assign discard_next = (discard_on | drop) ? ~(act & head_last)
                                               : keep_end & ~head_last & ~mismatch & final_beat;
 
+    // a RAID-6 entry's parity sector is followed by its Q sector
+    always_comb begin
+        case (phase)
+            2'd0:    phase_next = 2'd1;
+            2'd1:    phase_next = expect_raid6 ? 2'd2 : 2'd0;
+            default: phase_next = 2'd0;
+        endcase
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            parity       <= 1'b0;
+            phase        <= 2'd0;
             beat         <= 8'd0;
             discarding   <= 1'b0;
             discard_id   <= 8'd0;
@@ -247,7 +271,7 @@
                 discard_kind <= entry_kind[read_pointer];
             end
             if (sector_end) begin
-                parity <= ~parity;
+                phase <= phase_next;
             end
             if (keep_end) begin
                 beat <= 8'd0;
@@ -280,7 +304,7 @@
     logic [2:0]  fill_bound;
     logic        space_ok;
 
-    assign push_beats   = entry_push ? 12'd512 : 12'd0;
+    assign push_beats   = entry_push ? (entry_push_raid6 ? 12'd768 : 12'd512) : 12'd0;
     // 255 - beat, one more when the head beat is held
     assign shortfall    = sector_end ? {4'd0, ~beat} + {11'd0, skip | hold} : 12'd0;
     assign refund       = act & (discard_on | drop);
diff -ruN a/rtl/dwr_port.sv b/rtl/dwr_port.sv
--- a/rtl/dwr_port.sv
+++ b/rtl/dwr_port.sv
@@ -11,12 +11,13 @@
     input  logic         push_valid,
     input  logic [127:0] push_data,
     input  logic         push_last,
-    input  logic         push_parity,
+    input  logic [1:0]   push_kind,
+    input  logic         push_entry_last,
     input  logic [7:0]   push_entry,
     input  logic         push_slot,
     input  logic [1:0]   slot_failed,
-    output logic         last_parity_sent,
-    output logic [7:0]   last_parity_entry,
+    output logic         last_sector_sent,
+    output logic [7:0]   last_sector_entry,
     output logic         dwr_tvalid,
     output logic [127:0] dwr_tdata,
     output logic         dwr_tlast,
@@ -39,7 +40,8 @@
     logic         pop;
     logic [127:0] entry_data   [DEPTH];
     logic         entry_last   [DEPTH];
-    logic         entry_parity [DEPTH];
+    logic [1:0]   entry_kind   [DEPTH];
+    logic         entry_final  [DEPTH];
     logic [7:0]   entry_id     [DEPTH];
     logic         entry_slot   [DEPTH];
 
@@ -48,7 +50,8 @@
         logic         entry_clk;
         logic [127:0] data_q;
         logic         last_q;
-        logic         parity_q;
+        logic [1:0]   kind_q;
+        logic         final_q;
         logic [7:0]   id_q;
         logic         slot_q;
 
@@ -64,14 +67,16 @@
         always_ff @(posedge entry_clk) begin
             data_q   <= push_data;
             last_q   <= push_last;
-            parity_q <= push_parity;
+            kind_q   <= push_kind;
+            final_q  <= push_entry_last;
             id_q     <= push_entry;
             slot_q   <= push_slot;
         end
 
         assign entry_data[i]   = data_q;
         assign entry_last[i]   = last_q;
-        assign entry_parity[i] = parity_q;
+        assign entry_kind[i]   = kind_q;
+        assign entry_final[i]  = final_q;
         assign entry_id[i]     = id_q;
         assign entry_slot[i]   = slot_q;
     end
@@ -111,13 +116,13 @@
     logic load_enable;
     logic data_enable;
     logic data_clk;
-    logic last_parity_q;
+    logic last_sector_q;
     logic head_failed;
-    logic dwr_parity;
+    logic dwr_final;
 
     // The last beat of a sector is marked with TUSER 3 when its entry has
-    // failed by the time the beat is loaded. TUSER then no longer tells the
-    // kind, so dwr_parity keeps it for the release.
+    // failed by the time the beat is loaded. dwr_final marks the entry's
+    // last output sector for the release.
     assign head_failed = entry_last[head_pointer] & slot_failed[entry_slot[head_pointer]];
 
     assign load_enable = dwr_tready | ~dwr_tvalid;
@@ -143,12 +148,12 @@
             dwr_tlast  <= 1'b0;
             dwr_tid    <= 8'd0;
             dwr_tuser  <= 2'd0;
-            dwr_parity <= 1'b0;
+            dwr_final  <= 1'b0;
         end else begin
             dwr_tlast  <= entry_last[head_pointer];
             dwr_tid    <= entry_id[head_pointer];
-            dwr_tuser  <= head_failed ? 2'd3 : {1'b0, entry_parity[head_pointer]};
-            dwr_parity <= entry_parity[head_pointer];
+            dwr_tuser  <= head_failed ? 2'd3 : entry_kind[head_pointer];
+            dwr_final  <= entry_final[head_pointer];
         end
     end
 
@@ -164,22 +169,22 @@
         if (!rst_n) begin
             load_q        <= 1'b0;
             head_q        <= 1'b0;
-            last_parity_q <= 1'b0;
+            last_sector_q <= 1'b0;
         end else begin
             load_q        <= load_enable;
             head_q        <= head_valid;
-            last_parity_q <= dwr_tvalid & dwr_tlast & dwr_parity;
+            last_sector_q <= dwr_tvalid & dwr_tlast & dwr_final;
         end
     end
 
     // The entry leaves from a register because the release fans out to
     // every row of the dependency matrix.
     always_ff @(posedge clk) begin
-        last_parity_entry <= dwr_tid;
+        last_sector_entry <= dwr_tid;
     end
 
-    // the last beat of a new parity sector left at the previous edge
-    assign last_parity_sent = load_q & last_parity_q;
+    // the last beat of an entry's last sector left at the previous edge
+    assign last_sector_sent = load_q & last_sector_q;
 
     // -----------------------------------------------------------------------
     // Read credits
diff -ruN a/rtl/rmw_slice.sv b/rtl/rmw_slice.sv
--- a/rtl/rmw_slice.sv
+++ b/rtl/rmw_slice.sv
@@ -7,19 +7,59 @@
     input  logic [31:0] staged_data,
     input  logic [31:0] old_data,
     input  logic        merge_select,
+    input  logic [7:0]  coefficient,
     input  logic [31:0] old_parity,
     input  logic        parity_select,
     output logic [31:0] result
 );
 
+    // product by x in GF(2^8), polynomial 0x11D
+    function automatic logic [7:0] times_x(input logic [7:0] value);
+        return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
+    endfunction
+
+    function automatic logic [7:0] times_x_power(input logic [7:0] value, input int power);
+        logic [7:0] scaled;
+        scaled = value;
+        for (int step = 0; step < power; step++) begin
+            scaled = times_x(scaled);
+        end
+        return scaled;
+    endfunction
+
+    logic [63:0] matrix_q;
+    logic [31:0] change;
+    logic [31:0] product;
     logic [31:0] merged_q;
     logic [31:0] delta_q;
     logic [31:0] result_q;
 
+    // Column j of the coefficient's matrix is coefficient x x^j. It is
+    // registered with the captured beat, so that only the AND and XOR tree
+    // of the product lies between the capture and merge registers.
+    always_ff @(posedge clk) begin
+        for (int j = 0; j < 8; j++) begin
+            matrix_q[8 * j +: 8] <= times_x_power(coefficient, j);
+        end
+    end
+
+    // Data change scaled byte by byte. The coefficient is 0 outside the
+    // valid sub-sectors, so the product is then zero.
+    assign change = staged_data ^ old_data;
+
+    always_comb begin
+        product = 32'd0;
+        for (int k = 0; k < 4; k++) begin
+            for (int j = 0; j < 8; j++) begin
+                product[8 * k +: 8] = product[8 * k +: 8] ^ (matrix_q[8 * j +: 8] & {8{change[8 * k + j]}});
+            end
+        end
+    end
+
     // merge, placed beside the old data macro
     always_ff @(posedge clk) begin
         merged_q <= merge_select ? staged_data : old_data;
-        delta_q  <= merge_select ? (staged_data ^ old_data) : 32'd0;
+        delta_q  <= product;
     end
 
     // parity, placed beside the old parity macro
diff -ruN a/rtl/stromac.sv b/rtl/stromac.sv
--- a/rtl/stromac.sv
+++ b/rtl/stromac.sv
@@ -242,18 +242,22 @@
     );
 
     logic         drd_push;
+    logic         drd_push_raid6;
     logic         drd_expect_valid;
     logic [7:0]   drd_expect_entry;
+    logic         drd_expect_raid6;
     logic         drd_expect_second_valid;
     logic [7:0]   drd_expect_second_entry;
+    logic         drd_expect_second_raid6;
     logic         parity_slot_free;
+    logic         q_slot_free;
     logic         drd_write_valid;
-    logic         drd_write_parity;
+    logic [1:0]   drd_write_kind;
     logic [7:0]   drd_write_beat;
     logic [127:0] drd_write_data;
     logic         drd_parity_bind;
     logic         drd_sector_end;
-    logic         drd_sector_parity;
+    logic [1:0]   drd_sector_kind;
     logic         drd_sector_error;
 
     drd_port u_drd_port (
@@ -267,18 +271,22 @@
         .drd_tuser           (drd_tuser),
         .drd_tready          (drd_tready),
         .entry_push          (drd_push),
+        .entry_push_raid6    (drd_push_raid6),
         .expect_valid        (drd_expect_valid),
         .expect_entry        (drd_expect_entry),
+        .expect_raid6        (drd_expect_raid6),
         .expect_second_valid (drd_expect_second_valid),
         .expect_second_entry (drd_expect_second_entry),
+        .expect_second_raid6 (drd_expect_second_raid6),
         .parity_slot_free    (parity_slot_free),
+        .q_slot_free         (q_slot_free),
         .write_valid         (drd_write_valid),
-        .write_parity        (drd_write_parity),
+        .write_kind          (drd_write_kind),
         .write_beat          (drd_write_beat),
         .write_data          (drd_write_data),
         .parity_bind         (drd_parity_bind),
         .sector_end          (drd_sector_end),
-        .sector_parity       (drd_sector_parity),
+        .sector_kind         (drd_sector_kind),
         .sector_error        (drd_sector_error)
     );
 
@@ -287,12 +295,13 @@
     logic         out_valid;
     logic [127:0] out_data;
     logic         out_last;
-    logic         out_parity;
+    logic [1:0]   out_kind;
+    logic         out_entry_last;
     logic [7:0]   out_entry;
     logic         out_slot;
     logic [1:0]   slot_failed;
-    logic         last_parity_sent;
-    logic [7:0]   last_parity_entry;
+    logic         last_sector_sent;
+    logic [7:0]   last_sector_entry;
 
     dwr_port u_dwr_port (
         .clk               (clk),
@@ -303,12 +312,13 @@
         .push_valid        (out_valid),
         .push_data         (out_data),
         .push_last         (out_last),
-        .push_parity       (out_parity),
+        .push_kind         (out_kind),
+        .push_entry_last   (out_entry_last),
         .push_entry        (out_entry),
         .push_slot         (out_slot),
         .slot_failed       (slot_failed),
-        .last_parity_sent  (last_parity_sent),
-        .last_parity_entry (last_parity_entry),
+        .last_sector_sent  (last_sector_sent),
+        .last_sector_entry (last_sector_entry),
         .dwr_tvalid        (dwr_tvalid),
         .dwr_tdata         (dwr_tdata),
         .dwr_tlast         (dwr_tlast),
@@ -350,30 +360,35 @@
         .host_sector_end          (host_sector_end),
         .host_sector_error        (host_sector_error),
         .drd_push                 (drd_push),
+        .drd_push_raid6           (drd_push_raid6),
         .drd_expect_valid         (drd_expect_valid),
         .drd_expect_entry         (drd_expect_entry),
+        .drd_expect_raid6         (drd_expect_raid6),
         .drd_expect_second_valid  (drd_expect_second_valid),
         .drd_expect_second_entry  (drd_expect_second_entry),
+        .drd_expect_second_raid6  (drd_expect_second_raid6),
         .parity_slot_free         (parity_slot_free),
+        .q_slot_free              (q_slot_free),
         .drd_write_valid          (drd_write_valid),
-        .drd_write_parity         (drd_write_parity),
+        .drd_write_kind           (drd_write_kind),
         .drd_write_beat           (drd_write_beat),
         .drd_write_data           (drd_write_data),
         .drd_parity_bind          (drd_parity_bind),
         .drd_sector_end           (drd_sector_end),
-        .drd_sector_parity        (drd_sector_parity),
+        .drd_sector_kind          (drd_sector_kind),
         .drd_sector_error         (drd_sector_error),
         .read_credit              (read_credit),
         .read_issue               (read_issue),
         .out_valid                (out_valid),
         .out_data                 (out_data),
         .out_last                 (out_last),
-        .out_parity               (out_parity),
+        .out_kind                 (out_kind),
+        .out_entry_last           (out_entry_last),
         .out_entry                (out_entry),
         .out_slot                 (out_slot),
         .slot_failed              (slot_failed),
-        .last_parity_sent         (last_parity_sent),
-        .last_parity_entry        (last_parity_entry)
+        .last_sector_sent         (last_sector_sent),
+        .last_sector_entry        (last_sector_entry)
     );
 
     // -----------------------------------------------------------------------
