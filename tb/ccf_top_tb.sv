`timescale 1ns / 1ps

module ccf_top_tb;
  import ccf_pkg::*;

  // register map
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_THR_S = 16'h0008;
  localparam logic [15:0] ADDR_THR_C = 16'h000C;
  localparam logic [15:0] ADDR_FRAMES = 16'h0010;
  localparam logic [15:0] ADDR_CLUSTERS = 16'h0014;
  localparam logic [15:0] ADDR_STALL_CYCLES = 16'h0018;
  localparam logic [15:0] ADDR_FRAMING_ERRORS = 16'h001C;
  localparam logic [15:0] ADDR_CAL = 16'h1000;
  localparam logic [15:0] ADDR_GRID = 16'h2000;
  localparam int CAL_WORDS = 512;
  localparam int GRID_WORDS = 1024;

  // a 3x3 sum is at most 589,779, so grid indices never pass 17 and corners never pass 18
  localparam int GRID_REACH = 19;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_FRAMES = 1024;
  localparam int LATENCY_LIMIT = 96;
  localparam int SUSTAINED_CYCLES = 1000;
  localparam int AHB_WAIT_LIMIT = 200;
  localparam int AHB_RETRIES = 40;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] SINGLE = 3'b000;
  localparam logic [2:0] INCR = 3'b001;
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABANDONED = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_BURSTY = 4;
  localparam int GAPS_NONE = 0;
  localparam int GAPS_RANDOM = 1;
  localparam int GAPS_BURSTY = 2;
  localparam int EXPECT_CASE = 0;
  localparam int EXPECT_EMPTY = 1;
  localparam int EXPECT_ANY = 2;

  typedef struct packed {
    int index;
    logic discarding;
  } framing_t;

  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic unscored;
    int gap;
  } beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic any;
    int epoch;
    int line;
  } expected_t;

  typedef struct packed {
    logic select;
    logic [1:0] trans;
    logic write;
    logic [15:0] addr;
    logic [2:0] size;
    logic [2:0] burst;
    logic [31:0] wdata;
    logic [31:0] rdata;
    int result;
    longint start_cycle;
    longint end_cycle;
  } transfer_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = SINGLE;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // the only slave on the bus
  assign hready = hreadyout;

  ccf_top dut (.*);

  // clocks
  // inputs change at the falling edge and everything is sampled a quarter period before the
  // rising edge, so the bench never depends on the order of events at a clock edge
  logic clk_sample = 1'b0;
  logic hclk_sample = 1'b0;
  real period_ns = 0.941;
  longint cycle = 0;
  longint hcycle = 0;

  initial begin
    int period_ps;
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    #1.0;
    forever begin
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((low_ps / 2) / 1000.0);
      clk_sample = 1'b1;
      #((low_ps - low_ps / 2) / 1000.0);
      clk_sample = 1'b0;
    end
  end

  // hclk starts at an odd phase and slides against clk, so crossings meet every phase
  initial begin
    #1.618;
    forever begin
      hclk = 1'b1;
      #2.0;
      hclk = 1'b0;
      #1.0;
      hclk_sample = 1'b1;
      #1.0;
      hclk_sample = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // port checkers
  logic core_armed = 1'b0;
  logic bus_armed = 1'b0;
  int input_failures;
  int output_failures;
  int framing_failures;
  int bus_failures;

  ccf_axis_checker #(
    .WIDTH(128),
    .DESIGN_DRIVES_VALID(1'b0)
  ) input_checker (
    .sample_clk(clk_sample),
    .rst_n(rst_n),
    .armed(core_armed),
    .tvalid(s_axis_tvalid),
    .tready(s_axis_tready),
    .tdata(s_axis_tdata),
    .tlast(s_axis_tlast),
    .failures(input_failures)
  );

  ccf_axis_checker #(
    .WIDTH(64),
    .DESIGN_DRIVES_VALID(1'b1)
  ) output_checker (
    .sample_clk(clk_sample),
    .rst_n(rst_n),
    .armed(core_armed),
    .tvalid(m_axis_tvalid),
    .tready(m_axis_tready),
    .tdata(m_axis_tdata),
    .tlast(m_axis_tlast),
    .failures(output_failures)
  );

  ccf_frame_checker frame_checker (
    .sample_clk(clk_sample),
    .rst_n(rst_n),
    .armed(core_armed),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .failures(framing_failures)
  );

  ccf_ahb_checker #(
    .WAIT_LIMIT(AHB_WAIT_LIMIT)
  ) bus_checker (
    .sample_clk(hclk_sample),
    .hresetn(hresetn),
    .armed(bus_armed),
    .hsel(hsel),
    .htrans(htrans),
    .hwrite(hwrite),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .failures(bus_failures)
  );

  // verdict
  int failures = 0;
  string test_name = "workload";

  function automatic int all_failures();
    return failures + input_failures + output_failures + framing_failures + bus_failures;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 30)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (all_failures() >= 60) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, all_failures());
      $finish;
    end
  endfunction

  function automatic void note(string step);
    if (verbose)
      $display("%0.3f ns cycle %0d: %s", $realtime, cycle, step);
  endfunction

  // test case
  string case_root = "tests/cases";
  string case_name = "";
  logic [131:0] beat_table [MAX_BEATS];
  logic [67:0] expect_table [MAX_WORDS];
  logic [31:0] cal_table [CAL_WORDS];
  logic [31:0] grid_table [GRID_WORDS];
  logic [15:0] thr_table [2 * MAX_FRAMES];
  logic [31:0] count_table [4];
  int beat_count = 0;
  int word_count = 0;
  int frame_count = 0;
  int reset_count = 0;
  int frame_first_word [MAX_FRAMES + 1];
  int frame_epoch [MAX_FRAMES];

  // input side, as the design frames it
  beat_t beat_queue[$];
  logic input_holding = 1'b0;
  framing_t input_framing = '0;
  framing_t plan_framing = '0;
  int plan_frames_finished = 0;
  int plan_frames_started = 0;
  int frames_started = 0;
  int frames_ended = 0;
  int framing_errors = 0;
  int beats_accepted = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  realtime first_beat_time = -1;
  realtime last_beat_time = -1;
  longint latency_queue[$];
  int streak = 0;
  int longest_streak = 0;

  // frames that ended at their last index, by the cycle of that beat
  longint frame_end_cycles[$];

  // output side
  expected_t expected_queue[$];
  int epoch = 0;
  int words_received = 0;
  int clusters_received = 0;
  int frames_received = 0;
  int latency_frames = 0;
  longint latency_max = 0;
  int ready_mode = READY_HIGH;
  logic show_words = 1'b0;
  logic verbose = 1'b0;

  // configuration as last written
  logic [15:0] thr_s_now = '0;
  logic [15:0] thr_c_now = '0;
  logic thresholds_known = 1'b1;
  logic run_now = 1'b0;

  // once the previous frame's beat 0 is in, a threshold write applies from the next frame on
  logic thresholds_ahead = 1'b0;

  // bus master
  transfer_t transfers[$];
  logic bus_owned = 1'b0;
  logic idle_select = 1'b0;
  logic bus_request = 1'b0;
  logic bus_request_now = 1'b0;

  // framing rules of the input unit
  function automatic framing_t next_framing(input framing_t now, input logic last, output logic starts,
                                            output logic ends, output logic error, output logic measured);
    framing_t next;
    next = now;
    starts = 1'b0;
    ends = 1'b0;
    error = 1'b0;
    measured = 1'b0;
    if (now.discarding) begin
      if (last)
        next.discarding = 1'b0;
    end else begin
      starts = now.index == 0;
      if (now.index == BEATS - 1) begin
        ends = 1'b1;
        measured = 1'b1;
        error = !last;
        next.discarding = !last;
        next.index = 0;
      end else if (last) begin
        ends = 1'b1;
        error = 1'b1;
        next.index = 0;
      end else begin
        next.index = now.index + 1;
      end
    end
    return next;
  endfunction

  function automatic logic frame_begins(framing_t now);
    return !now.discarding && now.index == 0;
  endfunction

  // case files
  task automatic load_case(string name);
    string folder;
    int finished;
    int reset_epoch;
    int frame;
    framing_t state;
    logic starts;
    logic ends;
    logic error;
    logic measured;

    case_name = name;
    void'($value$plusargs("case_root=%s", case_root));
    folder = {case_root, "/", name};
    foreach (count_table[n])
      count_table[n] = '1;
    $readmemh({folder, "/counts.hex"}, count_table);
    if (count_table[0] === '1 || count_table[3] === '1) begin
      fail($sformatf("%s/counts.hex could not be read", folder));
      return;
    end
    beat_count = count_table[0];
    word_count = count_table[1];
    frame_count = count_table[2];
    reset_count = count_table[3];
    if (beat_count > MAX_BEATS || word_count > MAX_WORDS || frame_count > MAX_FRAMES) begin
      fail($sformatf("case %s is larger than the bench's tables", name));
      return;
    end

    // bits 131:130 of a beat and 67:66 of a word are always 0, so all ones marks a line never read
    beat_table[beat_count - 1] = '1;
    expect_table[word_count - 1] = '1;
    $readmemh({folder, "/beats.hex"}, beat_table);
    $readmemh({folder, "/expect.hex"}, expect_table);
    $readmemh({folder, "/cal.hex"}, cal_table);
    $readmemh({folder, "/grid.hex"}, grid_table);
    $readmemh({folder, "/thr.hex"}, thr_table);
    if (beat_table[beat_count - 1] === '1 || expect_table[word_count - 1] === '1)
      fail($sformatf("beats.hex or expect.hex of case %s is short", name));

    // expected words by frame
    frame = 0;
    frame_first_word[0] = 0;
    for (int n = 0; n < word_count; n++) begin
      if (expect_table[n][64]) begin
        frame++;
        if (frame <= MAX_FRAMES)
          frame_first_word[frame] = n + 1;
      end
    end
    if (frame != frame_count)
      fail($sformatf("expect.hex of %s holds %0d frames, counts.hex %0d", name, frame, frame_count));

    // frames of each reset epoch, by the framing rules
    state = '0;
    finished = 0;
    reset_epoch = 0;
    for (int b = 0; b < beat_count; b++) begin
      if (beat_table[b][129]) begin
        reset_epoch++;
        state = '0;
      end
      state = next_framing(state, beat_table[b][128], starts, ends, error, measured);
      if (ends && finished < MAX_FRAMES) begin
        frame_epoch[finished] = reset_epoch;
        finished++;
      end
    end
    if (finished != frame_count || reset_epoch != reset_count)
      fail($sformatf("beats.hex of %s gives %0d frames and %0d resets, counts.hex %0d and %0d",
                     name, finished, reset_epoch, frame_count, reset_count));
    for (int f = 0; f < frame_count && f < finished; f++) begin
      if (expect_table[frame_first_word[f]][65] !== (frame_epoch[f] > 0 && (f == 0 || frame_epoch[f - 1] != frame_epoch[f])))
        fail($sformatf("expect.hex of %s marks frame %0d against the framing rules", name, f));
    end
    $display("case %s: %0d beats, %0d words, %0d frames, %0d resets", name, beat_count, word_count, frame_count, reset_count);
  endtask

  // whole frames and no resets, so frames can be sent in any order
  task automatic require_plain_case();
    for (int b = 0; b < beat_count; b++) begin
      if (beat_table[b][129] || beat_table[b][128] != (b % BEATS == BEATS - 1)) begin
        fail($sformatf("case %s is not framed plainly at beat %0d", case_name, b));
        return;
      end
    end
  endtask

  function automatic int frame_words(int frame);
    return frame_first_word[frame + 1] - frame_first_word[frame];
  endfunction

  // the case's reset epochs count from the bench's current one
  task automatic expect_whole_case();
    for (int f = 0; f < frame_count; f++)
      for (int n = frame_first_word[f]; n < frame_first_word[f + 1]; n++)
        expected_queue.push_back('{data: expect_table[n][63:0], last: expect_table[n][64], any: 1'b0,
                                   epoch: epoch + frame_epoch[f], line: n});
  endtask

  // words of one case frame, renumbered as the next frame to be queued
  task automatic expect_frame(int kind, int frame);
    logic [63:0] data;
    if (kind == EXPECT_ANY) begin
      expected_queue.push_back('{data: '0, last: 1'b1, any: 1'b1, epoch: epoch, line: -1});
    end else if (kind == EXPECT_EMPTY) begin
      data = '0;
      data[48] = 1'b1;
      data[47:40] = plan_frames_started[7:0];
      expected_queue.push_back('{data: data, last: 1'b1, any: 1'b0, epoch: epoch, line: -1});
    end else begin
      for (int n = frame_first_word[frame]; n < frame_first_word[frame + 1]; n++) begin
        data = expect_table[n][63:0];
        data[47:40] = plan_frames_started[7:0];
        expected_queue.push_back('{data: data, last: expect_table[n][64], any: 1'b0, epoch: epoch, line: n});
      end
    end
  endtask

  // input driver
  initial begin : input_driver
    int gap_left;
    logic gap_loaded;
    gap_left = 0;
    gap_loaded = 1'b0;
    forever begin
      @(negedge clk);
      if (!input_holding) begin
        if (beat_queue.size() > 0) begin
          if (!gap_loaded) begin
            gap_left = beat_queue[0].gap;
            gap_loaded = 1'b1;
          end
          if (gap_left > 0) begin
            gap_left--;
            s_axis_tvalid = 1'b0;
          end else begin
            s_axis_tdata = beat_queue[0].data;
            s_axis_tlast = beat_queue[0].last;
            s_axis_tvalid = 1'b1;
            input_holding = 1'b1;
            gap_loaded = 1'b0;
          end
        end else begin
          s_axis_tvalid = 1'b0;
        end
      end
      @(posedge clk_sample);
      if (input_holding && s_axis_tready) begin
        beat_accepted(beat_queue[0], cycle + 1);
        void'(beat_queue.pop_front());
        input_holding = 1'b0;
      end
    end
  end

  function automatic void beat_accepted(beat_t beat, longint at);
    logic starts;
    logic ends;
    logic error;
    logic measured;
    input_framing = next_framing(input_framing, beat.last, starts, ends, error, measured);
    beats_accepted++;
    if (first_beat_cycle < 0) begin
      first_beat_cycle = at;
      first_beat_time = $realtime;
    end
    last_beat_time = $realtime;
    streak = at == last_beat_cycle + 1 ? streak + 1 : 1;
    if (streak > longest_streak)
      longest_streak = streak;
    last_beat_cycle = at;
    if (starts && beat.unscored)
      expected_queue.push_back('{data: '0, last: 1'b1, any: 1'b1, epoch: epoch, line: -1});
    if (starts)
      frames_started++;
    if (ends) begin
      frames_ended++;
      latency_queue.push_back(measured ? at : -1);
    end
    if (measured)
      frame_end_cycles.push_back(at);
    if (error)
      framing_errors++;
  endfunction

  function automatic int pick_gap(int mode);
    if (mode == GAPS_RANDOM && $urandom_range(0, 99) < 30)
      return $urandom_range(1, 4);
    if (mode == GAPS_BURSTY && $urandom_range(0, 99) < 4)
      return $urandom_range(10, 120);
    return 0;
  endfunction

  task automatic push_beat(logic [127:0] data, logic last, int gap, logic unscored = 1'b0);
    logic starts;
    logic ends;
    logic error;
    logic measured;
    beat_queue.push_back('{data: data, last: last, unscored: unscored, gap: gap});
    plan_framing = next_framing(plan_framing, last, starts, ends, error, measured);
    if (starts)
      plan_frames_started++;
    if (ends)
      plan_frames_finished++;
  endtask

  task automatic wait_input_drained(int limit = 20000);
    int waited;
    waited = 0;
    while ((beat_queue.size() > 0 || input_holding) && waited < limit) begin
      @(posedge clk_sample);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d beats still waiting after %0d cycles", beat_queue.size(), limit));
    plan_framing = input_framing;
    plan_frames_started = frames_started;
  endtask

  // output sink
  initial begin : output_sink
    int burst;
    logic level;
    burst = 0;
    level = 1'b1;
    forever begin
      @(negedge clk);
      case (ready_mode)
        READY_HIGH: m_axis_tready = 1'b1;
        READY_LOW: m_axis_tready = 1'b0;
        READY_TOGGLE: m_axis_tready = !m_axis_tready;
        READY_RANDOM: m_axis_tready = 1'($urandom_range(0, 1));
        default: begin
          if (burst == 0) begin
            level = !level;
            if (level)
              burst = $urandom_range(1, 24);
            else if ($urandom_range(0, 9) == 0)
              burst = $urandom_range(100, 400);
            else
              burst = $urandom_range(1, 30);
          end
          burst--;
          m_axis_tready = level;
        end
      endcase
    end
  end

  // scoreboard
  always @(posedge clk_sample) begin
    if (core_armed && m_axis_tvalid && m_axis_tready)
      score_word(m_axis_tdata, m_axis_tlast, cycle + 1);
  end

  function automatic void score_word(logic [63:0] data, logic last, longint at);
    expected_t entry;
    longint accepted;
    if (show_words)
      $display("word %0d at cycle %0d: %h tlast %0b", words_received, at, data, last);
    words_received++;
    if (!data[48])
      clusters_received++;
    if (expected_queue.size() == 0) begin
      fail($sformatf("word %h (tlast %0b) was not expected", data, last));
    end else begin
      entry = expected_queue[0];
      if (entry.any) begin
        if (last)
          void'(expected_queue.pop_front());
      end else begin
        if (data !== entry.data || last !== entry.last)
          fail($sformatf("word %h tlast %0b, expected %h tlast %0b (%s expect.hex word %0d)",
                         data, last, entry.data, entry.last, case_name, entry.line));
        void'(expected_queue.pop_front());
      end
    end
    if (last) begin
      frames_received++;
      if (latency_queue.size() == 0) begin
        fail("a frame left before its last beat was accepted");
      end else begin
        accepted = latency_queue.pop_front();
        if (accepted >= 0) begin
          latency_frames++;
          if (at - accepted > latency_max)
            latency_max = at - accepted;
        end
      end
    end
  endfunction

  task automatic wait_output_drained(int limit = 40000, int left = 0);
    int waited;
    waited = 0;
    while (expected_queue.size() > left && waited < limit) begin
      @(posedge clk_sample);
      waited++;
    end
    if (expected_queue.size() > left)
      fail($sformatf("%0d expected words missing after %0d cycles, next %h (%s expect.hex word %0d)",
                     expected_queue.size(), limit, expected_queue[0].data, case_name, expected_queue[0].line));
  endtask

  // resets
  function automatic void core_reset_released();
    epoch++;
    while (expected_queue.size() > 0 && expected_queue[0].epoch < epoch)
      void'(expected_queue.pop_front());
    latency_queue.delete();
    frame_end_cycles.delete();
    input_framing = '0;
    frames_started = 0;
    plan_frames_started = 0;
    frames_ended = 0;
    framing_errors = 0;
    clusters_received = 0;
    thr_s_now = '0;
    thr_c_now = '0;
    thresholds_known = 1'b1;
    run_now = 1'b0;
  endfunction

  // low for exactly `length` rising edges of clk
  task automatic pulse_core_reset(int length, logic release_at_hclk = 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length)
      @(posedge clk);
    if (release_at_hclk)
      @(negedge hclk);
    else
      @(negedge clk);
    rst_n = 1'b1;
    core_reset_released();
  endtask

  task automatic pulse_bus_reset(int length);
    @(negedge hclk);
    hresetn = 1'b0;
    drive_address(0, 1'b1);
    repeat (length)
      @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // both low from one falling edge of clk, each for its own count of rising edges
  task automatic pulse_both_resets(int core_length, int bus_length);
    @(negedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    drive_address(0, 1'b1);
    fork
      begin
        repeat (core_length)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_reset_released();
      end
      begin
        repeat (bus_length)
          @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (10)
      @(posedge hclk);
    $asserton;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    core_armed = 1'b1;
    bus_armed = 1'b1;
    core_reset_released();
    repeat (4)
      @(posedge hclk);
  endtask

  // bus master
  task automatic bus_lock();
    while (bus_owned)
      @(negedge hclk);
    bus_owned = 1'b1;
  endtask

  task automatic bus_unlock();
    bus_owned = 1'b0;
  endtask

  task automatic drive_address(int index, logic idle);
    if (idle || !hresetn || index >= transfers.size()) begin
      hsel = idle_select;
      htrans = IDLE;
      haddr = 16'($urandom);
      hwrite = 1'($urandom);
      hsize = 3'd2;
      hburst = SINGLE;
    end else begin
      hsel = transfers[index].select;
      htrans = transfers[index].trans;
      haddr = transfers[index].addr;
      hwrite = transfers[index].write;
      hsize = transfers[index].size;
      hburst = transfers[index].burst;
      hprot = 4'($urandom);
    end
  endtask

  function automatic transfer_t make_transfer(logic write, logic [15:0] addr, logic [31:0] wdata,
                                              logic [2:0] size = 3'd2, logic [1:0] trans = NONSEQ,
                                              logic [2:0] burst = SINGLE, logic select = 1'b1);
    transfer_t transfer;
    transfer.select = select;
    transfer.trans = trans;
    transfer.write = write;
    transfer.addr = addr;
    transfer.size = size;
    transfer.burst = burst;
    transfer.wdata = wdata;
    transfer.rdata = '0;
    transfer.result = AHB_ABANDONED;
    transfer.start_cycle = -1;
    transfer.end_cycle = -1;
    return transfer;
  endfunction

  // the master process alone runs the transfers, so that the simulator builds their code once
  // rather than once for every caller
  task automatic run_transfers(logic start_now = 1'b0);
    bus_request_now = start_now;
    bus_request = 1'b1;
    while (bus_request)
      @(bus_request);
  endtask

  initial begin : bus_master
    forever begin
      while (!bus_request)
        @(bus_request);
      perform_transfers(bus_request_now);
      bus_request = 1'b0;
    end
  end

  // every queued transfer, pipelined; start_now when the caller stands at a falling edge of hclk
  task automatic perform_transfers(logic start_now);
    int address_index;
    int data_index;
    int waits;
    address_index = 0;
    data_index = -1;
    waits = 0;
    if (!start_now)
      @(negedge hclk);
    idle_select = 1'($urandom);
    drive_address(0, 1'b0);
    forever begin
      @(posedge hclk_sample);
      if (!hresetn)
        break;
      if (hready) begin
        if (data_index >= 0) begin
          transfers[data_index].rdata = hrdata;
          transfers[data_index].result = hresp ? AHB_ERROR : AHB_OKAY;
          transfers[data_index].end_cycle = cycle;
        end
        if (address_index < transfers.size()) begin
          data_index = address_index;
          transfers[data_index].start_cycle = cycle;
          address_index++;
        end else begin
          data_index = -1;
        end
        waits = 0;
      end else begin
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("no response to the transfer at %h", transfers[data_index].addr));
          break;
        end
      end
      if (data_index < 0 && address_index >= transfers.size())
        break;
      @(negedge hclk);
      idle_select = 1'($urandom);
      drive_address(address_index, 1'b0);
      if (data_index >= 0 && transfers[data_index].write)
        hwdata = transfers[data_index].wdata;
    end
    if (!hresetn)
      drive_address(0, 1'b1);
  endtask

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int result,
                        input logic [2:0] size = 3'd2, input logic start_now = 1'b0);
    transfers.delete();
    transfers.push_back(make_transfer(write, addr, wdata, size));
    run_transfers(start_now);
    rdata = transfers[0].rdata;
    result = transfers[0].result;
  endtask

  task automatic locked_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata, output int result, input logic [2:0] size = 3'd2);
    bus_lock();
    access(write, addr, wdata, rdata, result, size);
    bus_unlock();
  endtask

  function automatic string result_name(int result);
    return result == AHB_OKAY ? "OKAY" : result == AHB_ERROR ? "ERROR" : "no response";
  endfunction

  task automatic write_register(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    int result;
    locked_access(1'b1, addr, data, rdata, result);
    if (result != AHB_OKAY)
      fail($sformatf("write of %h to %h: %s", data, addr, result_name(result)));
    note_write(addr, data, result);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    int result;
    locked_access(1'b0, addr, '0, data, result);
    if (result != AHB_OKAY)
      fail($sformatf("read of %h: %s", addr, result_name(result)));
  endtask

  task automatic check_register(logic [15:0] addr, logic [31:0] expected, string what = "");
    logic [31:0] data;
    read_register(addr, data);
    if (data !== expected)
      fail($sformatf("%s%sread %h from %h, expected %h", what, what == "" ? "" : ": ", data, addr, expected));
  endtask

  task automatic expect_error(logic write, logic [15:0] addr, logic [31:0] wdata, logic [2:0] size, string what);
    logic [31:0] rdata;
    int result;
    locked_access(write, addr, wdata, rdata, result, size);
    if (result != AHB_ERROR)
      fail($sformatf("%s (%s %h, size %0d): %s, expected ERROR", what, write ? "write" : "read", addr, size, result_name(result)));
  endtask

  // after a core reset the slave answers ERROR until it has seen the core come out of it
  task automatic read_after_reset(input logic [15:0] addr, output logic [31:0] data);
    int result;
    for (int attempt = 0; attempt < AHB_RETRIES; attempt++) begin
      locked_access(1'b0, addr, '0, data, result);
      if (result == AHB_OKAY)
        return;
    end
    fail($sformatf("read of %h still refused %0d times after a reset", addr, AHB_RETRIES));
  endtask

  task automatic write_after_reset(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    int result;
    for (int attempt = 0; attempt < AHB_RETRIES; attempt++) begin
      locked_access(1'b1, addr, data, rdata, result);
      if (result == AHB_OKAY) begin
        note_write(addr, data, result);
        return;
      end
    end
    fail($sformatf("write of %h to %h still refused %0d times after a reset", data, addr, AHB_RETRIES));
  endtask

  function automatic void note_write(logic [15:0] addr, logic [31:0] data, int result);
    if (result != AHB_OKAY)
      return;
    if (addr == ADDR_THR_S)
      thr_s_now = data[15:0];
    if (addr == ADDR_THR_C)
      thr_c_now = data[15:0];
    if (addr == ADDR_CTRL)
      run_now = data[0];
  endfunction

  task automatic set_thresholds(logic [15:0] thr_s, logic [15:0] thr_c);
    if (!thresholds_known || thr_s != thr_s_now)
      write_register(ADDR_THR_S, {16'h0, thr_s});
    if (!thresholds_known || thr_c != thr_c_now)
      write_register(ADDR_THR_C, {16'h0, thr_c});
    thresholds_known = 1'b1;
  endtask

  task automatic set_run(logic run);
    write_register(ADDR_CTRL, {31'h0, run});
  endtask

  task automatic wait_idle(int polls = 200);
    logic [31:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      read_register(ADDR_STATUS, status);
      if (status[1])
        return;
    end
    fail($sformatf("STATUS still %h after %0d reads, IDLE expected", status, polls));
  endtask

  // tables
  function automatic logic [31:0] cal_read_value(logic [31:0] written);
    return {4'h0, written[27:0]};
  endfunction

  task automatic load_tables();
    bus_lock();
    transfers.delete();
    for (int n = 0; n < CAL_WORDS; n++)
      transfers.push_back(make_transfer(1'b1, ADDR_CAL + 16'(4 * n), cal_table[n]));
    for (int i = 0; i < GRID_REACH; i++)
      for (int j = 0; j < GRID_REACH; j++)
        transfers.push_back(make_transfer(1'b1, ADDR_GRID + 16'(4 * (32 * i + j)), grid_table[32 * i + j]));
    run_transfers();
    foreach (transfers[n])
      if (transfers[n].result != AHB_OKAY)
        fail($sformatf("table write to %h: %s", transfers[n].addr, result_name(transfers[n].result)));
    bus_unlock();

    // spot check
    for (int k = 0; k < 8; k++) begin
      int n;
      int i;
      int j;
      n = $urandom_range(0, CAL_WORDS - 1);
      check_register(ADDR_CAL + 16'(4 * n), cal_read_value(cal_table[n]), "calibration word after loading");
      i = $urandom_range(0, GRID_REACH - 1);
      j = $urandom_range(0, GRID_REACH - 1);
      check_register(ADDR_GRID + 16'(4 * (32 * i + j)), grid_table[32 * i + j], "grid word after loading");
    end
  endtask

  // streams
  task automatic program_frame(int frame);
    if (frame >= frame_count) begin
      fail($sformatf("case %s has no thresholds for frame %0d", case_name, frame));
      return;
    end
    if (!thresholds_known || thr_table[2 * frame] != thr_s_now || thr_table[2 * frame + 1] != thr_c_now) begin
      if (thresholds_ahead) begin
        while (beat_queue.size() > BEATS - 1)
          @(posedge clk_sample);
      end else begin
        wait_input_drained();
      end
      set_thresholds(thr_table[2 * frame], thr_table[2 * frame + 1]);
    end
    if (!run_now) begin
      wait_input_drained();
      set_run(1'b1);
    end
  endtask

  // the whole case in order, with its core resets, scored against expect.hex
  task automatic stream_case(int gap_mode, int reset_length = 0);
    for (int b = 0; b < beat_count; b++) begin
      if (beat_table[b][129]) begin
        wait_input_drained();
        core_reset_mid_traffic(reset_length);
        plan_framing = '0;
      end
      if (frame_begins(plan_framing))
        program_frame(plan_frames_finished);
      push_beat(beat_table[b][127:0], beat_table[b][128], pick_gap(gap_mode));
    end
    wait_input_drained(200000);
  endtask

  // one frame, from the case or of random samples, with its expected words
  task automatic send_frame(int frame, logic [15:0] thr_s, logic [15:0] thr_c, int kind, int gap_mode = GAPS_NONE,
                            logic wait_drained = 1'b1);
    if (wait_drained)
      wait_input_drained();
    set_thresholds(thr_s, thr_c);
    if (!run_now)
      set_run(1'b1);
    if (kind != EXPECT_ANY)
      expect_frame(kind, frame);
    for (int b = 0; b < BEATS; b++) begin
      logic [127:0] data;
      data = frame >= 0 ? beat_table[BEATS * frame + b][127:0] : {4{32'($urandom)}};
      push_beat(data, b == BEATS - 1, pick_gap(gap_mode), kind == EXPECT_ANY);
    end
  endtask

  task automatic send_case_frame(int frame, int gap_mode = GAPS_NONE);
    send_frame(frame, thr_table[2 * frame], thr_table[2 * frame + 1], EXPECT_CASE, gap_mode);
  endtask

  // no calibrated sample reaches 65,535, so these thresholds leave every frame empty
  task automatic send_empty_frame(int gap_mode = GAPS_NONE);
    send_frame(-1, 16'hFFFF, 16'hFFFF, EXPECT_EMPTY, gap_mode);
  endtask

  // counters against the bench's own counts, with the core stopped and drained
  task automatic check_counters(logic stalls_possible, logic stalls_required = 1'b0);
    logic [31:0] value;
    wait_input_drained();
    wait_output_drained();
    repeat (200)
      @(posedge clk_sample);
    set_run(1'b0);
    wait_idle();
    check_register(ADDR_STATUS, {16'h0, 8'(N_TILES), 5'h0, 3'b010}, "STATUS when drained");
    check_register(ADDR_FRAMES, frames_ended, "FRAMES");
    check_register(ADDR_CLUSTERS, clusters_received, "CLUSTERS");
    check_register(ADDR_FRAMING_ERRORS, framing_errors, "FRAMING_ERRORS");
    read_register(ADDR_STALL_CYCLES, value);
    if (!stalls_possible && value != 0)
      fail($sformatf("STALL_CYCLES is %0d without output backpressure", value));
    if (stalls_required && value == 0)
      fail("STALL_CYCLES is 0 after the output was held long enough to stall");
  endtask

  task automatic report_latency();
    $display("FIGURE frame_latency_cycles %0d", latency_max);
    if (latency_frames == 0)
      fail("no frame latency was measured");
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("frame latency %0d cycles, the limit is %0d", latency_max, LATENCY_LIMIT));
  endtask

  // the core reset of a case marker, with an access in the first bus cycle after it
  task automatic core_reset_mid_traffic(int length);
    logic [31:0] rdata;
    int result;
    logic [15:0] value;
    bus_lock();
    pulse_core_reset(length == 0 ? $urandom_range(4, 10) : length, 1'b1);
    value = thr_table[2 * plan_frames_finished];
    access(1'b1, ADDR_THR_S, {16'h0, value}, rdata, result, 3'd2, 1'b1);
    bus_unlock();
    if (result != AHB_ERROR)
      fail($sformatf("THR_S write at the first hclk edge after a core reset ended %s, ERROR expected", result_name(result)));
    read_after_reset(ADDR_THR_S, rdata);
    if (result == AHB_OKAY && rdata[15:0] != value)
      fail($sformatf("THR_S write in the first cycle after a core reset ended OKAY but reads %h", rdata));
    if (result == AHB_ERROR && rdata != 0)
      fail($sformatf("THR_S write in the first cycle after a core reset ended ERROR but reads %h", rdata));
    if (result == AHB_OKAY)
      thr_s_now = value;
    thresholds_known = 1'b1;
    check_register(ADDR_CTRL, 32'h0, "CTRL after a core reset");
    check_register(ADDR_FRAMES, 32'h0, "FRAMES after a core reset");
  endtask

  // core reset stepped through every core cycle of one access
  task automatic sweep_core_reset(string what, logic write, logic [15:0] addr, int length);
    longint begun;
    int span;
    int outcomes [3];
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] neighbour;
    int result;

    // length of an undisturbed access
    set_run(1'b0);
    wait_idle();
    read_register(addr, old_value);
    bus_lock();
    begun = cycle;
    access(1'b0, addr, '0, rdata, result);
    span = int'(cycle - begun) + 4;
    bus_unlock();
    outcomes = '{0, 0, 0};
    if (write)
      read_register(addr + 16'h4, neighbour);

    for (int step = 0; step < span; step++) begin
      if (!write) begin
        // one more frame, so that FRAMES is not 0 before the reset
        send_empty_frame();
        wait_input_drained();
        wait_output_drained();
        old_value = frames_ended;
        check_register(ADDR_FRAMES, old_value, "FRAMES before the reset");
      end
      new_value = {4'h0, 28'($urandom)};
      if (new_value == old_value)
        new_value = new_value ^ 32'h1;
      bus_lock();
      @(negedge hclk);
      fork
        access(write, addr, new_value, rdata, result, 3'd2, 1'b1);
        begin
          repeat (step)
            @(negedge clk);
          pulse_core_reset(length);
        end
      join
      bus_unlock();
      outcomes[result]++;

      if (!write) begin
        if (result == AHB_OKAY && rdata != old_value)
          fail($sformatf("%s, reset %0d cycles in: OKAY with %h, the value before the reset is %h", what, step, rdata, old_value));
        read_after_reset(addr, rdata);
        if (rdata != 0)
          fail($sformatf("%s, reset %0d cycles in: reads %h after the reset", what, step, rdata));
        check_register(ADDR_CTRL, 32'h0, "CTRL after the reset");
        check_register(ADDR_THR_S, 32'h0, "THR_S after the reset");
      end else begin
        logic [31:0] after;
        read_after_reset(addr, after);
        if (result == AHB_OKAY && after != new_value)
          fail($sformatf("%s, reset %0d cycles in: OKAY but the word reads %h, written %h", what, step, after, new_value));
        if (after != new_value && after != old_value)
          fail($sformatf("%s, reset %0d cycles in: the word reads %h, neither %h nor %h", what, step, after, old_value, new_value));
        check_register(addr + 16'h4, neighbour, "the next word after the reset");
        check_register(ADDR_CTRL, 32'h0, "CTRL after the reset");
        old_value = after;
      end
    end
    if (outcomes[AHB_OKAY] == 0 || outcomes[AHB_ERROR] == 0)
      fail($sformatf("%s: %0d OKAY and %0d ERROR over %0d steps, both were due", what, outcomes[AHB_OKAY], outcomes[AHB_ERROR], span));
    $display("%s: %0d steps, %0d OKAY, %0d ERROR", what, span, outcomes[AHB_OKAY], outcomes[AHB_ERROR]);
  endtask

  // A core reset of 8 cycles falls between two clk edges while a beat is taken in every cycle, at each
  // beat of a frame. The input unit is in reset from the second edge after the fall to the second edge
  // after the rise, so s_axis_tready must be 0 from edge 3 through edge 10.
  task automatic sweep_ready_in_core_reset();
    localparam int LENGTH = 8;
    logic ready_seen [LENGTH + 3];
    logic valid_seen [LENGTH + 3];
    int ready_count [LENGTH + 3];
    int waited;
    string summary;

    foreach (ready_count[n])
      ready_count[n] = 0;
    ready_mode = READY_HIGH;
    for (int step = 0; step < BEATS; step++) begin
      write_after_reset(ADDR_CTRL, 32'h1);
      for (int b = 0; b < 2 * BEATS; b++)
        push_beat({4{32'($urandom)}}, b % BEATS == BEATS - 1, 0, 1'b1);

      // beat `step` is offered next, after beats at the last three edges
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (!(input_framing.index == step && !input_framing.discarding && streak >= 3
                   && last_beat_cycle == cycle && beat_queue.size() > LENGTH) && waited < 4000);
      if (waited >= 4000) begin
        fail($sformatf("beat %0d of a frame was never offered in a stream of one beat every cycle", step));
        break;
      end

      rst_n = 1'b0;
      fork
        begin
          repeat (LENGTH)
            @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
          core_reset_released();
        end
        for (int edge_number = 1; edge_number <= LENGTH + 2; edge_number++) begin
          @(posedge clk_sample);
          ready_seen[edge_number] = s_axis_tready;
          valid_seen[edge_number] = s_axis_tvalid;
        end
      join

      for (int edge_number = 1; edge_number <= LENGTH + 2; edge_number++) begin
        if (ready_seen[edge_number])
          ready_count[edge_number]++;
        if (edge_number <= 3 && !valid_seen[edge_number])
          fail($sformatf("no beat offered at clk edge %0d after rst_n fell", edge_number));
        if (edge_number >= 3 && ready_seen[edge_number])
          fail($sformatf("s_axis_tready 1 at clk edge %0d after rst_n fell at beat %0d of a frame, with the input unit in reset",
                         edge_number, step));
      end
    end

    // the beats left over flow once RUN is set
    write_after_reset(ADDR_CTRL, 32'h1);
    wait_input_drained();
    wait_output_drained();
    set_run(1'b0);
    wait_idle();
    summary = "";
    for (int edge_number = 1; edge_number <= LENGTH + 2; edge_number++)
      summary = {summary, $sformatf(" %0d:%0d", edge_number, ready_count[edge_number])};
    $display("core reset of %0d cycles at each beat of a frame, clk edge:steps with s_axis_tready 1%s", LENGTH, summary);
  endtask

  // runs
  task automatic run_workload();
    int rate;
    load_case("workload");
    power_up();
    load_tables();
    ready_mode = READY_HIGH;
    expect_whole_case();
    stream_case(GAPS_NONE);
    wait_output_drained();
    rate = int'((longint'(beats_accepted) * 1000) / (last_beat_cycle - first_beat_cycle + 1));
    $display("FIGURE input_beats_per_kcycle %0d", rate);
    // the stream's window, over which power is taken
    $display("FIGURE stream_start_ns %0d", longint'(first_beat_time));
    $display("FIGURE stream_end_ns %0d", longint'(last_beat_time));
    if (rate < 1000)
      fail($sformatf("%0d beats in %0d cycles, one beat per cycle is required", beats_accepted, last_beat_cycle - first_beat_cycle + 1));
    $display("longest run of beats in consecutive cycles: %0d", longest_streak);
    if (longest_streak < SUSTAINED_CYCLES)
      fail($sformatf("one beat per cycle held for %0d cycles, at least %0d are required", longest_streak, SUSTAINED_CYCLES));
    report_latency();
    check_counters(1'b0);
  endtask

  // thresholds written while the frame before streams, so that frames meet back to back
  task automatic run_random();
    load_case("random");
    require_plain_case();
    power_up();
    load_tables();
    ready_mode = READY_HIGH;
    expect_whole_case();
    thresholds_ahead = 1'b1;
    stream_case(GAPS_RANDOM);
    thresholds_ahead = 1'b0;
    wait_output_drained();
    report_latency();
    check_counters(1'b0);
  endtask

  task automatic run_backpressure();
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] second;
    longint first_end;
    longint second_start;
    longint second_end;
    longint first_start;
    int result;
    load_case("backpressure");
    power_up();
    load_tables();
    expect_whole_case();
    fork
      stream_case(GAPS_NONE);
      begin
        ready_mode = READY_TOGGLE;
        repeat (600)
          @(posedge clk_sample);
        ready_mode = READY_RANDOM;
        repeat (600)
          @(posedge clk_sample);

        // held low long enough to fill the fifo and freeze the input
        ready_mode = READY_LOW;
        repeat (600)
          @(posedge clk_sample);
        read_register(ADDR_STATUS, status);
        if (status[2:0] != 3'b101)
          fail($sformatf("STATUS %h with the output held, RUN and STALL expected", status));
        bus_lock();
        first_start = cycle;
        access(1'b0, ADDR_STALL_CYCLES, '0, first, result);
        first_end = cycle;
        second_start = cycle;
        access(1'b0, ADDR_STALL_CYCLES, '0, second, result);
        second_end = cycle;
        bus_unlock();
        if (second - first < second_start - first_end || second - first > second_end - first_start)
          fail($sformatf("STALL_CYCLES moved by %0d between reads %0d to %0d cycles apart", second - first,
                         second_start - first_end, second_end - first_start));
        repeat (700)
          @(posedge clk_sample);
        ready_mode = READY_BURSTY;
        while (beat_queue.size() > 0)
          @(posedge clk_sample);
        ready_mode = READY_TOGGLE;
      end
    join
    wait_output_drained();
    ready_mode = READY_HIGH;
    check_counters(1'b1, 1'b1);
  endtask

  task automatic run_review();
    load_case("review");
    power_up();
    load_tables();
    expect_whole_case();
    ready_mode = READY_TOGGLE;
    fork
      stream_case(GAPS_NONE);
      begin
        while (words_received < word_count / 2)
          @(posedge clk_sample);
        ready_mode = READY_BURSTY;
      end
    join
    wait_output_drained();
    ready_mode = READY_HIGH;
    check_counters(1'b1);
  endtask

  task automatic run_framing();
    load_case("framing");
    power_up();
    load_tables();
    ready_mode = READY_HIGH;
    expect_whole_case();
    stream_case(GAPS_NONE);
    wait_output_drained();
    report_latency();
    check_counters(1'b0);
  endtask

  task automatic run_core_reset();
    int word;
    load_case("core_reset");
    power_up();
    load_tables();
    ready_mode = READY_HIGH;
    expect_whole_case();
    stream_case(GAPS_NONE);
    wait_output_drained();
    report_latency();
    check_counters(1'b0);

    word = $urandom_range(0, CAL_WORDS - 2);
    sweep_core_reset("core reset over a FRAMES read", 1'b0, ADDR_FRAMES, 4);
    sweep_core_reset("core reset over a table write", 1'b1, ADDR_CAL + 16'(4 * word), 5);
    sweep_ready_in_core_reset();

    // the stream still works
    wait_idle();
    check_register(ADDR_CAL + 16'(4 * (word + 1)), cal_read_value(cal_table[word + 1]), "calibration word after the sweeps");
    write_register(ADDR_CAL + 16'(4 * word), cal_table[word]);
    send_empty_frame();
    wait_input_drained();
    wait_output_drained();
    check_counters(1'b0);
  endtask

  // bus resets at random moments while the case streams on
  logic stream_done = 1'b0;

  task automatic bus_reset_traffic();
    logic [31:0] rdata;
    int result;
    int count;
    count = 0;
    while (!stream_done) begin
      repeat ($urandom_range(40, 200))
        @(negedge hclk);
      if (stream_done)
        break;
      bus_lock();
      @(negedge hclk);
      case (count % 4)
        0: pulse_bus_reset($urandom_range(8, 16));
        1: fork
             access(1'b0, ADDR_CLUSTERS, '0, rdata, result, 3'd2, 1'b1);
             begin
               repeat ($urandom_range(0, 10))
                 @(negedge hclk);
               pulse_bus_reset($urandom_range(8, 16));
             end
           join
        2: fork
             access(1'b1, ADDR_THR_S, {16'h0, thr_s_now}, rdata, result, 3'd2, 1'b1);
             begin
               repeat ($urandom_range(0, 10))
                 @(negedge hclk);
               pulse_bus_reset($urandom_range(8, 16));
             end
           join
        default: fork
             access(1'b0, ADDR_CAL, '0, rdata, result, 3'd2, 1'b1);
             begin
               repeat ($urandom_range(0, 10))
                 @(negedge hclk);
               pulse_bus_reset(8);
             end
           join
      endcase

      // access in the first cycle after the reset
      access(1'b0, ADDR_THR_S, '0, rdata, result, 3'd2, 1'b1);
      if (result != AHB_OKAY || rdata != {16'h0, thr_s_now})
        fail($sformatf("THR_S read in the first cycle after a bus reset: %s with %h, expected OKAY with %h",
                       result_name(result), rdata, thr_s_now));
      bus_unlock();
      count++;
    end
    $display("bus resets during traffic: %0d", count);
    if (count < 4)
      fail("fewer than four bus resets during traffic");
  endtask

  // The address phase of a word write is taken at an hclk edge and hresetn falls just after it, within
  // the port's input budget. The master in reset drives IDLE and data of no write. Low for 8 cycles,
  // after which the word must still hold its value.
  localparam real CUT_FALL_NS = 0.5;

  task automatic cut_write(string what, logic [15:0] addr, logic [31:0] held, logic [31:0] reset_data);
    logic [31:0] rdata;
    int result;
    write_register(addr, held);
    bus_lock();
    @(negedge hclk);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = addr;
    hwrite = 1'b1;
    hsize = 3'd2;
    hburst = SINGLE;
    @(posedge hclk_sample);
    if (!hready)
      fail($sformatf("%s: hready low where the write's address phase is due", what));
    @(posedge hclk);
    #(CUT_FALL_NS);
    hresetn = 1'b0;
    drive_address(0, 1'b1);
    hwdata = reset_data;
    repeat (8)
      @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    access(1'b0, addr, '0, rdata, result, 3'd2, 1'b1);
    bus_unlock();
    if (result != AHB_OKAY || rdata != held)
      fail($sformatf("%s at %h cut by a bus reset: read %s with %h, expected OKAY with %h (%h on hwdata during the reset)",
                     what, addr, result_name(result), rdata, held, reset_data));
  endtask

  task automatic run_bus_reset();
    load_case("random");
    power_up();
    load_tables();
    ready_mode = READY_HIGH;
    expect_whole_case();
    fork
      begin
        stream_case(GAPS_BURSTY);
        wait_output_drained();
        stream_done = 1'b1;
      end
      bus_reset_traffic();
    join
    report_latency();
    check_counters(1'b0);

    cut_write("THR_C write", ADDR_THR_C, 32'h0000_F902, 32'h0000_51A8);
    cut_write("calibration word write", ADDR_CAL + 16'h0244, 32'h0400_0000, 32'h05A6_7250);
    cut_write("THR_S write", ADDR_THR_S, 32'h0000_2C4B, 32'h0000_93D6);
    cut_write("grid word write", ADDR_GRID + 16'h0094, 32'h1F37_0A4C, 32'h6C31_0E5B);
    cut_write("CTRL write", ADDR_CTRL, 32'h0000_0000, 32'h0000_0001);
    thresholds_known = 1'b0;

    // the tables as loaded and a stream afterwards
    write_register(ADDR_CTRL, 32'h0);
    wait_idle();
    write_register(ADDR_CAL + 16'h0244, cal_table[145]);
    write_register(ADDR_GRID + 16'h0094, grid_table[37]);
    for (int f = 0; f < 2; f++)
      send_case_frame(f);
    check_counters(1'b0);
  endtask

  // the register traffic of the ahb run
  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] saved;
    int result;
    int word;
    longint first_start;
    longint first_end;
    longint second_start;
    longint second_end;
    logic [15:0] cal_words [8];
    logic [15:0] grid_words [8];
    int largest;
    int fitting;
    int following;

    load_case("ahb");
    require_plain_case();
    power_up();
    ready_mode = READY_HIGH;

    note("reset values and unused bits");
    check_register(ADDR_CTRL, 32'h0, "CTRL at reset");
    check_register(ADDR_STATUS, {16'h0, 8'(N_TILES), 5'h0, 3'b010}, "STATUS at reset");
    check_register(ADDR_THR_S, 32'h0, "THR_S at reset");
    check_register(ADDR_THR_C, 32'h0, "THR_C at reset");
    check_register(ADDR_FRAMES, 32'h0, "FRAMES at reset");
    check_register(ADDR_CLUSTERS, 32'h0, "CLUSTERS at reset");
    check_register(ADDR_STALL_CYCLES, 32'h0, "STALL_CYCLES at reset");
    check_register(ADDR_FRAMING_ERRORS, 32'h0, "FRAMING_ERRORS at reset");
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    check_register(ADDR_CTRL, 32'h0, "CTRL written with bit 0 clear");
    write_register(ADDR_THR_S, 32'hFFFF_5A5A);
    check_register(ADDR_THR_S, 32'h0000_5A5A, "THR_S unused bits");
    write_register(ADDR_THR_C, 32'h1234_A5A5);
    check_register(ADDR_THR_C, 32'h0000_A5A5, "THR_C unused bits");

    note("refused transfers have no effect");
    expect_error(1'b1, ADDR_CTRL, 32'h1, 3'd0, "byte write");
    expect_error(1'b1, ADDR_CTRL, 32'h1, 3'd1, "halfword write");
    expect_error(1'b1, ADDR_CTRL, 32'h1, 3'd3, "doubleword write");
    expect_error(1'b0, ADDR_THR_S, '0, 3'd0, "byte read");
    expect_error(1'b0, ADDR_THR_S, '0, 3'd1, "halfword read");
    expect_error(1'b1, ADDR_THR_S + 16'h2, 32'h1111, 3'd2, "unaligned write");
    expect_error(1'b0, ADDR_THR_S + 16'h1, '0, 3'd2, "unaligned read");
    expect_error(1'b1, ADDR_CAL + 16'h3, 32'h1111, 3'd2, "unaligned table write");
    expect_error(1'b1, 16'h0020, 32'h1, 3'd2, "write past the registers");
    expect_error(1'b0, 16'h0FFC, '0, 3'd2, "read below the tables");
    expect_error(1'b0, 16'h1800, '0, 3'd2, "read past the calibration table");
    expect_error(1'b1, 16'h1FFC, 32'h1, 3'd2, "write below the grid");
    expect_error(1'b0, 16'h3000, '0, 3'd2, "read past the grid");
    expect_error(1'b1, 16'hFFFC, 32'h1, 3'd2, "write at the top of the map");
    expect_error(1'b1, ADDR_STATUS, 32'h7, 3'd2, "write to STATUS");
    expect_error(1'b1, ADDR_FRAMES, 32'h5, 3'd2, "write to FRAMES");
    expect_error(1'b1, ADDR_CLUSTERS, 32'h5, 3'd2, "write to CLUSTERS");
    expect_error(1'b1, ADDR_STALL_CYCLES, 32'h5, 3'd2, "write to STALL_CYCLES");
    expect_error(1'b1, ADDR_FRAMING_ERRORS, 32'h5, 3'd2, "write to FRAMING_ERRORS");
    check_register(ADDR_CTRL, 32'h0, "CTRL after refused writes");
    check_register(ADDR_THR_S, 32'h0000_5A5A, "THR_S after refused writes");
    check_register(ADDR_STATUS, {16'h0, 8'(N_TILES), 5'h0, 3'b010}, "STATUS after refused writes");
    check_register(ADDR_FRAMES, 32'h0, "FRAMES after refused writes");

    note("an unselected transfer is not for this slave");
    bus_lock();
    transfers.delete();
    transfers.push_back(make_transfer(1'b1, ADDR_THR_S, 32'h0000_0BAD, 3'd2, NONSEQ, SINGLE, 1'b0));
    run_transfers();
    bus_unlock();
    check_register(ADDR_THR_S, 32'h0000_5A5A, "THR_S after an unselected write");

    note("pipelined transfers, an ERROR between two OKAYs");
    bus_lock();
    transfers.delete();
    transfers.push_back(make_transfer(1'b1, ADDR_THR_C, 32'h0000_0C0C));
    transfers.push_back(make_transfer(1'b0, 16'h0024, '0));
    transfers.push_back(make_transfer(1'b0, ADDR_THR_C, '0));
    transfers.push_back(make_transfer(1'b1, ADDR_STATUS, 32'h0));
    transfers.push_back(make_transfer(1'b0, ADDR_THR_S, '0));
    run_transfers();
    bus_unlock();
    if (transfers[0].result != AHB_OKAY || transfers[1].result != AHB_ERROR || transfers[2].result != AHB_OKAY
        || transfers[3].result != AHB_ERROR || transfers[4].result != AHB_OKAY
        || transfers[2].rdata != 32'h0000_0C0C || transfers[4].rdata != 32'h0000_5A5A)
      fail($sformatf("pipelined transfers: %s %s %s (%h) %s %s (%h)", result_name(transfers[0].result),
                     result_name(transfers[1].result), result_name(transfers[2].result), transfers[2].rdata,
                     result_name(transfers[3].result), result_name(transfers[4].result), transfers[4].rdata));
    thresholds_known = 1'b0;

    note("both tables: write, read, rewrite with cleared bits, read again");
    cal_words = '{16'd0, 16'd63, 16'd64, 16'd255, 16'd256, 16'd447, 16'd448, 16'd511};
    grid_words = '{16'd0, 16'd31, 16'd32, 16'd33, 16'd511, 16'd512, 16'd990, 16'd1023};
    foreach (cal_words[k]) begin
      logic [15:0] addr;
      addr = ADDR_CAL + 16'(4 * cal_words[k]);
      write_register(addr, 32'hFFFF_FFFF);
      check_register(addr, 32'h0FFF_FFFF, "calibration word of ones");
      write_register(addr, 32'h0A5A_5A5A ^ {20'h0, cal_words[k][11:0]});
      check_register(addr, 32'h0A5A_5A5A ^ {20'h0, cal_words[k][11:0]}, "calibration word rewritten with cleared bits");
      write_register(addr, 32'h0);
      check_register(addr, 32'h0, "calibration word cleared");
    end
    foreach (grid_words[k]) begin
      logic [15:0] addr;
      addr = ADDR_GRID + 16'(4 * grid_words[k]);
      write_register(addr, 32'hFFFF_FFFF);
      check_register(addr, 32'hFFFF_FFFF, "grid word of ones");
      write_register(addr, 32'h5A5A_A5A5 ^ {22'h0, grid_words[k][9:0]});
      check_register(addr, 32'h5A5A_A5A5 ^ {22'h0, grid_words[k][9:0]}, "grid word rewritten with cleared bits");
    end

    note("distinct words do not alias, written in an incrementing burst with a busy cycle");
    bus_lock();
    transfers.delete();
    for (int n = 0; n < 6; n++) begin
      if (n == 3)
        transfers.push_back(make_transfer(1'b1, ADDR_GRID + 16'(4 * (96 + n)), '0, 3'd2, BUSY, INCR));
      transfers.push_back(make_transfer(1'b1, ADDR_GRID + 16'(4 * (96 + n)), 32'hC0DE_0000 + n, 3'd2, n == 0 ? NONSEQ : SEQ, INCR));
    end
    for (int n = 0; n < 8; n++)
      transfers.push_back(make_transfer(1'b1, ADDR_CAL + 16'(4 * (64 * n + 5)), 32'h0100_0000 * n + 32'h5 + n, 3'd2));
    run_transfers();
    bus_unlock();
    foreach (transfers[n])
      if (transfers[n].trans != BUSY && transfers[n].result != AHB_OKAY)
        fail($sformatf("burst write to %h: %s", transfers[n].addr, result_name(transfers[n].result)));
    for (int n = 0; n < 6; n++)
      check_register(ADDR_GRID + 16'(4 * (96 + n)), 32'hC0DE_0000 + n, "grid word of the burst");
    for (int n = 0; n < 8; n++)
      check_register(ADDR_CAL + 16'(4 * (64 * n + 5)), 32'h0100_0000 * n + 32'h5 + n, "calibration word of each bank");

    note("the case's tables");
    load_tables();

    note("table access refused while RUN is 1");
    set_thresholds(thr_table[0], thr_table[1]);
    set_run(1'b1);
    word = 17;
    expect_error(1'b1, ADDR_CAL + 16'(4 * word), 32'h0123_4567, 3'd2, "table write while RUN is 1");
    expect_error(1'b0, ADDR_GRID + 16'(4 * word), '0, 3'd2, "table read while RUN is 1");
    read_register(ADDR_STATUS, status);
    if (status[1:0] != 2'b01)
      fail($sformatf("STATUS %h while RUN is 1 and nothing flows", status));

    note("frames picked by their word counts");
    largest = 0;
    fitting = -1;
    for (int f = 0; f < frame_count; f++) begin
      if (frame_words(f) > frame_words(largest))
        largest = f;
      if (frame_words(f) <= 8 && (fitting < 0 || frame_words(f) > frame_words(fitting)))
        fitting = f;
    end
    following = (largest + 1) % frame_count;
    if (frame_words(largest) < 10 || fitting < 0)
      fail($sformatf("case %s needs a frame of at least ten words and one of at most eight", case_name));

    note("RUN cleared in mid-frame: the frame's last beats still go in, then the input stops");
    expect_frame(EXPECT_CASE, 0);
    for (int b = 0; b < 10; b++)
      push_beat(beat_table[b][127:0], 1'b0, 0);
    wait_input_drained();
    set_run(1'b0);
    for (int b = 10; b < BEATS; b++)
      push_beat(beat_table[b][127:0], b == BEATS - 1, pick_gap(GAPS_RANDOM));
    wait_input_drained(2000);
    expect_frame(EXPECT_CASE, 1);
    push_beat(beat_table[BEATS][127:0], 1'b0, 0);
    repeat (300)
      @(posedge clk_sample);
    if (beat_queue.size() == 0)
      fail("a beat was accepted with RUN 0 at a frame boundary");
    wait_output_drained(40000, frame_words(1));
    read_register(ADDR_STATUS, status);
    if (status[2:0] != 3'b010)
      fail($sformatf("STATUS %h with RUN 0 and the frame out, IDLE expected", status));
    check_register(ADDR_CAL + 16'(4 * word), cal_read_value(cal_table[word]), "calibration word after refused writes");
    set_thresholds(thr_table[2], thr_table[3]);
    set_run(1'b1);
    for (int b = 1; b < BEATS; b++)
      push_beat(beat_table[BEATS + b][127:0], b == BEATS - 1, 0);
    wait_input_drained();
    wait_output_drained();

    note("the largest frame held in flight by the output, with RUN 0 at a frame boundary");
    ready_mode = READY_LOW;
    send_case_frame(largest);
    wait_input_drained(2000);
    set_run(1'b0);
    repeat (300)
      @(posedge clk_sample);
    read_register(ADDR_STATUS, status);
    if (status[2:0] != 3'b100)
      fail($sformatf("STATUS %h with a frame held in flight, STALL alone expected", status));
    expect_error(1'b1, ADDR_CAL + 16'(4 * word), 32'h0123_4567, 3'd2, "table write with a frame in flight");
    expect_error(1'b0, ADDR_GRID + 16'(4 * word), '0, 3'd2, "table read with a frame in flight");
    ready_mode = READY_HIGH;
    wait_output_drained();
    wait_idle();
    check_register(ADDR_CAL + 16'(4 * word), cal_read_value(cal_table[word]), "calibration word after writes in flight");

    note("a threshold write while a frame is frozen keeps that frame on its own thresholds");
    ready_mode = READY_LOW;
    send_case_frame(largest);
    send_frame(largest, thr_table[2 * largest], thr_table[2 * largest + 1], EXPECT_CASE, GAPS_NONE, 1'b0);
    for (int waited = 0; waited < 2000 && beat_queue.size() >= BEATS; waited++)
      @(posedge clk_sample);
    repeat (300)
      @(posedge clk_sample);
    if (beat_queue.size() == 0)
      note("the second copy went in whole before the stall");
    read_register(ADDR_STATUS, status);
    if (status[2:0] != 3'b101)
      fail($sformatf("STATUS %h with a frame frozen, RUN and STALL expected", status));
    write_register(ADDR_THR_S, {16'h0, thr_table[2 * following]});
    write_register(ADDR_THR_C, {16'h0, thr_table[2 * following + 1]});
    ready_mode = READY_HIGH;
    wait_input_drained();
    send_case_frame(following);
    wait_input_drained();
    wait_output_drained();

    note("eight words waiting with the core idle: the output register and seven in the fifo raise the stall");
    ready_mode = READY_LOW;
    for (int k = frame_words(fitting); k < 8; k++)
      send_empty_frame();
    send_case_frame(fitting);
    wait_input_drained();
    set_run(1'b0);
    wait_idle();
    read_register(ADDR_STATUS, status);
    if (status[2:0] != 3'b110)
      fail($sformatf("STATUS %h with eight words waiting and the core idle, IDLE and STALL expected", status));
    bus_lock();
    first_start = cycle;
    access(1'b0, ADDR_STALL_CYCLES, '0, first, result);
    first_end = cycle;
    second_start = cycle;
    access(1'b0, ADDR_STALL_CYCLES, '0, second, result);
    second_end = cycle;
    bus_unlock();
    if (second - first < second_start - first_end || second - first > second_end - first_start)
      fail($sformatf("STALL_CYCLES moved by %0d between reads %0d to %0d cycles apart", second - first,
                     second_start - first_end, second_end - first_start));
    for (int k = 0; k < 2; k++) begin
      logic [15:0] base;
      logic [31:0] pattern;
      int index;
      index = k == 0 ? 200 : 300;
      base = k == 0 ? ADDR_CAL : ADDR_GRID;
      pattern = k == 0 ? 32'h0BEE_F123 : 32'hFACE_0FF0;
      read_register(base + 16'(4 * index), saved);
      write_register(base + 16'(4 * index), pattern);
      check_register(base + 16'(4 * index), pattern, "table word written while stalled");
      check_register(base + 16'(4 * (index - 1)), k == 0 ? cal_read_value(cal_table[index - 1]) : grid_table[index - 1], "word below it");
      check_register(base + 16'(4 * (index + 1)), k == 0 ? cal_read_value(cal_table[index + 1]) : grid_table[index + 1], "word above it");
      write_register(base + 16'(4 * index), saved);
    end
    ready_mode = READY_HIGH;
    wait_output_drained();

    note("the frames again, after the stall");
    for (int f = 0; f < frame_count; f++)
      send_case_frame(f, GAPS_RANDOM);
    check_counters(1'b1, 1'b1);
  endtask

  // random traffic for the reset_min run
  logic traffic_stop = 1'b0;

  task automatic random_traffic();
    int length;
    while (!traffic_stop) begin
      length = $urandom_range(0, 9) == 0 ? $urandom_range(1, BEATS - 1) : BEATS;
      for (int b = 0; b < length; b++)
        push_beat({4{32'($urandom)}}, b == length - 1, pick_gap(GAPS_RANDOM), 1'b1);
      while (beat_queue.size() > 8)
        @(posedge clk_sample);
    end
  endtask

  task automatic random_registers();
    logic [31:0] rdata;
    int result;
    while (!traffic_stop) begin
      repeat ($urandom_range(5, 40))
        @(negedge hclk);
      case ($urandom_range(0, 3))
        0: locked_access(1'b1, ADDR_THR_S, $urandom, rdata, result);
        1: locked_access(1'b1, ADDR_THR_C, $urandom, rdata, result);
        2: locked_access(1'b0, ADDR_STATUS, '0, rdata, result);
        default: locked_access(1'b0, ADDR_CLUSTERS, '0, rdata, result);
      endcase
      thresholds_known = 1'b0;
    end
  endtask

  // the first access after a reset that the bus side saw: served normally
  task automatic first_access_served(string what);
    logic [31:0] rdata;
    int result;
    access(1'b0, ADDR_STATUS, '0, rdata, result, 3'd2, 1'b1);
    if (result != AHB_OKAY || rdata[15:8] != 8'(N_TILES))
      fail($sformatf("STATUS read in the first cycle after %s: %s with %h", what, result_name(result), rdata));
  endtask

  // the first access after a core reset alone starts at its first or second hclk edge: refused, with no effect
  task automatic first_access_refused(string what);
    logic [31:0] rdata;
    int result;
    int read_result;
    access(1'b1, ADDR_THR_C, 32'h0000_5A5A, rdata, result);
    if (result != AHB_ERROR)
      fail($sformatf("THR_C write in the first cycle after %s: %s, ERROR expected", what, result_name(result)));
    read_result = AHB_ERROR;
    for (int attempt = 0; attempt < AHB_RETRIES && read_result != AHB_OKAY; attempt++)
      access(1'b0, ADDR_THR_C, '0, rdata, read_result);
    if (read_result != AHB_OKAY || rdata != 0)
      fail($sformatf("THR_C after the write in the first cycle after %s: %s with %h, OKAY with 0 expected", what,
                     result_name(read_result), rdata));
  endtask

  // a table word written and read, then a short scored stream
  task automatic check_recovery(string what);
    int word;
    logic [31:0] rdata;
    word = $urandom_range(0, CAL_WORDS - 1);
    set_run(1'b0);
    wait_idle();
    write_register(ADDR_CAL + 16'(4 * word), 32'h0765_4321);
    check_register(ADDR_CAL + 16'(4 * word), 32'h0765_4321, {"table word after ", what});
    write_register(ADDR_CAL + 16'(4 * word), cal_table[word]);
    for (int f = 0; f < 2; f++)
      send_case_frame($urandom_range(0, frame_count - 1), GAPS_RANDOM);
    wait_input_drained();
    wait_output_drained();
  endtask

  task automatic random_start(int which);
    ready_mode = READY_RANDOM;
    traffic_stop = 1'b0;
    set_run(1'b1);
    fork
      random_traffic();
      random_registers();
      begin
        repeat ($urandom_range(300, 900))
          @(posedge clk_sample);
        if (which != 1)
          ready_mode = READY_BURSTY;
        repeat ($urandom_range(50, 300))
          @(posedge clk_sample);
        bus_lock();
        case (which)
          0: pulse_core_reset(4);
          1: pulse_bus_reset(8);
          default: pulse_both_resets(4, 8);
        endcase
        if (which == 0)
          first_access_refused("a core reset");
        else
          first_access_served(which == 1 ? "a bus reset" : "both resets");
        bus_unlock();
        repeat (200)
          @(posedge clk_sample);
        traffic_stop = 1'b1;
        if (which != 1)
          write_after_reset(ADDR_CTRL, 32'h1);
      end
    join
    thresholds_known = 1'b0;
    ready_mode = READY_HIGH;
    wait_input_drained(20000);
    wait_output_drained();
  endtask

  // minimum resets stepped through an access
  task automatic sweep_minimum_resets(int which);
    longint begun;
    int span;
    int word;
    int other;
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] after;
    int result;
    string what;

    what = which == 0 ? "core reset of 4 cycles" : which == 1 ? "bus reset of 8 cycles" : "both resets at their minimum";
    set_run(1'b0);
    wait_idle();
    word = $urandom_range(1, CAL_WORDS - 1);
    other = word - 1;
    read_register(ADDR_CAL + 16'(4 * word), old_value);
    bus_lock();
    begun = which == 1 ? hcycle : cycle;
    access(1'b1, ADDR_CAL + 16'(4 * word), old_value, rdata, result);
    span = int'((which == 1 ? hcycle : cycle) - begun) + 3;
    bus_unlock();

    for (int step = 0; step < span; step++) begin
      new_value = {4'h0, 28'($urandom)};
      bus_lock();
      @(negedge hclk);
      fork
        access(1'b1, ADDR_CAL + 16'(4 * word), new_value, rdata, result, 3'd2, 1'b1);
        begin
          if (which == 1) begin
            repeat (step)
              @(negedge hclk);
            pulse_bus_reset(8);
          end else begin
            repeat (step)
              @(negedge clk);
            if (which == 0)
              pulse_core_reset(4);
            else
              pulse_both_resets(4, 8);
          end
        end
      join

      // a different word next, so a stale response shows
      if (which == 0) begin
        bus_unlock();
        read_after_reset(ADDR_CAL + 16'(4 * other), rdata);
      end else begin
        access(1'b0, ADDR_CAL + 16'(4 * other), '0, rdata, result, 3'd2, 1'b1);
        bus_unlock();
        if (result != AHB_OKAY)
          fail($sformatf("%s, %0d cycles in: the first access after it ended %s", what, step, result_name(result)));
      end
      if (rdata != cal_read_value(cal_table[other]))
        fail($sformatf("%s, %0d cycles in: the next word reads %h, holds %h", what, step, rdata, cal_read_value(cal_table[other])));
      read_register(ADDR_CAL + 16'(4 * word), after);
      if (after != new_value && after != old_value)
        fail($sformatf("%s, %0d cycles in: the word reads %h, neither %h nor %h", what, step, after, old_value, new_value));
      if (which != 1)
        check_register(ADDR_THR_S, 32'h0, "THR_S after the reset");
      old_value = after;
    end
    write_register(ADDR_CAL + 16'(4 * word), cal_table[word]);
    $display("%s: stepped through %0d cycles of a table write", what, span);
  endtask

  // test_mode selects the raw resets, which act at the next edge of their own clock
  task automatic check_test_mode_resets();
    logic [31:0] rdata;
    int result;
    set_run(1'b1);
    repeat (20)
      @(posedge clk_sample);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready is not 1 with RUN set at a frame boundary");

    bus_lock();
    @(negedge hclk);
    test_mode = 1'b1;
    fork
      access(1'b0, ADDR_CLUSTERS, '0, rdata, result, 3'd2, 1'b1);
      begin
        repeat (2)
          @(negedge hclk);
        hresetn = 1'b0;
        drive_address(0, 1'b1);
        @(posedge hclk);
        @(posedge hclk_sample);
        if (hreadyout !== 1'b1)
          fail("with test_mode, hreadyout is still 0 one edge after hresetn fell during an access");
        repeat (8)
          @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    first_access_served("a bus reset in test mode");
    bus_unlock();

    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk_sample);
    if (s_axis_tready !== 1'b0)
      fail("with test_mode, s_axis_tready is still 1 one edge after rst_n fell");
    repeat (3)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_released();
    test_mode = 1'b0;
    read_after_reset(ADDR_CTRL, rdata);
    if (rdata != 0)
      fail($sformatf("CTRL reads %h after a core reset in test mode", rdata));
  endtask

  task automatic run_reset_min();
    load_case("ahb");
    require_plain_case();
    power_up();
    load_tables();
    for (int which = 0; which < 3; which++) begin
      random_start(which);
      check_recovery(which == 0 ? "a core reset" : which == 1 ? "a bus reset" : "both resets");
    end
    for (int which = 0; which < 3; which++)
      sweep_minimum_resets(which);
    check_recovery("the stepped resets");
    check_counters(1'b1);
    check_test_mode_resets();
  endtask

  // both resets at their minimum lengths from time 0, so from whatever state the design powers up in
  task automatic power_up_minimum();
    fork
      begin
        repeat (4)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8)
          @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    $asserton;
    core_armed = 1'b1;
    bus_armed = 1'b1;
    core_reset_released();
  endtask

  // a THR_C write at each hclk edge after a core reset of 4 cycles: refused through edge 4, served from edge 7
  task automatic sweep_access_after_core_reset();
    logic [31:0] rdata;
    logic [15:0] value;
    longint released;
    int edge_number;
    int result;
    int refused [12];
    int served [12];
    string summary;

    foreach (refused[n]) begin
      refused[n] = 0;
      served[n] = 0;
    end
    for (int pass = 0; pass < 3; pass++) begin
      for (int edges = 0; edges < 9; edges++) begin
        value = 16'($urandom_range(1, 16'hFFFF));
        bus_lock();
        repeat ($urandom_range(0, 4))
          @(negedge clk);
        pulse_core_reset(4);
        released = hcycle;
        repeat (edges)
          @(posedge hclk);
        @(negedge hclk);
        edge_number = int'(hcycle - released) + 1;
        access(1'b1, ADDR_THR_C, {16'h0, value}, rdata, result, 3'd2, 1'b1);
        bus_unlock();
        if (result == AHB_OKAY)
          served[edge_number]++;
        else
          refused[edge_number]++;
        if (edge_number <= 4 && result != AHB_ERROR)
          fail($sformatf("THR_C write at hclk edge %0d after a core reset: %s, ERROR expected", edge_number, result_name(result)));
        if (edge_number >= 7 && result != AHB_OKAY)
          fail($sformatf("THR_C write at hclk edge %0d after a core reset: %s, OKAY expected", edge_number, result_name(result)));
        read_after_reset(ADDR_THR_C, rdata);
        if (rdata != (result == AHB_OKAY ? {16'h0, value} : 32'h0))
          fail($sformatf("THR_C reads %h after a write at hclk edge %0d that ended %s", rdata, edge_number, result_name(result)));
      end
    end
    summary = "";
    foreach (refused[n])
      if (refused[n] + served[n] > 0)
        summary = {summary, $sformatf(" %0d:%0d/%0d", n, refused[n], served[n])};
    $display("access after a core reset of 4 cycles, hclk edge:refused/served%s", summary);
  endtask

  task automatic run_reset_start();
    logic [31:0] rdata;
    int word;

    power_up_minimum();
    bus_lock();
    first_access_served("both resets at their minimum lengths from power-up");
    bus_unlock();

    note("reset values");
    check_register(ADDR_CTRL, 32'h0, "CTRL after power-up");
    check_register(ADDR_STATUS, {16'h0, 8'(N_TILES), 5'h0, 3'b010}, "STATUS after power-up");
    check_register(ADDR_THR_S, 32'h0, "THR_S after power-up");
    check_register(ADDR_THR_C, 32'h0, "THR_C after power-up");
    check_register(ADDR_FRAMES, 32'h0, "FRAMES after power-up");
    check_register(ADDR_CLUSTERS, 32'h0, "CLUSTERS after power-up");
    check_register(ADDR_STALL_CYCLES, 32'h0, "STALL_CYCLES after power-up");
    check_register(ADDR_FRAMING_ERRORS, 32'h0, "FRAMING_ERRORS after power-up");
    word = $urandom_range(0, CAL_WORDS - 1);
    write_register(ADDR_CAL + 16'(4 * word), 32'h0246_8ACE);
    check_register(ADDR_CAL + 16'(4 * word), 32'h0246_8ACE, "calibration word after power-up");

    sweep_access_after_core_reset();

    // the tables hold power-up contents, and these frames are empty whatever they hold
    ready_mode = READY_RANDOM;
    for (int f = 0; f < 6; f++)
      send_empty_frame(GAPS_RANDOM);
    check_counters(1'b1);
  endtask

  function automatic int frames_ended_by(longint at);
    int count;
    count = 0;
    foreach (frame_end_cycles[n])
      if (frame_end_cycles[n] <= at)
        count++;
    return count;
  endfunction

  // run control and the stall at the input unit, with empty frames only, so no table is loaded
  task automatic run_insert_stall();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    int result;
    int lower;
    int upper;
    int planned;
    int started;
    int accepted;

    power_up();
    ready_mode = READY_HIGH;

    note("FRAMES read while frames end back to back");
    for (int f = 0; f < 10; f++)
      send_frame(-1, 16'hFFFF, 16'hFFFF, EXPECT_EMPTY, GAPS_NONE, 1'b0);
    for (int k = 0; k < 6; k++) begin
      locked_access(1'b0, ADDR_FRAMES, '0, value, result);

      // FRAMES counts a frame one edge after the edge that accepts its last beat
      lower = frames_ended_by(transfers[0].start_cycle - 2);
      upper = frames_ended_by(transfers[0].end_cycle);
      if (result != AHB_OKAY || value < lower || value > upper)
        fail($sformatf("FRAMES read %s with %0d between cycles %0d and %0d, in which %0d to %0d frames had ended",
                       result_name(result), value, transfers[0].start_cycle, transfers[0].end_cycle, lower, upper));
    end
    wait_input_drained();
    wait_output_drained();

    note("the output held until the stall reaches the input while it inserts zero beats");
    ready_mode = READY_LOW;
    planned = frames_started + 12;
    for (int f = 0; f < 12; f++) begin
      expect_frame(EXPECT_EMPTY, -1);
      push_beat('0, 1'b1, 0);
    end
    repeat (800)
      @(posedge clk_sample);
    read_register(ADDR_STATUS, status);
    if (status[2:0] != 3'b101)
      fail($sformatf("STATUS %h with the output held, RUN and STALL expected", status));
    read_register(ADDR_FRAMES, value);
    started = frames_started;
    if (value != started - 1 || beat_queue.size() == 0)
      fail($sformatf("FRAMES %0d with %0d frames started and %0d beats waiting, so the stall did not stop an inserted frame",
                     value, started, beat_queue.size()));
    read_register(ADDR_STALL_CYCLES, first);
    read_register(ADDR_STALL_CYCLES, second);
    if (second <= first)
      fail($sformatf("STALL_CYCLES reads %0d and then %0d while the stall holds", first, second));

    note("RUN cleared while the inserted frame is frozen: the frame is completed and the input stops");
    accepted = beats_accepted;
    set_run(1'b0);
    ready_mode = READY_HIGH;
    wait_output_drained(4000, planned - started);
    repeat (300)
      @(posedge clk_sample);
    if (beats_accepted != accepted || frames_started != started)
      fail($sformatf("%0d beats accepted with RUN 0 after the inserted frame", beats_accepted - accepted));
    read_register(ADDR_STATUS, status);
    if (status[2:0] != 3'b010)
      fail($sformatf("STATUS %h once the inserted frame left with RUN 0, IDLE expected", status));
    check_register(ADDR_FRAMES, started, "FRAMES once the inserted frame was completed");
    set_run(1'b1);
    wait_input_drained();
    wait_output_drained();

    note("RUN cleared while beats after a missing s_axis_tlast are discarded");
    expect_frame(EXPECT_EMPTY, -1);
    for (int b = 0; b < BEATS + 4; b++)
      push_beat({4{32'($urandom)}}, 1'b0, 0);
    wait_input_drained();
    set_run(1'b0);
    accepted = beats_accepted;
    for (int b = 0; b < 3; b++)
      push_beat({4{32'($urandom)}}, b == 2, pick_gap(GAPS_RANDOM));
    expect_frame(EXPECT_EMPTY, -1);
    for (int b = 0; b < BEATS; b++)
      push_beat({4{32'($urandom)}}, b == BEATS - 1, 0);
    repeat (300)
      @(posedge clk_sample);
    if (beats_accepted != accepted + 3)
      fail($sformatf("%0d beats accepted with RUN 0 after a missing s_axis_tlast, the 3 through the next s_axis_tlast expected",
                     beats_accepted - accepted));
    set_run(1'b1);
    wait_input_drained();

    note("RUN cleared at random points of a stream of frames: a frame goes in whole or not at all");
    for (int k = 0; k < 4; k++) begin
      for (int f = 0; f < 3; f++)
        send_frame(-1, 16'hFFFF, 16'hFFFF, EXPECT_ANY, GAPS_NONE, 1'b0);
      repeat ($urandom_range(0, 2 * BEATS))
        @(posedge clk_sample);
      set_run(1'b0);
      repeat (2 * BEATS)
        @(posedge clk_sample);
      note($sformatf("RUN 0 with %0d beats waiting", beat_queue.size()));
      if (input_framing != '0 || beat_queue.size() % BEATS != 0)
        fail($sformatf("RUN 0 stopped the input at beat %0d of a frame, with %0d beats waiting", input_framing.index,
                       beat_queue.size()));
      set_run(1'b1);
      wait_input_drained();
    end
    check_counters(1'b1, 1'b1);
  endtask

  // test selection, one process for each run
  function automatic logic selected(string name);
    string wanted;
    wanted = "workload";
    void'($value$plusargs("test=%s", wanted));
    return wanted == name;
  endfunction

  task automatic finish_run();
    $display("%s: %0d beats in, %0d words out, %0d frames out, %0.1f us", test_name, beats_accepted, words_received,
             frames_received, $realtime / 1000.0);
    if (all_failures() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, all_failures());
    $finish;
  endtask

  // A gate-level run starts from a random state, so the design's assertions are held off until both
  // resets have reached every register.
  initial
    $assertoff;

  initial begin
    int seed;
    show_words = $test$plusargs("show_words");
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    if (!(selected("workload") || selected("random") || selected("backpressure") || selected("ahb")
          || selected("core_reset") || selected("bus_reset") || selected("reset_min") || selected("framing")
          || selected("review") || selected("reset_start") || selected("insert_stall"))) begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
  end

  initial if (selected("workload")) begin
    run_workload();
    finish_run();
  end

  initial if (selected("random")) begin
    run_random();
    finish_run();
  end

  initial if (selected("backpressure")) begin
    run_backpressure();
    finish_run();
  end

  initial if (selected("ahb")) begin
    run_ahb();
    finish_run();
  end

  initial if (selected("core_reset")) begin
    run_core_reset();
    finish_run();
  end

  initial if (selected("bus_reset")) begin
    run_bus_reset();
    finish_run();
  end

  initial if (selected("reset_min")) begin
    run_reset_min();
    finish_run();
  end

  initial if (selected("framing")) begin
    run_framing();
    finish_run();
  end

  initial if (selected("review")) begin
    run_review();
    finish_run();
  end

  initial if (selected("reset_start")) begin
    run_reset_start();
    finish_run();
  end

  initial if (selected("insert_stall")) begin
    run_insert_stall();
    finish_run();
  end

  // watchdog
  initial begin
    #2_000_000.0;
    $display("BENCH FAIL %s: watchdog, the run did not end within 2 ms", test_name);
    $finish;
  end

endmodule
