// -----------------------------------------------------------------------------
// icefall_sync_tb.sv : port-level bench of the preamble synchronizer
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module icefall_sync_tb;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_THRESH      = 12'h00C;
  localparam logic [11:0] ADDR_AGC         = 12'h010;
  localparam logic [11:0] ADDR_TIMING      = 12'h014;
  localparam logic [11:0] ADDR_SYMLIMIT    = 12'h018;
  localparam logic [11:0] ADDR_LOOP        = 12'h01C;
  localparam logic [11:0] ADDR_SYNCRPT     = 12'h020;
  localparam logic [11:0] ADDR_ENDRPT      = 12'h024;
  localparam logic [11:0] ADDR_OVF         = 12'h028;
  localparam logic [11:0] ADDR_PACKETS     = 12'h02C;
  localparam logic [11:0] ADDR_FALSEDET    = 12'h030;

  localparam int          REGISTERS        = 13;

  localparam logic [11:0] REGISTER_ADDRESS [REGISTERS] = '{
    ADDR_ID,      ADDR_CTRL,    ADDR_STATUS,   ADDR_THRESH,
    ADDR_AGC,     ADDR_TIMING,  ADDR_SYMLIMIT, ADDR_LOOP,
    ADDR_SYNCRPT, ADDR_ENDRPT,  ADDR_OVF,      ADDR_PACKETS,
    ADDR_FALSEDET
  };

  localparam logic [31:0] REGISTER_RESET   [REGISTERS] = '{
    32'h1CEF_0002, 32'h0000_0000, 32'h0000_0000, 32'h0000_0008,
    32'h0000_0000, 32'h0000_0008, 32'h0000_0000, 32'h0000_0D06,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000
  };

  // Bits that read back as written; zero for read-only and self-clearing registers
  localparam logic [31:0] REGISTER_MASK    [REGISTERS] = '{
    32'h0000_0000, 32'h0000_0001, 32'h0000_0000, 32'h0000_FFFF,
    32'h0000_03FF, 32'h0000_001F, 32'h0000_FFFF, 32'h0000_0F0F,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_FFFF
  };

  localparam logic [31:0] ID_VALUE         = 32'h1CEF_0002;
  localparam logic [31:0] THRESH_RESET     = 32'h0000_0008;
  localparam int          AGC_GROUPS       = 128;

  // FALSEDET loads, and presets ahead of a counted timeout restart
  localparam int          FALSEDET_LOADS   = 10;
  localparam logic [31:0] FALSEDET_LOAD    [FALSEDET_LOADS] = '{
    32'h0000_FFFF, 32'h0000_00FF, 32'h0000_0100, 32'h0000_7FFF, 32'h0000_8000,
    32'h0000_FFFE, 32'hFFFF_0001, 32'h0000_AAAA, 32'h0000_5555, 32'h0000_0000
  };
  localparam int          COUNT_PRESETS    = 5;
  localparam logic [15:0] COUNT_PRESET     [COUNT_PRESETS] = '{
    16'h0000, 16'h00FF, 16'h7FFF, 16'hFFFE, 16'hFFFF
  };

  localparam logic [4:0]  CAUSE_END        = 5'b10000;
  localparam logic [4:0]  CAUSE_ABORT      = 5'b01000;
  localparam logic [4:0]  CAUSE_LIMIT      = 5'b00100;
  localparam logic [4:0]  CAUSE_OVERRUN    = 5'b00010;
  localparam logic [4:0]  CAUSE_FIFO       = 5'b00001;

  // ---------------------------------------------------------------------------
  // Case files and bench limits
  // ---------------------------------------------------------------------------
  localparam int          SLOTS            = 2;
  localparam int          LINES            = 1 << 16;
  localparam int          WORDS            = 1 << 15;
  localparam int          PACKETS          = 16;
  localparam int          SEGMENTS         = 48;
  localparam int          PLANS            = 32;
  localparam int          MAX_ERRORS       = 40;

  // Packet record words
  localparam int          RECORD_FIRST     = 0;
  localparam int          RECORD_LAST      = 1;
  localparam int          RECORD_TIMING    = 2;
  localparam int          RECORD_CFO       = 3;
  localparam int          RECORD_IDEAL     = 4;
  localparam int          RECORD_LAG       = 5;
  localparam int          RECORD_SYNC      = 6;
  localparam int          RECORD_SYMBOLS   = 7;
  localparam int          RECORD_DATA      = 8;

  // Timeout restart words
  localparam int          RESTARTS_WHOLE   = 0;
  localparam int          SPLICE_LENGTH    = 1;
  localparam int          RESTARTS_PACKET  = 2;
  localparam int          RESTARTS_SPLICED = 3;
  localparam int          RESTART_LINE     = 4;
  localparam int          RESTART_WORDS    = 5;

  // CFO tolerance, 1% of a turn
  localparam int          CFO_TOLERANCE    = 655;

  // Sync report window in groups
  localparam int          SYNC_EARLIEST    = 1536;
  localparam int          SYNC_LATEST      = 1888;
  localparam real         SYNC_SLACK_NS    = 1500.0;

  // Boundary window
  localparam int          FLIP_GROUP       = 1568;
  localparam real         FLIP_SLACK_NS    = 400.0;

  localparam int          STF_SPLICE       = 44;
  localparam int          STALL_SAFE       = 800;
  localparam int          STALL_LONG       = 1100;

  // sym_end cases
  localparam real         QUEUE_NS         = 400.0;
  localparam int          END_LIMIT        = 12;

  // Lines sent between a write that cuts the flip search and the timeout group
  localparam int          RESTART_LEAD     = 100;

  // FIFO reset against the timeout restart. clk_adc and the two-cycle acquire cadence of clk_fast line
  // up every 284 ns (125 clk_adc periods). A splice played from there after a FIFO reset restarts for
  // its timeout in the same core cycle each time, the cycle that ends with the clk_fast rising edge
  // 26.8 ns after the timeout group is sent. adc_rst_n reaches the sequencer two rising edges after its
  // assertion, so an assertion MEET_OFFSET_NS after the group meets that cycle.
  localparam real         CADENCE_ALIGN_NS = 284.0;
  localparam real         MEET_OFFSET_NS   = 24.586;
  localparam int          MEET_TRIES       = 4;

  // Core clock stop at a rate switch in clk_fast periods
  localparam real         SWITCH_STOP      = 2.0;

  // rst_n in TRACK, offset from a sym_clk rising edge
  localparam int          RESET_TRIES      = 4;
  localparam real         RESET_OFFSET_NS [RESET_TRIES] = '{0.3, 1.3, 0.8, 1.8};
  localparam real         RESET_HOLD_NS    = 40.0;
  localparam int          RESET_INTERVALS  = 1000;

  // presetn against a held write of CTRL with ABORT, falling 1 ns after each pclk edge from 25 ns
  // before the write's setup phase to 35 ns after it. Each packet is played from HOLD_LEAD noise
  // lines ahead of its STF.
  localparam int          HOLD_POINTS      = 13;
  localparam real         HOLD_FIRST_NS    = -24.0;
  localparam int          HOLD_LEAD        = 256;
  localparam logic [31:0] CTRL_ABORT       = 32'h0000_0003;

  // Test mode
  localparam int          SCAN_CYCLES      = 8;
  localparam int          SCAN_PAUSE       = 5;

  // ENABLE raised this many groups into an STF
  localparam int          ENABLE_LATE      = 256;
  localparam logic [31:0] AGC_WIDEST       = 32'h0000_03FF;

  // ENABLE cycles with the ADC streaming
  localparam int          IDLE_SHORTEST_NS = 150;
  localparam int          IDLE_SPAN_NS     = 211;
  localparam int          QUIET_PLAYS      = 4;
  localparam real         CYCLE_MARGIN_NS  = 600.0;
  localparam real         APB_WRITE_NS     = 50.0;
  localparam logic [31:0] THRESH_UNREACHED = 32'h0000_FFFF;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic        clk_fast  = 1'b0;
  logic        rst_n     = 1'b0;
  logic        clk_adc   = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic [63:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic        pclk      = 1'b0;
  logic        presetn   = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel      = 1'b0;
  logic        penable   = 1'b0;
  logic        pwrite    = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        sym_clk;
  logic [7:0]  sym_data;
  logic        sym_valid;
  logic        sym_ready = 1'b1;
  logic        sym_end   = 1'b0;
  logic [31:0] rpt_data;
  logic        rpt_valid;
  logic        scan_clk  = 1'b0;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in  = '0;
  logic [7:0]  scan_out;

  icefall_sync dut (
    .clk_fast  (clk_fast),
    .rst_n     (rst_n),
    .clk_adc   (clk_adc),
    .adc_rst_n (adc_rst_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .sym_clk   (sym_clk),
    .sym_data  (sym_data),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_end   (sym_end),
    .rpt_data  (rpt_data),
    .rpt_valid (rpt_valid),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  string       test_name      = "workload";
  string       case_dir       = "tests/cases";
  real         period_ns      = 1.0;
  real         adc_period_ns  = 2.272;
  real         pclk_period_ns = 10.0;
  real         scan_period_ns = 10.0;
  bit          scan_run       = 1'b0;
  realtime     deadline       = 200000.0;
  int          errors         = 0;
  bit          exact_soft     = 1'b0;
  bit          scaled_soft    = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL: %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Cases beside the bench's own folder. The runs start from the project's root, and a patched copy
  // of the bench must read the cases patched with it.
  function automatic string bench_cases();
    string file;
    file = `__FILE__;
    for (int i = file.len() - 1; i >= 0; i--)
      if (file[i] == "/") return {file.substr(0, i), "../tests/cases"};
    return "tests/cases";
  endfunction

  // ---------------------------------------------------------------------------
  // Case storage
  // ---------------------------------------------------------------------------
  logic [67:0] samples      [SLOTS*LINES];
  logic [31:0] expected     [SLOTS*WORDS];
  int          line_count   [SLOTS];
  int          packet_count [SLOTS];
  int          packet_word  [SLOTS*PACKETS];
  logic [31:0] restart_word [SLOTS*RESTART_WORDS];

  function automatic logic [31:0] record(int slot, int packet, int offset);
    return expected[slot*WORDS + packet_word[slot*PACKETS + packet] + offset];
  endfunction

  function automatic int record_int(int slot, int packet, int offset);
    return int'(record(slot, packet, offset));
  endfunction

  function automatic int restarts(int slot, int word);
    return int'(restart_word[slot*RESTART_WORDS + word]);
  endfunction

  // Register settings of the cases
  int          case_thresh = THRESH_RESET;
  int          case_agc    = AGC_GROUPS;
  int          case_timing = 8;
  int          case_loop   = 32'h0D06;

  task automatic read_settings(int handle);
    string text;
    int    thresh;
    int    agc;
    int    timing;
    int    loop_value;
    while (!$feof(handle)) begin
      if ($fgets(text, handle) == 0) break;
      if (text.len() < 2 || text.substr(0, 1) != "//") break;
      if ($sscanf(text, "// registers THRESH 0x%h, AGC 0x%h, TIMING %d, LOOP 0x%h",
                  thresh, agc, timing, loop_value) == 4) begin
        case_thresh = thresh;
        case_agc    = agc;
        case_timing = timing;
        case_loop   = loop_value;
      end
    end
  endtask

  task automatic load_case(int slot, string name);
    string path;
    int    handle;
    int    word;
    int    symbols;
    logic [31:0] timing;
    logic [31:0] cfo;
    logic [31:0] ideal;

    for (int i = 0; i < LINES; i++) samples[slot*LINES + i] = {4'hF, 64'h0};
    for (int i = 0; i < WORDS; i++) expected[slot*WORDS + i] = 32'h0;

    // Samples
    path   = {case_dir, "/", name, ".adc.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      conclude();
    end
    read_settings(handle);
    $fclose(handle);
    $readmemh(path, samples, slot*LINES);
    line_count[slot] = LINES;
    for (int i = 0; i < LINES; i++) begin
      if (samples[slot*LINES + i][67:65] != 3'b000) begin
        line_count[slot] = i;
        break;
      end
    end
    if (line_count[slot] == LINES) fail($sformatf("%s holds more than %0d lines", path, LINES));

    // Expected values
    path   = {case_dir, "/", name, ".exp.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      conclude();
    end
    $fclose(handle);
    $readmemh(path, expected, slot*WORDS);
    packet_count[slot] = int'(expected[slot*WORDS]);
    if (packet_count[slot] < 1 || packet_count[slot] > PACKETS) begin
      fail($sformatf("%s: packet count %0d out of range", path, packet_count[slot]));
      conclude();
    end
    word = 1;
    for (int p = 0; p < packet_count[slot]; p++) begin
      packet_word[slot*PACKETS + p] = word;
      symbols = int'(expected[slot*WORDS + word + RECORD_SYMBOLS]);
      if (symbols < 1 || word + RECORD_DATA + symbols > WORDS) begin
        fail($sformatf("%s: packet %0d has a bad symbol count %0d", path, p, symbols));
        conclude();
      end
      word += RECORD_DATA + symbols;
    end

    // Timeout restarts
    path   = {case_dir, "/", name, ".falsedet.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      conclude();
    end
    $fclose(handle);
    for (int i = 0; i < RESTART_WORDS; i++) restart_word[slot*RESTART_WORDS + i] = 32'hFFFF_FFFF;
    $readmemh(path, restart_word, slot*RESTART_WORDS, slot*RESTART_WORDS + RESTART_WORDS - 1);
    for (int i = 0; i < RESTART_WORDS; i++) begin
      if (restart_word[slot*RESTART_WORDS + i] > 32'hFFFF) begin
        fail($sformatf("%s: word %0d is 0x%08h", path, i, restart_word[slot*RESTART_WORDS + i]));
        conclude();
      end
    end

    note($sformatf("case %s: %0d lines, %0d packets", name, line_count[slot], packet_count[slot]));
    note($sformatf("  timeout restarts: %0d played whole, %0d with %0d STF repetitions spliced ahead",
                   restarts(slot, RESTARTS_WHOLE), restarts(slot, RESTARTS_SPLICED),
                   restarts(slot, SPLICE_LENGTH)));
    for (int p = 0; p < packet_count[slot]; p++) begin
      timing = record(slot, p, RECORD_TIMING);
      cfo    = record(slot, p, RECORD_CFO);
      ideal  = record(slot, p, RECORD_IDEAL);
      note($sformatf("  packet %0d: groups %0d to %0d, timing %0d, cfo %0d (ideal %0d), %0d symbols",
                     p, record_int(slot, p, RECORD_FIRST), record_int(slot, p, RECORD_LAST),
                     $signed(timing[7:0]), cfo[15:0], ideal[15:0], record_int(slot, p, RECORD_SYMBOLS)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // ADC stream
  // ---------------------------------------------------------------------------
  int          segment_slot    [SEGMENTS];
  int          segment_from    [SEGMENTS];
  int          segment_to      [SEGMENTS];
  bit          segment_release [SEGMENTS];
  bit          segment_started [SEGMENTS];
  realtime     segment_start   [SEGMENTS];

  int          segments_queued = 0;
  int          segment_next    = 0;
  int          segments_done   = 0;
  int          segment_current = 0;
  int          segment_line    = 0;
  bit          segment_active  = 1'b0;
  bit          cut_request     = 1'b0;

  initial begin
    for (int s = 0; s < SEGMENTS; s++) begin
      segment_slot[s]    = 0;
      segment_from[s]    = 0;
      segment_to[s]      = 0;
      segment_release[s] = 1'b0;
      segment_started[s] = 1'b0;
      segment_start[s]   = 0.0;
    end
  end

  function automatic int queue_segment(int slot, int from, int to, bit release_adc);
    int s;
    s = segments_queued;
    if (s >= SEGMENTS) begin
      fail("too many stream segments");
      return 0;
    end
    segment_slot[s]    = slot;
    segment_from[s]    = from;
    segment_to[s]      = (to < line_count[slot]) ? to : line_count[slot] - 1;
    segment_release[s] = release_adc;
    segments_queued    = s + 1;
    return s;
  endfunction

  function automatic realtime line_time(int segment, int line);
    return segment_start[segment] + (line - segment_from[segment]) * adc_period_ns;
  endfunction

  // Lines are driven on the falling edge so that every rising edge takes one line
  always @(negedge clk_adc) begin
    if (cut_request && segment_active) begin
      segment_active = 1'b0;
      segments_done++;
    end
    cut_request = 1'b0;

    if (!segment_active && segment_next < segments_queued) begin
      segment_current                  = segment_next;
      segment_next                     = segment_next + 1;
      segment_line                     = segment_from[segment_current];
      segment_start[segment_current]   = $realtime;
      segment_started[segment_current] = 1'b1;
      segment_active                   = 1'b1;
      if (segment_release[segment_current]) adc_rst_n = 1'b1;
    end

    if (segment_active) begin
      {adc_valid, adc_data} = samples[segment_slot[segment_current]*LINES + segment_line][64:0];
      segment_line++;
      if (segment_line > segment_to[segment_current]) begin
        segment_active = 1'b0;
        segments_done++;
      end
    end else begin
      adc_valid = 1'b0;
      adc_data  = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet plan
  // ---------------------------------------------------------------------------
  int          plan_slot         [PLANS];
  int          plan_packet       [PLANS];
  int          plan_segment      [PLANS];
  logic [4:0]  plan_cause        [PLANS];
  bit          plan_partial      [PLANS];
  bit          plan_lag          [PLANS];
  bit          plan_no_sync      [PLANS];
  bit          plan_abortable    [PLANS];
  int          plan_first_cycle  [PLANS];
  int          plan_track_cycles [PLANS];

  int          head              = 0;
  int          tail              = 0;

  initial begin
    for (int e = 0; e < PLANS; e++) begin
      plan_slot[e]         = 0;
      plan_packet[e]       = 0;
      plan_segment[e]      = 0;
      plan_cause[e]        = '0;
      plan_partial[e]      = 1'b0;
      plan_lag[e]          = 1'b0;
      plan_no_sync[e]      = 1'b0;
      plan_abortable[e]    = 1'b0;
      plan_first_cycle[e]  = 0;
      plan_track_cycles[e] = 0;
    end
  end

  function automatic void plan_packet_of(int slot, int packet, int segment, logic [4:0] cause, bit lag);
    if (tail >= PLANS) begin
      fail("too many planned packets");
      return;
    end
    plan_slot[tail]      = slot;
    plan_packet[tail]    = packet;
    plan_segment[tail]   = segment;
    plan_cause[tail]     = cause;
    plan_partial[tail]   = 1'b0;
    plan_lag[tail]       = lag;
    plan_no_sync[tail]   = 1'b0;
    plan_abortable[tail] = 1'b0;
    tail++;
  endfunction

  // Packets inside a segment
  function automatic void plan_all_packets(int segment, logic [4:0] cause, bit lag);
    int slot;
    slot = segment_slot[segment];
    for (int p = 0; p < packet_count[slot]; p++)
      if (record_int(slot, p, RECORD_FIRST) >= segment_from[segment] && record_int(slot, p, RECORD_LAST) <= segment_to[segment])
        plan_packet_of(slot, p, segment, cause, lag);
  endfunction

  function automatic int plan_symbols(int e);
    return record_int(plan_slot[e], plan_packet[e], RECORD_SYMBOLS);
  endfunction

  function automatic int plan_first(int e);
    return record_int(plan_slot[e], plan_packet[e], RECORD_FIRST);
  endfunction

  // TIMING register the packet was made with
  function automatic int plan_timing(int e);
    return int'(record(plan_slot[e], plan_packet[e], RECORD_TIMING) >> 8) & 5'h1F;
  endfunction

  // LOOP register the packet was made with
  function automatic int plan_loop(int e);
    return int'(record(plan_slot[e], plan_packet[e], RECORD_TIMING) >> 16) & 12'hFFF;
  endfunction

  // ---------------------------------------------------------------------------
  // Stream and report checker
  // ---------------------------------------------------------------------------
  typedef enum int {WAIT_SYNC, SYMBOLS, ENDING} packet_state_t;

  packet_state_t state            = WAIT_SYNC;
  bit            watch            = 1'b0;
  bit            check_rates      = 1'b1;
  bit            print_switches   = 1'b0;
  int            transfers        = 0;
  int            sym_cycle        = 0;
  bit            waiting          = 1'b0;
  logic [7:0]    waiting_data     = '0;
  bit            withdrawn        = 1'b0;
  bit            end_request      = 1'b0;
  int            end_symbol       = -1;
  bit            end_in_gap       = 1'b0;
  bit            ended            = 1'b0;
  int            ended_edge       = 0;
  int            last_transfer    = 0;
  int            transfer_step    = 0;
  bit            stall            = 1'b0;
  bit            random_ready     = 1'b0;
  logic [15:0]   ready_lfsr       = 16'hACE1;
  logic [31:0]   last_rpt_data    = '0;
  logic [31:0]   last_sync        = '0;
  logic [31:0]   last_status      = '0;
  int            withdrawals      = 0;
  int            sync_reports     = 0;
  int            status_reports   = 0;
  int            worst_track      = 0;
  int            worst_cfo_error  = 0;
  realtime       last_status_time = -1.0e6;

  // sym_clk periods
  realtime     last_edge      = 0.0;
  bit          edge_seen      = 1'b0;
  realtime     interval       = 0.0;
  int          interval_class = 0;
  int          rate_class     = 0;
  realtime     switch_longest = 0.0;
  int          switches_slow  = 0;
  int          switches_fast  = 0;
  realtime     longest_switch = 0.0;
  realtime     last_fall      = 0.0;
  realtime     switch_stop    = 0.0;
  realtime     shortest_stop  = 1.0e6;

  localparam int          CLASS_GAP        = 0;
  localparam int          CLASS_FAST       = 1;
  localparam int          CLASS_SLOW       = 2;

  function automatic realtime acquire_until();
    if (head >= tail || !segment_started[plan_segment[head]]) return 1.0e12;
    return line_time(plan_segment[head], plan_first(head) + 1500);
  endfunction

  function automatic void check_boundary(realtime now);
    realtime flip;
    if (head >= tail || state != WAIT_SYNC || !segment_started[plan_segment[head]]) begin
      fail("sym_clk switched to the track rate with no packet on the stream");
      return;
    end
    flip = line_time(plan_segment[head], plan_first(head) + FLIP_GROUP);
    if (print_switches)
      note($sformatf("packet %0d: track rate %0.1f ns after its flip group was sent", head, now - flip));
    if (now < flip)
      fail($sformatf("packet %0d: boundary %0.1f ns before the end of the STF's -Gb128", head, flip - now));
    else if (now > flip + FLIP_SLACK_NS)
      fail($sformatf("packet %0d: boundary %0.1f ns after the end of the STF's -Gb128", head, now - flip));
  endfunction

  function automatic void classify_edge();
    realtime now;
    realtime stop;
    now = $realtime;
    if (!edge_seen) begin
      edge_seen = 1'b1;
      last_edge = now;
      return;
    end
    interval  = now - last_edge;
    last_edge = now;
    stop      = (last_fall > now - interval) ? now - last_fall : interval;

    if (interval > period_ns - 0.01 && interval < period_ns + 0.01)
      interval_class = CLASS_FAST;
    else if (interval > 2.0*period_ns - 0.01 && interval < 2.0*period_ns + 0.01)
      interval_class = CLASS_SLOW;
    else
      interval_class = CLASS_GAP;

    if (interval < period_ns - 0.01)
      fail($sformatf("sym_clk rising edges %0.3f ns apart, shorter than a clk_fast period", interval));
    if (interval > 16.0*period_ns + 0.01)
      fail($sformatf("sym_clk paused for %0.3f ns, more than 16 clk_fast periods", interval));

    // Rate switches, each with the core clock low for two clk_fast periods or more
    if (interval > switch_longest) switch_longest = interval;
    if (stop > switch_stop) switch_stop = stop;
    if (interval_class != CLASS_GAP) begin
      if (rate_class != CLASS_GAP && interval_class != rate_class) begin
        if (interval_class == CLASS_SLOW) begin
          switches_slow++;
          check_boundary(now);
        end else begin
          switches_fast++;
        end
        if (switch_longest > longest_switch) longest_switch = switch_longest;
        if (switch_stop < shortest_stop) shortest_stop = switch_stop;
        if (switch_stop < SWITCH_STOP*period_ns - 0.01)
          fail($sformatf("sym_clk switch to %0s: core clock stopped for %0.3f ns, less than %0.1f clk_fast periods",
                         interval_class == CLASS_SLOW ? "track" : "acquire", switch_stop, SWITCH_STOP));
        if (print_switches)
          note($sformatf("sym_clk switch to %0s: longest interval %0.3f ns, clock stopped %0.3f ns",
                         interval_class == CLASS_SLOW ? "2.0 ns (track)" : "1.0 ns (acquire)",
                         switch_longest, switch_stop));
      end
      rate_class     = interval_class;
      switch_longest = interval;
      switch_stop    = stop;
    end

    // Acquire rate between packets
    if (check_rates && watch && state == WAIT_SYNC && interval_class != CLASS_FAST
        && now > last_status_time + 24.0*period_ns && now < acquire_until())
      fail($sformatf("sym_clk interval %0.3f ns outside a packet, expected %0.3f ns",
                     interval, period_ns));
  endfunction

  function automatic logic [7:0] saturate(int value);
    if (value > 127) return 8'h7F;
    if (value < -128) return 8'h80;
    return value[7:0];
  endfunction

  function automatic void on_symbol();
    int          symbols;
    logic [31:0] word;
    int          e;

    e = head;
    if (head >= tail || state != SYMBOLS) begin
      fail($sformatf("symbol 0x%02h transferred outside a synchronized packet", sym_data));
      return;
    end
    if (withdrawn) fail("symbol transferred after sym_valid was withdrawn");
    if ($isunknown(sym_data)) fail($sformatf("unknown sym_data %b in a transfer", sym_data));
    if (check_rates && interval_class != CLASS_SLOW)
      fail($sformatf("symbol transferred with a sym_clk interval of %0.3f ns, expected %0.3f ns",
                     interval, 2.0*period_ns));

    symbols = plan_symbols(e);
    if (transfers >= symbols) begin
      fail($sformatf("packet %0d: symbol %0d beyond its %0d symbols", e, transfers, symbols));
    end else begin
      word = record(plan_slot[e], plan_packet[e], RECORD_DATA + transfers);
      if (sym_data[7] !== word[8])
        fail($sformatf("packet %0d symbol %0d: soft 0x%02h gives bit %0d, expected %0d (model soft 0x%02h)",
                       e, transfers, sym_data, sym_data[7], word[8], word[7:0]));
      else if (exact_soft && sym_data !== word[7:0])
        fail($sformatf("packet %0d symbol %0d: soft 0x%02h, model 0x%02h",
                       e, transfers, sym_data, word[7:0]));
      else if (scaled_soft && sym_data !== saturate(2*$signed(word[7:0]))
                           && sym_data !== saturate(2*$signed(word[7:0]) + 1))
        fail($sformatf("packet %0d symbol %0d: soft 0x%02h with SOFT_SHIFT one lower, model 0x%02h",
                       e, transfers, sym_data, word[7:0]));
    end

    if (transfers == 0) plan_first_cycle[e] = sym_cycle;
    if (transfers == 15) begin
      plan_track_cycles[e] = (sym_cycle - plan_first_cycle[e]) * 1000 / 120;
      if (plan_track_cycles[e] > worst_track) worst_track = plan_track_cycles[e];
    end

    transfers++;
    if (transfers == symbols) begin
      state = ENDING;
      if (plan_cause[e] == CAUSE_END) end_request = 1'b1;
    end
  endfunction

  function automatic void on_sync(logic [31:0] word);
    int          e;
    int          slot;
    int          packet;
    int          first;
    int          error;
    logic [15:0] difference;
    logic [31:0] ideal;
    logic [31:0] timing;
    logic [31:0] lag;
    logic [31:0] model;
    realtime     now;

    e   = head;
    now = $realtime;
    if (head >= tail) begin
      fail($sformatf("sync report 0x%08h with no packet on the stream", word));
      return;
    end
    if (state != WAIT_SYNC) begin
      fail($sformatf("packet %0d: second sync report 0x%08h", e, word));
      return;
    end
    if (plan_no_sync[e]) fail($sformatf("packet %0d: sync report 0x%08h after sym_end in SYNC", e, word));

    slot   = plan_slot[e];
    packet = plan_packet[e];
    first  = plan_first(e);
    note($sformatf("packet %0d: sync report 0x%08h (lag %0d, timing %0d, cfo %0d)",
                   e, word, word[30:24], $signed(word[23:16]), word[15:0]));

    // Timeliness
    if (!segment_started[plan_segment[e]])
      fail($sformatf("packet %0d: sync report 0x%08h before its samples were sent", e, word));
    else if (now < line_time(plan_segment[e], first + SYNC_EARLIEST))
      fail($sformatf("packet %0d: sync report 0x%08h before the end of its STF", e, word));
    else if (now > line_time(plan_segment[e], first + SYNC_LATEST) + SYNC_SLACK_NS)
      fail($sformatf("packet %0d: sync report 0x%08h more than %0.0f ns after its CEF",
                     e, word, SYNC_SLACK_NS));

    // Fields
    timing = record(slot, packet, RECORD_TIMING);
    ideal  = record(slot, packet, RECORD_IDEAL);
    lag    = record(slot, packet, RECORD_LAG);
    model  = record(slot, packet, RECORD_SYNC);
    if (word[23:16] !== timing[7:0])
      fail($sformatf("packet %0d: timing %0d, model %0d", e, $signed(word[23:16]), $signed(timing[7:0])));
    difference = word[15:0] - ideal[15:0];
    error      = int'($signed(difference));
    if (error < 0) error = -error;
    if (error > worst_cfo_error) worst_cfo_error = error;
    if (error > CFO_TOLERANCE)
      fail($sformatf("packet %0d: cfo %0d is %0d from the ideal %0d, tolerance %0d",
                     e, word[15:0], error, ideal[15:0], CFO_TOLERANCE));
    if (plan_lag[e] && word[30:24] !== lag[6:0])
      fail($sformatf("packet %0d: lag %0d, model %0d", e, word[30:24], lag[6:0]));
    if (exact_soft && word !== model)
      fail($sformatf("packet %0d: sync report 0x%08h, model 0x%08h", e, word, model));

    state     = SYMBOLS;
    transfers = 0;
    last_sync = word;
    sync_reports++;
  endfunction

  function automatic void on_status(logic [31:0] word);
    int e;

    e = head;
    if (head >= tail) begin
      fail($sformatf("status report 0x%08h with no packet on the stream", word));
      return;
    end
    note($sformatf("packet %0d: status report 0x%08h (%0d symbols)", e, word, word[15:0]));

    if (state == WAIT_SYNC && !plan_no_sync[e])
      fail($sformatf("packet %0d: status report 0x%08h without a sync report", e, word));
    if (sym_valid)
      fail($sformatf("packet %0d: status report while sym_valid is high", e));
    if (word[25:16] != 10'd0)
      fail($sformatf("packet %0d: status report 0x%08h has reserved bits set", e, word));
    if (word[30:26] !== plan_cause[e] && !(plan_abortable[e] && word[30:26] === CAUSE_ABORT))
      fail($sformatf("packet %0d: status causes %05b, expected %05b", e, word[30:26], plan_cause[e]));
    if (word[15:0] != transfers[15:0])
      fail($sformatf("packet %0d: status counts %0d symbols, %0d were transferred", e, word[15:0], transfers));
    if (!plan_partial[e] && transfers != plan_symbols(e))
      fail($sformatf("packet %0d: %0d symbols transferred, expected %0d", e, transfers, plan_symbols(e)));

    head++;
    state            = WAIT_SYNC;
    transfers        = 0;
    withdrawn        = 1'b0;
    ended            = 1'b0;
    last_status      = word;
    last_status_time = $realtime;
    status_reports++;
  endfunction

  always @(posedge sym_clk) begin
    sym_cycle++;
    if (watch) begin
      classify_edge();

      if ($isunknown({sym_valid, rpt_valid}))
        fail($sformatf("unknown sym_valid %b or rpt_valid %b", sym_valid, rpt_valid));

      // Held symbol
      if (waiting) begin
        if (sym_valid && sym_data !== waiting_data)
          fail($sformatf("sym_data changed from 0x%02h to 0x%02h while stalled", waiting_data, sym_data));
        if (!sym_valid) begin
          withdrawn = 1'b1;
          withdrawals++;
        end
      end
      waiting      = sym_valid && !sym_ready;
      waiting_data = sym_data;

      // Nothing offered after the ending edge
      if (ended && sym_valid)
        fail($sformatf("packet %0d: sym_valid high %0d sym_clk edges after sym_end ended it",
                       head, sym_cycle - ended_edge));

      if (sym_valid && sym_ready) begin
        if (ended) begin
          fail($sformatf("packet %0d: symbol 0x%02h transferred after sym_end ended it", head, sym_data));
        end else begin
          on_symbol();
          transfer_step = sym_cycle - last_transfer;
          last_transfer = sym_cycle;
        end
      end

      if (sym_end && !ended && head < tail && state != WAIT_SYNC) begin
        ended      = 1'b1;
        ended_edge = sym_cycle;
      end

      // Reports
      if (rpt_valid) begin
        if (rpt_data[31]) on_status(rpt_data);
        else on_sync(rpt_data);
      end else if (rpt_data !== last_rpt_data) begin
        fail($sformatf("rpt_data changed from 0x%08h to 0x%08h without rpt_valid", last_rpt_data, rpt_data));
      end
      last_rpt_data = rpt_data;
    end
  end

  // sym_end with sym_ready, on the transfer of end_symbol or one cycle before the next symbol is due.
  // sym_valid is read here, half a period ahead of the edge that samples it, where it has settled.
  function automatic bit end_with_ready();
    if (ended || state != SYMBOLS) return 1'b0;
    if (end_symbol >= 0 && transfers == end_symbol && sym_valid) return 1'b1;
    return end_in_gap && !sym_valid && transfers >= 4 && transfer_step > 2
           && sym_cycle + 2 == last_transfer + transfer_step;
  endfunction

  // Decoder side, driven half a fast period after each rising edge
  always @(negedge sym_clk) begin
    last_fall = $realtime;
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    if (end_request) begin
      sym_end     = 1'b1;
      sym_ready   = 1'b0;
      end_request = 1'b0;
    end else if (end_with_ready()) begin
      sym_end    = 1'b1;
      sym_ready  = 1'b1;
      end_symbol = -1;
      end_in_gap = 1'b0;
    end else begin
      sym_end    = 1'b0;
      sym_ready  = !stall && !(random_ready && ready_lfsr[1:0] == 2'b00);
    end
  end

  // Acquire rate from a core reset to the next switch to track
  bit          rate_watch      = 1'b0;
  realtime     rate_watch_edge = -1.0;
  realtime     reset_release   = 0.0;
  int          rate_intervals  = 0;

  function automatic bit boundary_possible();
    return head < tail && segment_started[plan_segment[head]]
           && $realtime >= line_time(plan_segment[head], plan_first(head) + FLIP_GROUP);
  endfunction

  always @(posedge sym_clk) begin
    realtime step;
    if (rate_watch) begin
      step = $realtime - rate_watch_edge;
      if (rate_watch_edge < 0.0 || (step > period_ns - 0.01 && step < period_ns + 0.01)) begin
        rate_watch_edge = $realtime;
        rate_intervals++;
      end else if (boundary_possible()) begin
        rate_watch = 1'b0;
      end else begin
        if (rst_n)
          fail($sformatf("sym_clk interval %0.3f ns, %0.3f ns after rst_n rose, expected %0.3f ns until the next boundary",
                         step, $realtime - reset_release, period_ns));
        else
          fail($sformatf("sym_clk interval %0.3f ns in core reset, expected %0.3f ns", step, period_ns));
        rate_watch_edge = $realtime;
      end
    end
  end

  task automatic watch_rate();
    rate_watch_edge = -1.0;
    rate_intervals  = 0;
    rate_watch      = 1'b1;
  endtask

  task automatic check_rate_watch();
    wait (!rate_watch);
    note($sformatf("%0d sym_clk intervals at the acquire rate from rst_n to the next switch to track",
                   rate_intervals));
    if (rate_intervals < RESET_INTERVALS)
      fail($sformatf("only %0d sym_clk intervals watched after rst_n", rate_intervals));
  endtask

  function automatic void restart_checker();
    state         = WAIT_SYNC;
    transfers     = 0;
    waiting       = 1'b0;
    withdrawn     = 1'b0;
    end_request   = 1'b0;
    end_symbol    = -1;
    end_in_gap    = 1'b0;
    ended         = 1'b0;
    last_rpt_data = '0;
    edge_seen     = 1'b0;
    rate_class    = CLASS_GAP;
  endfunction

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  bit          apb_busy  = 1'b0;
  bit          quiet     = 1'b0;
  int          apb_waits = 0;

  // Starts in the current pclk cycle; the caller stands on a falling edge
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = write ? data : 32'h0;
    @(negedge pclk);
    penable   = 1'b1;
    apb_waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) break;
      apb_waits++;
      if (apb_waits > 200) begin
        fail($sformatf("APB access to 0x%03h never completed", addr));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_transfer(write, addr, data, read_data, error);
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, addr, data, read_data, error);
    if (error !== 1'b0) fail($sformatf("APB write of 0x%08h to 0x%03h: pslverr %b", data, addr, error));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_access(1'b0, addr, 32'h0, data, error);
    if (error !== 1'b0) fail($sformatf("APB read of 0x%03h: pslverr %b", addr, error));
  endtask

  task automatic apb_check(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== value) fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data, value));
  endtask

  task automatic apb_check_error(bit write, logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    logic        error;
    apb_access(write, addr, value, data, error);
    if (error !== 1'b1)
      fail($sformatf("APB %0s of 0x%03h completed without pslverr", write ? "write" : "read", addr));
    if (!write && data !== 32'h0)
      fail($sformatf("APB read of 0x%03h with pslverr returned 0x%08h", addr, data));
  endtask

  task automatic check_reset_values();
    for (int r = 0; r < REGISTERS; r++) apb_check(REGISTER_ADDRESS[r], REGISTER_RESET[r]);
  endtask

  // ---------------------------------------------------------------------------
  // Sequences shared by the runs
  // ---------------------------------------------------------------------------
  task automatic power_on_reset();
    rst_n     = 1'b0;
    adc_rst_n = 1'b0;
    presetn   = 1'b0;
    #(100.3);
    rst_n     = 1'b1;
    adc_rst_n = 1'b1;
    presetn   = 1'b1;
    repeat (8) @(posedge pclk);
    if (sym_valid !== 1'b0 || rpt_valid !== 1'b0 || rpt_data !== 32'h0)
      fail($sformatf("after reset: sym_valid %b, rpt_valid %b, rpt_data 0x%08h", sym_valid, rpt_valid, rpt_data));
    restart_checker();
    watch = 1'b1;
  endtask

  function automatic int lower_soft_shift(int loop_value);
    return (loop_value & 32'hF0FF) | ((((loop_value >> 8) & 32'hF) - 1) << 8);
  endfunction

  task automatic program_core(int symbol_limit);
    apb_write(ADDR_THRESH, case_thresh);
    apb_write(ADDR_AGC, case_agc);
    apb_write(ADDR_TIMING, case_timing);
    apb_write(ADDR_LOOP, case_loop);
    apb_write(ADDR_SYMLIMIT, symbol_limit);
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  // Wait for transfers
  task automatic wait_transfers(int e, int count);
    wait (head > e || (head == e && state != WAIT_SYNC && transfers >= count));
    if (head > e) fail($sformatf("packet %0d ended before %0d symbols", e, count));
  endtask

  // SYMLIMIT, TIMING and LOOP per packet
  task automatic follow_limits();
    for (int e = 0; e < tail - 1; e++) begin
      wait (head > e);
      if (plan_cause[e + 1] == CAUSE_LIMIT && plan_symbols(e + 1) != plan_symbols(e))
        apb_write(ADDR_SYMLIMIT, plan_symbols(e + 1));
      if (plan_timing(e + 1) != plan_timing(e))
        apb_write(ADDR_TIMING, plan_timing(e + 1));
      if (plan_loop(e + 1) != plan_loop(e))
        apb_write(ADDR_LOOP, plan_loop(e + 1));
    end
  endtask

  // Report registers read after each report, before the next of its kind (interface section 5)
  logic [31:0] report_ones  = '0;
  logic [31:0] report_zeros = '0;
  int          report_reads = 0;

  task automatic check_report_read(string name, logic [11:0] addr, int kind, int count,
                                   logic [31:0] word);
    logic [31:0] data;
    int          now;
    apb_read(addr, data);
    now = (kind == 0) ? sync_reports : status_reports;
    if (now != count)
      fail($sformatf("%s read overtaken by the next report", name));
    else if (data !== word)
      fail($sformatf("%s reads 0x%08h after the report 0x%08h", name, data, word));
    report_ones  |= data;
    report_zeros |= ~data;
    report_reads++;
  endtask

  task automatic follow_reports();
    int sync_seen;
    int status_seen;
    sync_seen   = sync_reports;
    status_seen = status_reports;
    forever begin
      wait (sync_reports != sync_seen || status_reports != status_seen);
      if (sync_reports != sync_seen) begin
        sync_seen = sync_reports;
        check_report_read("SYNCRPT", ADDR_SYNCRPT, 0, sync_seen, last_sync);
      end
      if (status_reports != status_seen) begin
        status_seen = status_reports;
        check_report_read("ENDRPT", ADDR_ENDRPT, 1, status_seen, last_status);
      end
    end
  endtask

  // Bits 31:16 that the report reads saw at both values
  task automatic report_bits();
    logic [15:0] both;
    both = report_ones[31:16] & report_zeros[31:16];
    note($sformatf("%0d report reads; bits 31:16 seen at both values %016b", report_reads, both));
    if (report_reads != sync_reports + status_reports)
      fail($sformatf("%0d report reads for %0d reports", report_reads, sync_reports + status_reports));
  endtask

  task automatic set_deadline();
    realtime total;
    total = 0.0;
    for (int s = 0; s < segments_queued; s++) total += (segment_to[s] - segment_from[s] + 1) * adc_period_ns;
    deadline = $realtime + total + 30000.0;
  endtask

  // End of traffic
  task automatic drain(realtime quiet_ns);
    wait (segments_done == segments_queued);
    while (head < tail && $realtime < deadline - 1000.0) #100;
    if (head < tail)
      fail($sformatf("packet %0d: no %0s report (%0d of %0d packets ended)",
                     head, state == WAIT_SYNC ? "sync" : "status", head, tail));
    #(quiet_ns);
  endtask

  task automatic check_counters(int packets_since_reset, bit overflow_expected);
    logic [31:0] data;
    apb_read(ADDR_OVF, data);
    if (!overflow_expected && data !== 32'h0) fail($sformatf("OVF reads %0d", data));
    apb_check(ADDR_PACKETS, packets_since_reset & 32'hFFFF);
    apb_check(ADDR_SYNCRPT, last_sync);
    apb_check(ADDR_ENDRPT, last_status);
  endtask

  // FALSEDET preset and count
  logic [15:0] falsedet_preset = '0;

  task automatic preset_falsedet(logic [15:0] value);
    falsedet_preset = value;
    apb_write(ADDR_FALSEDET, {16'h0, value});
  endtask

  task automatic check_falsedet(int count);
    logic [31:0] data;
    int          sum;
    sum = int'(falsedet_preset) + count;
    if (sum > 32'hFFFF) sum = 32'hFFFF;
    apb_read(ADDR_FALSEDET, data);
    note($sformatf("FALSEDET 0x%04h, preset 0x%04h and %0d timeout restarts", data, falsedet_preset, count));
    if (data !== sum)
      fail($sformatf("FALSEDET reads 0x%08h, expected 0x%08h (preset 0x%04h, %0d timeout restarts)",
                     data, sum, falsedet_preset, count));
  endtask

  task automatic conclude();
    #10;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  endtask

  task automatic play_case(int slot, logic [4:0] cause, bit lag);
    int segment;
    segment = queue_segment(slot, 0, line_count[slot] - 1, 1'b0);
    plan_all_packets(segment, cause, lag);
  endtask

  // STF repetitions of packet 0 spliced ahead of it, then the case from packet 0 to line last.
  // Returns the segment that holds packet 0.
  function automatic int play_splice(int slot, int last);
    int first;
    int segment;
    first   = record_int(slot, 0, RECORD_FIRST);
    segment = queue_segment(slot, 0, first + STF_SPLICE*32 - 1, 1'b0);
    segment = queue_segment(slot, first, last, 1'b0);
    return segment;
  endfunction

  // The spliced segments follow each other, so a played line is sent at the first one's start plus
  // its position. Waits until lead lines before the first timeout group.
  task automatic wait_restart_lead(int slot, int segment, int lead);
    realtime at;
    wait (segment_started[segment - 1]);
    at = line_time(segment - 1, restarts(slot, RESTART_LINE) - lead);
    if (at > $realtime) #(at - $realtime);
  endtask

  function automatic realtime restart_group_time(int slot, int segment);
    return line_time(segment - 1, restarts(slot, RESTART_LINE));
  endfunction

  // The splice played from the next aligned clk_adc edge, with adc_rst_n asserted offset ns after the
  // timeout group is sent and the stream cut there
  task automatic fifo_reset_try(int slot, int last, realtime offset);
    int      segment;
    realtime at;
    at = CADENCE_ALIGN_NS * ($floor(($realtime + adc_period_ns) / CADENCE_ALIGN_NS) + 1.0);
    #(at - adc_period_ns / 2.0 - $realtime);
    segment = play_splice(slot, last);
    set_deadline();
    wait (segment_started[segment - 1]);
    at = restart_group_time(slot, segment) + offset;
    #(at - $realtime);
    adc_rst_n   = 1'b0;
    cut_request = 1'b1;
    note($sformatf("adc_rst_n asserted %0.3f ns after the timeout group was sent", offset));
    repeat (20) @(negedge clk_adc);
    adc_rst_n = 1'b1;
    #(500.0);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    logic [31:0] data;
    load_case(0, "workload");
    program_core(0);
    preset_falsedet(16'h7FFF);
    play_case(0, CAUSE_LIMIT, 1'b0);
    apb_write(ADDR_SYMLIMIT, plan_symbols(0));
    set_deadline();
    fork follow_limits(); follow_reports(); join_none

    wait_transfers(0, 20);
    apb_check(ADDR_STATUS, 32'h0000_000B);

    drain(2000.0);
    apb_read(ADDR_OVF, data);
    $display("FIGURE track_cycles_per_kgroup %0d", worst_track);
    $display("FIGURE fifo_overflows %0d", data[15:0]);
    check_counters(sync_reports, 1'b0);
    check_falsedet(restarts(0, RESTARTS_WHOLE));
    apb_check(ADDR_STATUS, 32'h0000_0001);
    report_bits();
    note($sformatf("largest cfo error %0d of %0d", worst_cfo_error, CFO_TOLERANCE));
  endtask

  // With scan_mode high and scan_clk still no flop may take a clk_fast edge, so the divider holds
  // and the slow clock resumes one slow period after its last edge, the pause left out. The pause
  // is an odd number of periods, which turns a divider that ran on into a one-period shift.
  task automatic scan_pause();
    realtime last_edge_ns;
    realtime step;

    // Stream held across the pause
    stall = 1'b1;
    repeat (3) @(posedge sym_clk);
    if (rate_class != CLASS_SLOW) fail("scan pause: sym_clk is not at the track rate");

    // Pause after a slow edge
    last_edge_ns = $realtime;
    @(negedge clk_fast);
    scan_mode = 1'b1;
    repeat (SCAN_PAUSE) @(negedge clk_fast);
    scan_mode = 1'b0;

    // First edge after it
    @(posedge sym_clk);
    step = $realtime - last_edge_ns - SCAN_PAUSE * period_ns;
    note($sformatf("scan pause of %0d clk_fast periods: sym_clk resumed %0.3f ns after its last edge, less the pause",
                   SCAN_PAUSE, step));
    if (step < 2.0*period_ns - 0.01 || step > 2.0*period_ns + 0.01)
      fail($sformatf("scan pause: slow clock resumed %0.3f ns after its last edge, less the pause, expected %0.3f ns",
                     step, 2.0*period_ns));
    repeat (2) @(posedge sym_clk);
    stall = 1'b0;
  endtask

  task automatic run_rate_switch();
    int segment;
    int last;
    load_case(0, "back_to_back");
    last = record_int(0, packet_count[0] - 1, RECORD_LAST);
    program_core(0);
    segment = queue_segment(0, 0, last + 1000, 1'b0);
    plan_all_packets(segment, CAUSE_LIMIT, 1'b0);
    apb_write(ADDR_SYMLIMIT, plan_symbols(0));
    set_deadline();
    print_switches = 1'b1;
    fork follow_limits(); join_none

    wait_transfers(0, 40);
    scan_pause();

    drain(2000.0);
    note($sformatf("%0d switches to track, %0d to acquire, longest interval %0.3f ns, shortest stop %0.3f ns",
                   switches_slow, switches_fast, longest_switch, shortest_stop));
    if (switches_slow != tail || switches_fast != tail)
      fail($sformatf("%0d switches to track and %0d to acquire for %0d packets",
                     switches_slow, switches_fast, tail));
    check_counters(sync_reports, 1'b0);
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic        error;
    int          segment;
    int          e;
    load_case(0, "single");
    program_core(record_int(0, 0, RECORD_SYMBOLS));
    preset_falsedet(16'hFFFF);
    play_case(0, CAUSE_LIMIT, 1'b0);
    set_deadline();
    deadline += line_count[0] * adc_period_ns;

    wait_transfers(0, 50);
    check_falsedet(0);
    apb_write(ADDR_THRESH, THRESH_RESET + 1);
    apb_write(ADDR_TIMING, 32'h0000_0009);
    apb_write(ADDR_LOOP, lower_soft_shift(case_loop));
    wait_transfers(0, 60);
    @(negedge clk_fast);
    #(0.3);
    watch = 1'b0;
    rst_n = 1'b0;
    head++;
    note("rst_n asserted");

    // Outputs quiet in three cycles
    quiet = 1'b1;
    fork
      begin
        repeat (3) @(posedge clk_fast);
        while (quiet) begin
          @(negedge clk_fast);
          if (sym_valid !== 1'b0 || rpt_valid !== 1'b0 || rpt_data !== 32'h0) begin
            fail($sformatf("in core reset: sym_valid %b, rpt_valid %b, rpt_data 0x%08h",
                           sym_valid, rpt_valid, rpt_data));
            quiet = 1'b0;
          end
        end
      end
    join_none

    // Registers during reset
    apb_check_error(1'b0, ADDR_THRESH, 32'h0);
    apb_check_error(1'b1, ADDR_SYMLIMIT, 32'h5);
    apb_check_error(1'b0, ADDR_PACKETS, 32'h0);
    apb_check_error(1'b0, ADDR_FALSEDET, 32'h0);
    apb_check_error(1'b1, ADDR_FALSEDET, 32'h0000_8001);
    apb_check(ADDR_ID, ID_VALUE);
    cut_request = 1'b1;
    #(200.0);
    watch_rate();

    // First pclk cycle after release
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    rst_n = 1'b1;
    reset_release = $realtime;
    apb_transfer(1'b0, ADDR_THRESH, 32'h0, data, error);
    apb_busy = 1'b0;
    if (error !== 1'b0 || data !== THRESH_RESET)
      fail($sformatf("first access after rst_n: THRESH 0x%08h, pslverr %b, after %0d wait states",
                     data, error, apb_waits));
    quiet = 1'b0;
    restart_checker();
    watch = 1'b1;
    check_reset_values();

    // Next packet
    sync_reports = 0;
    program_core(record_int(0, 0, RECORD_SYMBOLS));
    segment = queue_segment(0, 0, line_count[0] - 1, 1'b0);
    plan_all_packets(segment, CAUSE_LIMIT, 1'b0);
    check_rate_watch();
    drain(2000.0);
    check_counters(sync_reports, 1'b0);

    // Short resets in TRACK
    for (int k = 0; k < RESET_TRIES; k++) begin
      e       = tail;
      segment = queue_segment(0, 0, line_count[0] - 1, 1'b0);
      plan_packet_of(0, 0, segment, CAUSE_LIMIT, 1'b0);
      set_deadline();
      if (k > 0) check_rate_watch();

      wait_transfers(e, 8);
      @(posedge sym_clk);
      if (rate_class != CLASS_SLOW) fail("rst_n in TRACK: sym_clk is not at the track rate");
      #(RESET_OFFSET_NS[k]);
      watch = 1'b0;
      rst_n = 1'b0;
      head++;
      cut_request = 1'b1;
      note($sformatf("rst_n asserted %0.1f ns after a sym_clk rising edge in TRACK", RESET_OFFSET_NS[k]));
      #(RESET_HOLD_NS / 2.0);
      watch_rate();
      #(RESET_HOLD_NS / 2.0);

      rst_n = 1'b1;
      reset_release = $realtime;
      restart_checker();
      watch = 1'b1;
      sync_reports = 0;
      program_core(record_int(0, 0, RECORD_SYMBOLS));
    end

    // Packet after the last
    segment = queue_segment(0, 0, line_count[0] - 1, 1'b0);
    plan_all_packets(segment, CAUSE_LIMIT, 1'b0);
    set_deadline();
    check_rate_watch();
    drain(2000.0);
    check_counters(sync_reports, 1'b0);
  endtask

  task automatic run_reset_adc();
    logic [31:0] data;
    int          segment;
    load_case(0, "single");
    program_core(0);
    play_case(0, CAUSE_END, 1'b0);
    set_deadline();
    deadline += line_count[0] * adc_period_ns;

    wait_transfers(0, 60);
    #(0.41);
    adc_rst_n       = 1'b0;
    plan_cause[0]   = CAUSE_FIFO;
    plan_partial[0] = 1'b1;
    note("adc_rst_n asserted");
    repeat (20) @(negedge clk_adc);
    #(0.2);

    // The next segment releases the reset and offers its first line in the same cycle
    segment = queue_segment(0, 0, line_count[0] - 1, 1'b1);
    plan_all_packets(segment, CAUSE_END, 1'b0);
    cut_request = 1'b1;

    // Fast burst into the FIFO
    segment = queue_segment(0, 0, line_count[0] - 1, 1'b0);
    plan_all_packets(segment, CAUSE_FIFO, 1'b0);
    plan_partial[2] = 1'b1;
    deadline += line_count[0] * adc_period_ns;
    wait_transfers(2, 20);
    adc_period_ns = 1.2;
    #(400.0);
    adc_period_ns = 2.272;
    wait (head > 2);
    apb_read(ADDR_OVF, data);
    note($sformatf("OVF reads %0d after the fast burst", data));
    if (data == 32'h0 || data > 32'hFFFF) fail($sformatf("OVF reads 0x%08h after dropped groups", data));
    apb_write(ADDR_OVF, 32'h0);
    apb_check(ADDR_OVF, 32'h0);

    drain(2000.0);
    if (status_reports != 3) fail($sformatf("%0d status reports, expected 3", status_reports));
    check_counters(sync_reports, 1'b0);
  endtask

  // Write of THRESH cut by presetn, then a read held through the reset
  task automatic presetn_cut(bit pclk_high, logic [31:0] previous, logic [31:0] value, int normal_waits,
                             output logic [31:0] data);
    logic [31:0] again;
    int          waits;

    // Write in progress
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = ADDR_THRESH;
    pwdata  = value;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    if (pready !== 1'b0) fail("write of THRESH completed on its first access edge, before presetn fell");

    if (!pclk_high) @(negedge pclk);
    #(2.0);
    presetn = 1'b0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    note($sformatf("presetn asserted with pclk %0s, a write in progress", pclk_high ? "high" : "low"));

    // Idle bus in reset
    for (int i = 0; i < 6; i++) begin
      @(posedge pclk);
      if (i >= 3 && (pready !== 1'b1 || pslverr !== 1'b0))
        fail($sformatf("in APB reset with the bus idle: pready %b, pslverr %b", pready, pslverr));
    end

    // Read held in reset
    @(negedge pclk);
    psel  = 1'b1;
    paddr = ADDR_THRESH;
    @(negedge pclk);
    penable = 1'b1;
    for (int i = 0; i < 4; i++) begin
      @(posedge pclk);
      if (pready !== 1'b0 || pslverr !== 1'b0)
        fail($sformatf("read in APB reset: pready %b, pslverr %b", pready, pslverr));
    end
    // Completion after release. The first edge stands for the setup phase, so the wait states
    // compare with those of an access started at release.
    @(negedge pclk);
    presetn = 1'b1;
    waits   = -1;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) break;
      waits++;
      if (waits > 200) begin
        fail("read held through presetn never completed");
        break;
      end
    end
    data = prdata;
    if (waits < 0) waits = 0;
    if (pslverr !== 1'b0) fail($sformatf("read held through presetn completed with pslverr %b", pslverr));
    if (waits > normal_waits + 6)
      fail($sformatf("read held through presetn took %0d wait states after release, %0d without reset",
                     waits, normal_waits));
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    apb_busy = 1'b0;

    // Once or not at all
    if (data !== previous && data !== value)
      fail($sformatf("THRESH reads 0x%08h after a write of 0x%08h cut by presetn, 0x%08h before it",
                     data, value, previous));
    apb_read(ADDR_THRESH, again);
    if (again !== data) fail($sformatf("THRESH reads 0x%08h, then 0x%08h", data, again));
  endtask

  // Write of CTRL with ABORT in packet A's TRACK, held through presetn. presetn falls offset ns from
  // the start of the setup phase and rises once packet B is in TRACK. The ABORT ends one of the two
  // packets if the write completes without pslverr, and never B if it completes with pslverr.
  task automatic presetn_hold(realtime offset, int normal_waits);
    int          a;
    int          b;
    int          segment;
    int          waits;
    realtime     fall;
    bit          released;
    bit          held;
    logic        error;
    logic [31:0] status_a;
    logic [31:0] status_b;
    string       point;
    string       aborted;

    // Packets A and B, each ended by its limit or by the write
    a = tail;
    b = tail + 1;
    for (int e = a; e <= b; e++) begin
      segment = queue_segment(0, record_int(0, 0, RECORD_FIRST) - HOLD_LEAD, line_count[0] - 1, 1'b0);
      plan_packet_of(0, 0, segment, CAUSE_LIMIT, 1'b0);
      plan_partial[e]   = 1'b1;
      plan_abortable[e] = 1'b1;
    end
    set_deadline();
    wait_transfers(a, 40);

    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    released = 1'b0;
    held     = 1'b0;
    fork
      // APB reset from A to B's TRACK
      begin
        #(3.0 * pclk_period_ns + offset);
        presetn = 1'b0;
        fall    = $realtime;
        wait (head > a);
        status_a    = last_status;
        cut_request = 1'b1;
        wait_transfers(b, 10);
        @(negedge pclk);
        presetn  = 1'b1;
        released = 1'b1;
      end

      // Write held until it completes. After release the first edge stands for the setup phase,
      // so the wait states compare with those of an access started at release.
      begin
        repeat (3) @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = 1'b1;
        paddr   = ADDR_CTRL;
        pwdata  = CTRL_ABORT;
        @(negedge pclk);
        penable = 1'b1;
        waits   = 0;
        forever begin
          @(posedge pclk);
          if (released && !held) begin
            held  = 1'b1;
            waits = -1;
          end
          if (pready === 1'b1) break;
          waits++;
          if (held && waits > 200) begin
            fail($sformatf("presetn %0.0f ns from the setup phase: write of CTRL held through presetn never completed",
                           offset));
            break;
          end
        end
        error = pslverr;

        // No completion after the reset takes effect, on the third rising pclk edge after presetn fell
        if (!presetn && $realtime > fall + 3.0 * pclk_period_ns)
          fail($sformatf("presetn %0.0f ns from the setup phase: write of CTRL completed in reset, %0.1f ns after presetn fell",
                         offset, $realtime - fall));
        if (waits < 0) waits = 0;
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
        pwrite  = 1'b0;
      end
    join
    apb_busy = 1'b0;

    // B ended by its limit or by the write
    wait (head > b);
    status_b    = last_status;
    cut_request = 1'b1;

    // Performed at most once, on the packet its completion names
    point   = $sformatf("presetn %0.0f ns from the setup phase", offset);
    aborted = status_a[29] ? (status_b[29] ? "A and B" : "A") : (status_b[29] ? "B" : "neither");
    note($sformatf("%s: %0s aborted, pslverr %b, %0d wait states %0s", point, aborted, error, waits,
                   held ? "after release" : "before release"));
    if (held && waits > normal_waits + 6)
      fail($sformatf("%s: write held through presetn took %0d wait states after release, %0d without reset",
                     point, waits, normal_waits));
    if (error === 1'b1) begin
      if (!held) fail($sformatf("%s: write of CTRL completed with pslverr before release", point));
      if (status_b[29])
        fail($sformatf("%s: write of CTRL completed with pslverr and still ended packet B (status 0x%08h, A 0x%08h)",
                       point, status_b, status_a));
    end else if (error !== 1'b0) begin
      fail($sformatf("%s: write of CTRL completed with pslverr %b", point, error));
    end else if (status_a[29] && status_b[29]) begin
      fail($sformatf("%s: one write of CTRL with ABORT ended packets A and B (0x%08h, 0x%08h)",
                     point, status_a, status_b));
    end else if (held ? (status_a[29] || !status_b[29]) : (!status_a[29] || status_b[29])) begin
      fail($sformatf("%s: write of CTRL completed %0s without pslverr and ended %0s, expected %0s",
                     point, held ? "after release" : "before the reset took effect", aborted, held ? "B" : "A"));
    end
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    logic        error;
    int          normal_waits;
    int          segment;
    load_case(0, "single");
    program_core(record_int(0, 0, RECORD_SYMBOLS));
    preset_falsedet(16'h8001);

    // Wait states of an undisturbed access
    normal_waits = 0;
    for (int i = 0; i < 4; i++) begin
      apb_check(ADDR_THRESH, case_thresh);
      if (apb_waits > normal_waits) normal_waits = apb_waits;
    end

    play_case(0, CAUSE_LIMIT, 1'b0);
    set_deadline();
    wait_transfers(0, 40);

    // Write cut by the reset
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = ADDR_THRESH;
    pwdata  = case_thresh + 1;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    if (pready === 1'b1) note("the write completed before presetn fell");
    @(negedge pclk);
    presetn = 1'b0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    note("presetn asserted");
    for (int i = 0; i < 12; i++) begin
      @(posedge pclk);
      if (i >= 3 && (pready !== 1'b1 || pslverr !== 1'b0))
        fail($sformatf("in APB reset: pready %b, pslverr %b", pready, pslverr));
    end

    // First pclk cycle after release
    @(negedge pclk);
    presetn = 1'b1;
    apb_transfer(1'b0, ADDR_THRESH, 32'h0, data, error);
    apb_busy = 1'b0;
    if (error !== 1'b0 || (data !== case_thresh && data !== case_thresh + 1))
      fail($sformatf("first access after presetn: THRESH 0x%08h, pslverr %b, after %0d wait states",
                     data, error, apb_waits));
    // Interface, section 6: up to 6 extra wait states (the APB reset is
    // synchronized by two flops and settled by two more)
    if (apb_waits > normal_waits + 6)
      fail($sformatf("first access after presetn took %0d wait states, %0d without reset",
                     apb_waits, normal_waits));
    apb_write(ADDR_THRESH, case_thresh);
    apb_check(ADDR_SYMLIMIT, record_int(0, 0, RECORD_SYMBOLS));

    // Writes cut with pclk high and low
    presetn_cut(1'b1, case_thresh, case_thresh + 2, normal_waits, data);
    presetn_cut(1'b0, data, case_thresh + 3, normal_waits, data);
    apb_write(ADDR_THRESH, case_thresh);
    if (head != 0 || state != SYMBOLS) fail("the packet was not in TRACK through the APB resets");

    drain(2000.0);
    check_counters(sync_reports, 1'b0);
    check_falsedet(restarts(0, RESTARTS_WHOLE));

    // Abort held through presetn
    for (int k = 0; k < HOLD_POINTS; k++)
      presetn_hold(HOLD_FIRST_NS + k * pclk_period_ns / 2.0, normal_waits);

    // Packet after the last
    segment = queue_segment(0, 0, line_count[0] - 1, 1'b0);
    plan_all_packets(segment, CAUSE_LIMIT, 1'b0);
    set_deadline();
    drain(2000.0);
    check_counters(sync_reports, 1'b0);
  endtask

  task automatic run_cfo();
    int first;
    int segment;
    load_case(0, "cfo");
    program_core(0);
    apb_write(ADDR_LOOP, lower_soft_shift(case_loop));
    preset_falsedet(16'h0FFF);
    scaled_soft  = 1'b1;
    random_ready = 1'b1;
    if (restarts(0, SPLICE_LENGTH) != STF_SPLICE)
      fail($sformatf("model restarts counted with %0d STF repetitions spliced, the run splices %0d",
                     restarts(0, SPLICE_LENGTH), STF_SPLICE));

    // The first packet has no carrier offset, so whole STF repetitions can be spliced ahead of
    // it. With 92 repetitions the detector times out before the flip and detects the packet anew.
    first   = record_int(0, 0, RECORD_FIRST);
    segment = queue_segment(0, 0, first + STF_SPLICE*32 - 1, 1'b0);
    segment = queue_segment(0, first, line_count[0] - 1, 1'b0);
    plan_all_packets(segment, CAUSE_END, 1'b0);
    set_deadline();
    drain(2000.0);
    check_counters(sync_reports, 1'b0);
    check_falsedet(restarts(0, RESTARTS_SPLICED));
    note($sformatf("largest cfo error %0d of %0d", worst_cfo_error, CFO_TOLERANCE));
  endtask

  task automatic run_back_to_back();
    load_case(0, "single");
    load_case(1, "back_to_back");

    // Timing window clamps, which leave the finger on the strongest path of these channels
    case_timing = 0;
    program_core(0);
    preset_falsedet(16'h3FFF);
    play_case(0, CAUSE_END, 1'b1);
    play_case(1, CAUSE_END, 1'b0);
    set_deadline();
    wait (head > 0);
    apb_write(ADDR_TIMING, 32'h1F);
    drain(2000.0);
    check_counters(sync_reports, 1'b0);
    check_falsedet(restarts(0, RESTARTS_WHOLE) + restarts(1, RESTARTS_WHOLE));
  endtask

  // Single case ended early by the decoder
  task automatic plan_single_end(logic [4:0] cause, output int e);
    int segment;
    e       = tail;
    segment = queue_segment(0, 0, line_count[0] - 1, 1'b0);
    plan_packet_of(0, 0, segment, cause, 1'b0);
    plan_partial[e] = 1'b1;
    set_deadline();
  endtask

  task automatic finish_single_end(int e, string name, logic [4:0] cause, int count);
    logic [31:0] word;
    wait (head > e);
    cut_request = 1'b1;
    word = {1'b1, cause, 10'd0, count[15:0]};
    if (last_status !== word)
      fail($sformatf("%s: status report 0x%08h, expected 0x%08h", name, last_status, word));
  endtask

  // Output FIFO filled by a stall
  task automatic queue_symbols(int e);
    wait (head == e && state == SYMBOLS);
    stall = 1'b1;
    #(QUEUE_NS);
    if (sym_valid !== 1'b1) fail($sformatf("packet %0d: no symbol waiting after a %0.0f ns stall", e, QUEUE_NS));
  endtask

  // sym_end against queued symbols and the symbol limit
  task automatic end_cases();
    int e;
    int count;
    int withdrawn_before;

    // On a transfer, symbols queued
    plan_single_end(CAUSE_END, e);
    queue_symbols(e);
    count      = transfers + 2;
    end_symbol = transfers + 1;
    stall      = 1'b0;
    finish_single_end(e, "sym_end on a transfer with symbols queued", CAUSE_END, count);

    // Symbol waiting, sym_ready low
    plan_single_end(CAUSE_END, e);
    queue_symbols(e);
    count            = transfers;
    withdrawn_before = withdrawals;
    end_request      = 1'b1;
    stall            = 1'b0;
    finish_single_end(e, "sym_end with a symbol waiting", CAUSE_END, count);
    if (withdrawals == withdrawn_before) fail("sym_end with a symbol waiting: the symbol was not withdrawn");

    // Nothing waiting, next symbol due
    plan_single_end(CAUSE_END, e);
    wait_transfers(e, 8);
    end_in_gap = 1'b1;
    wait (head > e || ended);
    count = transfers;
    note($sformatf("packet %0d: sym_end with no symbol waiting, %0d sym_clk edges after the last transfer",
                   e, ended_edge - last_transfer));
    finish_single_end(e, "sym_end with no symbol waiting", CAUSE_END, count);

    // On the last symbol of SYMLIMIT
    apb_write(ADDR_SYMLIMIT, END_LIMIT);
    plan_single_end(CAUSE_END | CAUSE_LIMIT, e);
    end_symbol = END_LIMIT - 1;
    finish_single_end(e, "sym_end on the last symbol of SYMLIMIT", CAUSE_END | CAUSE_LIMIT, END_LIMIT);
  endtask

  task automatic run_stall();
    int withdrawn_before;
    load_case(0, "single");
    program_core(record_int(0, 0, RECORD_SYMBOLS));
    play_case(0, CAUSE_LIMIT, 1'b0);
    play_case(0, CAUSE_OVERRUN, 1'b0);
    plan_partial[1] = 1'b1;
    set_deadline();

    // Inside the allowed stall
    wait_transfers(0, 40);
    stall = 1'b1;
    #(STALL_SAFE * adc_period_ns);
    stall = 1'b0;

    // Past the limit
    wait_transfers(1, 40);
    withdrawn_before = withdrawals;
    stall = 1'b1;
    #(STALL_LONG * adc_period_ns);
    stall = 1'b0;
    if (head != 2) fail("no overrun status report during the long stall");
    if (withdrawals == withdrawn_before) fail("the waiting symbol was not withdrawn at the overrun");

    drain(2000.0);
    check_counters(sync_reports, 1'b0);

    end_cases();
    drain(1000.0);
    check_counters(sync_reports, 1'b0);
  endtask

  // Interface section 7: scan_clk drives the core and sym_clk, and each reset acts from its pin
  task automatic test_mode();
    int          edges;
    int          segment;
    watch = 1'b0;
    @(negedge clk_fast);
    scan_mode = 1'b1;
    note("scan_mode high");

    // No edge from clk_fast
    repeat (4) @(posedge clk_fast);
    edges = sym_cycle;
    repeat (40) @(posedge clk_fast);
    if (sym_cycle != edges)
      fail($sformatf("scan_mode high, scan_clk still: %0d sym_clk edges", sym_cycle - edges));

    // sym_clk follows scan_clk
    scan_run = 1'b1;
    edges    = sym_cycle;
    repeat (SCAN_CYCLES) begin
      @(posedge scan_clk);
      #(0.1);
      if (sym_clk !== 1'b1) fail($sformatf("sym_clk %b after a rising scan_clk edge", sym_clk));
      #(scan_period_ns / 4.0);
      if (sym_clk !== 1'b1) fail($sformatf("sym_clk %b while scan_clk is high", sym_clk));
      @(negedge scan_clk);
      #(0.1);
      if (sym_clk !== 1'b0) fail($sformatf("sym_clk %b after a falling scan_clk edge", sym_clk));
      #(scan_period_ns / 4.0);
      if (sym_clk !== 1'b0) fail($sformatf("sym_clk %b while scan_clk is low", sym_clk));
    end
    if (sym_cycle - edges != SCAN_CYCLES)
      fail($sformatf("%0d sym_clk edges for %0d scan_clk cycles", sym_cycle - edges, SCAN_CYCLES));

    // rst_n acts at the first scan_clk edge
    if (rpt_data === 32'h0) fail("rpt_data is 0 before rst_n in test mode");
    @(negedge scan_clk);
    rst_n = 1'b0;
    @(posedge scan_clk);
    #(0.1);
    if (sym_valid !== 1'b0 || rpt_valid !== 1'b0 || rpt_data !== 32'h0)
      fail($sformatf("one scan_clk edge after rst_n in test mode: sym_valid %b, rpt_valid %b, rpt_data 0x%08h",
                     sym_valid, rpt_valid, rpt_data));
    @(negedge scan_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge scan_clk);
    scan_run = 1'b0;

    // presetn acts at the first pclk edge, here on an access that the stopped core cannot answer
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = ADDR_THRESH;
    @(negedge pclk);
    penable = 1'b1;
    repeat (4) @(negedge pclk);
    if (pready !== 1'b0) fail("scan_clk stopped: a core register access completed");
    presetn = 1'b0;
    psel    = 1'b0;
    penable = 1'b0;
    @(posedge pclk);
    #(0.1);
    if (pready !== 1'b1 || pslverr !== 1'b0)
      fail($sformatf("one pclk edge after presetn in test mode: pready %b, pslverr %b", pready, pslverr));
    @(negedge pclk);
    presetn  = 1'b1;
    apb_busy = 1'b0;

    // Normal operation after a reset
    scan_mode = 1'b0;
    note("scan_mode low");
    power_on_reset();
    check_reset_values();
    sync_reports   = 0;
    status_reports = 0;
    program_core(record_int(0, 0, RECORD_SYMBOLS));
    segment = queue_segment(0, 0, line_count[0] - 1, 1'b0);
    plan_all_packets(segment, CAUSE_LIMIT, 1'b0);
    set_deadline();
    drain(2000.0);
    if (sync_reports != 1 || status_reports != 1)
      fail($sformatf("after test mode: %0d sync and %0d status reports, expected 1 and 1",
                     sync_reports, status_reports));
    check_counters(1, 1'b0);
  endtask

  // ENABLE cycles
  int          enable_cycles = 0;
  logic [31:0] idle_random   = 32'h0000_0004;
  realtime     idle_shortest = 1.0e6;
  realtime     idle_longest  = 0.0;

  // The CTRL writes reach the core on the 10 ns grid of pclk, which keeps clk_fast's phase the same
  // at every ENABLE change. One pclk high phase in each cycle is stretched by 0 to 9 ns so that
  // IDLE lengths vary to the ns.
  task automatic stretch_pclk(real extra_ns);
    real usual_ns;
    usual_ns = pclk_period_ns;
    @(negedge pclk);
    pclk_period_ns = usual_ns + 2.0 * extra_ns;
    @(posedge pclk);
    #(1.0);
    pclk_period_ns = usual_ns;
  endtask

  // One ENABLE cycle, ending packet e if e is 0 or more
  task automatic enable_cycle(int e);
    realtime low_at;
    realtime idle_ns;
    realtime idle_seen;
    idle_random = idle_random * 32'd1664525 + 32'd1013904223;
    idle_ns     = IDLE_SHORTEST_NS + idle_random[31:16] % IDLE_SPAN_NS;

    apb_write(ADDR_CTRL, 32'h0);
    low_at = $realtime;
    // The rest of an ended packet must not be found again, so THRESH goes out of reach in IDLE
    if (e >= 0) begin
      wait (head > e);
      apb_write(ADDR_THRESH, THRESH_UNREACHED);
    end
    stretch_pclk(idle_random[11:8] % 10);
    if (low_at + idle_ns - APB_WRITE_NS > $realtime) #(low_at + idle_ns - APB_WRITE_NS - $realtime);
    apb_write(ADDR_CTRL, 32'h1);

    idle_seen = $realtime - low_at;
    if (idle_seen < idle_shortest) idle_shortest = idle_seen;
    if (idle_seen > idle_longest) idle_longest = idle_seen;
    enable_cycles++;
  endtask

  task automatic enable_cycles_until(realtime stop_at);
    while ($realtime < stop_at - CYCLE_MARGIN_NS) enable_cycle(-1);
  endtask

  // End of back-to-back segments, once the first has started
  function automatic realtime stream_end(int first, int last);
    realtime at;
    at = segment_start[first];
    for (int s = first; s <= last; s++) at += (segment_to[s] - segment_from[s] + 1) * adc_period_ns;
    return at;
  endfunction

  // ENABLE cycles over an unbroken ADC stream
  task automatic enable_cycling();
    int quiet;
    int segment;
    int e;
    int sync_before;
    int status_before;

    apb_write(ADDR_THRESH, THRESH_UNREACHED);
    quiet = queue_segment(0, 0, line_count[0] - 1, 1'b0);
    for (int k = 1; k < QUIET_PLAYS; k++) segment = queue_segment(0, 0, line_count[0] - 1, 1'b0);
    e = tail;
    for (int k = 0; k < 3; k++) begin
      segment = queue_segment(0, 0, line_count[0] - 1, 1'b0);
      plan_packet_of(0, 0, segment, k < 2 ? CAUSE_ABORT : CAUSE_END, 1'b0);
      plan_partial[e + k] = k < 2;
    end
    plan_no_sync[e] = 1'b1;
    set_deadline();
    sync_before   = sync_reports;
    status_before = status_reports;

    // Packets out of reach
    wait (segment_started[quiet]);
    enable_cycles_until(stream_end(quiet, quiet + QUIET_PLAYS - 1));

    // Ended in SYNC, in TRACK, then left
    for (int k = 0; k < 3; k++) begin
      wait (segment_started[plan_segment[e + k]]);
      apb_write(ADDR_THRESH, case_thresh);
      if (k == 0) wait (head == e && rate_class == CLASS_SLOW);
      if (k == 1) wait_transfers(e + 1, 10);
      if (k < 2) begin
        enable_cycle(e + k);
        enable_cycles_until(stream_end(plan_segment[e + k], plan_segment[e + k]));
      end
    end
    drain(1000.0);

    note($sformatf("%0d ENABLE cycles, IDLE %0.1f to %0.1f ns", enable_cycles, idle_shortest, idle_longest));
    if (sync_reports != sync_before + 2 || status_reports != status_before + 3)
      fail($sformatf("ENABLE cycles: %0d sync and %0d status reports, expected 2 and 3",
                     sync_reports - sync_before, status_reports - status_before));
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] pattern;
    int          first;
    int          segment;
    int          last;
    load_case(0, "single");

    // Reset values and identity
    check_reset_values();

    // Read and write of each register
    for (int k = 0; k < 4; k++) begin
      case (k)
        0: pattern = 32'hFFFF_FFFF;
        1: pattern = 32'hA5A5_A5A5;
        2: pattern = 32'h5A5A_5A5A;
        default: pattern = 32'h0000_0000;
      endcase
      for (int r = 0; r < REGISTERS; r++) begin
        if (REGISTER_MASK[r] != 32'h0 || REGISTER_ADDRESS[r] == ADDR_OVF) begin
          apb_write(REGISTER_ADDRESS[r], pattern);
          apb_check(REGISTER_ADDRESS[r], pattern & REGISTER_MASK[r]);
        end
      end
    end

    // FALSEDET loads, walking one and walking zero
    for (int k = 0; k < FALSEDET_LOADS; k++) begin
      apb_write(ADDR_FALSEDET, FALSEDET_LOAD[k]);
      apb_check(ADDR_FALSEDET, FALSEDET_LOAD[k] & 32'h0000_FFFF);
    end
    for (int i = 0; i < 16; i++) begin
      apb_write(ADDR_FALSEDET, 32'h1 << i);
      apb_check(ADDR_FALSEDET, 32'h1 << i);
      apb_write(ADDR_FALSEDET, ~(32'h1 << i));
      apb_check(ADDR_FALSEDET, ~(32'h1 << i) & 32'h0000_FFFF);
    end

    apb_write(ADDR_THRESH, 32'h0000_1234);
    apb_write(ADDR_AGC, 32'h0000_0155);
    apb_write(ADDR_TIMING, 32'h0000_000B);
    apb_write(ADDR_SYMLIMIT, 32'h0000_4321);
    apb_write(ADDR_LOOP, 32'h0000_0A03);
    apb_write(ADDR_FALSEDET, 32'h0000_C3C3);

    // Read-only registers ignore writes
    for (int r = 0; r < REGISTERS; r++) begin
      if (REGISTER_MASK[r] == 32'h0 && REGISTER_ADDRESS[r] != ADDR_OVF) begin
        logic        error;
        apb_access(1'b1, REGISTER_ADDRESS[r], 32'hFFFF_FFFF, data, error);
        apb_check(REGISTER_ADDRESS[r], REGISTER_RESET[r]);
      end
    end

    // Unmapped addresses
    apb_check_error(1'b0, 12'h034, 32'h0);
    apb_check_error(1'b0, 12'h0FC, 32'h0);
    apb_check_error(1'b0, 12'h400, 32'h0);
    apb_check_error(1'b0, 12'hFFC, 32'h0);
    apb_check_error(1'b1, 12'h034, 32'hFFFF_FFFF);
    apb_check_error(1'b1, 12'h40C, 32'hFFFF_FFFF);
    apb_check_error(1'b1, 12'h818, 32'hFFFF_FFFF);
    apb_check_error(1'b1, 12'h804, 32'hFFFF_FFFF);
    apb_check(ADDR_THRESH, 32'h0000_1234);
    apb_check(ADDR_AGC, 32'h0000_0155);
    apb_check(ADDR_TIMING, 32'h0000_000B);
    apb_check(ADDR_SYMLIMIT, 32'h0000_4321);
    apb_check(ADDR_LOOP, 32'h0000_0A03);
    apb_check(ADDR_FALSEDET, 32'h0000_C3C3);
    apb_check(ADDR_CTRL, 32'h0);
    apb_check(ADDR_ID, ID_VALUE);

    // Core registers in core reset
    @(negedge pclk);
    rst_n = 1'b0;
    watch = 1'b0;
    repeat (2) @(negedge pclk);
    apb_check_error(1'b1, ADDR_THRESH, 32'h0000_0077);
    apb_check_error(1'b1, ADDR_CTRL, 32'h1);
    apb_check_error(1'b0, ADDR_THRESH, 32'h0);
    apb_check_error(1'b0, ADDR_CTRL, 32'h0);
    apb_check_error(1'b0, ADDR_OVF, 32'h0);
    apb_check_error(1'b0, ADDR_FALSEDET, 32'h0);
    apb_check_error(1'b1, ADDR_FALSEDET, 32'h0000_FFFF);
    apb_check(ADDR_ID, ID_VALUE);
    @(negedge pclk);
    rst_n = 1'b1;
    repeat (2) @(negedge pclk);
    restart_checker();
    watch = 1'b1;
    check_reset_values();

    // Disable in a packet
    program_core(0);
    segment = queue_segment(0, 0, line_count[0] - 1, 1'b0);
    plan_all_packets(segment, CAUSE_ABORT, 1'b0);
    plan_partial[0] = 1'b1;
    set_deadline();
    deadline += 4.0 * line_count[0] * adc_period_ns;
    wait_transfers(0, 10);
    apb_check(ADDR_STATUS, 32'h0000_000B);
    wait_transfers(0, 30);
    apb_write(ADDR_CTRL, 32'h0);
    wait (head > 0);
    cut_request = 1'b1;
    #(500.0);
    apb_check(ADDR_STATUS, 32'h0);
    apb_check(ADDR_CTRL, 32'h0);
    apb_check(ADDR_ENDRPT, last_status);
    apb_check(ADDR_SYNCRPT, last_sync);

    // Abort in a packet
    apb_write(ADDR_CTRL, 32'h1);
    segment = queue_segment(0, 0, line_count[0] - 1, 1'b0);
    plan_all_packets(segment, CAUSE_ABORT, 1'b0);
    plan_partial[1] = 1'b1;
    wait_transfers(1, 30);
    apb_write(ADDR_CTRL, 32'h3);
    wait (head > 1);
    cut_request = 1'b1;
    apb_check(ADDR_CTRL, 32'h1);
    #(500.0);
    apb_check(ADDR_STATUS, 32'h1);

    // Ends outside a packet
    apb_write(ADDR_CTRL, 32'h3);
    end_request = 1'b1;
    #(500.0);
    apb_check(ADDR_CTRL, 32'h1);
    check_counters(2, 1'b0);

    // The SYNC state shows at the ports only as the switch to the track rate, so sym_end follows
    // that switch.
    segment = queue_segment(0, 0, record_int(0, 0, RECORD_FIRST) + SYNC_LATEST + 400, 1'b0);
    plan_packet_of(0, 0, segment, CAUSE_END, 1'b0);
    plan_partial[2] = 1'b1;
    plan_no_sync[2] = 1'b1;
    wait (head == 2 && rate_class == CLASS_SLOW);
    end_request = 1'b1;
    wait (head > 2);
    if (last_status !== 32'hC000_0000) fail($sformatf("end in SYNC: status report 0x%08h", last_status));

    // Threshold above any metric
    apb_write(ADDR_THRESH, 32'h0000_FFFF);
    segment = queue_segment(0, 0, record_int(0, 0, RECORD_FIRST) + SYNC_LATEST + 400, 1'b0);
    drain(1000.0);
    apb_write(ADDR_THRESH, case_thresh);
    if (sync_reports != 2) fail($sformatf("%0d sync reports, expected 2", sync_reports));
    if (status_reports != 3) fail($sformatf("%0d status reports, expected 3", status_reports));

    // Noise-only blocks, widest AGC window
    first = record_int(0, 0, RECORD_FIRST);
    apb_write(ADDR_AGC, AGC_WIDEST);
    segment = queue_segment(0, 0, first - 1, 1'b0);
    wait (segments_done == segments_queued);

    // ENABLE raised inside an STF. The restart comes while no groups arrive, so the last block
    // before it is noise; the first block after it has no block of its own to rise from, no AGC
    // window opens, and the packet still synchronizes.
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_CTRL, 32'h1);
    #(200.0);
    segment = queue_segment(0, first + ENABLE_LATE, line_count[0] - 1, 1'b0);
    plan_packet_of(0, 0, segment, CAUSE_END, 1'b0);
    set_deadline();
    drain(1000.0);
    apb_write(ADDR_AGC, case_agc);
    if (sync_reports != 3 || status_reports != 4)
      fail($sformatf("ENABLE inside the STF: %0d sync and %0d status reports in all, expected 3 and 4",
                     sync_reports, status_reports));

    // Timeout restarts counted from presets below each carry and at saturation. Each play ends
    // with packet 0 of the case, found after the restart.
    load_case(1, "cfo");
    if (restarts(1, SPLICE_LENGTH) != STF_SPLICE || restarts(1, RESTART_LINE) < RESTART_LEAD)
      fail($sformatf("cfo case: restarts counted with %0d STF repetitions spliced, first at line %0d",
                     restarts(1, SPLICE_LENGTH), restarts(1, RESTART_LINE)));
    last = record_int(1, 0, RECORD_LAST);
    for (int k = 0; k < COUNT_PRESETS; k++) begin
      preset_falsedet(COUNT_PRESET[k]);
      segment = play_splice(1, last);
      plan_packet_of(1, 0, segment, CAUSE_END, 1'b0);
      set_deadline();
      drain(500.0);
      check_falsedet(restarts(1, RESTARTS_PACKET));
    end

    // ENABLE low in the flip search, completed before the timeout group is sent
    preset_falsedet(16'h00FF);
    segment = play_splice(1, last);
    set_deadline();
    wait_restart_lead(1, segment, RESTART_LEAD);
    apb_write(ADDR_CTRL, 32'h0);
    note($sformatf("ENABLE low %0.1f ns before the timeout group was sent",
                   restart_group_time(1, segment) - $realtime));
    if ($realtime >= restart_group_time(1, segment))
      fail("ENABLE low completed after the timeout group was sent");
    cut_request = 1'b1;
    #(500.0);
    apb_check(ADDR_STATUS, 32'h0);
    check_falsedet(0);
    apb_write(ADDR_CTRL, 32'h1);

    // FIFO reset in the flip search, before the timeout group is sent
    preset_falsedet(16'h7FFF);
    segment = play_splice(1, last);
    set_deadline();
    wait_restart_lead(1, segment, RESTART_LEAD);
    #(0.41);
    adc_rst_n   = 1'b0;
    cut_request = 1'b1;
    repeat (20) @(negedge clk_adc);
    #(0.2);
    adc_rst_n = 1'b1;
    #(500.0);
    apb_check(ADDR_STATUS, 32'h1);
    check_falsedet(0);
    apb_check(ADDR_OVF, 32'h0);

    // FIFO reset in the cycles up to the timeout restart's own, not counted. One cycle later the
    // restart is counted, which shows that the last try of the window met it.
    preset_falsedet(16'h0FFF);
    for (int k = MEET_TRIES - 1; k >= 0; k--) begin
      fifo_reset_try(1, last, MEET_OFFSET_NS - k * period_ns);
      check_falsedet(0);
    end
    fifo_reset_try(1, last, MEET_OFFSET_NS + period_ns);
    check_falsedet(1);
    apb_check(ADDR_STATUS, 32'h1);
    apb_check(ADDR_OVF, 32'h0);
    if (sync_reports != 3 + COUNT_PRESETS || status_reports != 4 + COUNT_PRESETS)
      fail($sformatf("timeout restarts: %0d sync and %0d status reports in all, expected %0d and %0d",
                     sync_reports, status_reports, 3 + COUNT_PRESETS, 4 + COUNT_PRESETS));

    enable_cycling();
    test_mode();
  endtask

  task automatic run_adc495();
    load_case(0, "single");
    program_core(record_int(0, 0, RECORD_SYMBOLS));
    preset_falsedet(16'h03FF);
    play_case(0, CAUSE_LIMIT, 1'b0);
    set_deadline();
    drain(2000.0);
    check_counters(sync_reports, 1'b0);
    check_falsedet(restarts(0, RESTARTS_WHOLE));
  endtask

  task automatic run_exact();
    load_case(0, "exact");
    exact_soft   = 1'b1;
    random_ready = 1'b1;
    program_core(0);
    preset_falsedet(16'h00FF);
    play_case(0, CAUSE_LIMIT, 1'b1);
    apb_write(ADDR_SYMLIMIT, plan_symbols(0));
    set_deadline();
    fork follow_limits(); follow_reports(); join_none
    drain(2000.0);
    check_counters(sync_reports, 1'b0);
    check_falsedet(restarts(0, RESTARTS_WHOLE));
    report_bits();
  endtask

  task automatic run_precursor();
    load_case(0, "precursor");
    program_core(0);
    preset_falsedet(16'h07FF);
    play_case(0, CAUSE_LIMIT, 1'b1);
    apb_write(ADDR_SYMLIMIT, plan_symbols(0));
    set_deadline();
    fork follow_limits(); follow_reports(); join_none
    drain(2000.0);
    check_counters(sync_reports, 1'b0);
    check_falsedet(restarts(0, RESTARTS_WHOLE));
    report_bits();
  endtask

  // ---------------------------------------------------------------------------
  // Clocks, watchdog and run selection
  // ---------------------------------------------------------------------------
  initial begin
    case_dir = bench_cases();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_dir));
    if (test_name == "adc495") adc_period_ns = 2.020;
    note($sformatf("test %s, clk_fast %0.3f ns, clk_adc %0.3f ns, cases in %s",
                   test_name, period_ns, adc_period_ns, case_dir));

    fork
      forever #(period_ns / 2.0) clk_fast = ~clk_fast;
      forever #(adc_period_ns / 2.0) clk_adc = ~clk_adc;
      forever #(pclk_period_ns / 2.0) pclk = ~pclk;
      forever begin
        #(scan_period_ns / 2.0);
        if (scan_run || scan_clk) scan_clk = ~scan_clk;
      end
    join_none

    fork
      forever begin
        #(1000.0);
        if ($realtime > deadline) begin
          fail($sformatf("watchdog: run not finished by %0.0f ns", deadline));
          conclude();
        end
        if (errors > MAX_ERRORS) conclude();
      end
    join_none

    power_on_reset();
    case (test_name)
      "workload":     run_workload();
      "rate_switch":  run_rate_switch();
      "reset_core":   run_reset_core();
      "reset_adc":    run_reset_adc();
      "reset_apb":    run_reset_apb();
      "cfo":          run_cfo();
      "back_to_back": run_back_to_back();
      "stall":        run_stall();
      "apb":          run_apb();
      "adc495":       run_adc495();
      "exact":        run_exact();
      "precursor":    run_precursor();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    conclude();
  end

endmodule
