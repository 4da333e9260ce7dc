diff -ruN a/tb/column_tb.sv b/tb/column_tb.sv
--- a/tb/column_tb.sv
+++ b/tb/column_tb.sv
@@ -5,7 +5,7 @@
 
   // LIMITS
   localparam int SITES = 16;
-  localparam int CASES = 12;
+  localparam int CASES = 13;
   localparam int MAX_BEATS = 960;
   localparam int MAX_BLOCKS = MAX_BEATS / 24;
   localparam int MAX_LINES = 8;
@@ -44,13 +44,17 @@
   localparam int CONTROLS = 9;
   localparam int PILOT_CHANGE = 10;
   localparam int PILOT_CHANGE_DRIFT = 11;
+  localparam int LMS_HELD = 12;
 
   string case_names [CASES] = '{"full_rate", "full_rate_bypass", "hop", "hop7", "lms", "bypass_signals", "corner",
-                                "slip", "startup", "controls", "pilot_change", "pilot_change_drift"};
+                                "slip", "startup", "controls", "pilot_change", "pilot_change_drift",
+                                "lms_release_20"};
 
-  // Stream plan: every configuration of the cases, and a mid-stream change on hop 9.
+  // Stream plan: every configuration of the cases, and a mid-stream change on hop 9. Hop 13 holds its weights for
+  // the whole stream, because the release of lms_release_20 lies beyond it, so its core reset falls in mid-hold.
+  // Hop 3 adapts on the same input.
   int stream_cases [SITES] = '{FULL_RATE, HOP, HOP7, LMS, FULL_RATE_BYPASS, BYPASS_SIGNALS, CORNER, SLIP, STARTUP,
-                               CONTROLS, PILOT_CHANGE, PILOT_CHANGE_DRIFT, HOP, LMS, HOP7, FULL_RATE_BYPASS};
+                               CONTROLS, PILOT_CHANGE, PILOT_CHANGE_DRIFT, HOP, LMS_HELD, HOP7, FULL_RATE_BYPASS};
   localparam int STREAM_BLOCKS = 18;
   localparam int RESET_SITE = 13;
 
@@ -542,7 +546,7 @@
   logic [23:0] site_word [SITES];
 
   function automatic logic [23:0] register_view(input logic [23:0] word);
-    return {2'b00, word[21:16], 2'b00, word[13:8], 3'b000, word[4:0]};
+    return {2'b00, word[21:16], 2'b00, word[13:8], 2'b00, word[5:0]};
   endfunction
 
   task automatic write_words();
@@ -789,7 +793,7 @@
     logic [7:0] data;
 
     for (int site = 0; site < SITES; site++)
-      site_word[site] = {8'(site * 3 + 1), 8'(63 - 2 * site), 8'(site ^ 21)};
+      site_word[site] = {8'(site * 3 + 1), 8'(63 - 2 * site), 8'(site ^ 53)};
     write_words();
     expect_words(1'b0);
     expect_words(1'b1);
diff -ruN a/tb/pinios_cpr_tb.sv b/tb/pinios_cpr_tb.sv
--- a/tb/pinios_cpr_tb.sv
+++ b/tb/pinios_cpr_tb.sv
@@ -10,6 +10,8 @@
   localparam int MAX_ERRORS = 12;
   localparam int LATENCY_LIMIT = 384;
   localparam int WATCHDOG_CYCLES = 120000;
+  localparam int MAX_CANDIDATES = 4;
+  localparam string CASE_FOLDER = "build/revb/src/tests/cases/";
 
   // REGISTERS
   localparam logic [7:0] PILOT_A = 8'h00;
@@ -114,10 +116,19 @@
   int config_lines = 0;
   logic [7:0] model_flags = '0;
 
+  // One expected output for each block at which a write made while samples flow can land
+  logic [47:0] candidate_output [MAX_CANDIDATES][MAX_BEATS];
+  string candidate_name [MAX_CANDIDATES];
+  int candidate_block [MAX_CANDIDATES];
+  bit candidate_fits [MAX_CANDIDATES];          // every block so far equals this candidate
+  bit candidate_block_fits [MAX_CANDIDATES];
+  int candidates = 0;
+  bit candidates_lost = 1'b0;
+
   task automatic require_file(input string name, input string file);
     string path;
     int handle;
-    path = {"tests/cases/", name, "/", file};
+    path = {CASE_FOLDER, name, "/", file};
     handle = $fopen(path, "r");
     if (handle == 0) begin
       fail({"missing vector file ", path});
@@ -129,7 +140,7 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASE_FOLDER, name, "/"};
     require_file(name, "input.hex");
     require_file(name, "output.hex");
     require_file(name, "config.hex");
@@ -160,7 +171,7 @@
   task automatic load_other_case(input string name);
     string folder;
     logic [31:0] other_counts [0:3];
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASE_FOLDER, name, "/"};
     require_file(name, "input.hex");
     require_file(name, "output.hex");
     require_file(name, "counts.hex");
@@ -176,6 +187,22 @@
       end
   endtask
 
+  // A candidate differs from the case only in the hold bit of its second configuration line.
+  task automatic load_candidate(input string name);
+    logic [39:0] lines [0:MAX_LINES-1];
+    load_other_case(name);
+    require_file(name, "config.hex");
+    for (int i = 0; i < MAX_LINES; i++) lines[i] = '0;
+    $readmemh({CASE_FOLDER, name, "/config.hex"}, lines);
+    if (lines[0] != case_config[0] || lines[1][23:0] != (case_config[0][23:0] ^ 24'h000020) || lines[2] != '0)
+      fail($sformatf("case %s does not toggle hold once from the configuration of %s", name, case_name));
+    for (int i = 0; i < output_beats; i++) candidate_output[candidates][i] = other_output[i];
+    candidate_name[candidates] = name;
+    candidate_block[candidates] = int'(lines[1][39:24]);
+    candidate_fits[candidates] = 1'b1;
+    candidates++;
+  endtask
+
   function automatic logic [23:0] config_word(input int line);
     return case_config[line][23:0];
   endfunction
@@ -279,6 +306,10 @@
     if (index >= output_beats) return;
     checked_beats++;
     same_case = out_data == case_output[index];
+    if (candidates > 0) begin
+      check_candidates(index, block);
+      return;
+    end
     if (!compare_other) begin
       if (!same_case)
         fail($sformatf("%s beat %0d (block %0d): out_data %012h, expected %012h", case_name, index, block,
@@ -307,6 +338,25 @@
     end
   endtask
 
+  // Every block must equal the same candidate, so the output follows one landing block throughout.
+  task automatic check_candidates(input int index, input int block);
+    bit any;
+    if (index % 24 == 0)
+      for (int c = 0; c < candidates; c++) candidate_block_fits[c] = 1'b1;
+    for (int c = 0; c < candidates; c++) candidate_block_fits[c] &= out_data == candidate_output[c][index];
+    if (index % 24 != 23) return;
+    any = 1'b0;
+    for (int c = 0; c < candidates; c++) begin
+      candidate_fits[c] &= candidate_block_fits[c];
+      any |= candidate_fits[c];
+    end
+    if (!any && !candidates_lost) begin
+      candidates_lost = 1'b1;
+      fail($sformatf("%s block %0d: no candidate landing block fits this block and the ones before", case_name,
+                     block));
+    end
+  endtask
+
   // CORE SIDE
   always @(posedge clk) begin : core_side
     bit accept;
@@ -497,6 +547,11 @@
     if (!phase_known(phase)) fail($sformatf("PHASE reads %04h, no smoothed phase of %s", phase, case_name));
   endtask
 
+  // Register values of a configuration word: six pilot bits each, and step, bypass and hold in CONTROL.
+  function automatic logic [23:0] register_view(input logic [23:0] word);
+    return {2'b00, word[21:16], 2'b00, word[13:8], 2'b00, word[5:0]};
+  endfunction
+
   // The core reports its applied configuration a few ring cycles after it loads one.
   task automatic wait_applied(input logic [23:0] word);
     logic [7:0] a;
@@ -506,15 +561,17 @@
       ring_read(APPLIED_A, a);
       ring_read(APPLIED_B, b);
       ring_read(APPLIED_CTRL, c);
-      if ({a, b, c} == {2'b00, word[21:16], 2'b00, word[13:8], 3'b000, word[4:0]}) return;
+      if ({a, b, c} == register_view(word)) return;
     end
-    fail($sformatf("APPLIED reads %02h %02h %02h, expected %06h", a, b, c, word));
+    fail($sformatf("APPLIED reads %02h %02h %02h, expected %06h", a, b, c, register_view(word)));
   endtask
 
   task automatic expect_ring_config(input logic [23:0] word);
-    expect_register(PILOT_A, {2'b00, word[21:16]});
-    expect_register(PILOT_B, {2'b00, word[13:8]});
-    expect_register(CONTROL, {3'b000, word[4:0]});
+    logic [23:0] view;
+    view = register_view(word);
+    expect_register(PILOT_A, view[23:16]);
+    expect_register(PILOT_B, view[15:8]);
+    expect_register(CONTROL, view[7:0]);
   endtask
 
   task automatic configure(input logic [23:0] word);
@@ -524,31 +581,31 @@
     wait_applied(word);
   endtask
 
-  task automatic pulse_ring_reset(input int hold);
+  task automatic pulse_ring_reset(input int cycles);
     @(negedge ring_clk);
     ring_rst_n <= 1'b0;
     ring_in_valid <= 1'b0;
-    repeat (hold) @(negedge ring_clk);
+    repeat (cycles) @(negedge ring_clk);
     ring_rst_n <= 1'b1;
     repeat (4) @(negedge ring_clk);
   endtask
 
-  // A packet that starts in the first cycle after ring_rst_n rises is dropped whole.
-  task automatic pulse_ring_reset_and_probe(input int hold);
+  // A write packet that starts in the first cycle after ring_rst_n rises is dropped whole.
+  task automatic pulse_ring_reset_and_probe(input int cycles, input logic [7:0] address, input logic [7:0] data);
     int length;
     logic [63:0] bytes;
     @(negedge ring_clk);
     ring_rst_n <= 1'b0;
     ring_in_valid <= 1'b0;
-    repeat (hold) @(negedge ring_clk);
+    repeat (cycles) @(negedge ring_clk);
     ring_received.delete();
     ring_rst_n <= 1'b1;
     ring_in_valid <= 1'b1;
     ring_in_data <= 8'h80;
     @(negedge ring_clk);
-    ring_in_data <= PILOT_A;
+    ring_in_data <= address;
     @(negedge ring_clk);
-    ring_in_data <= 8'h05;
+    ring_in_data <= data;
     @(negedge ring_clk);
     ring_in_valid <= 1'b0;
     ring_in_data <= 8'h00;
@@ -566,10 +623,10 @@
     repeat (count) @(negedge clk);
   endtask
 
-  task automatic pulse_core_reset(input int hold, input bit offer_during);
+  task automatic pulse_core_reset(input int cycles, input bit offer_during);
     @(negedge clk);
     offer_in_reset = offer_during;
-    reset_request = hold;
+    reset_request = cycles;
     @(negedge clk);
     while (reset_left > 0) @(negedge clk);
   endtask
@@ -605,10 +662,11 @@
     send_enable = 1'b1;
   endtask
 
-  // Sends the case up to beat `beats`, pausing at every configuration change, then lets it drain.
-  task automatic finish(input int beats);
+  // Sends the case up to beat `beats`, pausing at every configuration change on the way.
+  task automatic send_to(input int beats);
     for (int line = 1; line < config_lines; line++) begin
       if (config_block(line) * 24 >= beats) break;
+      if (config_block(line) * 24 < accepted) continue;
       @(negedge clk);
       send_limit = config_block(line) * 24;
       wait_accepted(send_limit);
@@ -617,12 +675,22 @@
     end
     send_limit = beats;
     wait_accepted(beats);
+  endtask
+
+  task automatic drain(input int beats);
+    send_limit = beats;
+    wait_accepted(beats);
     wait_emitted(out_limit);
     clk_wait(96);
     if (emitted != out_limit) fail($sformatf("%0d beats left, expected %0d", emitted, out_limit));
     send_enable = 1'b0;
   endtask
 
+  task automatic finish(input int beats);
+    send_to(beats);
+    drain(beats);
+  endtask
+
   task automatic clear_status();
     ring_write(STATUS, 8'h3F);
   endtask
@@ -762,8 +830,8 @@
     ring_write(STATUS, 8'hFF);
     expect_register(PILOT_A, 8'h3F);
     expect_register(PILOT_B, 8'h00);
-    expect_register(CONTROL, 8'h1F);
-    wait_applied(24'h3F001F);
+    expect_register(CONTROL, 8'h3F);
+    wait_applied(24'h3F003F);
 
     load_case("full_rate");
     load_other_case("full_rate_bypass");
@@ -889,6 +957,7 @@
       expect_ring_config(config_word(0));
       finish(input_beats / 2);
     end
+    core_reset_in_hold();
   endtask
 
   // A ring reset alone in mid-traffic: the output switches from bypass to the defaults at a block boundary.
@@ -917,13 +986,143 @@
         @(posedge ring_clk);
       end
       change_block = accepted / 24;
-      pulse_ring_reset_and_probe(2 + variant);
+      pulse_ring_reset_and_probe(2 + variant, PILOT_A, 8'h05);
       expect_ring_config(DEFAULTS);
       wait_applied(DEFAULTS);
       finish(input_beats);
       check_switch("the defaults");
       compare_other = 1'b0;
     end
+    ring_reset_in_hold();
+  endtask
+
+  // ADAPTATION HOLD
+  // Loads a case whose first configuration holds the weights and starts it from a core reset.
+  task automatic start_held_case(input string name);
+    load_case(name);
+    if (config_control(0) != 8'h20) fail({name, " does not start with step 0 and hold"});
+    send_enable = 1'b0;
+    configure(config_word(0));
+    pulse_core_reset(3, 1'b0);
+    wait_ready();
+    wait_applied(config_word(0));
+    clear_status();
+  endtask
+
+  // A core reset alone while the weights are held and samples flow. The core drops its applied hold, loads the
+  // ring's registers again and holds from the first block of the replay. The sender offers from the reset on, and
+  // CONTROL is read as soon as the reset ends.
+  task automatic core_reset_in_hold();
+    $display("variant 3: core reset while the weights are held");
+    start_held_case("lms_release_20");
+    prepare(EVERY, EVERY, MAX_BEATS, input_beats, input_beats);
+    wait_accepted(16 * 24 + 5);
+    wait_emitted(24);
+    prepare(EVERY, EVERY, MAX_BEATS, config_block(1) * 24, config_block(1) * 24);
+    pulse_core_reset(4, 1'b1);
+    if (accepted != 0 || emitted != 0) fail("beats counted across the core reset");
+    expect_register(CONTROL, config_control(0));
+    offer_in_reset = 1'b0;
+    wait_ready();
+    wait_applied(config_word(0));
+    finish(config_block(1) * 24);
+  endtask
+
+  // A ring reset alone while the weights are held and samples flow. CONTROL returns to its reset value and the core
+  // gets hold = 0 with the next transfer, and a write of hold in the first cycle after the reset must be dropped.
+  // The sender stops inside block 20 until the release is applied, so that block 20 is the first without hold
+  // whatever the ring's timing.
+  task automatic ring_reset_in_hold();
+    $display("variant 3: ring reset while the weights are held");
+    start_held_case("lms_release_20");
+    prepare(EVERY, EVERY, MAX_BEATS, input_beats, input_beats);
+    send_limit = config_block(1) * 24 + 12;
+    wait_accepted(config_block(1) * 24 + 2);
+    pulse_ring_reset_and_probe(3, CONTROL, config_control(0));
+    expect_ring_config(DEFAULTS);
+    wait_applied(DEFAULTS);
+    if (accepted >= (config_block(1) + 1) * 24)
+      fail($sformatf("block %0d was completed during the ring reset", config_block(1)));
+    configure(config_word(1));
+    drain(input_beats);
+    check_flags();
+  endtask
+
+  // Hold set or cleared by one ring write while samples flow. The write is made in the first candidate's landing
+  // block, `offset` beats in, and may land up to four blocks later.
+  task automatic toggle_hold(input string names [MAX_CANDIDATES], input int late_mode, input int offset);
+    logic [23:0] word;
+    int fitting;
+    int landing;
+
+    load_case(names[0]);
+    candidates = 0;
+    candidates_lost = 1'b0;
+    foreach (names[i]) load_candidate(names[i]);
+    send_enable = 1'b0;
+    configure(config_word(0));
+    pulse_core_reset(3, 1'b0);
+    wait_ready();
+    wait_applied(config_word(0));
+    clear_status();
+    prepare(EVERY, late_mode, 8 * 24, input_beats, input_beats);
+    exact_until = late_mode == EVERY ? input_beats : 8 * 24 - 96;
+
+    wait_accepted(candidate_block[0] * 24 + offset);
+    change_block = accepted / 24;
+    word = config_word(0) ^ 24'h000020;
+    ring_write(CONTROL, word[7:0]);
+    expect_register(CONTROL, word[7:0]);
+    wait_applied(word);
+    drain(input_beats);
+    check_flags();
+
+    fitting = 0;
+    landing = -1;
+    for (int c = 0; c < candidates; c++)
+      if (candidate_fits[c]) begin
+        fitting++;
+        landing = candidate_block[c];
+        $display("output equals %s, hold changed at block %0d, write during block %0d", candidate_name[c],
+                 landing, change_block);
+      end
+    if (fitting != 1)
+      fail($sformatf("the output equals %0d of the candidates for a write during block %0d", fitting, change_block));
+    else if (landing < change_block || landing > change_block + 4)
+      fail($sformatf("hold changed at block %0d, write during block %0d", landing, change_block));
+    candidates = 0;
+  endtask
+
+  task automatic run_hold();
+    // Bit 5 of CONTROL and APPLIED_CTRL
+    ring_write(CONTROL, 8'hE8);
+    expect_register(CONTROL, 8'h28);
+    wait_applied(24'h0C3428);
+    ring_write(CONTROL, 8'h08);
+    expect_register(CONTROL, 8'h08);
+    wait_applied(DEFAULTS);
+
+    // Set and release at known blocks
+    run_case("lms_hold", EVERY, EVERY, MAX_BEATS, 1'b1);
+
+    // A held update changes no weight, so the weights near their limit clamp only after the release.
+    load_case("lms_hold_saturation");
+    configure(config_word(0));
+    send_enable = 1'b0;
+    pulse_core_reset(4, 1'b0);
+    wait_ready();
+    wait_applied(config_word(0));
+    clear_status();
+    prepare(POLITE, POLITE, MAX_BEATS, input_beats, input_beats);
+    send_to(config_block(config_lines - 1) * 24);
+    clk_wait(400);
+    expect_register(STATUS, 8'h00);   // the last held update has reached STATUS by now
+    finish(input_beats);
+    check_flags();
+
+    // Toggled while samples flow
+    toggle_hold('{"lms_set_16", "lms_set_17", "lms_set_18", "lms_set_19"}, EVERY, 12);
+    toggle_hold('{"lms_release_20", "lms_release_21", "lms_release_22", "lms_release_23"}, RANDOM, 0);
   endtask
 
   // TEST SELECTION
@@ -945,6 +1144,7 @@
     else if (test_name == "review_cases") run_review();
     else if (test_name == "pilot_change") run_changes();
     else if (test_name == "lms") run_lms();
+    else if (test_name == "hold") run_hold();
     else fail({"unknown test ", test_name});
     $display("%s: %0d beats checked, L = %0d, largest latency %0d, %0d cycles", test_name, checked_beats,
              latency_ref, latency_max, cycle);
