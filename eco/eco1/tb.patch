--- a/tb/bogra_bme_tb.sv
+++ b/tb/bogra_bme_tb.sv
@@ -21,6 +21,8 @@
   localparam int WORDS  = 16 * PANELS;
   localparam int ITEMS  = 8192;
 
+  localparam logic [7:0] ID_VERSION = 8'h02;
+
   localparam int OKAY   = 0;
   localparam int SLVERR = 2;
   localparam int EITHER = 3;
@@ -276,17 +278,20 @@
   int          stim_shift;
   int          stim_mode;
   logic [31:0] stim_const;
+  logic [LANES-1:0] stim_lanes;
   logic [31:0] stim_comb;
   logic [30:0] stim_x1;
   logic [30:0] stim_x2;
   int          stim_turn;
 
+  // Lanes outside the mask carry zero
   function automatic void stim_setup(input logic [31:0] seed, input int shift, input int mode,
-                                     input logic [31:0] constant);
+                                     input logic [31:0] constant, input logic [LANES-1:0] lanes = '1);
     stim_state = seed;
     stim_shift = shift;
     stim_mode  = mode;
     stim_const = constant;
+    stim_lanes = lanes;
   endfunction
 
   function automatic logic [31:0] stim_lane();
@@ -356,6 +361,7 @@
       end
       for (int lane = 0; lane < LANES; lane++) beat[32*lane +: 32] = {q_part, i_part};
     end
+    for (int lane = 0; lane < LANES; lane++) if (!stim_lanes[lane]) beat[32*lane +: 32] = '0;
     return beat;
   endfunction
 
@@ -415,6 +421,7 @@
   bit          sweep_open;
   bit          rank_pending;
   logic [15:0] visited;
+  bit          sweep_saturated;
   longint      acc_sig  [PANELS][256];
   longint      acc_intf [PANELS][256];
   longint      block_desc_until;
@@ -446,6 +453,7 @@
     logic                 overrun;
     logic [15:0]          sweep_count;
     logic [15:0]          result_sweep;
+    logic                 saturated;
     logic [WORDS*32-1:0]  win;
   } result_t;
 
@@ -456,6 +464,8 @@
   result_t             ack_cands [4];
   int                  ack_count;
   logic [WORDS*32-1:0] comp_set;
+  bit                  comp_saturated;
+  int                  saturated_sweeps;
   longint              comp_t;
   int                  comp_latency;
   bit                  comp_valid;
@@ -480,12 +490,14 @@
     return value;
   endfunction
 
-  function automatic result_t apply_completion(input result_t value, input logic [WORDS*32-1:0] set);
+  function automatic result_t apply_completion(input result_t value, input logic [WORDS*32-1:0] set,
+                                               input bit saturated);
     value.sweep_count = value.sweep_count + 16'd1;
     if (!value.done) begin
       value.done         = 1'b1;
       value.win          = set;
       value.result_sweep = value.sweep_count;
+      value.saturated    = saturated;
     end else begin
       value.overrun = 1'b1;
     end
@@ -513,14 +525,20 @@
   function automatic void add_signal(input int panel, input int word, input longint increment);
     longint value;
     value = acc_sig[panel][word] + increment;
-    if (value > 64'h0000_000F_FFFF_FFFF) value = 64'h0000_000F_FFFF_FFFF;
+    if (value > 64'h0000_000F_FFFF_FFFF) begin
+      value           = 64'h0000_000F_FFFF_FFFF;
+      sweep_saturated = 1'b1;
+    end
     acc_sig[panel][word] = value;
   endfunction
 
   function automatic void add_interference(input int panel, input int word, input longint increment);
     longint value;
     value = acc_intf[panel][word] + increment;
-    if (value > 64'h0000_0000_0FFF_FFFF) value = 64'h0000_0000_0FFF_FFFF;
+    if (value > 64'h0000_0000_0FFF_FFFF) begin
+      value           = 64'h0000_0000_0FFF_FFFF;
+      sweep_saturated = 1'b1;
+    end
     acc_intf[panel][word] = value;
   endfunction
 
@@ -638,7 +656,8 @@
         acc_sig[panel][word]  = 0;
         acc_intf[panel][word] = 0;
       end
-    visited = '0;
+    visited         = '0;
+    sweep_saturated = 1'b0;
   endfunction
 
   // ==========================================================================
@@ -670,9 +689,11 @@
 
   function automatic void complete_sweep(input longint t);
     rank_sweep(comp_set);
+    comp_saturated = sweep_saturated;
+    if (comp_saturated) saturated_sweeps++;
     pre_count = cand_count;
     for (int i = 0; i < cand_count; i++) pre_cands[i] = cands[i];
-    for (int i = 0; i < cand_count; i++) cands[i] = apply_completion(cands[i], comp_set);
+    for (int i = 0; i < cand_count; i++) cands[i] = apply_completion(cands[i], comp_set, comp_saturated);
     comp_t           = t;
     comp_latency     = result_latency(t);
     comp_valid       = 1'b1;
@@ -854,7 +875,7 @@
         for (int i = 0; i < pre_count; i++) earlier[i] = pre_cands[i];
         for (int i = 0; i < cand_count; i++) cands[i] = apply_w1c(cands[i], data);
         for (int i = 0; i < earlier_count; i++)
-          cand_add(apply_completion(apply_w1c(earlier[i], data), comp_set));
+          cand_add(apply_completion(apply_w1c(earlier[i], data), comp_set, comp_saturated));
       end else begin
         for (int i = 0; i < cand_count; i++) cands[i] = apply_w1c(cands[i], data);
       end
@@ -925,6 +946,8 @@
     completions       = 0;
     ambiguous_acks    = 0;
     comp_set          = '0;
+    comp_saturated    = 1'b0;
+    saturated_sweeps  = 0;
     comp_t            = -1000;
     ack_count         = 0;
     core_reset_edge(0, 1'b1);
@@ -981,7 +1004,7 @@
     // AXI-side registers and unmapped space
     if (!core_side(addr)) begin
       case (word)
-        0:       value = {16'h424D, 8'h01, 8'(PANELS)};
+        0:       value = {16'h424D, ID_VERSION, 8'(PANELS)};
         1:       value = shadow_ctrl;
         3:       value = shadow_irq_enable;
         4:       value = shadow_comb;
@@ -1046,7 +1069,7 @@
     for (int i = 0; i < cand_count; i++) begin
       if (word == 2)      value = {30'd0, cands[i].overrun, cands[i].done};
       else if (word == 6) value = {16'd0, cands[i].sweep_count};
-      else if (word == 8) value = {16'd0, cands[i].result_sweep};
+      else if (word == 8) value = {15'd0, cands[i].saturated, cands[i].result_sweep};
       else                value = cands[i].win[32*((int'(addr) - 'h100) / 4) +: 32];
       matched[i] = (word == 2) ? (data[1:0] == value[1:0]) : (data == value);
       any        = any | matched[i];
@@ -1059,7 +1082,7 @@
       for (int i = 0; i < pre_count; i++) begin
         if (word == 2)      value = {30'd0, pre_cands[i].overrun, pre_cands[i].done};
         else if (word == 6) value = {16'd0, pre_cands[i].sweep_count};
-        else if (word == 8) value = {16'd0, pre_cands[i].result_sweep};
+        else if (word == 8) value = {15'd0, pre_cands[i].saturated, pre_cands[i].result_sweep};
         else                value = pre_cands[i].win[32*((int'(addr) - 'h100) / 4) +: 32];
         if ((word == 2) ? (data[1:0] == value[1:0]) : (data == value)) any_pre = 1'b1;
       end
@@ -2054,8 +2077,9 @@
     end
     check_reg(12'h020, data);
     checks++;
-    if (data != case_expect[WORDS])
-      fail($sformatf("case %s, RESULT_SWEEP: read %h, case file %h", name, data, case_expect[WORDS]));
+    if (data[15:0] != case_expect[WORDS][15:0])
+      fail($sformatf("case %s, RESULT_SWEEP[15:0]: read %h, case file %h", name, data[15:0],
+                     case_expect[WORDS][15:0]));
     check_reg(12'h008, data);
     checks++;
     if (data[5:0] != case_expect[WORDS + 1][5:0])
@@ -2719,6 +2743,232 @@
     scan_flag_clear();
     scan_ack_completion();
     check_status();
+    test_saturated();
+  endtask
+
+  // ==========================================================================
+  // Test: SATURATED of the held set
+  // ==========================================================================
+
+  localparam logic [31:0] CLIPPED_LANE = 32'h8000_8000;
+  localparam logic [31:0] QUIET_LANE   = 32'h0100_0100;
+
+  function automatic logic [LANES-1:0] panel_lanes(input int panel);
+    logic [LANES-1:0] lanes;
+    lanes                = '0;
+    lanes[2 * panel]     = 1'b1;
+    lanes[2 * panel + 1] = 1'b1;
+    return lanes;
+  endfunction
+
+  // The scoreboard keeps an acknowledge within 330 cycles of a sweep's last
+  // beat on both sides of the completion, so the cases wait past that.
+  task automatic wait_settled(input int count);
+    wait_completion(count);
+    core_step(30);
+  endtask
+
+  // RESULT_SWEEP bit 16 as the case fixes it, beside the scoreboard's compare
+  task automatic expect_saturated(input bit value, input string text);
+    logic [31:0] data;
+    check_reg(12'h020, data);
+    checks++;
+    if (data[16] !== value) fail($sformatf("%s: RESULT_SWEEP %h, expected SATURATED %b", text, data, value));
+  endtask
+
+  task automatic expect_word(input logic [11:0] addr, input logic [31:0] value, input string text);
+    logic [31:0] data;
+    check_reg(addr, data);
+    checks++;
+    if (data !== value) fail($sformatf("%s, %s: read %h, expected %h", text, reg_name(addr), data, value));
+  endtask
+
+  // one burst of the matched stimulus on sequence entry and beam `beam`
+  task automatic boundary_burst(input int amplitude, input logic [LANES-1:0] lanes, input bit first,
+                                input bit last, input int beam, input int length);
+    stim_setup(32'h1, 0, 2, 32'(amplitude), lanes);
+    void'(push_burst(beam, first, last, beam, length));
+    wait_source();
+  endtask
+
+  // Word {1, 0} of every panel takes 32 signal updates of 2,146,435,200
+  // (groups of 32 at A = 32,760) and 9 of 3,727,815 (groups of 2 at
+  // A = 21,842), exactly 2^36 - 1. Word {2, 0} takes 254 interference
+  // updates of 1,045,761 (A = 32,724) and 3 of 937,387 (A = 30,982),
+  // exactly 2^28 - 1. Both words then take updates of 0 (A = 2), and the
+  // lanes of one panel may add 1 more (A = 10 signal, A = 32 ZP).
+  task automatic boundary_sweep(input int signal_panel, input int interference_panel);
+    int base;
+    base = completions;
+
+    // signal field
+    reg_write(12'h010, make_comb(12'hFFF, 12'h000, 1'b0, 1'b0));
+    reg_write(12'h014, make_group(32, 4095));
+    boundary_burst(32760, '1, 1'b1, 1'b0, 1, 1024);
+    reg_write(12'h014, make_group(2, 4095));
+    boundary_burst(21842, '1, 1'b0, 1'b0, 1, 18);
+    boundary_burst(2, '1, 1'b0, 1'b0, 1, 8);
+    if (signal_panel >= 0) boundary_burst(10, panel_lanes(signal_panel), 1'b0, 1'b0, 1, 2);
+
+    // interference field
+    reg_write(12'h010, make_comb(12'h000, 12'hFFF, 1'b0, 1'b0));
+    boundary_burst(32724, '1, 1'b0, 1'b0, 2, 254);
+    boundary_burst(30982, '1, 1'b0, 1'b0, 2, 3);
+    boundary_burst(2, '1, 1'b0, interference_panel < 0, 2, 8);
+    if (interference_panel >= 0) boundary_burst(32, panel_lanes(interference_panel), 1'b0, 1'b1, 2, 1);
+    wait_settled(base + 1);
+  endtask
+
+  // both words read at their maximum, whether or not an update went over
+  task automatic check_boundary(input bit saturated, input string text);
+    logic [11:0] slots;
+    check_results();
+    for (int panel = 0; panel < PANELS; panel++) begin
+      slots = 12'h100 + 12'(64 * panel);
+      expect_word(slots + 12'h00, 32'h8000_0001, text);
+      expect_word(slots + 12'h04, 32'hFFFF_FFFF, text);
+      expect_word(slots + 12'h08, 32'h0000_000F, text);
+      expect_word(slots + 12'h0C, 32'h0000_0000, text);
+      expect_word(slots + 12'h10, 32'h8000_0002, text);
+      expect_word(slots + 12'h14, 32'h0000_0000, text);
+      expect_word(slots + 12'h1C, 32'h0FFF_FFFF, text);
+    end
+    expect_saturated(saturated, text);
+    ack_done();
+    core_step(6);
+    check_status();
+  endtask
+
+  // one burst of constant lanes, every element a ZP element of word {beam, 0}
+  task automatic level_sweep(input logic [31:0] lane_word, input int beam, input int length);
+    int base;
+    stim_setup(32'h1, 0, 1, lane_word);
+    base = completions;
+    void'(push_burst(beam, 1'b1, 1'b1, beam, length));
+    wait_source();
+    wait_settled(base + 1);
+  endtask
+
+  task automatic test_saturated();
+    int index;
+    int abort_index;
+    int base;
+    int delay;
+
+    clear_flags();
+
+    // exactly the maximum, and updates of 0 on top of it
+    note("SATURATED: boundary sweeps");
+    boundary_sweep(-1, -1);
+    check_boundary(1'b0, "both fields at exactly their maximum");
+
+    // one field of one panel over its maximum by 1, the others at it
+    for (int panel = 0; panel < PANELS; panel++) begin
+      boundary_sweep(panel, -1);
+      check_boundary(1'b1, $sformatf("signal field of panel %0d over its maximum", panel));
+      boundary_sweep(-1, panel);
+      check_boundary(1'b1, $sformatf("interference field of panel %0d over its maximum", panel));
+    end
+
+    // A clipped update adds 2^20, so the 256th one (beat 255) saturates. A
+    // quiet one adds 64.
+    configure(make_comb(12'h000, 12'hFFF, 1'b0, 1'b0), make_group(2, 4095), 32'h1);
+    core_step(12);
+
+    // a clean sweep dropped while the clipped set is held
+    note("SATURATED: clean sweep dropped with a clipped set held");
+    level_sweep(CLIPPED_LANE, 3, 300);
+    expect_saturated(1'b1, "clipped set loaded");
+    stim_setup(32'h1, 0, 1, QUIET_LANE);
+    base  = completions;
+    index = push_burst(4, 1'b1, 1'b1, 4, 200);
+    wait_beats(index, 100);
+    expect_saturated(1'b1, "clean sweep in progress with the clipped set held");
+    wait_source();
+    wait_settled(base + 1);
+    expect_status(32'h3, 32'h3, "clean sweep finished with the clipped set held");
+    expect_saturated(1'b1, "clean sweep dropped with OVERRUN");
+    ack_done();
+    core_step(6);
+    expect_saturated(1'b1, "DONE acknowledged");
+    reg_write(12'h008, 32'h2);
+    level_sweep(QUIET_LANE, 5, 200);
+    expect_saturated(1'b0, "clean set after the acknowledge");
+    check_results();
+
+    // a clipped sweep dropped while a clean set is held
+    note("SATURATED: clipped sweep dropped with a clean set held");
+    stim_setup(32'h1, 0, 1, CLIPPED_LANE);
+    base  = completions;
+    index = push_burst(6, 1'b1, 1'b1, 6, 600);
+    wait_beats(index, 400);
+    expect_saturated(1'b0, "clipped sweep in progress with a clean set held");
+    wait_source();
+    wait_settled(base + 1);
+    expect_status(32'h3, 32'h3, "clipped sweep finished with a clean set held");
+    expect_saturated(1'b0, "clipped sweep dropped with OVERRUN");
+    ack_done();
+    reg_write(12'h008, 32'h2);
+    level_sweep(QUIET_LANE, 7, 200);
+    expect_saturated(1'b0, "clean set after the dropped clipped sweep");
+    ack_done();
+
+    // a clipped sweep aborted by CTRL.ENABLE long after it saturated
+    note("SATURATED: abort by CTRL.ENABLE");
+    stim_setup(32'h1, 0, 1, CLIPPED_LANE);
+    index = push_burst(8, 1'b1, 1'b0, 8, 1000);
+    void'(push_burst(9, 1'b0, 1'b1, 9, 100));
+    wait_beats(index, 600);
+    reg_write(12'h004, 32'h0);
+    abort_recover(1'b0);
+    level_sweep(QUIET_LANE, 10, 200);
+    expect_saturated(1'b0, "clean set after a clipped sweep aborted by CTRL.ENABLE");
+    ack_done();
+
+    // A descriptor with first set aborts the clipped sweep 0 to 20 cycles
+    // after beat 255, so that the first saturating update and the ones
+    // behind it are at every stage of the pipeline.
+    note("SATURATED: aborts by descriptor after the first saturating update");
+    for (int offset = -1; offset < 20; offset++) begin
+      stim_setup(32'h1, 0, 1, CLIPPED_LANE);
+      index       = push_burst(11, 1'b1, 1'b0, 11, 300);
+      abort_index = push_item(1'b1, make_desc(12, 1'b1, 1'b0, 12, 1), 1, 0, 256 + offset, 1'b1, 0, 0);
+      wait_accepted(abort_index);
+      delay = int'(items[abort_index].hs_t - (items[index].first_t + 255));
+      checks++;
+      if (delay != offset + 1)
+        fail($sformatf("bench: abort taken %0d cycles after beat 255, wanted %0d", delay, offset + 1));
+      source_cancel();
+      wait_source();
+      core_step(150);
+      check_status();
+      clear_flags();
+      level_sweep(QUIET_LANE, 13, 100);
+      expect_saturated(1'b0, $sformatf("clean set after an abort %0d cycles after the first saturating update",
+                                       delay));
+      ack_done();
+    end
+
+    // a core reset with a clipped set held and a clipped sweep past saturation
+    note("SATURATED: core reset");
+    level_sweep(CLIPPED_LANE, 14, 300);
+    expect_saturated(1'b1, "clipped set loaded before the core reset");
+    index = push_burst(15, 1'b1, 1'b1, 15, 600);
+    wait_beats(index, 400);
+    source_cancel();
+    core_reset_now(4);
+    core_step(150);
+    expect_word(12'h020, 32'h0, "after the core reset");
+    wait_source();
+    check_status();
+    clear_flags();
+    level_sweep(QUIET_LANE, 0, 100);
+    expect_saturated(1'b0, "clean set after the core reset");
+    check_results();
+    ack_done();
+    core_step(6);
+    check_status();
+    note("SATURATED: done");
   endtask
 
   // ==========================================================================
@@ -3221,7 +3471,7 @@
       if (s_axil_rvalid) begin
         r_seen = 1'b1;
         checks++;
-        if (s_axil_rresp != 2'b00 || s_axil_rdata != {16'h424D, 8'h01, 8'(PANELS)})
+        if (s_axil_rresp != 2'b00 || s_axil_rdata != {16'h424D, ID_VERSION, 8'(PANELS)})
           fail($sformatf("read of ID after the AXI reset: response %0d, data %h", s_axil_rresp, s_axil_rdata));
       end
       axi_next();
@@ -3317,7 +3567,7 @@
       axi_write(12'h004, 32'h1, 4'hF, 0, resp_w, killed_w);
     join
     checks++;
-    if (killed_r || killed_w || resp_r != 0 || resp_w != 0 || data != {16'h424D, 8'h01, 8'(PANELS)})
+    if (killed_r || killed_w || resp_r != 0 || resp_w != 0 || data != {16'h424D, ID_VERSION, 8'(PANELS)})
       fail("an AXI access in the first cycle after the AXI reset was not completed correctly");
     check(12'h00C);
     resets_setup();
@@ -3621,9 +3871,9 @@
   bit     started = 1'b0;
 
   function automatic void finish_run();
-    $display("test %s: %0d cycles, %0d checks, %0d AXI responses, %0d beats, %0d measured, %0d sweeps, %0d aborts, %0d ambiguous acknowledges",
-             test_name, cyc, checks, responses_checked, beats_seen, measured_beats, completions, aborts_seen,
-             ambiguous_acks);
+    $display("test %s: %0d cycles, %0d checks, %0d AXI responses, %0d beats, %0d measured, %0d sweeps (%0d saturated), %0d aborts, %0d ambiguous acknowledges",
+             test_name, cyc, checks, responses_checked, beats_seen, measured_beats, completions, saturated_sweeps,
+             aborts_seen, ambiguous_acks);
     $display("result timing: %0d sweeps timed at desc_ready or irq (latency %0d to %0d cycles), %0d not visible",
              timing_checked, timing_min, timing_max, timing_unseen);
     $display("FIGURE cycles %0d", cyc);
@@ -3675,6 +3925,7 @@
       "workload":    limit = 160000;
       "arithmetic":  limit = 120000;
       "resets":      limit = 160000;
+      "results":     limit = 120000;
       "drop_count":  limit = 120000;
       "random":      limit = 80000 * seeds;
       default:       limit = 80000;
