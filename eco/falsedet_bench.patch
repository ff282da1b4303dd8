diff -ruN a/tb/icefall_sync_tb.sv b/tb/icefall_sync_tb.sv
--- a/tb/icefall_sync_tb.sv	2026-12-24 02:41:50.184260807 +0000
+++ b/tb/icefall_sync_tb.sv	2026-12-24 02:53:44.361289690 +0000
@@ -20,32 +20,47 @@
   localparam logic [11:0] ADDR_ENDRPT      = 12'h024;
   localparam logic [11:0] ADDR_OVF         = 12'h028;
   localparam logic [11:0] ADDR_PACKETS     = 12'h02C;
+  localparam logic [11:0] ADDR_FALSEDET    = 12'h030;
 
-  localparam int          REGISTERS        = 12;
+  localparam int          REGISTERS        = 13;
 
   localparam logic [11:0] REGISTER_ADDRESS [REGISTERS] = '{
     ADDR_ID,      ADDR_CTRL,    ADDR_STATUS,   ADDR_THRESH,
     ADDR_AGC,     ADDR_TIMING,  ADDR_SYMLIMIT, ADDR_LOOP,
-    ADDR_SYNCRPT, ADDR_ENDRPT,  ADDR_OVF,      ADDR_PACKETS
+    ADDR_SYNCRPT, ADDR_ENDRPT,  ADDR_OVF,      ADDR_PACKETS,
+    ADDR_FALSEDET
   };
 
   localparam logic [31:0] REGISTER_RESET   [REGISTERS] = '{
-    32'h1CEF_0001, 32'h0000_0000, 32'h0000_0000, 32'h0000_0008,
+    32'h1CEF_0002, 32'h0000_0000, 32'h0000_0000, 32'h0000_0008,
     32'h0000_0000, 32'h0000_0008, 32'h0000_0000, 32'h0000_0D06,
-    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000
+    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
+    32'h0000_0000
   };
 
   // Bits that read back as written; zero for read-only and self-clearing registers
   localparam logic [31:0] REGISTER_MASK    [REGISTERS] = '{
     32'h0000_0000, 32'h0000_0001, 32'h0000_0000, 32'h0000_FFFF,
     32'h0000_03FF, 32'h0000_001F, 32'h0000_FFFF, 32'h0000_0F0F,
-    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000
+    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
+    32'h0000_FFFF
   };
 
-  localparam logic [31:0] ID_VALUE         = 32'h1CEF_0001;
+  localparam logic [31:0] ID_VALUE         = 32'h1CEF_0002;
   localparam logic [31:0] THRESH_RESET     = 32'h0000_0008;
   localparam int          AGC_GROUPS       = 128;
 
+  // FALSEDET loads, and presets ahead of a counted timeout restart
+  localparam int          FALSEDET_LOADS   = 10;
+  localparam logic [31:0] FALSEDET_LOAD    [FALSEDET_LOADS] = '{
+    32'h0000_FFFF, 32'h0000_00FF, 32'h0000_0100, 32'h0000_7FFF, 32'h0000_8000,
+    32'h0000_FFFE, 32'hFFFF_0001, 32'h0000_AAAA, 32'h0000_5555, 32'h0000_0000
+  };
+  localparam int          COUNT_PRESETS    = 5;
+  localparam logic [15:0] COUNT_PRESET     [COUNT_PRESETS] = '{
+    16'h0000, 16'h00FF, 16'h7FFF, 16'hFFFE, 16'hFFFF
+  };
+
   localparam logic [4:0]  CAUSE_END        = 5'b10000;
   localparam logic [4:0]  CAUSE_ABORT      = 5'b01000;
   localparam logic [4:0]  CAUSE_LIMIT      = 5'b00100;
@@ -59,7 +74,7 @@
   localparam int          LINES            = 1 << 16;
   localparam int          WORDS            = 1 << 15;
   localparam int          PACKETS          = 16;
-  localparam int          SEGMENTS         = 8;
+  localparam int          SEGMENTS         = 48;
   localparam int          PLANS            = 32;
   localparam int          MAX_ERRORS       = 40;
 
@@ -74,6 +89,14 @@
   localparam int          RECORD_SYMBOLS   = 7;
   localparam int          RECORD_DATA      = 8;
 
+  // Timeout restart words
+  localparam int          RESTARTS_WHOLE   = 0;
+  localparam int          SPLICE_LENGTH    = 1;
+  localparam int          RESTARTS_PACKET  = 2;
+  localparam int          RESTARTS_SPLICED = 3;
+  localparam int          RESTART_LINE     = 4;
+  localparam int          RESTART_WORDS    = 5;
+
   // CFO tolerance, 1% of a turn
   localparam int          CFO_TOLERANCE    = 655;
 
@@ -90,6 +113,18 @@
   localparam int          STALL_SAFE       = 800;
   localparam int          STALL_LONG       = 1100;
 
+  // Lines sent between a write that cuts the flip search and the timeout group
+  localparam int          RESTART_LEAD     = 100;
+
+  // FIFO reset against the timeout restart. clk_adc and the two-cycle acquire cadence of clk_fast line
+  // up every 284 ns (125 clk_adc periods). A splice played from there after a FIFO reset restarts for
+  // its timeout in the same core cycle each time, the cycle that ends with the clk_fast rising edge
+  // 26.8 ns after the timeout group is sent. adc_rst_n reaches the sequencer two rising edges after its
+  // assertion, so an assertion MEET_OFFSET_NS after the group meets that cycle.
+  localparam real         CADENCE_ALIGN_NS = 284.0;
+  localparam real         MEET_OFFSET_NS   = 24.586;
+  localparam int          MEET_TRIES       = 4;
+
   // Core clock stop at a rate switch in clk_fast periods
   localparam real         SWITCH_STOP      = 2.0;
 
@@ -189,6 +224,16 @@
     $display("[%0.3f ns] %s", $realtime, message);
   endfunction
 
+  // Cases beside the bench's own folder. The runs start from the project's root, and a patched copy
+  // of the bench must read the cases patched with it.
+  function automatic string bench_cases();
+    string file;
+    file = `__FILE__;
+    for (int i = file.len() - 1; i >= 0; i--)
+      if (file[i] == "/") return {file.substr(0, i), "../tests/cases"};
+    return "tests/cases";
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Case storage
   // ---------------------------------------------------------------------------
@@ -197,6 +242,7 @@
   int          line_count   [SLOTS];
   int          packet_count [SLOTS];
   int          packet_word  [SLOTS*PACKETS];
+  logic [31:0] restart_word [SLOTS*RESTART_WORDS];
 
   function automatic logic [31:0] record(int slot, int packet, int offset);
     return expected[slot*WORDS + packet_word[slot*PACKETS + packet] + offset];
@@ -206,6 +252,10 @@
     return int'(record(slot, packet, offset));
   endfunction
 
+  function automatic int restarts(int slot, int word);
+    return int'(restart_word[slot*RESTART_WORDS + word]);
+  endfunction
+
   // Register settings of the cases
   int          case_thresh = THRESH_RESET;
   int          case_agc    = AGC_GROUPS;
@@ -287,7 +337,27 @@
       word += RECORD_DATA + symbols;
     end
 
+    // Timeout restarts
+    path   = {case_dir, "/", name, ".falsedet.hex"};
+    handle = $fopen(path, "r");
+    if (handle == 0) begin
+      fail($sformatf("cannot open %s", path));
+      conclude();
+    end
+    $fclose(handle);
+    for (int i = 0; i < RESTART_WORDS; i++) restart_word[slot*RESTART_WORDS + i] = 32'hFFFF_FFFF;
+    $readmemh(path, restart_word, slot*RESTART_WORDS, slot*RESTART_WORDS + RESTART_WORDS - 1);
+    for (int i = 0; i < RESTART_WORDS; i++) begin
+      if (restart_word[slot*RESTART_WORDS + i] > 32'hFFFF) begin
+        fail($sformatf("%s: word %0d is 0x%08h", path, i, restart_word[slot*RESTART_WORDS + i]));
+        conclude();
+      end
+    end
+
     note($sformatf("case %s: %0d lines, %0d packets", name, line_count[slot], packet_count[slot]));
+    note($sformatf("  timeout restarts: %0d played whole, %0d with %0d STF repetitions spliced ahead",
+                   restarts(slot, RESTARTS_WHOLE), restarts(slot, RESTARTS_SPLICED),
+                   restarts(slot, SPLICE_LENGTH)));
     for (int p = 0; p < packet_count[slot]; p++) begin
       timing = record(slot, p, RECORD_TIMING);
       cfo    = record(slot, p, RECORD_CFO);
@@ -980,6 +1050,26 @@
     apb_check(ADDR_ENDRPT, last_status);
   endtask
 
+  // FALSEDET preset and count
+  logic [15:0] falsedet_preset = '0;
+
+  task automatic preset_falsedet(logic [15:0] value);
+    falsedet_preset = value;
+    apb_write(ADDR_FALSEDET, {16'h0, value});
+  endtask
+
+  task automatic check_falsedet(int count);
+    logic [31:0] data;
+    int          sum;
+    sum = int'(falsedet_preset) + count;
+    if (sum > 32'hFFFF) sum = 32'hFFFF;
+    apb_read(ADDR_FALSEDET, data);
+    note($sformatf("FALSEDET 0x%04h, preset 0x%04h and %0d timeout restarts", data, falsedet_preset, count));
+    if (data !== sum)
+      fail($sformatf("FALSEDET reads 0x%08h, expected 0x%08h (preset 0x%04h, %0d timeout restarts)",
+                     data, sum, falsedet_preset, count));
+  endtask
+
   task automatic conclude();
     #10;
     if (errors == 0) $display("BENCH PASS");
@@ -993,6 +1083,50 @@
     plan_all_packets(segment, cause, lag);
   endtask
 
+  // STF repetitions of packet 0 spliced ahead of it, then the case from packet 0 to line last.
+  // Returns the segment that holds packet 0.
+  function automatic int play_splice(int slot, int last);
+    int first;
+    int segment;
+    first   = record_int(slot, 0, RECORD_FIRST);
+    segment = queue_segment(slot, 0, first + STF_SPLICE*32 - 1, 1'b0);
+    segment = queue_segment(slot, first, last, 1'b0);
+    return segment;
+  endfunction
+
+  // The spliced segments follow each other, so a played line is sent at the first one's start plus
+  // its position. Waits until lead lines before the first timeout group.
+  task automatic wait_restart_lead(int slot, int segment, int lead);
+    realtime at;
+    wait (segment_started[segment - 1]);
+    at = line_time(segment - 1, restarts(slot, RESTART_LINE) - lead);
+    if (at > $realtime) #(at - $realtime);
+  endtask
+
+  function automatic realtime restart_group_time(int slot, int segment);
+    return line_time(segment - 1, restarts(slot, RESTART_LINE));
+  endfunction
+
+  // The splice played from the next aligned clk_adc edge, with adc_rst_n asserted offset ns after the
+  // timeout group is sent and the stream cut there
+  task automatic fifo_reset_try(int slot, int last, realtime offset);
+    int      segment;
+    realtime at;
+    at = CADENCE_ALIGN_NS * ($floor(($realtime + adc_period_ns) / CADENCE_ALIGN_NS) + 1.0);
+    #(at - adc_period_ns / 2.0 - $realtime);
+    segment = play_splice(slot, last);
+    set_deadline();
+    wait (segment_started[segment - 1]);
+    at = restart_group_time(slot, segment) + offset;
+    #(at - $realtime);
+    adc_rst_n   = 1'b0;
+    cut_request = 1'b1;
+    note($sformatf("adc_rst_n asserted %0.3f ns after the timeout group was sent", offset));
+    repeat (20) @(negedge clk_adc);
+    adc_rst_n = 1'b1;
+    #(500.0);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Runs
   // ---------------------------------------------------------------------------
@@ -1000,6 +1134,7 @@
     logic [31:0] data;
     load_case(0, "workload");
     program_core(0);
+    preset_falsedet(16'h7FFF);
     play_case(0, CAUSE_LIMIT, 1'b0);
     apb_write(ADDR_SYMLIMIT, plan_symbols(0));
     set_deadline();
@@ -1013,6 +1148,7 @@
     $display("FIGURE track_cycles_per_kgroup %0d", worst_track);
     $display("FIGURE fifo_overflows %0d", data[15:0]);
     check_counters(sync_reports, 1'b0);
+    check_falsedet(restarts(0, RESTARTS_WHOLE));
     apb_check(ADDR_STATUS, 32'h0000_0001);
     report_bits();
     note($sformatf("largest cfo error %0d of %0d", worst_cfo_error, CFO_TOLERANCE));
@@ -1080,11 +1216,13 @@
     int          segment;
     load_case(0, "single");
     program_core(record_int(0, 0, RECORD_SYMBOLS));
+    preset_falsedet(16'hFFFF);
     play_case(0, CAUSE_LIMIT, 1'b0);
     set_deadline();
     deadline += line_count[0] * adc_period_ns;
 
     wait_transfers(0, 50);
+    check_falsedet(0);
     apb_write(ADDR_THRESH, THRESH_RESET + 1);
     apb_write(ADDR_TIMING, 32'h0000_0009);
     apb_write(ADDR_LOOP, lower_soft_shift(case_loop));
@@ -1116,6 +1254,8 @@
     apb_check_error(1'b0, ADDR_THRESH, 32'h0);
     apb_check_error(1'b1, ADDR_SYMLIMIT, 32'h5);
     apb_check_error(1'b0, ADDR_PACKETS, 32'h0);
+    apb_check_error(1'b0, ADDR_FALSEDET, 32'h0);
+    apb_check_error(1'b1, ADDR_FALSEDET, 32'h0000_8001);
     apb_check(ADDR_ID, ID_VALUE);
     cut_request = 1'b1;
     #(200.0);
@@ -1194,6 +1334,7 @@
     int          normal_waits;
     load_case(0, "single");
     program_core(record_int(0, 0, RECORD_SYMBOLS));
+    preset_falsedet(16'h8001);
 
     // Wait states of an undisturbed access
     normal_waits = 0;
@@ -1247,6 +1388,7 @@
 
     drain(2000.0);
     check_counters(sync_reports, 1'b0);
+    check_falsedet(restarts(0, RESTARTS_WHOLE));
   endtask
 
   task automatic run_cfo();
@@ -1255,8 +1397,12 @@
     load_case(0, "cfo");
     program_core(0);
     apb_write(ADDR_LOOP, lower_soft_shift(case_loop));
+    preset_falsedet(16'h0FFF);
     scaled_soft  = 1'b1;
     random_ready = 1'b1;
+    if (restarts(0, SPLICE_LENGTH) != STF_SPLICE)
+      fail($sformatf("model restarts counted with %0d STF repetitions spliced, the run splices %0d",
+                     restarts(0, SPLICE_LENGTH), STF_SPLICE));
 
     // The first packet has no carrier offset, so whole STF repetitions can be spliced ahead of
     // it. With 92 repetitions the detector times out before the flip and detects the packet anew.
@@ -1267,6 +1413,7 @@
     set_deadline();
     drain(2000.0);
     check_counters(sync_reports, 1'b0);
+    check_falsedet(restarts(0, RESTARTS_SPLICED));
     note($sformatf("largest cfo error %0d of %0d", worst_cfo_error, CFO_TOLERANCE));
   endtask
 
@@ -1277,6 +1424,7 @@
     // Timing window clamps, which leave the finger on the strongest path of these channels
     case_timing = 0;
     program_core(0);
+    preset_falsedet(16'h3FFF);
     play_case(0, CAUSE_END, 1'b1);
     play_case(1, CAUSE_END, 1'b0);
     set_deadline();
@@ -1284,6 +1432,7 @@
     apb_write(ADDR_TIMING, 32'h1F);
     drain(2000.0);
     check_counters(sync_reports, 1'b0);
+    check_falsedet(restarts(0, RESTARTS_WHOLE) + restarts(1, RESTARTS_WHOLE));
   endtask
 
   task automatic run_stall();
@@ -1408,6 +1557,7 @@
     logic [31:0] pattern;
     int          first;
     int          segment;
+    int          last;
     load_case(0, "single");
 
     // Reset values and identity
@@ -1428,11 +1578,25 @@
         end
       end
     end
+
+    // FALSEDET loads, walking one and walking zero
+    for (int k = 0; k < FALSEDET_LOADS; k++) begin
+      apb_write(ADDR_FALSEDET, FALSEDET_LOAD[k]);
+      apb_check(ADDR_FALSEDET, FALSEDET_LOAD[k] & 32'h0000_FFFF);
+    end
+    for (int i = 0; i < 16; i++) begin
+      apb_write(ADDR_FALSEDET, 32'h1 << i);
+      apb_check(ADDR_FALSEDET, 32'h1 << i);
+      apb_write(ADDR_FALSEDET, ~(32'h1 << i));
+      apb_check(ADDR_FALSEDET, ~(32'h1 << i) & 32'h0000_FFFF);
+    end
+
     apb_write(ADDR_THRESH, 32'h0000_1234);
     apb_write(ADDR_AGC, 32'h0000_0155);
     apb_write(ADDR_TIMING, 32'h0000_000B);
     apb_write(ADDR_SYMLIMIT, 32'h0000_4321);
     apb_write(ADDR_LOOP, 32'h0000_0A03);
+    apb_write(ADDR_FALSEDET, 32'h0000_C3C3);
 
     // Read-only registers ignore writes
     for (int r = 0; r < REGISTERS; r++) begin
@@ -1444,7 +1608,7 @@
     end
 
     // Unmapped addresses
-    apb_check_error(1'b0, 12'h030, 32'h0);
+    apb_check_error(1'b0, 12'h034, 32'h0);
     apb_check_error(1'b0, 12'h0FC, 32'h0);
     apb_check_error(1'b0, 12'h400, 32'h0);
     apb_check_error(1'b0, 12'hFFC, 32'h0);
@@ -1457,6 +1621,7 @@
     apb_check(ADDR_TIMING, 32'h0000_000B);
     apb_check(ADDR_SYMLIMIT, 32'h0000_4321);
     apb_check(ADDR_LOOP, 32'h0000_0A03);
+    apb_check(ADDR_FALSEDET, 32'h0000_C3C3);
     apb_check(ADDR_CTRL, 32'h0);
     apb_check(ADDR_ID, ID_VALUE);
 
@@ -1470,7 +1635,8 @@
     apb_check_error(1'b0, ADDR_THRESH, 32'h0);
     apb_check_error(1'b0, ADDR_CTRL, 32'h0);
     apb_check_error(1'b0, ADDR_OVF, 32'h0);
-    apb_check_error(1'b0, 12'h030, 32'h0);
+    apb_check_error(1'b0, ADDR_FALSEDET, 32'h0);
+    apb_check_error(1'b1, ADDR_FALSEDET, 32'h0000_FFFF);
     apb_check(ADDR_ID, ID_VALUE);
     @(negedge pclk);
     rst_n = 1'b1;
@@ -1558,16 +1724,81 @@
       fail($sformatf("ENABLE inside the STF: %0d sync and %0d status reports in all, expected 3 and 4",
                      sync_reports, status_reports));
 
+    // Timeout restarts counted from presets below each carry and at saturation. Each play ends
+    // with packet 0 of the case, found after the restart.
+    load_case(1, "cfo");
+    if (restarts(1, SPLICE_LENGTH) != STF_SPLICE || restarts(1, RESTART_LINE) < RESTART_LEAD)
+      fail($sformatf("cfo case: restarts counted with %0d STF repetitions spliced, first at line %0d",
+                     restarts(1, SPLICE_LENGTH), restarts(1, RESTART_LINE)));
+    last = record_int(1, 0, RECORD_LAST);
+    for (int k = 0; k < COUNT_PRESETS; k++) begin
+      preset_falsedet(COUNT_PRESET[k]);
+      segment = play_splice(1, last);
+      plan_packet_of(1, 0, segment, CAUSE_END, 1'b0);
+      set_deadline();
+      drain(500.0);
+      check_falsedet(restarts(1, RESTARTS_PACKET));
+    end
+
+    // ENABLE low in the flip search, completed before the timeout group is sent
+    preset_falsedet(16'h00FF);
+    segment = play_splice(1, last);
+    set_deadline();
+    wait_restart_lead(1, segment, RESTART_LEAD);
+    apb_write(ADDR_CTRL, 32'h0);
+    note($sformatf("ENABLE low %0.1f ns before the timeout group was sent",
+                   restart_group_time(1, segment) - $realtime));
+    if ($realtime >= restart_group_time(1, segment))
+      fail("ENABLE low completed after the timeout group was sent");
+    cut_request = 1'b1;
+    #(500.0);
+    apb_check(ADDR_STATUS, 32'h0);
+    check_falsedet(0);
+    apb_write(ADDR_CTRL, 32'h1);
+
+    // FIFO reset in the flip search, before the timeout group is sent
+    preset_falsedet(16'h7FFF);
+    segment = play_splice(1, last);
+    set_deadline();
+    wait_restart_lead(1, segment, RESTART_LEAD);
+    #(0.41);
+    adc_rst_n   = 1'b0;
+    cut_request = 1'b1;
+    repeat (20) @(negedge clk_adc);
+    #(0.2);
+    adc_rst_n = 1'b1;
+    #(500.0);
+    apb_check(ADDR_STATUS, 32'h1);
+    check_falsedet(0);
+    apb_check(ADDR_OVF, 32'h0);
+
+    // FIFO reset in the cycles up to the timeout restart's own, not counted. One cycle later the
+    // restart is counted, which shows that the last try of the window met it.
+    preset_falsedet(16'h0FFF);
+    for (int k = MEET_TRIES - 1; k >= 0; k--) begin
+      fifo_reset_try(1, last, MEET_OFFSET_NS - k * period_ns);
+      check_falsedet(0);
+    end
+    fifo_reset_try(1, last, MEET_OFFSET_NS + period_ns);
+    check_falsedet(1);
+    apb_check(ADDR_STATUS, 32'h1);
+    apb_check(ADDR_OVF, 32'h0);
+    if (sync_reports != 3 + COUNT_PRESETS || status_reports != 4 + COUNT_PRESETS)
+      fail($sformatf("timeout restarts: %0d sync and %0d status reports in all, expected %0d and %0d",
+                     sync_reports, status_reports, 3 + COUNT_PRESETS, 4 + COUNT_PRESETS));
+
     test_mode();
   endtask
 
   task automatic run_adc495();
     load_case(0, "single");
     program_core(record_int(0, 0, RECORD_SYMBOLS));
+    preset_falsedet(16'h03FF);
     play_case(0, CAUSE_LIMIT, 1'b0);
     set_deadline();
     drain(2000.0);
     check_counters(sync_reports, 1'b0);
+    check_falsedet(restarts(0, RESTARTS_WHOLE));
   endtask
 
   task automatic run_exact();
@@ -1575,24 +1806,28 @@
     exact_soft   = 1'b1;
     random_ready = 1'b1;
     program_core(0);
+    preset_falsedet(16'h00FF);
     play_case(0, CAUSE_LIMIT, 1'b1);
     apb_write(ADDR_SYMLIMIT, plan_symbols(0));
     set_deadline();
     fork follow_limits(); follow_reports(); join_none
     drain(2000.0);
     check_counters(sync_reports, 1'b0);
+    check_falsedet(restarts(0, RESTARTS_WHOLE));
     report_bits();
   endtask
 
   task automatic run_precursor();
     load_case(0, "precursor");
     program_core(0);
+    preset_falsedet(16'h07FF);
     play_case(0, CAUSE_LIMIT, 1'b1);
     apb_write(ADDR_SYMLIMIT, plan_symbols(0));
     set_deadline();
     fork follow_limits(); follow_reports(); join_none
     drain(2000.0);
     check_counters(sync_reports, 1'b0);
+    check_falsedet(restarts(0, RESTARTS_WHOLE));
     report_bits();
   endtask
 
@@ -1600,11 +1835,13 @@
   // Clocks, watchdog and run selection
   // ---------------------------------------------------------------------------
   initial begin
+    case_dir = bench_cases();
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("cases=%s", case_dir));
     if (test_name == "adc495") adc_period_ns = 2.020;
-    note($sformatf("test %s, clk_fast %0.3f ns, clk_adc %0.3f ns", test_name, period_ns, adc_period_ns));
+    note($sformatf("test %s, clk_fast %0.3f ns, clk_adc %0.3f ns, cases in %s",
+                   test_name, period_ns, adc_period_ns, case_dir));
 
     fork
       forever #(period_ns / 2.0) clk_fast = ~clk_fast;
diff -ruN a/tests/cases/back_to_back.falsedet.hex b/tests/cases/back_to_back.falsedet.hex
--- a/tests/cases/back_to_back.falsedet.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/back_to_back.falsedet.hex	2026-12-24 02:41:50.203715643 +0000
@@ -0,0 +1,13 @@
+// generated by model/make_cases.py
+// case back_to_back, timeout restarts counted by FALSEDET
+// played whole: 0 restart(s)
+// word 0: restarts, played whole
+// word 1: STF repetitions spliced ahead of packet 0
+// word 2: restarts with the splice, to packet 0's last line
+// word 3: restarts with the splice, to the end
+// word 4: played line of the first restart with the splice (0: none)
+00000000
+00000000
+00000000
+00000000
+00000000
diff -ruN a/tests/cases/cfo.falsedet.hex b/tests/cases/cfo.falsedet.hex
--- a/tests/cases/cfo.falsedet.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/cfo.falsedet.hex	2026-12-24 02:41:50.203813476 +0000
@@ -0,0 +1,15 @@
+// generated by model/make_cases.py
+// case cfo, timeout restarts counted by FALSEDET
+// played whole: 0 restart(s)
+// 44 STF repetitions of packet 0 spliced ahead of it: 1 restart(s)
+// restart at played line 3087, first pass at played group 1295
+// word 0: restarts, played whole
+// word 1: STF repetitions spliced ahead of packet 0
+// word 2: restarts with the splice, to packet 0's last line
+// word 3: restarts with the splice, to the end
+// word 4: played line of the first restart with the splice (0: none)
+00000000
+0000002c
+00000001
+00000001
+00000c0f
diff -ruN a/tests/cases/exact.falsedet.hex b/tests/cases/exact.falsedet.hex
--- a/tests/cases/exact.falsedet.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/exact.falsedet.hex	2026-12-24 02:41:50.203930425 +0000
@@ -0,0 +1,13 @@
+// generated by model/make_cases.py
+// case exact, timeout restarts counted by FALSEDET
+// played whole: 0 restart(s)
+// word 0: restarts, played whole
+// word 1: STF repetitions spliced ahead of packet 0
+// word 2: restarts with the splice, to packet 0's last line
+// word 3: restarts with the splice, to the end
+// word 4: played line of the first restart with the splice (0: none)
+00000000
+00000000
+00000000
+00000000
+00000000
diff -ruN a/tests/cases/precursor.falsedet.hex b/tests/cases/precursor.falsedet.hex
--- a/tests/cases/precursor.falsedet.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/precursor.falsedet.hex	2026-12-24 02:41:50.204041493 +0000
@@ -0,0 +1,13 @@
+// generated by model/make_cases.py
+// case precursor, timeout restarts counted by FALSEDET
+// played whole: 0 restart(s)
+// word 0: restarts, played whole
+// word 1: STF repetitions spliced ahead of packet 0
+// word 2: restarts with the splice, to packet 0's last line
+// word 3: restarts with the splice, to the end
+// word 4: played line of the first restart with the splice (0: none)
+00000000
+00000000
+00000000
+00000000
+00000000
diff -ruN a/tests/cases/single.falsedet.hex b/tests/cases/single.falsedet.hex
--- a/tests/cases/single.falsedet.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/single.falsedet.hex	2026-12-24 02:41:50.204147872 +0000
@@ -0,0 +1,13 @@
+// generated by model/make_cases.py
+// case single, timeout restarts counted by FALSEDET
+// played whole: 0 restart(s)
+// word 0: restarts, played whole
+// word 1: STF repetitions spliced ahead of packet 0
+// word 2: restarts with the splice, to packet 0's last line
+// word 3: restarts with the splice, to the end
+// word 4: played line of the first restart with the splice (0: none)
+00000000
+00000000
+00000000
+00000000
+00000000
diff -ruN a/tests/cases/workload.falsedet.hex b/tests/cases/workload.falsedet.hex
--- a/tests/cases/workload.falsedet.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/workload.falsedet.hex	2026-12-24 02:41:50.204292923 +0000
@@ -0,0 +1,13 @@
+// generated by model/make_cases.py
+// case workload, timeout restarts counted by FALSEDET
+// played whole: 0 restart(s)
+// word 0: restarts, played whole
+// word 1: STF repetitions spliced ahead of packet 0
+// word 2: restarts with the splice, to packet 0's last line
+// word 3: restarts with the splice, to the end
+// word 4: played line of the first restart with the splice (0: none)
+00000000
+00000000
+00000000
+00000000
+00000000
