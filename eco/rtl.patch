--- a/rtl/cmp_ahb_bridge.sv
+++ b/rtl/cmp_ahb_bridge.sv
@@ -1,9 +1,11 @@
 // Toggle handshake carrying one AHB transfer at a time from hclk to core_clk.
 // The hclk half holds the request and flips request_toggle_q; the core half
 // sees the flip through u_request_sync, runs the transfer in the registers and
-// flips acknowledge_toggle_q with the response held beside it. Each half is
-// cleared by the other domain's reset as well as its own, so a reset of one
-// side alone leaves both toggles at zero and no request is ever replayed.
+// flips acknowledge_toggle_q with the response held beside it. Only hresetn
+// clears the handshake, on both halves. The core reset leaves it running: the
+// core half answers every request it owes with ERROR while the core is held,
+// so no toggle, held request or response changes unless the other side is
+// sampling none of them.
 module cmp_ahb_bridge (
   // hclk half
   input  logic        hclk,
@@ -32,21 +34,25 @@
   input  logic        bus_error
 );
 
-  logic        hclk_half_reset_n;
   logic        request_toggle_q;
+  logic [15:2] start_address_q;
+  logic        start_write_q;
   logic [15:2] held_address_q;
   logic        held_write_q;
   logic [31:0] held_wdata_q;
   logic        acknowledge_synced;
 
   logic        hreset_core_n;
-  logic        core_half_reset_n;
+  logic        core_held_q;
   logic        request_synced;
   logic        request_delayed_q;
+  logic        request_settled_q;
   logic        request_seen_q;
   logic        pending;
   logic        issue;
+  logic        take;
   logic        owed;
+  logic        decline;
   logic        bus_request_q;
   logic        busy_q;
   logic [15:2] bus_address_q;
@@ -67,25 +73,31 @@
     .data_out (core_reset_hclk_n)
   );
 
-  assign hclk_half_reset_n = bus_reset_n && core_reset_hclk_n;
+  // Address phase
+  // The slave may take an address phase in its own reset, so the address
+  // waits here and joins the held request only when the transfer is issued.
+  always_ff @(posedge hclk) begin
+    if (transfer_start) begin
+      start_address_q <= transfer_address;
+      start_write_q <= transfer_write;
+    end
+  end
 
   // Held request
-  // The address has no reset, because the slave hands over an address phase
-  // that it takes in its own reset and serves once it is ready. The core
-  // reads it only after the next request toggle, which every reset clears.
+  // No reset: the core half may still capture the request after hresetn has
+  // cleared the toggle, until its own view of hresetn arrives.
   always_ff @(posedge hclk) begin
-    if (transfer_start) begin
-      held_address_q <= transfer_address;
-      held_write_q <= transfer_write;
+    if (bus_reset_n && transfer_issue) begin
+      held_address_q <= start_address_q;
+      held_write_q <= start_write_q;
+      held_wdata_q <= transfer_wdata;
     end
   end
 
   always_ff @(posedge hclk) begin
-    if (!hclk_half_reset_n) begin
+    if (!bus_reset_n) begin
       request_toggle_q <= 1'b0;
-      held_wdata_q <= '0;
     end else if (transfer_issue) begin
-      held_wdata_q <= transfer_wdata;
       request_toggle_q <= !request_toggle_q;
     end
   end
@@ -96,74 +108,89 @@
     .RESET_VALUE (1'b0)
   ) u_acknowledge_sync (
     .clk      (hclk),
-    .reset_n  (hclk_half_reset_n),
+    .reset_n  (bus_reset_n),
     .data_in  (acknowledge_toggle_q),
     .data_out (acknowledge_synced)
   );
 
-  // The response registers are stable whenever the toggles agree, because
-  // they only change together with acknowledge_toggle_q. A core reset clears
-  // that toggle and sets response_error_q in the same edge, so a waiting
-  // transfer that sees the cleared toggle before the core reset itself
-  // reaches hclk ends with ERROR.
+  // The response registers change only with acknowledge_toggle_q, so they
+  // are stable whenever the toggles agree.
   assign transfer_acknowledged = acknowledge_synced == request_toggle_q;
   assign transfer_rdata = response_rdata_q;
   assign transfer_error = response_error_q;
 
   // Bus reset seen in core_clk
+  // Not cleared by the core reset, which must leave the handshake running.
   cmp_sync #(
     .WIDTH       (1),
     .RESET_VALUE (1'b0)
   ) u_hreset_sync (
     .clk      (core_clk),
-    .reset_n  (core_reset_n),
+    .reset_n  (1'b1),
     .data_in  (hresetn),
     .data_out (hreset_core_n)
   );
 
-  assign core_half_reset_n = core_reset_n && hreset_core_n;
-
   // Request into core_clk
   cmp_sync #(
     .WIDTH       (1),
     .RESET_VALUE (1'b0)
   ) u_request_sync (
     .clk      (core_clk),
-    .reset_n  (core_half_reset_n),
+    .reset_n  (hreset_core_n),
     .data_in  (request_toggle_q),
     .data_out (request_synced)
   );
 
-  // hresetn clears request_toggle_q one hclk edge after it asserts, and that
-  // change can pass u_request_sync one core cycle ahead of hresetn passing
-  // u_hreset_sync. The extra stage request_delayed_q lets the core half reset
-  // arrive first, so a cleared toggle is never taken as a new request.
+  // hresetn clears request_toggle_q at the first hclk edge of the reset. That
+  // change may reach u_request_sync one core edge before hresetn reaches
+  // u_hreset_sync, and either synchronizer may resolve one edge late, so two
+  // registers after the synchronizer let the half reset arrive first and a
+  // cleared toggle is never taken as a new request.
+  always_ff @(posedge core_clk) begin
+    core_held_q <= !core_reset_n;
+  end
+
   assign owed = request_seen_q != acknowledge_toggle_q;
-  assign pending = request_delayed_q != request_seen_q && !busy_q;
-  assign issue = core_half_reset_n && pending;
+  assign pending = request_settled_q != request_seen_q && !busy_q;
+  assign issue = hreset_core_n && core_reset_n && !core_held_q && pending;
+  assign take = issue || (core_held_q && pending);
+
+  // A request taken while the core is held, or dropped from the registers by
+  // the core reset, is answered at once with ERROR.
+  assign decline = core_held_q && (pending || (owed && !busy_q));
 
   always_ff @(posedge core_clk) begin
-    if (!core_half_reset_n) begin
+    if (!hreset_core_n) begin
       request_delayed_q <= 1'b0;
+      request_settled_q <= 1'b0;
       request_seen_q <= 1'b0;
       bus_request_q <= 1'b0;
       acknowledge_toggle_q <= 1'b0;
-      response_rdata_q <= '0;
-      response_error_q <= 1'b1;
     end else begin
       request_delayed_q <= request_synced;
+      request_settled_q <= request_delayed_q;
       bus_request_q <= issue;
-      if (issue) begin
-        request_seen_q <= request_delayed_q;
+      if (take) begin
+        request_seen_q <= request_settled_q;
       end
-      if (bus_response && owed) begin
+      if ((bus_response && owed) || decline) begin
         acknowledge_toggle_q <= !acknowledge_toggle_q;
-        response_rdata_q <= bus_rdata;
-        response_error_q <= bus_error;
       end
     end
   end
 
+  // Response, no reset
+  always_ff @(posedge core_clk) begin
+    if (bus_response && owed) begin
+      response_rdata_q <= bus_rdata;
+      response_error_q <= bus_error;
+    end else if (decline) begin
+      response_rdata_q <= '0;
+      response_error_q <= 1'b1;
+    end
+  end
+
   // The registers finish a transfer that was started before hresetn reached
   // core_clk, so the busy flag follows them on the core reset alone.
   always_ff @(posedge core_clk) begin
@@ -179,7 +206,6 @@
         busy_q <= 1'b0;
       end
 
-      // Capture without the half reset term, which only gates the request
       if (pending) begin
         bus_address_q <= held_address_q;
         bus_write_q <= held_write_q;
@@ -194,24 +220,24 @@
   assign bus_wdata = bus_wdata_q;
 
   // hclk half
-  assert property (@(posedge hclk) disable iff (!hclk_half_reset_n)
-    request_toggle_q == $past(request_toggle_q) || $past(transfer_issue) || !$past(hclk_half_reset_n));
-
-  // A core reset clears acknowledge_toggle_q, which may show in hclk one
-  // cycle before core_reset_hclk_n does. Otherwise a transfer is issued only
-  // after the previous one is acknowledged.
   assert property (@(posedge hclk) disable iff (!bus_reset_n)
-    !$past(transfer_issue && !transfer_acknowledged && hclk_half_reset_n) || !core_reset_hclk_n);
+    request_toggle_q == $past(request_toggle_q) || $past(transfer_issue) || !$past(bus_reset_n));
+  assert property (@(posedge hclk) disable iff (!bus_reset_n)
+    !transfer_issue || transfer_acknowledged);
+  assert property (@(posedge hclk) disable iff (!bus_reset_n)
+    $stable(held_wdata_q) || $past(transfer_issue));
 
   // core half
-  assert property (@(posedge core_clk) disable iff (!core_half_reset_n)
+  assert property (@(posedge core_clk) disable iff (!hreset_core_n)
     !bus_request || !$past(busy_q));
-  assert property (@(posedge core_clk) disable iff (!core_half_reset_n)
-    request_seen_q == $past(request_seen_q) || !$past(core_half_reset_n) || $past(!owed));
-  assert property (@(posedge core_clk) disable iff (!core_half_reset_n)
-    acknowledge_toggle_q == $past(acknowledge_toggle_q) || !$past(core_half_reset_n)
-    || $past(bus_response && owed));
-  assert property (@(posedge core_clk) disable iff (!core_half_reset_n)
+  assert property (@(posedge core_clk) disable iff (!hreset_core_n)
+    request_seen_q == $past(request_seen_q) || !$past(hreset_core_n) || $past(!owed));
+  assert property (@(posedge core_clk) disable iff (!hreset_core_n)
+    acknowledge_toggle_q == $past(acknowledge_toggle_q) || !$past(hreset_core_n)
+    || $past((bus_response && owed) || decline));
+  assert property (@(posedge core_clk) disable iff (!hreset_core_n)
+    $stable(response_error_q) && $stable(response_rdata_q) || $past((bus_response && owed) || decline));
+  assert property (@(posedge core_clk) disable iff (!hreset_core_n || !core_reset_n || core_held_q)
     !owed || busy_q);
   assert property (@(posedge core_clk) disable iff (!core_reset_n)
     !bus_response || busy_q);
--- a/rtl/cmp_ahb_slave.sv
+++ b/rtl/cmp_ahb_slave.sv
@@ -80,14 +80,15 @@
   // Decode
   assign size_fault = ahb_hsize != 3'd2;
   assign align_fault = ahb_haddr[1:0] != 2'd0;
-  assign register_space = ahb_haddr[15:6] == 10'd0 && ahb_haddr[5:2] < 4'd12;
+  assign register_space = ahb_haddr[15:6] == 10'd0 && ahb_haddr[5:2] < 4'd13;
   assign log_space = ahb_haddr[15:11] == 5'b00100;
   assign mask_space = ahb_haddr[15:12] == 4'h3;
   assign reference_space = ahb_haddr[15];
   assign mapped = register_space || log_space || mask_space || reference_space;
 
   // STATUS and 0x14 to 0x2C are read-only, so is the log
-  assign read_only = log_space || (register_space && (ahb_haddr[5:2] == 4'd2 || ahb_haddr[5:2] >= 4'd5));
+  assign read_only = log_space || (register_space && (ahb_haddr[5:2] == 4'd2
+                                                      || (ahb_haddr[5:2] >= 4'd5 && ahb_haddr[5:2] != 4'd12)));
   assign fault = size_fault || align_fault || !mapped || (ahb_hwrite && read_only);
 
   // Transfer taken early
@@ -160,8 +161,12 @@
           end
         end
 
+        // The core answers every transfer, with ERROR while it is held in
+        // reset, so a waiting transfer always ends on the acknowledge. Only
+        // one that was acknowledged before the core reset reached hclk ends
+        // with OKAY.
         STATE_WAIT: begin
-          if (!core_reset_hclk_n || (transfer_acknowledged && transfer_error)) begin
+          if (transfer_acknowledged && (transfer_error || !core_reset_hclk_n)) begin
             state_q <= STATE_ERROR;
             hresp_q <= 1'b1;
           end else if (transfer_acknowledged) begin
--- a/rtl/cmp_regs.sv
+++ b/rtl/cmp_regs.sv
@@ -24,6 +24,8 @@
   output logic [12:0]  cfg_start,
   output logic [13:0]  cfg_length,
   output logic         cmd_rearm,
+  output logic         cfg_auto_rearm,
+  output logic [15:0]  cfg_holdoff,
 
   // reference memory
   output logic         ref_request,
@@ -55,6 +57,7 @@
   input  logic         compare_running,
   input  logic         compare_armed,
   input  logic         compare_searching,
+  input  logic         compare_holdoff,
   input  logic         trigger_event,
   input  logic         resync_event,
   input  logic [31:0]  log_count,
@@ -75,8 +78,10 @@
   localparam logic [3:0] INDEX_TRIG_TIME_HIGH = 4'd9;
   localparam logic [3:0] INDEX_BASE = 4'd10;
   localparam logic [3:0] INDEX_PARAMETERS = 4'd11;
+  localparam logic [3:0] INDEX_HOLDOFF = 4'd12;
 
   localparam logic [7:0] SLIP_VALUE = 8'(SLIP);
+  localparam logic [7:0] REVISION = 8'd1;
 
   // Decode
   logic       register_space;
@@ -127,6 +132,8 @@
   logic [12:0] start_q;
   logic [13:0] length_q;
   logic        rearm_q;
+  logic        auto_rearm_q;
+  logic [15:0] holdoff_q;
 
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
@@ -134,10 +141,16 @@
       start_q <= '0;
       length_q <= 14'd8192;
       rearm_q <= 1'b0;
+      auto_rearm_q <= 1'b0;
+      holdoff_q <= '0;
     end else begin
       rearm_q <= register_write && index == INDEX_COMMAND && bus_wdata[0];
       if (register_write && index == INDEX_CTRL) begin
         enable_q <= bus_wdata[0];
+        auto_rearm_q <= bus_wdata[1];
+      end
+      if (register_write && index == INDEX_HOLDOFF) begin
+        holdoff_q <= bus_wdata[15:0];
       end
       if (register_write && index == INDEX_START) begin
         start_q <= bus_wdata[12:0];
@@ -152,6 +165,8 @@
   assign cfg_start = start_q;
   assign cfg_length = length_q;
   assign cmd_rearm = rearm_q;
+  assign cfg_auto_rearm = auto_rearm_q;
+  assign cfg_holdoff = holdoff_q;
 
   // Sticky status and resync count
   logic        triggered_q;
@@ -197,7 +212,7 @@
   // Transfer sequence
   logic        answer_q;
   logic        answer_error_q;
-  logic [11:0] read_select_q;
+  logic [12:0] read_select_q;
   logic [3:0]  word_select_q;
   logic        read_log_high_q;
   logic        ref_request_q;
@@ -214,6 +229,11 @@
   // that half of the holding register is kept.
   logic [31:0] holding_high_q;
 
+  // A TRIG_TIME_LOW read latches the high timestamp bits in its answer cycle,
+  // so that TRIG_TIME_HIGH returns the same trigger's bits even when another
+  // trigger comes between the two reads.
+  logic [15:0] trigger_time_high_q;
+
   assign ref_answer = ref_wait_q && ref_done;
   assign mask_answer = mask_wait_q && mask_done;
   assign log_answer = log_wait_q && log_done;
@@ -232,10 +252,11 @@
       mask_wait_q <= 1'b0;
       log_wait_q <= 1'b0;
       holding_high_q <= '0;
+      trigger_time_high_q <= '0;
     end else begin
       answer_q <= bus_request && (refuse || !ram_access);
       answer_error_q <= bus_request && refuse;
-      for (int i = 0; i < 12; i++) begin
+      for (int i = 0; i < 13; i++) begin
         read_select_q[i] <= bus_request && register_space && !bus_write && index == 4'(i);
       end
       if (bus_request) begin
@@ -253,6 +274,9 @@
       if (log_answer) begin
         holding_high_q <= log_rdata[63:32];
       end
+      if (read_select_q[INDEX_TRIG_TIME_LOW]) begin
+        trigger_time_high_q <= trig_timestamp[47:32];
+      end
     end
   end
 
@@ -276,12 +300,12 @@
   logic [31:0] ref_word;
   logic [31:0] mask_word;
 
-  assign status = {20'd0, overflow_q, 1'b0, marker_error_q, align_error_q, triggered_q,
+  assign status = {20'd0, overflow_q, compare_holdoff, marker_error_q, align_error_q, triggered_q,
                    compare_searching, compare_armed, compare_running, deskew_aligned};
 
   // One-hot read selects, decoded in the request cycle. COMMAND reads zero,
-  // and the slave refuses indices 12 to 15.
-  assign register_rdata = ({32{read_select_q[INDEX_CTRL]}} & {31'd0, enable_q})
+  // and the slave refuses indices 13 to 15.
+  assign register_rdata = ({32{read_select_q[INDEX_CTRL]}} & {30'd0, auto_rearm_q, enable_q})
                           | ({32{read_select_q[INDEX_STATUS]}} & status)
                           | ({32{read_select_q[INDEX_START]}} & {19'd0, start_q})
                           | ({32{read_select_q[INDEX_LENGTH]}} & {18'd0, length_q})
@@ -289,9 +313,10 @@
                           | ({32{read_select_q[INDEX_RESYNC_COUNT]}} & resync_count_q)
                           | ({32{read_select_q[INDEX_TRIG_POSITION]}} & {19'd0, trig_position})
                           | ({32{read_select_q[INDEX_TRIG_TIME_LOW]}} & trig_timestamp[31:0])
-                          | ({32{read_select_q[INDEX_TRIG_TIME_HIGH]}} & {16'd0, trig_timestamp[47:32]})
+                          | ({32{read_select_q[INDEX_TRIG_TIME_HIGH]}} & {16'd0, trigger_time_high_q})
                           | ({32{read_select_q[INDEX_BASE]}} & {19'd0, current_base})
-                          | ({32{read_select_q[INDEX_PARAMETERS]}} & {24'd0, SLIP_VALUE});
+                          | ({32{read_select_q[INDEX_PARAMETERS]}} & {16'd0, REVISION, SLIP_VALUE})
+                          | ({32{read_select_q[INDEX_HOLDOFF]}} & {16'd0, holdoff_q});
 
   always_comb begin
     ref_word = '0;
--- a/rtl/cmp_resync.sv
+++ b/rtl/cmp_resync.sv
@@ -19,6 +19,8 @@
   input  logic [12:0]            cfg_start,
   input  logic [13:0]            cfg_length,
   input  logic                   cmd_rearm,
+  input  logic                   cfg_auto_rearm,
+  input  logic [15:0]            cfg_holdoff,
   input  logic                   deskew_aligned,
 
   // pipeline
@@ -48,6 +50,7 @@
   output logic                   compare_running,
   output logic                   compare_armed,
   output logic                   compare_searching,
+  output logic                   compare_holdoff,
   output logic                   resync_event,
   output logic [12:0]            current_base
 );
@@ -66,6 +69,9 @@
   logic [45:0]            word_count_q;
   logic [12:0]            position_q;
   logic [47:0]            search_start_q;
+  logic                   holdoff_running_q;
+  logic [15:0]            holdoff_left_q;
+  logic                   after_trigger_q;
 
   // candidate register
   logic                   cand_valid_q;
@@ -133,6 +139,11 @@
   logic [1:0]             first [OFFSETS];
   logic signed [15:0]     position_sum;
   logic [12:0]            position_next;
+  logic [15:0]            holdoff_words;
+  logic                   holdoff_live;
+  logic                   holdoff_count;
+  logic [15:0]            holdoff_remaining;
+  logic                   holdoff_end;
 
   always_comb begin
     for (int j = 0; j < 4; j++) begin
@@ -154,8 +165,10 @@
   // so its verdict uses the registered winner and stays off the winner pick.
   assign settle_block = active && cand_valid_q && cand_settle_q && !settle_fired_q && armed_q
                      && (winner_onehot_q & cand_fail_q) != '0;
+  // The word after a search's trigger word opens no search, also when a rearm
+  // lands in the trigger's cycle, so that two triggers stay two words apart.
   assign may_start = take_word && !eff_searching && eff_settle_left == 3'd0 && eff_armed
-                  && !(settle_block && !start_now);
+                  && !(settle_block && !start_now) && !(after_trigger_q && !start_now);
 
   always_comb begin
     logic seen;
@@ -240,6 +253,18 @@
     end
   end
 
+  // holdoff after a trigger
+
+  // With auto rearm set, a trigger starts a holdoff that counts the valid words taken
+  // after the trigger word and arms the unit after HOLDOFF of them (one when HOLDOFF is
+  // 0).  It starts in the stage that disarms, which for a trigger in a settling interval
+  // is the decision stage, so the word taken in that cycle is already the first one.
+  assign holdoff_words     = (cfg_holdoff == 16'd0) ? 16'd1 : cfg_holdoff;
+  assign holdoff_live      = cfg_auto_rearm && (holdoff_running_q || exhausted || settle_trigger_now);
+  assign holdoff_count     = take_word && (holdoff_running_q || settle_trigger_now);
+  assign holdoff_remaining = holdoff_running_q ? holdoff_left_q : holdoff_words;
+  assign holdoff_end       = holdoff_live && holdoff_count && holdoff_remaining == 16'd1;
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       running_q      <= 1'b0;
@@ -252,18 +277,29 @@
       word_count_q   <= '0;
       position_q     <= '0;
       search_start_q <= '0;
+      holdoff_running_q <= 1'b0;
+      holdoff_left_q    <= '0;
+      after_trigger_q   <= 1'b0;
     end else if (!stream_on) begin
       running_q      <= 1'b0;
       armed_q        <= 1'b0;
       searching_q    <= 1'b0;
       survivors_q    <= '0;
       settle_left_q  <= '0;
+      holdoff_running_q <= 1'b0;
+      after_trigger_q   <= 1'b0;
     end else begin
       if (start_now) begin
         running_q <= 1'b1;
       end
       armed_q <= (eff_armed && !exhausted && !settle_trigger_now)
-              || (cmd_rearm && (running_q || start_now));
+              || (cmd_rearm && (running_q || start_now))
+              || holdoff_end;
+      holdoff_running_q <= holdoff_live && !holdoff_end && !cmd_rearm;
+      after_trigger_q   <= exhausted || (after_trigger_q && !take_word);
+      if (holdoff_live) begin
+        holdoff_left_q <= holdoff_remaining - 16'(holdoff_count);
+      end
       if (take_word) begin
         survivors_q   <= chain[3];
         searching_q   <= (eff_searching && !last_word && !exhausted) || (starting && !exhausted);
@@ -462,6 +498,7 @@
   assign compare_running   = running_q;
   assign compare_armed     = running_q && armed_q;
   assign compare_searching = running_q && searching_q;
+  assign compare_holdoff   = running_q && holdoff_running_q;
 
   // latency checks and invariants
 
@@ -528,6 +565,8 @@
                                     && (pick_onehot & ~survivors_q) == '0)
           else $error("winner is not one surviving offset");
       end
+      holdoff_disarmed: assert (!(holdoff_running_q && (armed_q || searching_q || !running_q)))
+        else $error("holdoff while armed, searching or waiting");
       offset_zero_never_survives: assert (!survivors_q[ZERO])
         else $error("offset 0 among the survivors");
       window_end_has_survivor: assert (!(window_end_now && survivors_q == '0))
--- a/rtl/kerkrade_cmp.sv
+++ b/rtl/kerkrade_cmp.sv
@@ -172,6 +172,8 @@
   logic [12:0]  cfg_start;
   logic [13:0]  cfg_length;
   logic         cmd_rearm;
+  logic         cfg_auto_rearm;
+  logic [15:0]  cfg_holdoff;
   logic         ref_request;
   logic         ref_write;
   logic [10:0]  ref_address;
@@ -320,6 +322,7 @@
   logic              compare_running;
   logic              compare_armed;
   logic              compare_searching;
+  logic              compare_holdoff;
   logic              resync_event;
   logic [12:0]       current_base;
 
@@ -332,6 +335,8 @@
     .cfg_start             (cfg_start),
     .cfg_length            (cfg_length),
     .cmd_rearm             (cmd_rearm),
+    .cfg_auto_rearm        (cfg_auto_rearm),
+    .cfg_holdoff           (cfg_holdoff),
     .deskew_aligned        (deskew_aligned),
     .select_valid          (select_valid),
     .select_start          (select_start),
@@ -351,6 +356,7 @@
     .compare_running       (compare_running),
     .compare_armed         (compare_armed),
     .compare_searching     (compare_searching),
+    .compare_holdoff       (compare_holdoff),
     .resync_event          (resync_event),
     .current_base          (current_base)
   );
@@ -474,6 +480,8 @@
     .cfg_start           (cfg_start),
     .cfg_length          (cfg_length),
     .cmd_rearm           (cmd_rearm),
+    .cfg_auto_rearm      (cfg_auto_rearm),
+    .cfg_holdoff         (cfg_holdoff),
     .ref_request         (ref_request),
     .ref_write           (ref_write),
     .ref_address         (ref_address),
@@ -497,6 +505,7 @@
     .compare_running     (compare_running),
     .compare_armed       (compare_armed),
     .compare_searching   (compare_searching),
+    .compare_holdoff     (compare_holdoff),
     .trigger_event       (trigger_event),
     .resync_event        (resync_event),
     .log_count           (log_count),
