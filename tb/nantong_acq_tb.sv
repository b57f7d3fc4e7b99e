// Nantong-ACQ top-level testbench
`timescale 1ns/1ps

module nantong_acq_tb;

  // Port traffic sizes
  localparam int SAMPLE_BEATS = 512;
  localparam int CODE_BEATS = 512;
  localparam int REPORT_BEATS = 4;
  localparam int SLOTS = 2;
  localparam int SATELLITES_MAX = 4;
  localparam longint FORWARD_CYCLES_MIN = 6 * 1024;
  localparam longint FORWARD_PASS_MIDDLE = 1600;

  // Status state codes
  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_CAPTURE = 4'd1;
  localparam logic [3:0] STATE_FORWARD = 4'd2;
  localparam logic [3:0] STATE_CODE = 4'd3;
  localparam logic [3:0] STATE_SEARCH = 4'd4;
  localparam logic [3:0] STATE_REPORT = 4'd5;

  // Ring configuration after its reset: 1 satellite, 84 hypotheses
  localparam logic [31:0] RING_CONFIG_RESET = 32'h0000_0154;

  // Stimulus timing
  localparam real DRIVE_NS = 0.15;
  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_PHASE_NS = 7.319;
  localparam real RING_DRIVE_NS = 4.0;

  // Power-up timing: the core released before the ring's first edge, the ring reset on its edges from 40 to 100 ns
  localparam real POWER_UP_RING_START_NS = 40.0;
  localparam real POWER_UP_CORE_RELEASE_NS = 8.5;
  localparam int POWER_UP_RING_EDGES = 4;
  localparam real POWER_UP_RING_RELEASE_NS = 103.0;
  localparam real POWER_UP_READY_LOW_NS = 400.0 + 6.0 * RING_PERIOD_NS;
  localparam int POWER_UP_BEATS = 8;

  // Four ring periods from the update (82 cycles), and a few cycles for smp_ready to follow the enable
  localparam longint POWER_UP_ENABLE_WITHIN = 90;

  // Allowances in core cycles. The status and configuration cross in about four or five ring periods, so these allow
  // about ten, and the status after a core reset waits 256 cycles more. No configuration returns within 16 cycles of
  // a core reset, since the request alone takes two ring edges.
  localparam longint STATUS_SETTLE = 200;
  localparam longint CORE_RESET_SETTLE = 700;
  localparam longint RING_RESET_SETTLE = 300;
  localparam longint CONFIG_SETTLE = 200;
  localparam longint HOLDOFF_MIN = 16;
  localparam longint ENABLE_WITHIN = 246;

  // Result sink modes
  localparam int SINK_READY = 0;
  localparam int SINK_HOLD = 1;
  localparam int SINK_RANDOM = 2;

  // Status that the port traffic implies
  typedef struct packed {
    logic [3:0] state;
    logic [7:0] reported;
    logic [7:0] snapshots;
    logic [6:0] hypotheses;
    logic hypotheses_known;
    logic [6:0] hypotheses_limit;
    logic [63:0] changed;
  } observed_t;

  // What a ring update captured, for the read that shifts it out
  typedef struct packed {
    observed_t view;
    logic [63:0] cycle;
    logic [31:0] configuration;
    logic core_up;
    logic [63:0] since_core_release;
    logic [63:0] since_ring_release;
    logic [31:0] epoch;
  } capture_t;

  // Ports
  logic clk;
  logic rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic smp_ready;
  logic code_valid = 1'b0;
  logic [63:0] code_data = '0;
  logic code_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready = 1'b0;
  logic ring_clk;
  logic ring_rst_n = 1'b0;
  logic ring_si = 1'b0;
  logic ring_upd = 1'b0;
  logic ring_so;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  nantong_acq dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .code_valid(code_valid),
    .code_data(code_data),
    .code_ready(code_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_si(ring_si),
    .ring_upd(ring_upd),
    .ring_so(ring_so),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data by slot
  logic [31:0] sample_words [SLOTS][SAMPLE_BEATS];
  logic [63:0] code_words [SLOTS][SATELLITES_MAX][CODE_BEATS];
  logic [63:0] expected_words [SLOTS][SATELLITES_MAX][REPORT_BEATS];
  int case_satellites [SLOTS] = '{default: 0};
  int case_hypotheses [SLOTS][SATELLITES_MAX] = '{default: '{default: 0}};
  string case_names [SLOTS] = '{default: ""};
  string case_folder = "tests/cases";
  string test_name = "workload";

  // Run control
  longint cycle = 0;
  longint deadline = 3_000_000;
  string stage = "start";
  bit finished = 0;
  bit checks_on = 0;
  bit idle_checks_on = 0;
  real clk_high_ns = 0.488;
  real clk_edge_time = -1.0;
  real ring_edge_time = -1.0;
  real clk_low_ns = 0.489;
  bit clk_started = 0;
  bit ready_low = 0;

  // Sample source
  int sample_jobs_slot [$];
  int sample_jobs_beats [$];
  int sample_index = 0;
  int sample_gap_percent = 0;
  int sample_gap_left = 0;
  int sample_interval = 0;
  int sample_wait_left = 0;

  // Code source
  int code_jobs_slot [$];
  int code_jobs_satellite [$];
  int code_index = 0;
  int code_gap_percent = 0;
  int code_gap_left = 0;

  // Result sink
  int sink_mode = SINK_READY;
  int sink_low_left = 0;

  // Scoreboard
  int plan [$];
  int snap_slot = -1;
  int snap_satellites = 0;
  int snap_beats = 0;
  longint forward_end_min = 0;
  int satellite = 0;
  int satellite_code_beats = 0;
  int satellite_report_beats = 0;
  int snapshots_total = 0;
  int reports_total = 0;
  int samples_total = 0;
  int code_total = 0;
  longint last_code_cycle [SATELLITES_MAX] = '{default: 0};
  longint first_report_cycle [SATELLITES_MAX] = '{default: 0};
  real last_code_time [SATELLITES_MAX] = '{default: 0.0};
  real first_report_time [SATELLITES_MAX] = '{default: 0.0};
  int report_errors = 0;
  bit hold_pending = 0;
  logic [63:0] hold_data = '0;
  observed_t observed = '{hypotheses_known: 1'b1, default: '0};

  // Core reset bookkeeping
  longint core_release_cycle = 0;
  bit holdoff_armed = 0;
  int core_resets = 0;
  int reset_epoch = 0;

  // Ring master
  int ring_edge = 0;
  int ring_update_edge = -10;
  real ring_drive_time = -1.0;
  real ring_update_due = 0.0;
  bit ring_busy = 0;
  int poll_hold = 0;
  bit poll_on = 0;
  bit ring_in_reset = 0;
  logic [31:0] ring_config = RING_CONFIG_RESET;
  bit core_enable = 0;
  capture_t capture = '0;
  longint ring_release_cycle = 0;
  int ring_updates = 0;

  // Macros, with the power that the requirements give each at one access a cycle
  string macro_names [10] = '{"u_spectrum_0", "u_spectrum_1", "u_spectrum_2", "u_spectrum_3", "u_work_a_0",
                              "u_work_a_1", "u_work_b_0", "u_work_b_1", "u_code_0", "u_code_1"};
  string macro_sizes [10] = '{"256x128", "256x128", "256x128", "256x128", "256x128", "256x128", "256x128", "256x128",
                              "256x64", "256x64"};
  real macro_full_mw [10] = '{4.0, 4.0, 4.0, 4.0, 4.0, 4.0, 4.0, 4.0, 2.5, 2.5};

  // Power window and the macro enables in it
  real window_start = 0.0;
  real window_end = 0.0;
  longint window_start_cycle = 0;
  longint window_end_cycle = 0;
  int window_start_samples = 0;
  int window_end_samples = 0;
  longint unsigned window_start_enables [10] = '{default: 0};
  longint unsigned window_enables [10] = '{default: 0};

  // Status history
  bit last_status_valid = 0;
  int last_status_epoch = 0;
  logic [31:0] last_status = '0;
  int status_reads = 0;
  int status_settled_reads = 0;

  // ---------------------------------------------------------------------------
  // Messages

  task automatic note(input string text);
    if (!finished) begin
      $display("[%10.3f us] %s", $realtime / 1000.0, text);
    end
  endtask

  task automatic fail(input string text);
    if (!finished) begin
      $display("[%10.3f us] ERROR in %s at cycle %0d: %s", $realtime / 1000.0, stage, cycle, text);
      $display("BENCH FAIL %s: %s", test_name, text);
      finished = 1;
      $finish;
    end
  endtask

  function automatic string report_text(input logic [63:0] word);
    return $sformatf("%h (satellite %0d rank %0d hypothesis %0d doppler %0d phase %0d code phase %0d exponent %0d mantissa %0d)",
                     word, word[63:56], word[55:54], word[53:47], $signed(word[46:42]), word[41:40], word[39:29],
                     word[22:16], word[15:0]);
  endfunction

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("state %0d hypotheses %0d reported %0d snapshots %0d exponent %0d", status[3:0], status[10:4],
                     status[18:11], status[26:19], status[30:27]);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    real period_ns;
    longint period_ps;
    string run;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9765625;
    end
    period_ps = longint'($floor(period_ns * 1000.0 + 0.5));
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    clk = 0;

    // Hold clk until the power-up run starts it, when the ring comes out of reset first
    void'($value$plusargs("test=%s", run));
    if (run == "power_up" && $test$plusargs("order=ring_first")) begin
      wait (clk_started);
    end
    forever begin
      #(clk_low_ns);
      clk = 1;
      #(clk_high_ns);
      clk = 0;
    end
  end

  // Start the ring clock at an odd offset so that its edges walk across the core clock, or at 40 ns at power-up
  initial begin
    string run;
    ring_clk = 0;
    void'($value$plusargs("test=%s", run));
    #(run == "power_up" ? POWER_UP_RING_START_NS : RING_PHASE_NS);
    forever begin
      ring_clk = 1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
  end

  // ---------------------------------------------------------------------------
  // Watchdog

  task automatic expect_within(input longint cycles, input string name);
    stage = name;
    deadline = cycle + cycles;
  endtask

  always @(posedge clk) begin
    if (cycle > deadline) begin
      fail($sformatf("watchdog: %s did not finish in time", stage));
    end
  end

  // ---------------------------------------------------------------------------
  // Case files

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end else begin
      $fclose(handle);
    end
  endtask

  task automatic load_case(input int slot, input string name);
    logic [31:0] sample_file [SAMPLE_BEATS];
    logic [63:0] code_file [CODE_BEATS];
    logic [63:0] expected_file [REPORT_BEATS];
    logic [7:0] info_file [SATELLITES_MAX + 1];
    string folder;
    folder = {case_folder, "/", name};

    // Read the satellite list
    for (int i = 0; i <= SATELLITES_MAX; i++) begin
      info_file[i] = 'x;
    end
    require_file({folder, "/info.hex"});
    $readmemh({folder, "/info.hex"}, info_file);
    if ($isunknown(info_file[0]) || info_file[0] == 0 || info_file[0] > SATELLITES_MAX) begin
      fail($sformatf("%s/info.hex gives %0d satellites", folder, info_file[0]));
    end
    case_satellites[slot] = int'(info_file[0]);
    case_names[slot] = name;

    // Read the samples
    for (int i = 0; i < SAMPLE_BEATS; i++) begin
      sample_file[i] = 'x;
    end
    require_file({folder, "/samples.hex"});
    $readmemh({folder, "/samples.hex"}, sample_file);
    for (int i = 0; i < SAMPLE_BEATS; i++) begin
      if ($isunknown(sample_file[i])) begin
        fail($sformatf("%s/samples.hex has no beat %0d", folder, i));
      end
      sample_words[slot][i] = sample_file[i];
    end

    // Read each satellite's code and report
    for (int s = 0; s < case_satellites[slot]; s++) begin
      if ($isunknown(info_file[s + 1]) || info_file[s + 1] == 0 || info_file[s + 1] > 84) begin
        fail($sformatf("%s/info.hex gives %0d hypotheses for satellite %0d", folder, info_file[s + 1], s));
      end
      case_hypotheses[slot][s] = int'(info_file[s + 1]);
      for (int i = 0; i < CODE_BEATS; i++) begin
        code_file[i] = 'x;
      end
      require_file($sformatf("%s/code_%0d.hex", folder, s));
      $readmemh($sformatf("%s/code_%0d.hex", folder, s), code_file);
      for (int i = 0; i < CODE_BEATS; i++) begin
        if ($isunknown(code_file[i])) begin
          fail($sformatf("%s/code_%0d.hex has no beat %0d", folder, s, i));
        end
        code_words[slot][s][i] = code_file[i];
      end
      for (int r = 0; r < REPORT_BEATS; r++) begin
        expected_file[r] = 'x;
      end
      require_file($sformatf("%s/expected_%0d.hex", folder, s));
      $readmemh($sformatf("%s/expected_%0d.hex", folder, s), expected_file);
      for (int r = 0; r < REPORT_BEATS; r++) begin
        if ($isunknown(expected_file[r])) begin
          fail($sformatf("%s/expected_%0d.hex has no rank %0d", folder, s, r));
        end
        expected_words[slot][s][r] = expected_file[r];
      end
    end
    note($sformatf("case %s: %0d satellites, hypotheses %0d %0d", name, case_satellites[slot], case_hypotheses[slot][0],
                   case_hypotheses[slot][1]));
  endtask

  // ---------------------------------------------------------------------------
  // Sample source

  initial begin
    bit taken;
    forever begin
      @(posedge clk);
      taken = smp_valid && smp_ready && rst_n;
      #(DRIVE_NS);
      if (taken && smp_valid && sample_jobs_slot.size() > 0) begin
        sample_index++;
        sample_wait_left = sample_interval;
        if (sample_index == sample_jobs_beats[0]) begin
          void'(sample_jobs_slot.pop_front());
          void'(sample_jobs_beats.pop_front());
          sample_index = 0;
        end
        smp_valid = 0;
      end

      // Hold an offered beat, else pace, gap or offer the next
      if (smp_valid || sample_jobs_slot.size() == 0) begin
        continue;
      end
      if (sample_wait_left > 1) begin
        sample_wait_left--;
        continue;
      end
      if (sample_gap_left > 0) begin
        sample_gap_left--;
        continue;
      end
      if (sample_gap_percent > 0 && $urandom_range(99) < sample_gap_percent) begin
        sample_gap_left = $urandom_range(6);
        continue;
      end
      sample_wait_left = 0;
      smp_data = sample_words[sample_jobs_slot[0]][sample_index];
      smp_valid = 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Code source

  initial begin
    bit taken;
    forever begin
      @(posedge clk);
      taken = code_valid && code_ready && rst_n;
      #(DRIVE_NS);
      if (taken && code_valid && code_jobs_slot.size() > 0) begin
        code_index++;
        if (code_index == CODE_BEATS) begin
          void'(code_jobs_slot.pop_front());
          void'(code_jobs_satellite.pop_front());
          code_index = 0;
        end
        code_valid = 0;
      end

      // Hold an offered beat, else gap or offer the next
      if (code_valid || code_jobs_slot.size() == 0) begin
        continue;
      end
      if (code_gap_left > 0) begin
        code_gap_left--;
        continue;
      end
      if (code_gap_percent > 0 && $urandom_range(99) < code_gap_percent) begin
        code_gap_left = $urandom_range(6);
        continue;
      end
      code_data = code_words[code_jobs_slot[0]][code_jobs_satellite[0]][code_index];
      code_valid = 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Result sink

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      if (sink_mode == SINK_READY) begin
        res_ready = 1;
      end else if (sink_mode == SINK_HOLD) begin
        res_ready = 0;
      end else if (sink_low_left > 0) begin
        sink_low_left--;
        res_ready = 0;
      end else if ($urandom_range(99) < 30) begin
        sink_low_left = $urandom_range(60);
        res_ready = 0;
      end else begin
        res_ready = 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard and port checks

  task automatic observe(input logic [3:0] state);
    observed.state = state;
    observed.changed = cycle;
  endtask

  function automatic bit code_window();
    return snap_beats == SAMPLE_BEATS && cycle > forward_end_min && satellite < snap_satellites
           && satellite_code_beats < CODE_BEATS;
  endfunction

  function automatic bit report_window();
    return snap_beats == SAMPLE_BEATS && satellite < snap_satellites && satellite_code_beats == CODE_BEATS;
  endfunction

  task automatic take_sample();
    if (snap_beats == 0) begin
      if (plan.size() == 0) begin
        fail("a sample beat was taken with no snapshot offered");
        return;
      end
      if (holdoff_armed && cycle - core_release_cycle < HOLDOFF_MIN) begin
        fail($sformatf("a sample beat was taken %0d cycles after rst_n rose, before the configuration could return",
                       cycle - core_release_cycle));
      end
      holdoff_armed = 0;
      snap_slot = plan.pop_front();
      snap_satellites = case_satellites[snap_slot];
      satellite = 0;
      satellite_code_beats = 0;
      satellite_report_beats = 0;
      observed.reported = 0;
      observe(STATE_CAPTURE);
      note($sformatf("snapshot %s: first sample beat taken", case_names[snap_slot]));
    end
    if (smp_data !== sample_words[snap_slot][snap_beats]) begin
      fail($sformatf("testbench fault: sample beat %0d out of step", snap_beats));
    end
    snap_beats++;
    samples_total++;
    if (snap_beats == SAMPLE_BEATS) begin
      forward_end_min = cycle + FORWARD_CYCLES_MIN;
      observe(STATE_FORWARD);
      note($sformatf("snapshot %s: 512 sample beats taken", case_names[snap_slot]));
    end
  endtask

  task automatic take_code();
    if (code_data !== code_words[snap_slot][satellite][satellite_code_beats]) begin
      fail($sformatf("testbench fault: code beat %0d of satellite %0d out of step", satellite_code_beats, satellite));
    end
    if (satellite_code_beats == 0) begin
      observed.hypotheses = 0;
      observed.hypotheses_known = 1;
      observe(STATE_CODE);
      note($sformatf("satellite %0d: first code beat taken", satellite));
    end
    satellite_code_beats++;
    code_total++;
    if (satellite_code_beats == CODE_BEATS) begin
      last_code_cycle[satellite] = cycle;
      last_code_time[satellite] = $realtime;
      observed.hypotheses_known = 0;
      observed.hypotheses_limit = 7'(case_hypotheses[snap_slot][satellite]);
      observe(STATE_SEARCH);
      note($sformatf("satellite %0d: 512 code beats taken, searching %0d hypotheses", satellite,
                     case_hypotheses[snap_slot][satellite]));
    end
  endtask

  // Show the whole report of a satellite before failing on it
  task automatic take_report();
    logic [63:0] expected;
    expected = expected_words[snap_slot][satellite][satellite_report_beats];
    if (res_data !== expected) begin
      report_errors++;
      note($sformatf("satellite %0d rank %0d differs from the model", satellite, satellite_report_beats));
      note($sformatf("  got      %s", report_text(res_data)));
      note($sformatf("  expected %s", report_text(expected)));
      stage = $sformatf("the rest of a report that differs from the model");
    end
    if (report_errors > 0 && satellite_report_beats == REPORT_BEATS - 1) begin
      fail($sformatf("case %s satellite %0d: %0d of 4 report beats differ from the model", case_names[snap_slot],
                     satellite, report_errors));
    end
    if (satellite_report_beats == 0) begin
      first_report_cycle[satellite] = cycle;
      first_report_time[satellite] = $realtime;
    end
    satellite_report_beats++;
    reports_total++;
    if (satellite_report_beats == REPORT_BEATS) begin
      note($sformatf("satellite %0d of case %s: report equals the model", satellite, case_names[snap_slot]));
      report_errors = 0;
      observed.reported = observed.reported + 1;
      observed.hypotheses = 7'(case_hypotheses[snap_slot][satellite]);
      observed.hypotheses_known = 1;
      satellite++;
      satellite_code_beats = 0;
      satellite_report_beats = 0;
      if (satellite == snap_satellites) begin
        snapshots_total++;
        observed.snapshots = observed.snapshots + 1;
        observe(STATE_IDLE);
        note($sformatf("snapshot %s complete", case_names[snap_slot]));
        snap_beats = 0;
        snap_slot = -1;
      end else begin
        observe(STATE_CODE);
      end
    end
  endtask

  always @(posedge clk) begin
    bit smp_fire;
    bit code_fire;
    bit res_fire;
    cycle = cycle + 1;
    smp_fire = smp_valid && smp_ready;
    code_fire = code_valid && code_ready;
    res_fire = res_valid && res_ready;
    if (checks_on && !finished && !rst_n) begin
      // No handshake completes on an edge with the core in reset
      if (smp_ready !== 1'b0 || code_ready !== 1'b0 || res_valid !== 1'b0) begin
        fail($sformatf("smp_ready %b code_ready %b res_valid %b at an edge with rst_n low", smp_ready, code_ready,
                       res_valid));
      end
      hold_pending = 0;
    end else if (checks_on && !finished) begin
      // Outputs known
      if ($isunknown({smp_ready, code_ready, res_valid})) begin
        fail($sformatf("smp_ready %b code_ready %b res_valid %b", smp_ready, code_ready, res_valid));
      end
      if (res_valid && $isunknown(res_data)) begin
        fail($sformatf("res_data %h is unknown while res_valid is high", res_data));
      end

      // Held report beat
      if (hold_pending && !res_valid) begin
        fail("res_valid fell before its beat was taken");
      end
      if (hold_pending && res_data !== hold_data) begin
        fail($sformatf("res_data changed from %h to %h while res_ready was low", hold_data, res_data));
      end

      // Ready and valid only in their steps
      if (smp_ready && snap_beats == SAMPLE_BEATS) begin
        fail($sformatf("smp_ready is high after beat 511 while satellite %0d of %0d is not reported", satellite,
                       snap_satellites));
      end
      if (!smp_ready && snap_beats > 0 && snap_beats < SAMPLE_BEATS) begin
        fail($sformatf("smp_ready fell during capture after %0d beats", snap_beats));
      end
      if (code_ready && !code_window()) begin
        if (snap_beats == SAMPLE_BEATS && cycle <= forward_end_min && satellite == 0) begin
          fail($sformatf("code_ready rose %0d cycles after the last sample beat, before the forward transform could end",
                         cycle - forward_end_min + FORWARD_CYCLES_MIN));
        end
        fail($sformatf("code_ready is high outside a code load (sample beats %0d, satellite %0d, code beats %0d)",
                       snap_beats, satellite, satellite_code_beats));
      end
      if (res_valid && !report_window()) begin
        fail($sformatf("res_valid is high outside a report (sample beats %0d, satellite %0d, code beats %0d)",
                       snap_beats, satellite, satellite_code_beats));
      end
      if (idle_checks_on && (smp_ready !== 1'b1 || code_ready !== 1'b0 || res_valid !== 1'b0)) begin
        fail($sformatf("idle and enabled, but smp_ready %b code_ready %b res_valid %b", smp_ready, code_ready,
                       res_valid));
      end

      // Report phase seen at the port
      if (res_valid && observed.state == STATE_SEARCH) begin
        observed.hypotheses = observed.hypotheses_limit;
        observed.hypotheses_known = 1;
        observe(STATE_REPORT);
      end

      // Enabled again after a core reset
      if (holdoff_armed && smp_valid && !smp_fire && cycle - core_release_cycle > ENABLE_WITHIN) begin
        fail($sformatf("no sample beat taken %0d cycles after rst_n rose with the ring configured", ENABLE_WITHIN));
      end

      // Transfers
      if (smp_fire) begin
        take_sample();
      end
      if (code_fire) begin
        take_code();
      end
      if (res_fire) begin
        take_report();
      end
      hold_pending = res_valid && !res_ready;
      hold_data = res_data;
    end
  end

  // The handshake outputs fall with rst_n, before the next edge
  always @(negedge rst_n) begin
    if (checks_on) begin
      #0.001;
      if (!rst_n && (smp_ready !== 1'b0 || code_ready !== 1'b0 || res_valid !== 1'b0)) begin
        fail($sformatf("smp_ready %b code_ready %b res_valid %b 1 ps after rst_n fell", smp_ready, code_ready, res_valid));
      end
    end
  end

  // Outputs change only at their clock's edges, or as rst_n falls, so no ready follows a valid in its cycle
  always @(posedge clk) begin
    clk_edge_time = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
  end

  always @(smp_ready or code_ready or res_valid or res_data) begin
    if (checks_on && !finished && rst_n && $realtime != clk_edge_time) begin
      fail($sformatf("smp_ready %b code_ready %b res_valid %b res_data %h changed %.3f ns after a clk edge", smp_ready,
                     code_ready, res_valid, res_data, $realtime - clk_edge_time));
    end
  end

  always @(ring_so) begin
    if (checks_on && !finished && $realtime != ring_edge_time) begin
      fail($sformatf("ring_so changed %.3f ns after a ring_clk edge", $realtime - ring_edge_time));
    end
  end

  // smp_ready held low from power-up until the enable field is written
  always @(smp_ready) begin
    if (checks_on && ready_low && smp_ready !== 1'b0) begin
      fail($sformatf("smp_ready is %b before the enable field was written", smp_ready));
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus control

  task automatic start_snapshot(input int slot);
    plan.push_back(slot);
    sample_jobs_slot.push_back(slot);
    sample_jobs_beats.push_back(SAMPLE_BEATS);
    for (int s = 0; s < case_satellites[slot]; s++) begin
      code_jobs_slot.push_back(slot);
      code_jobs_satellite.push_back(s);
    end
  endtask

  function automatic longint snapshot_budget(input int slot);
    longint cycles;
    cycles = 2 * SAMPLE_BEATS + 6 * 1400 + 4000;
    for (int s = 0; s < case_satellites[slot]; s++) begin
      cycles += 2 * CODE_BEATS + 5000 * case_hypotheses[slot][s] + 3000;
    end
    return cycles + cycles / 2;
  endfunction

  task automatic wait_snapshots(input int total, input longint cycles, input string name);
    expect_within(cycles, name);
    wait (snapshots_total >= total);
  endtask

  task automatic wait_cycles(input longint cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset

  // Assert rst_n and drop the port traffic. A slot of 0 or more is offered again before the release, so that its first
  // sample and code beats stand in the first cycle after it.
  task automatic assert_core_reset(input string when);
    if (report_errors > 0) begin
      fail($sformatf("case %s satellite %0d: the report differs from the model", case_names[snap_slot], satellite));
    end
    rst_n = 0;
    core_resets++;
    reset_epoch++;
    plan.delete();
    sample_jobs_slot.delete();
    sample_jobs_beats.delete();
    code_jobs_slot.delete();
    code_jobs_satellite.delete();
    sample_index = 0;
    sample_gap_left = 0;
    sample_wait_left = 0;
    code_index = 0;
    code_gap_left = 0;
    smp_valid = 0;
    code_valid = 0;
    snap_beats = 0;
    snap_slot = -1;
    satellite = 0;
    satellite_code_beats = 0;
    satellite_report_beats = 0;
    report_errors = 0;
    hold_pending = 0;
    observed = '{hypotheses_known: 1'b1, changed: cycle, default: '0};
    note($sformatf("rst_n asserted %s", when));
  endtask

  task automatic release_core_reset(input int slot);
    if (slot >= 0 && (!smp_valid || !code_valid)) begin
      fail("testbench fault: no access stands at the release of rst_n");
    end
    rst_n = 1;
    core_release_cycle = cycle;
    core_enable = ring_config[16];
    holdoff_armed = slot >= 0;
    note("rst_n released");
  endtask

  task automatic core_reset(input real offset_ns, input real length_ns, input int slot);
    @(posedge clk);
    #(offset_ns);
    assert_core_reset($sformatf("%.3f ns after an edge", offset_ns));
    if (slot >= 0) begin
      start_snapshot(slot);
    end
    #(length_ns);
    release_core_reset(slot);
  endtask

  // ---------------------------------------------------------------------------
  // Ring master

  always @(negedge ring_clk) begin
    if (checks_on && !finished && ring_in_reset && ring_so !== 1'b0) begin
      fail($sformatf("ring_so is %b while the ring is in reset", ring_so));
    end
    if (checks_on && !finished && !ring_in_reset && $isunknown(ring_so)) begin
      fail("ring_so is unknown");
    end
  end

  task automatic ring_align();
    if ($realtime != ring_drive_time) begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
    end
  endtask

  function automatic logic [31:0] config_word(input bit enable, input int satellites, input int hypotheses);
    return {1'b1, 14'd0, enable, 8'(satellites), 1'b0, 7'(hypotheses)};
  endfunction

  // Shift a word through the segment, bit 63 first, and update. seen returns what was shifted out, which is what the
  // previous update captured when fresh is set. A cut below 64 stops after that many bits, with no update.
  task automatic ring_access(input logic [63:0] word, output logic [63:0] seen, output bit fresh, input int cut);
    ring_align();
    fresh = ring_edge == ring_update_edge;
    ring_update_due = $realtime - RING_DRIVE_NS + 65.0 * RING_PERIOD_NS;
    seen = '0;
    for (int i = 63; i >= 0; i--) begin
      if (63 - i == cut) begin
        ring_drive_time = $realtime;
        return;
      end
      ring_si = word[i];
      ring_upd = 0;
      @(negedge ring_clk);
      seen[i] = ring_so;
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
    end
    ring_si = 0;
    ring_upd = 1;
    @(posedge ring_clk);
    if (word[31]) begin
      ring_config = {1'b0, word[30:0]};
      core_enable = word[16];
      ring_updates++;
    end
    capture.view = observed;
    capture.cycle = cycle;
    capture.configuration = ring_config;
    capture.core_up = rst_n;
    capture.since_core_release = cycle - core_release_cycle;
    capture.since_ring_release = cycle - ring_release_cycle;
    capture.epoch = reset_epoch;
    #(RING_DRIVE_NS);
    ring_upd = 0;
    ring_update_edge = ring_edge;
    ring_drive_time = $realtime;
  endtask

  // Judge a word read from the ring: the configuration exactly, the status by its ranges, by its order against earlier
  // reads, and exactly where the port traffic has left it unchanged for a while.
  task automatic check_ring_word(input logic [63:0] word, input capture_t taken);
    logic [31:0] status;
    logic [3:0] state;
    logic [6:0] hypotheses;
    logic [7:0] reported;
    logic [7:0] snapshots;
    bit quiet;
    bit active;
    bit last_active;
    status = word[63:32];
    state = status[3:0];
    hypotheses = status[10:4];
    reported = status[18:11];
    snapshots = status[26:19];
    status_reads++;

    if ($isunknown(word)) begin
      fail($sformatf("ring read %h holds unknown bits", word));
    end
    if (word[31:0] !== taken.configuration) begin
      fail($sformatf("ring configuration reads %h, expected %h", word[31:0], taken.configuration));
    end

    // Ranges
    if (status[31] !== 1'b0 || state > STATE_REPORT || hypotheses > 84 || reported > SATELLITES_MAX) begin
      fail($sformatf("status %h out of range: %s", status, status_text(status)));
    end

    // Order against the previous read of this reset epoch
    quiet = taken.core_up && taken.since_core_release >= CORE_RESET_SETTLE
            && taken.since_ring_release >= RING_RESET_SETTLE && taken.epoch == reset_epoch;
    active = state >= STATE_CAPTURE && state <= STATE_SEARCH;
    last_active = last_status[3:0] >= STATE_CAPTURE && last_status[3:0] <= STATE_SEARCH;
    if (quiet && last_status_valid && last_status_epoch == reset_epoch) begin
      if (snapshots < last_status[26:19]) begin
        fail($sformatf("snapshot count went back: %s after %s", status_text(status), status_text(last_status)));
      end
      if (snapshots == last_status[26:19] && active && last_active && reported < last_status[18:11]) begin
        fail($sformatf("reported count went back: %s after %s", status_text(status), status_text(last_status)));
      end
      if (snapshots == last_status[26:19] && state == STATE_SEARCH && last_status[3:0] == STATE_SEARCH
          && reported == last_status[18:11] && hypotheses < last_status[10:4]) begin
        fail($sformatf("hypothesis count went back: %s after %s", status_text(status), status_text(last_status)));
      end
    end
    if (quiet) begin
      last_status = status;
      last_status_valid = 1;
      last_status_epoch = reset_epoch;
    end

    // Exact where nothing changed for a while
    if (quiet && taken.cycle >= taken.view.changed + STATUS_SETTLE) begin
      status_settled_reads++;
      if (taken.view.state == STATE_FORWARD) begin
        if (state != STATE_FORWARD && state != STATE_CODE) begin
          fail($sformatf("status %s during the forward transform", status_text(status)));
        end
      end else if (taken.view.state == STATE_SEARCH) begin
        if (state != STATE_SEARCH && state != STATE_REPORT) begin
          fail($sformatf("status %s during a search", status_text(status)));
        end
        if (hypotheses > taken.view.hypotheses_limit) begin
          fail($sformatf("status %s, but the satellite has %0d hypotheses", status_text(status),
                         taken.view.hypotheses_limit));
        end
      end else if (state != taken.view.state) begin
        fail($sformatf("status %s, expected state %0d", status_text(status), taken.view.state));
      end
      if (reported != taken.view.reported || snapshots != taken.view.snapshots) begin
        fail($sformatf("status %s, expected reported %0d snapshots %0d", status_text(status), taken.view.reported,
                       taken.view.snapshots));
      end
      if (taken.view.hypotheses_known && hypotheses != taken.view.hypotheses) begin
        fail($sformatf("status %s, expected hypotheses %0d", status_text(status), taken.view.hypotheses));
      end
    end
  endtask

  task automatic ring_claim();
    poll_hold++;
    wait (!ring_busy);
    ring_busy = 1;
  endtask

  task automatic ring_free();
    ring_busy = 0;
    poll_hold--;
  endtask

  // Write a configuration word, judging what the shift brings out
  task automatic ring_write(input logic [31:0] value);
    logic [63:0] seen;
    bit fresh;
    capture_t taken;
    ring_claim();
    taken = capture;
    ring_access({32'd0, value}, seen, fresh, 64);
    if (fresh) begin
      check_ring_word(seen, taken);
    end
    ring_free();
    note($sformatf("ring update %0d wrote configuration %h", ring_updates, value));
  endtask

  // Read the status and configuration, with an update first if the segment holds no fresh capture
  task automatic ring_read(output logic [63:0] word);
    logic [63:0] seen;
    bit fresh;
    capture_t taken;
    ring_claim();
    ring_access(64'd0, seen, fresh, 64);
    taken = capture;
    ring_access(64'd0, seen, fresh, 64);
    check_ring_word(seen, taken);
    ring_free();
    word = seen;
  endtask

  // Hold the ring in reset for some edges, and leave the master at the drive point of the first edge after it
  task automatic ring_reset(input int edges);
    ring_align();
    ring_rst_n = 0;
    ring_si = 0;
    ring_upd = 0;
    reset_epoch++;
    for (int i = 0; i < edges; i++) begin
      @(posedge ring_clk);
      ring_in_reset = 1;
      #(RING_DRIVE_NS);
    end
    ring_release();
  endtask

  // Release ring_rst_n, with the master ready to shift from the next edge
  task automatic ring_release();
    ring_rst_n = 1;
    ring_config = RING_CONFIG_RESET;
    ring_update_edge = -10;
    ring_drive_time = $realtime;
    fork
      begin
        @(posedge ring_clk);
        ring_in_reset = 0;
        ring_release_cycle = cycle;
      end
    join_none
  endtask

  // Background status reads
  initial begin
    logic [63:0] seen;
    bit fresh;
    capture_t taken;
    forever begin
      wait (poll_on && poll_hold == 0 && !ring_busy);
      if (poll_on && poll_hold == 0 && !ring_busy) begin
        ring_busy = 1;
        taken = capture;
        ring_access(64'd0, seen, fresh, 64);
        if (fresh) begin
          check_ring_word(seen, taken);
        end
        ring_busy = 0;
      end
    end
  end

  // Write a configuration and wait until the core can have taken it
  task automatic configure(input bit enable, input int satellites, input int hypotheses);
    ring_write(config_word(enable, satellites, hypotheses));
    wait_cycles(CONFIG_SETTLE);
  endtask

  task automatic expect_status(input logic [63:0] word, input logic [3:0] state, input int hypotheses,
                               input int reported, input int snapshots, input string when);
    if (word[35:32] != state || word[42:36] != hypotheses || word[50:43] != reported || word[58:51] != snapshots) begin
      fail($sformatf("%s the status reads %s, expected state %0d hypotheses %0d reported %0d snapshots %0d", when,
                     status_text(word[63:32]), state, hypotheses, reported, snapshots));
    end
    note($sformatf("%s the status reads %s", when, status_text(word[63:32])));
  endtask

  // ---------------------------------------------------------------------------
  // Macro enables and the power window

  // Read the enable count of each macro, failing on a macro that has no count or one that is not known
  task automatic read_enables(output longint unsigned counts [10]);
    if (macro_access_pkg::enables.num() != 10) begin
      fail($sformatf("%0d macros report enables, expected 10", macro_access_pkg::enables.num()));
    end
    for (int m = 0; m < 10; m++) begin
      if (!macro_access_pkg::enables.exists(macro_names[m])) begin
        fail($sformatf("no enable count from macro %s", macro_names[m]));
        return;
      end
      counts[m] = macro_access_pkg::enables[macro_names[m]];
    end
  endtask

  // Open and close the power window at the current edge
  // The counts are read after the edge, so the window holds the enables of the edges after its start up to and
  // including its end, as the power count holds their toggles.
  task automatic open_window();
    window_start = $realtime;
    window_start_cycle = cycle;
    window_start_samples = samples_total;
    #(DRIVE_NS);
    read_enables(window_start_enables);
  endtask

  task automatic close_window();
    longint unsigned counts [10];
    window_end = $realtime;
    window_end_cycle = cycle;
    window_end_samples = samples_total;
    #(DRIVE_NS);
    read_enables(counts);
    for (int m = 0; m < 10; m++) begin
      window_enables[m] = counts[m] - window_start_enables[m];
    end
  endtask

  // Print the window and each macro's enables and rate in it, one line each
  task automatic print_window();
    longint cycles;
    cycles = window_end_cycle - window_start_cycle;
    $display("FIGURE window_start_ns %.3f", window_start);
    $display("FIGURE window_end_ns %.3f", window_end);
    $display("ACCESS window run %s start_ns %.3f end_ns %.3f cycles %0d sample_beats %0d", test_name, window_start,
             window_end, cycles, window_end_samples - window_start_samples);
    for (int m = 0; m < 10; m++) begin
      $display("ACCESS macro %s size %s full_mw %.1f enables %0d cycles %0d rate %.6f", macro_names[m], macro_sizes[m],
               macro_full_mw[m], window_enables[m], cycles, cycles > 0 ? real'(window_enables[m]) / real'(cycles) : 0.0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // One case, one snapshot. A satellite count of 0 stands for 1.
  task automatic run_case(input string name, input int sample_gaps, input int code_gaps, input int sink,
                          input bit zero_for_one);
    load_case(0, name);
    sample_gap_percent = sample_gaps;
    code_gap_percent = code_gaps;
    sink_mode = sink;
    configure(1, (zero_for_one && case_satellites[0] == 1) ? 0 : case_satellites[0], case_hypotheses[0][0]);
    start_snapshot(0);
    wait_snapshots(1, snapshot_budget(0), $sformatf("case %s", name));
  endtask

  // Sustained search: throughput and the window for power
  task automatic test_workload();
    longint cycles;
    int hypotheses;

    // Open the window at the last code beat and close it at the first report beat
    fork
      begin
        wait (code_total == CODE_BEATS);
        open_window();
        wait (reports_total >= 1);
        close_window();
      end
    join_none
    run_case("workload", 0, 0, SINK_READY, 0);
    hypotheses = case_hypotheses[0][0];
    cycles = first_report_cycle[0] - last_code_cycle[0];
    note($sformatf("%0d hypotheses searched in %0d cycles", hypotheses, cycles));
    $display("FIGURE hypothesis_cycles %.1f", real'(cycles) / real'(hypotheses));
    $display("FIGURE lanes %0d", acq_pkg::LANES);
    if (window_start != last_code_time[0] || window_end != first_report_time[0]) begin
      fail("testbench fault: the power window is not the search");
    end
    print_window();
  endtask

  // Configured and enabled, with no burst
  task automatic test_idle();
    logic [63:0] word;
    longint unsigned released [10];
    longint unsigned counts [10];
    read_enables(released);
    configure(1, 1, 4);
    wait_cycles(2000);
    expect_within(40000, "idle stretch");
    idle_checks_on = 1;
    open_window();
    wait_cycles(30720);
    close_window();
    idle_checks_on = 0;
    print_window();
    ring_read(word);
    expect_status(word, STATE_IDLE, 0, 0, 0, "after the idle stretch");

    // Offer a beat with the enable field clear
    load_case(0, "weak");
    configure(0, 1, 4);
    sample_jobs_slot.push_back(0);
    sample_jobs_beats.push_back(1);
    expect_within(4000, "disabled");
    wait_cycles(2000);
    if (smp_ready !== 1'b0) begin
      fail("smp_ready is high with the enable field clear");
    end
    note("no sample beat taken with the enable field clear");

    // No macro enabled since the reset
    read_enables(counts);
    for (int m = 0; m < 10; m++) begin
      if (counts[m] != released[m]) begin
        fail($sformatf("macro %s was enabled %0d times in the idle run", macro_names[m], counts[m] - released[m]));
      end
    end
    note("no macro enabled in the idle run");
  endtask

  // Live capture at one beat in 2,000 cycles
  task automatic test_capture();
    logic [63:0] word;
    int beats;
    load_case(0, "weak");
    configure(1, 1, 4);
    sample_interval = 2000;
    plan.push_back(0);
    sample_jobs_slot.push_back(0);
    sample_jobs_beats.push_back(16);
    expect_within(4000, "first sample beat");
    wait (samples_total == 1);
    open_window();
    expect_within(34000, "16 beats at one in 2,000 cycles");
    wait (samples_total == 16);
    close_window();
    print_window();

    // Only the lower half of the spectrum store, once a beat in each bank
    // A beat is written two cycles after it is taken, so the window holds the writes of beats 0 to 14 and the takes
    // of beats 1 to 15.
    beats = window_end_samples - window_start_samples;
    if (beats == 0) begin
      fail("the capture window holds no sample beat");
    end
    for (int m = 0; m < 10; m++) begin
      if (window_enables[m] != ((m < 2) ? beats : 0)) begin
        fail($sformatf("macro %s was enabled %0d times in a window of %0d sample beats, expected %0d", macro_names[m],
                       window_enables[m], beats, (m < 2) ? beats : 0));
      end
    end
    note($sformatf("spectrum banks 0 and 1 enabled once in each of %0d sample beats, no other macro enabled", beats));
    ring_read(word);
    expect_status(word, STATE_CAPTURE, 0, 0, 0, "after 16 sample beats");
  endtask

  // rst_n alone in mid-burst on each port, in mid-search after an odd and an even number of ring updates, right
  // after a status change while the status request is in flight, into test mode, and last for one edge in test mode
  task automatic test_reset_core();
    logic [63:0] word;
    real sample_offsets [4] = '{0.05, 0.31, 0.62, 0.93};
    real code_offsets [2] = '{0.22, 0.77};
    int stale_delays [3] = '{3, 12, 30};
    load_case(0, "weak");
    configure(1, 1, 4);
    start_snapshot(0);

    // Samples in mid-burst
    for (int i = 0; i < 4; i++) begin
      expect_within(ENABLE_WITHIN + 400 + 2 * SAMPLE_BEATS, "sample burst before a reset");
      wait (snap_beats >= 40 + 90 * i);
      core_reset(sample_offsets[i], 2.4 + i, 0);
    end

    // Code in mid-burst
    for (int i = 0; i < 2; i++) begin
      expect_within(snapshot_budget(0), "code burst before a reset");
      wait (snap_beats == SAMPLE_BEATS && satellite_code_beats >= 100 + 200 * i);
      core_reset(code_offsets[i], 3.1, 0);
    end

    // Report in mid-burst, in the cycle after its first beat
    expect_within(snapshot_budget(0), "report before a reset");
    wait (reports_total >= 1);
    #(0.4);
    assert_core_reset("0.4 ns after the first report beat was taken");
    start_snapshot(0);
    #(2.9);
    release_core_reset(0);

    // Mid-search after an odd number of updates, then a whole search
    expect_within(snapshot_budget(0), "search before a reset");
    wait (snap_beats == SAMPLE_BEATS && satellite_code_beats == CODE_BEATS);
    wait_cycles(2500);
    note($sformatf("mid-search reset after %0d ring updates", ring_updates));
    core_reset(0.55, 4.0, 0);
    wait_snapshots(snapshots_total + 1, snapshot_budget(0), "search after a reset");

    // Mid-search after an even number of updates, then a whole search
    configure(1, 1, 4);
    start_snapshot(0);
    expect_within(snapshot_budget(0), "search before a reset");
    wait (snap_beats == SAMPLE_BEATS && satellite_code_beats == CODE_BEATS);
    wait_cycles(7000);
    note($sformatf("mid-search reset after %0d ring updates", ring_updates));
    core_reset(0.85, 5.3, 0);
    wait_snapshots(snapshots_total + 1, snapshot_budget(0), "search after a reset");

    // Short reset right after the last report beat
    wait_cycles(5);
    core_reset(0.12, 3.0, -1);
    expect_within(CORE_RESET_SETTLE + 6000, "status after a reset");
    wait_cycles(CORE_RESET_SETTLE);
    ring_read(word);
    expect_status(word, STATE_IDLE, 0, 0, 0, "after a reset that followed the last report beat,");

    // Short resets right after the first sample beat
    for (int i = 0; i < 3; i++) begin
      start_snapshot(0);
      expect_within(2 * ENABLE_WITHIN, "first sample beat");
      wait (snap_beats >= 1);
      wait_cycles(stale_delays[i]);
      core_reset(0.38, 2.6, -1);
      expect_within(CORE_RESET_SETTLE + 6000, "status after a reset");
      wait_cycles(CORE_RESET_SETTLE);
      ring_read(word);
      expect_status(word, STATE_IDLE, 0, 0, 0,
                    $sformatf("after a reset %0d cycles past the first sample beat,", stale_delays[i] + 1));
    end

    // Enter test mode in a reset in mid-burst. rst_n then drives the core reset directly, and a whole snapshot
    // must follow its release.
    start_snapshot(0);
    expect_within(2 * ENABLE_WITHIN + 2 * SAMPLE_BEATS, "sample burst before a reset into test mode");
    wait (snap_beats >= 200);
    @(posedge clk);
    #(0.44);
    assert_core_reset("0.440 ns after an edge, in mid-burst");
    test_mode = 1;
    note("test_mode set while rst_n is low");
    start_snapshot(0);
    #(2.7);
    release_core_reset(0);
    wait_snapshots(snapshots_total + 1, snapshot_budget(0), "snapshot in test mode");
    wait_cycles(STATUS_SETTLE + 100);
    ring_read(word);
    expect_status(word, STATE_IDLE, case_hypotheses[0][0], 1, 1, "after a snapshot in test mode,");

    // One-edge reset in forward pass 2, then a whole snapshot
    // Pass 2 writes the spectrum store, and the engine's clock gate closes two edges after such a reset. A write
    // request left standing in the engine would then reach the next snapshot's samples when the gate opens again.
    start_snapshot(0);
    expect_within(2 * ENABLE_WITHIN + 2 * SAMPLE_BEATS + FORWARD_PASS_MIDDLE, "forward pass 2 in test mode");
    wait (snap_beats == SAMPLE_BEATS);
    wait_cycles(FORWARD_PASS_MIDDLE);
    core_reset(0.3, clk_high_ns + clk_low_ns, 0);
    wait_snapshots(snapshots_total + 1, snapshot_budget(0), "snapshot after a one-edge reset");
    wait_cycles(STATUS_SETTLE + 100);
    ring_read(word);
    expect_status(word, STATE_IDLE, case_hypotheses[0][0], 1, 1, "after a one-edge reset and a snapshot,");
    note($sformatf("%0d core resets, none completed a transfer on an edge in reset", core_resets));
  endtask

  // ring_rst_n alone: in mid-shift during a search, a write from the first edge after it, and a status read after it
  task automatic test_reset_ring();
    logic [63:0] word;
    logic [63:0] seen;
    bit fresh;
    capture_t taken;
    load_case(0, "weak");
    configure(1, 1, 4);
    start_snapshot(0);
    expect_within(snapshot_budget(0), "search before a ring reset");
    wait (snap_beats == SAMPLE_BEATS && satellite_code_beats == CODE_BEATS);
    wait_cycles(2000);

    // Reset in mid-shift, then shift from the first edge
    ring_claim();
    ring_access({32'd0, config_word(1, 1, 4)}, seen, fresh, 23);
    note("ring_rst_n asserted after 23 bits of a write, during the search");
    ring_reset(3);
    ring_access({32'd0, config_word(1, 1, 4)}, seen, fresh, 64);
    note("configuration shifted from the first edge after ring_rst_n rose");
    taken = capture;
    ring_access(64'd0, seen, fresh, 64);
    ring_free();
    if (!fresh) begin
      fail("testbench fault: the read-back is not fresh");
    end
    check_ring_word(seen, taken);
    note($sformatf("configuration read back as %h, status %s", seen[31:0], status_text(seen[63:32])));
    if (seen[35:32] != STATE_SEARCH || seen[50:43] != 0 || seen[58:51] != 0) begin
      fail($sformatf("status %s after the ring reset, during the search", status_text(seen[63:32])));
    end

    // Search goes on
    wait_snapshots(1, snapshot_budget(0), "search across a ring reset");
    wait_cycles(STATUS_SETTLE + 100);
    ring_read(word);
    expect_status(word, STATE_IDLE, case_hypotheses[0][0], 1, 1, "after the snapshot,");

    // Status read after a ring reset, with no change since
    ring_claim();
    ring_reset(2);
    ring_free();
    note("ring reset with the core idle");
    ring_read(word);
    expect_status(word, STATE_IDLE, case_hypotheses[0][0], 1, 1, "after a ring reset,");
  endtask

  // Status reads all through a snapshot of two satellites, with report bursts timed against the ring's updates
  task automatic test_status();
    logic [63:0] word;
    real before_update [2] = '{30.0, 55.0};
    real lead;
    load_case(0, "multi");
    configure(1, case_satellites[0], case_hypotheses[0][0]);
    poll_on = 1;
    sink_mode = SINK_HOLD;
    start_snapshot(0);
    expect_within(snapshot_budget(0), "status snapshot");
    for (int s = 0; s < case_satellites[0]; s++) begin
      wait (res_valid === 1'b1 && satellite == s);
      wait_cycles(10);
      lead = ring_update_due - $realtime - before_update[s];
      if (lead < 0.0) begin
        lead += 65.0 * RING_PERIOD_NS;
      end
      #(lead);
      sink_mode = SINK_READY;
      note($sformatf("report of satellite %0d released %.0f ns before a ring update", s, before_update[s]));
      wait (satellite > s || snapshots_total > 0);
      sink_mode = SINK_HOLD;
    end
    wait_snapshots(1, snapshot_budget(0), "status snapshot");
    wait_cycles(STATUS_SETTLE + 100);
    poll_on = 0;
    ring_read(word);
    expect_status(word, STATE_IDLE, case_hypotheses[0][1], 2, 1, "after the last satellite,");
    note($sformatf("%0d status reads, %0d of them against a settled state", status_reads, status_settled_reads));
  endtask

  // Two satellites with 1 and then 48 hypotheses, the count changed by a ring update in the first one's search
  task automatic test_ties();
    load_case(0, "ties");
    code_gap_percent = 10;
    configure(1, case_satellites[0], case_hypotheses[0][0]);
    start_snapshot(0);
    expect_within(snapshot_budget(0), "code of satellite 0");
    wait (snap_beats == SAMPLE_BEATS && satellite_code_beats == CODE_BEATS);
    ring_write(config_word(1, case_satellites[0], case_hypotheses[0][1]));
    if (satellite != 0 || res_valid) begin
      fail("testbench fault: the update came after the search of satellite 0");
    end
    wait_snapshots(1, snapshot_budget(0), "case ties");
  endtask

  // Case multi then case weak, with the next sample and code beats offered all the time and the status read
  // throughout. The reported count restarts at the first beat of the second snapshot.
  task automatic test_multi();
    logic [63:0] word;
    load_case(0, "multi");
    load_case(1, "weak");
    configure(1, case_satellites[0], case_hypotheses[0][0]);
    poll_on = 1;
    start_snapshot(0);
    start_snapshot(1);
    expect_within(4000, "first sample beat");
    wait (samples_total >= 1);

    // The next snapshot copies the new satellite count at its first beat
    ring_write(config_word(1, case_satellites[1], case_hypotheses[1][0]));
    if (snapshots_total != 0 || samples_total > SAMPLE_BEATS) begin
      fail("testbench fault: the update came after the first snapshot");
    end
    wait_snapshots(2, snapshot_budget(0) + snapshot_budget(1), "cases multi and weak back to back");
    wait_cycles(STATUS_SETTLE + 100);
    poll_on = 0;
    ring_read(word);
    expect_status(word, STATE_IDLE, case_hypotheses[1][0], case_satellites[1], 2, "after the second snapshot,");
    note($sformatf("%0d status reads, %0d of them against a settled state", status_reads, status_settled_reads));
  endtask

  // Case doppler with gaps and back-pressure, 4 hypotheses and then 84 from an update in the first search. The update
  // writes 100, which stands for 84.
  task automatic test_doppler();
    load_case(0, "doppler");
    sample_gap_percent = 20;
    code_gap_percent = 20;
    sink_mode = SINK_RANDOM;
    configure(1, case_satellites[0], case_hypotheses[0][0]);
    start_snapshot(0);
    expect_within(snapshot_budget(0), "search of satellite 0");
    wait (snap_beats == SAMPLE_BEATS && satellite_code_beats == CODE_BEATS);
    wait_cycles(1500);
    if (case_hypotheses[0][1] != 84) begin
      fail("testbench fault: case doppler does not search 84 hypotheses in satellite 1");
    end
    ring_write(config_word(1, case_satellites[0], 100));
    if (satellite != 0 || res_valid) begin
      fail("testbench fault: the update came after the search of satellite 0");
    end
    wait_snapshots(1, snapshot_budget(0), "case doppler");
  endtask

  // Power-up with both domains in reset and the ring without a clock edge. By default rst_n is released at 8.5 ns,
  // before the ring's first edge. With +order=ring_first the ring is released and read first, and clk starts only
  // after that, so a status in that read cannot have come from the core.
  task automatic test_power_up();
    logic [63:0] word;
    logic [63:0] seen;
    bit fresh;
    capture_t taken;
    string order;
    real released;
    longint write_cycle;
    order = "core_first";
    void'($value$plusargs("order=%s", order));

    // Drive each reset high at time 0 and low 1 ps later, as simulators apply an asynchronous clear only on its edge
    // Hold test_mode high over that edge so that it also reaches the core's reset tree. The synchronizer's output may
    // start low, and then gives no edge of its own.
    rst_n = 1;
    ring_rst_n = 1;
    test_mode = 1;
    #0.001;
    rst_n = 0;
    ring_rst_n = 0;
    #0.001;
    test_mode = 0;
    reset_epoch++;
    #0.298;
    note($sformatf("run %s, order %s, clk %.3f ns, ring_clk %.1f ns from %.0f ns, %0d lanes", test_name, order,
                   clk_high_ns + clk_low_ns, RING_PERIOD_NS, POWER_UP_RING_START_NS, acq_pkg::LANES));
    if (order != "core_first" && order != "ring_first") begin
      fail($sformatf("unknown order %s", order));
    end
    checks_on = 1;
    ready_low = 1;
    expect_within(20000, "power-up with the enable field clear");
    if (smp_ready !== 1'b0) begin
      fail($sformatf("smp_ready is %b with both resets low", smp_ready));
    end
    load_case(0, "weak");

    // Release rst_n before the ring has seen an edge
    if (order == "core_first") begin
      #(POWER_UP_CORE_RELEASE_NS - $realtime);
      release_core_reset(-1);
    end

    // Reset the ring on its first edges
    @(posedge ring_clk);
    ring_in_reset = 1;
    repeat (POWER_UP_RING_EDGES - 1) @(posedge ring_clk);
    #(POWER_UP_RING_RELEASE_NS - $realtime);
    ring_release();
    note("ring_rst_n released");
    released = $realtime;

    // Read the ring before clk has run, and with it before any status can have been sent
    if (order == "ring_first") begin
      ring_claim();
      ring_access(64'd0, seen, fresh, 64);
      taken = capture;
      ring_access(64'd0, seen, fresh, 64);
      ring_free();
      if (seen[63:32] !== 32'd0) begin
        fail($sformatf("a ring read before clk has run returns status %h (%s), expected 0", seen[63:32],
                       status_text(seen[63:32])));
      end
      check_ring_word(seen, taken);
      note($sformatf("ring read before clk has run: status %h, configuration %h", seen[63:32], seen[31:0]));

      // Start clk with rst_n low, then release it
      clk_started = 1;
      wait_cycles(10);
      #(0.41);
      release_core_reset(-1);
      released = $realtime;
    end

    // Reset configuration in the ring, and in the core
    ring_read(word);
    if (word[31:0] !== RING_CONFIG_RESET) begin
      fail($sformatf("the ring reads configuration %h after power-up, expected %h", word[31:0], RING_CONFIG_RESET));
    end
    expect_status(word, STATE_IDLE, 0, 0, 0, "after power-up");
    if (word[63:32] !== 32'd0) begin
      fail($sformatf("status %h after power-up, expected 0 in every field", word[63:32]));
    end
    if ($realtime < released + POWER_UP_READY_LOW_NS) begin
      #(released + POWER_UP_READY_LOW_NS - $realtime);
    end
    note($sformatf("smp_ready low for %.0f ns since the last reset was released", $realtime - released));

    // Enable, then take a few beats of a snapshot
    ring_write(config_word(1, 1, 4));
    ready_low = 0;
    write_cycle = cycle;
    expect_within(POWER_UP_ENABLE_WITHIN, "smp_ready after the enable field was written");
    wait (smp_ready === 1'b1);
    note($sformatf("smp_ready rose %0d cycles after the update", cycle - write_cycle));
    plan.push_back(0);
    sample_jobs_slot.push_back(0);
    sample_jobs_beats.push_back(POWER_UP_BEATS);
    expect_within(4 * POWER_UP_BEATS, "sample beats after power-up");
    wait (samples_total == POWER_UP_BEATS);
    expect_within(STATUS_SETTLE + 10000, "status after the sample beats");
    wait_cycles(STATUS_SETTLE + 100);
    ring_read(word);
    expect_status(word, STATE_CAPTURE, 0, 0, 0, $sformatf("after %0d sample beats,", POWER_UP_BEATS));
    if (word[62:59] !== 4'd0) begin
      fail($sformatf("exponent %0d during capture, expected 0", word[62:59]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));

    // Reset both domains, except for the power-up run, which does so itself
    if (test_name != "power_up") begin
      #0.3;
      note($sformatf("run %s, clk %.3f ns, ring_clk %.1f ns, %0d lanes", test_name, clk_high_ns + clk_low_ns,
                     RING_PERIOD_NS, acq_pkg::LANES));
      rst_n = 0;
      checks_on = 1;
      ring_reset(3);
      wait_cycles(10);
      #(0.41);
      rst_n = 1;
      core_release_cycle = cycle;
      note("resets released");
    end

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "capture": test_capture();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "status": test_status();
      "ties": test_ties();
      "multi": test_multi();
      "doppler": test_doppler();
      "weak": run_case("weak", 10, 10, SINK_READY, 1);
      "plateau": run_case("plateau", 0, 15, SINK_RANDOM, 0);
      "power_up": test_power_up();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // Let the block settle, idle or capturing
    expect_within(1000, "settling at the end");
    wait_cycles(300);
    if (!finished && snap_beats == 0 && smp_ready !== core_enable) begin
      fail($sformatf("smp_ready is %b at the end, idle with the enable field %b", smp_ready, core_enable));
    end

    if (!finished) begin
      note($sformatf("%0d sample, %0d code and %0d report beats, %0d snapshots", samples_total, code_total,
                     reports_total, snapshots_total));
      $display("BENCH PASS");
      finished = 1;
      $finish;
    end
  end

endmodule
