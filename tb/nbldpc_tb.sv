// Top-level testbench of the nbldpc decoder and grader
//
// The bench plays the detector, the buffer manager and the ring controller.
// Monitors check every output beat against the model's vectors in tests/cases
// and the handshake and reset rules of every port in every run, and +test
// picks the traffic, stalls, resets, BIST and register accesses around them.
module nbldpc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SYMBOLS = 768;
  localparam int BEATS = 96;
  localparam int MAX_CODEWORDS = 32;
  localparam int MAX_CASES = 8;
  localparam int FRAME_NUMBERS = 32768;

  // Registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h01;
  localparam logic [7:0] REG_WEAK_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_MISSING_OFFSET = 8'h03;
  localparam logic [7:0] REG_ITERATION_LIMIT = 8'h04;
  localparam logic [7:0] REG_BIST_STATUS = 8'h05;
  localparam logic [7:0] REG_LAST_CODEWORD = 8'h06;
  localparam logic [7:0] REG_OVERFLOW = 8'h07;
  localparam logic [7:0] REG_FRAMES_LOW = 8'h08;
  localparam logic [7:0] REG_DECODED_LOW = 8'h0A;
  localparam logic [7:0] REG_MALFORMED = 8'h0C;
  localparam logic [7:0] REG_FAILED = 8'h0D;
  localparam logic [7:0] REG_CYCLES_LOW = 8'h0E;
  localparam logic [7:0] REG_BIST_FAIL_C = 8'h10;
  localparam logic [7:0] REG_BIST_FAIL_M = 8'h11;
  localparam logic [7:0] REG_BIST_FAIL_O = 8'h12;
  localparam logic [7:0] REG_BIST_CYCLES_LOW = 8'h13;
  localparam logic [7:0] ID_VALUE = 8'h4E;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd2;

  // Throughput limits are stated for four check-node units and scale with the built count
  localparam int LIMIT_ITERATION = 3600 * 4 / nbldpc_pkg::NUM_CNU;
  localparam int LIMIT_FRAME = 30000 * 4 / nbldpc_pkg::NUM_CNU;
  localparam int LIMIT_BIST = 20000;
  localparam int BIST_MINIMUM = 20 * 256 + 20 * 128;
  localparam int CODEWORD_TIMEOUT = LIMIT_FRAME + LIMIT_FRAME / 4;

  localparam real RESET_NS = 40.0;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_DRIVE_NS = 2.0;
  localparam int RING_REPLY_TIMEOUT = 300;
  localparam int FORWARD_LATENCY = 6;
  localparam int SATURATION_FRAMES = 256;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic det_valid = 1'b0;
  logic det_ready;
  logic [119:0] det_list = '0;
  logic det_first = 1'b0;
  logic det_last = 1'b0;
  logic bm_valid;
  logic bm_ready = 1'b0;
  logic [63:0] bm_data;
  logic bm_last;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  nbldpc dut (
    .clk(clk),
    .rst_n(rst_n),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_list(det_list),
    .det_first(det_first),
    .det_last(det_last),
    .bm_valid(bm_valid),
    .bm_ready(bm_ready),
    .bm_data(bm_data),
    .bm_last(bm_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run setup
  string test_name = "workload";
  bit setup_done = 0;
  int seed = 1;
  real clk_period = 1.0;
  real ring_phase = 3.3;
  real watchdog_us = 200.0;

  // Failure and pass
  string run_part = "";
  int failures_reported = 0;

  // A run made of parts names the part in every message. A check of the block in a part that a
  // reset follows reports its failure without stopping the run, so the later parts still run.
  function automatic void report_failure(string reason);
    $display("BENCH FAIL %s at %0.3f ns: %s%s", test_name, $realtime, run_part == "" ? "" : {"part ", run_part, ": "}, reason);
    failures_reported++;
  endfunction

  function automatic void fail(string reason);
    report_failure(reason);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("note %0.3f ns: %s", $realtime, text);
  endfunction

  // Case vectors
  logic [127:0] frame_memory [MAX_CODEWORDS * SYMBOLS];
  logic [63:0] beat_memory [MAX_CODEWORDS * BEATS];
  logic [31:0] info_memory [MAX_CODEWORDS];
  logic [23:0] config_memory [1];

  string case_name [MAX_CASES];
  int case_first [MAX_CASES];
  int case_count [MAX_CASES];
  logic [3:0] case_limit [MAX_CASES];
  logic [5:0] case_offset [MAX_CASES];
  logic [5:0] case_threshold [MAX_CASES];
  int cases_loaded = 0;
  int codewords_loaded = 0;

  function automatic int info_iterations(int codeword);
    return int'(info_memory[codeword][15:8]);
  endfunction

  function automatic bit info_converged(int codeword);
    return info_memory[codeword][5];
  endfunction

  function automatic bit info_failed(int codeword);
    return info_memory[codeword][4];
  endfunction

  function automatic int load_case_body(string name);
    int index;
    int first;
    int lines;
    int codewords;
    if (cases_loaded == MAX_CASES) begin
      fail("too many cases");
    end
    index = cases_loaded;
    first = codewords_loaded;
    for (int i = first * SYMBOLS; i < MAX_CODEWORDS * SYMBOLS; i++) begin
      frame_memory[i] = '1;
    end
    for (int i = first * BEATS; i < MAX_CODEWORDS * BEATS; i++) begin
      beat_memory[i] = '1;
    end
    for (int i = first; i < MAX_CODEWORDS; i++) begin
      info_memory[i] = '1;
    end
    config_memory[0] = '1;

    $readmemh({"tests/cases/", name, ".frames.hex"}, frame_memory, first * SYMBOLS);
    $readmemh({"tests/cases/", name, ".beats.hex"}, beat_memory, first * BEATS);
    $readmemh({"tests/cases/", name, ".info.hex"}, info_memory, first);
    $readmemh({"tests/cases/", name, ".config.hex"}, config_memory);

    // The unused top bits of a frame line mark where the file ended
    lines = 0;
    while (first * SYMBOLS + lines < MAX_CODEWORDS * SYMBOLS && frame_memory[first * SYMBOLS + lines][127:122] == 0) begin
      lines++;
    end
    codewords = lines / SYMBOLS;
    if (lines == 0 || lines % SYMBOLS != 0) begin
      fail($sformatf("case %s has %0d detector lines, not a whole number of frames", name, lines));
    end
    for (int i = 0; i < lines; i++) begin
      if (frame_memory[first * SYMBOLS + i][121] != (i % SYMBOLS == 0) || frame_memory[first * SYMBOLS + i][120] != (i % SYMBOLS == SYMBOLS - 1)) begin
        fail($sformatf("case %s line %0d has wrong frame flags", name, i));
      end
    end
    for (int k = 0; k < codewords; k++) begin
      if (info_memory[first + k] === '1 || int'(info_memory[first + k][31:16]) != k) begin
        fail($sformatf("case %s info line %0d missing or out of order", name, k));
      end
      if (beat_memory[(first + k) * BEATS] === '1 || beat_memory[(first + k + 1) * BEATS - 1] === '1) begin
        fail($sformatf("case %s has too few beat lines for codeword %0d", name, k));
      end
    end
    if (config_memory[0] === '1) begin
      fail($sformatf("case %s has no register settings", name));
    end

    case_name[index] = name;
    case_first[index] = first;
    case_count[index] = codewords;
    case_limit[index] = config_memory[0][19:16];
    case_offset[index] = config_memory[0][13:8];
    case_threshold[index] = config_memory[0][5:0];
    cases_loaded++;
    codewords_loaded += codewords;
    return index;
  endfunction

  // Plusargs and clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end

    // A run may slow the core clock below the ring clock to turn the crossing's timing around
    void'($value$plusargs("clk_ns=%f", clk_period));
    void'($urandom(seed));
    setup_done = 1;
    ring_phase = 1.0 + real'($urandom_range(0, 7999)) / 1000.0;
    fork
      forever begin
        #(clk_period / 2.0);
        clk = !clk;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = !ring_clk;
          #(RING_PERIOD / 2.0);
        end
      end
    join_none
  end

  // Watchdog in simulated time
  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      watchdog_us = 400.0;
    end
    if (test_name == "saturation") begin
      watchdog_us = 2500.0;
    end
    if (clk_period > 1.0) begin
      watchdog_us = watchdog_us * clk_period;
    end
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
  end

  // ---------------------------------------------------------------------------
  // Detector driver

  typedef struct {
    logic [121:0] word;
    int codeword;
    bit gated;
  } transfer_t;

  transfer_t det_queue [$];
  bit det_presenting = 0;
  bit det_flush = 0;
  bit det_enable = 1;
  bit det_gate = 0;
  int det_gap_percent = 0;
  int det_tag = -1;

  initial begin
    forever begin
      bit taken;
      transfer_t next;
      @(posedge clk);
      taken = det_valid && det_ready;
      #(clk_period / 4.0);
      if (det_flush) begin
        det_queue.delete();
        det_presenting = 0;
        det_flush = 0;
      end
      if (taken) begin
        det_presenting = 0;
      end
      if (!det_presenting && det_queue.size() != 0 && det_enable && (!det_queue[0].gated || det_gate)
          && $urandom_range(0, 99) >= det_gap_percent) begin
        next = det_queue.pop_front();
        if (next.gated) begin
          det_gate = 0;
        end
        {det_first, det_last, det_list} = next.word;
        det_tag = next.codeword;
        det_valid = 1'b1;
        det_presenting = 1;
      end else if (!det_presenting) begin
        // Random values between transfers show up any use of the lines without det_valid
        det_valid = 1'b0;
        det_first = 1'($urandom);
        det_last = 1'($urandom);
        det_list = {$urandom, $urandom, $urandom, $urandom};
        det_tag = -1;
      end
    end
  end

  task automatic queue_frame(int codeword, bit gate_last);
    transfer_t transfer;
    for (int s = 0; s < SYMBOLS; s++) begin
      transfer.word = frame_memory[codeword * SYMBOLS + s][121:0];
      transfer.codeword = (s == 0) ? codeword : -1;
      transfer.gated = gate_last && s == SYMBOLS - 1;
      det_queue.push_back(transfer);
    end
  endtask

  task automatic queue_transfer(int codeword, int symbol, bit first, bit last);
    transfer_t transfer;
    transfer.word = {first, last, frame_memory[codeword * SYMBOLS + symbol][119:0]};
    transfer.codeword = -1;
    transfer.gated = 0;
    det_queue.push_back(transfer);
  endtask

  task automatic queue_case(int index, int frames, bit gate_first);
    for (int k = 0; k < frames; k++) begin
      queue_frame(case_first[index] + k % case_count[index], gate_first && k == 0);
    end
  endtask

  task automatic wait_detector_done(int timeout);
    int waited = 0;
    while (det_queue.size() != 0 || det_presenting) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("detector queue still holds %0d transfers after %0d cycles", det_queue.size(), timeout));
      end
    end
  endtask

  // Buffer-manager driver
  int bm_ready_percent = 100;
  bit bm_hold = 0;

  initial begin
    forever begin
      @(posedge clk);
      #(clk_period / 4.0);
      bm_ready = !bm_hold && $urandom_range(0, 99) < bm_ready_percent;
    end
  end

  // ---------------------------------------------------------------------------
  // Core-side monitor

  // Reset models of two flops into each domain. A port may still complete a
  // transfer at the first two edges after its reset pin falls, and at none
  // after that until two edges after the pin rises. In test mode the pin acts
  // at once in both directions. The models start out of reset because the
  // synchronizers start at random in gate-level runs.
  logic [1:0] core_sync = 2'b11;
  bit core_in_reset = 1;
  longint cycle = 0;
  longint core_release_cycle = 0;

  // Frame bookkeeping of the current reset epoch
  int next_frame = 0;
  int frames_started = 0;
  int malformed_frames = 0;
  int whole_frames = 0;
  bit det_in_frame = 0;
  int det_frame = 0;
  int det_count = 0;
  int frame_codeword [int];
  bit frame_whole [int];
  bit frame_out [int];
  longint frame_complete_cycle [int];
  longint frame_valid_cycle [int];

  // Output bookkeeping
  int out_beat = -1;
  int out_frame = 0;
  int out_codeword = 0;
  int last_out_frame = -1;
  int outputs_started = 0;
  int outputs_finished = 0;
  int failed_outputs = 0;
  int beats_taken = 0;
  int output_frames [$];
  bit bm_pending = 0;
  logic [63:0] bm_held_data;
  logic bm_held_last;

  // Ready watch and BIST window
  bit watch_ready = 0;
  int ready_low_stretches = 0;
  int ready_low_length = 0;
  bit bist_window = 0;
  bit bist_expected = 0;
  longint bist_ready_rise = 0;

  function automatic void clear_core_epoch();
    next_frame = 0;
    frames_started = 0;
    malformed_frames = 0;
    whole_frames = 0;
    det_in_frame = 0;
    det_count = 0;
    frame_codeword.delete();
    frame_whole.delete();
    frame_out.delete();
    frame_complete_cycle.delete();
    frame_valid_cycle.delete();
    out_beat = -1;
    last_out_frame = -1;
    outputs_started = 0;
    outputs_finished = 0;
    failed_outputs = 0;
    output_frames.delete();
    beats_taken = 0;
    bm_pending = 0;
    ready_low_length = 0;
  endfunction

  function automatic void take_transfer();
    if (det_first) begin
      if (det_in_frame) begin
        malformed_frames++;
      end
      det_frame = next_frame;
      next_frame = (next_frame + 1) % FRAME_NUMBERS;
      frames_started++;
      det_in_frame = 1;
      det_count = 1;
      frame_codeword[det_frame] = det_tag;
      if (det_last) begin
        det_in_frame = 0;
        malformed_frames++;
      end
    end else if (det_in_frame) begin
      det_count++;
      if (det_count == SYMBOLS) begin
        det_in_frame = 0;
        if (det_last) begin
          if (frame_codeword[det_frame] < 0) begin
            fail($sformatf("bench error: frame %0d is whole but has no expected codeword", det_frame));
          end
          frame_whole[det_frame] = 1;
          frame_complete_cycle[det_frame] = cycle;
          whole_frames++;
        end else begin
          malformed_frames++;
        end
      end else if (det_last) begin
        det_in_frame = 0;
        malformed_frames++;
      end
    end
  endfunction

  function automatic string beat_difference(logic [63:0] got, logic [63:0] expected, int beat);
    string text = "";
    for (int i = 0; i < 8; i++) begin
      if (got[6 * i +: 6] !== expected[6 * i +: 6]) begin
        text = {text, $sformatf(" symbol %0d is %0d, expected %0d;", 8 * beat + i, got[6 * i +: 6], expected[6 * i +: 6])};
      end
    end
    if (beat == 0) begin
      if (got[62:48] !== expected[62:48]) begin
        text = {text, $sformatf(" frame number %0d, expected %0d;", got[62:48], expected[62:48])};
      end
      if (got[63] !== expected[63]) begin
        text = {text, $sformatf(" failed bit %0b, expected %0b;", got[63], expected[63])};
      end
    end else if (beat == BEATS - 1) begin
      if (got[57:48] !== expected[57:48]) begin
        text = {text, $sformatf(" weak count %0d, expected %0d;", got[57:48], expected[57:48])};
      end
      if (got[63:58] !== expected[63:58]) begin
        text = {text, $sformatf(" smallest gap %0d, expected %0d;", got[63:58], expected[63:58])};
      end
    end else if (got[63:48] !== expected[63:48]) begin
      text = {text, $sformatf(" bits [63:48] are %h, expected %h;", got[63:48], expected[63:48])};
    end
    return text;
  endfunction

  function automatic void take_beat();
    logic [63:0] expected;
    if (out_beat < 0) begin
      out_frame = int'(bm_data[62:48]);
      if (!frame_whole.exists(out_frame)) begin
        fail($sformatf("beat 0 names frame %0d, which was not received whole (frames started %0d)", out_frame, frames_started));
      end
      if (frame_out.exists(out_frame)) begin
        fail($sformatf("frame %0d leaves a second time", out_frame));
      end
      if (out_frame <= last_out_frame) begin
        fail($sformatf("frame %0d leaves after frame %0d", out_frame, last_out_frame));
      end
      frame_out[out_frame] = 1;
      out_codeword = frame_codeword[out_frame];
      out_beat = 0;
      outputs_started++;
      output_frames.push_back(out_frame);
    end
    expected = beat_memory[out_codeword * BEATS + out_beat];
    if (out_beat == 0) begin
      expected[62:48] = 15'(out_frame);
    end
    if (bm_data !== expected) begin
      fail($sformatf("frame %0d (case codeword %0d) beat %0d is %h, expected %h:%s", out_frame, out_codeword, out_beat,
                     bm_data, expected, beat_difference(bm_data, expected, out_beat)));
    end
    if (bm_last !== (out_beat == BEATS - 1)) begin
      fail($sformatf("bm_last is %b on beat %0d of frame %0d", bm_last, out_beat, out_frame));
    end
    beats_taken++;
    if (out_beat == BEATS - 1) begin
      if (beat_memory[out_codeword * BEATS][63]) begin
        failed_outputs++;
      end
      outputs_finished++;
      last_out_frame = out_frame;
      out_beat = -1;
    end else begin
      out_beat++;
    end
  endfunction

  always @(posedge clk) begin
    bit exempt;
    cycle++;
    core_in_reset = test_mode ? !rst_n : !core_sync[1];
    core_sync = {core_sync[0], rst_n};
    exempt = core_in_reset || !rst_n;
    if (core_in_reset) begin
      core_release_cycle = cycle;
    end

    // No transfer while the logic behind a port is in reset
    if (core_in_reset && det_valid && det_ready) begin
      fail("a detector transfer completed while the core is in reset");
    end
    if (core_in_reset && bm_valid && bm_ready) begin
      fail("an output beat was taken while the core is in reset");
    end

    // Known control outputs once out of reset
    if (!exempt && cycle > core_release_cycle + 2) begin
      if ($isunknown({det_ready, bm_valid})) begin
        fail("det_ready or bm_valid is unknown");
      end
      if (bm_valid && $isunknown({bm_last, bm_data})) begin
        fail("bm_data or bm_last is unknown while bm_valid is high");
      end
    end

    // Detector side
    if (!exempt && det_in_frame && !det_ready) begin
      fail($sformatf("det_ready fell inside frame %0d after %0d transfers", det_frame, det_count));
    end
    if (!exempt && !bist_window && !det_ready) begin
      if (ready_low_length == 0 && watch_ready) begin
        ready_low_stretches++;
      end
      ready_low_length++;
      if (ready_low_length > CODEWORD_TIMEOUT) begin
        fail($sformatf("det_ready has been low for %0d cycles, longer than a codeword may decode", ready_low_length));
      end
    end else begin
      ready_low_length = 0;
    end
    // A channel slot is free whenever at most one whole frame has not started to leave
    if (!exempt && !bist_expected && !det_ready && cycle > core_release_cycle + 3 && whole_frames - outputs_started <= 1) begin
      fail($sformatf("det_ready is low with a channel slot free (%0d whole frames, %0d started to leave)", whole_frames, outputs_started));
    end
    if (bist_window && det_ready && !exempt) begin
      bist_window = 0;
      bist_ready_rise = cycle;
    end
    if (!core_in_reset && det_valid && det_ready) begin
      take_transfer();
    end

    // Output side
    if (bm_pending && !exempt) begin
      if (bm_valid !== 1'b1) begin
        fail($sformatf("bm_valid fell before beat %0d of frame %0d was taken", out_beat < 0 ? 0 : out_beat, out_frame));
      end
      if (bm_data !== bm_held_data || bm_last !== bm_held_last) begin
        fail($sformatf("bm_data changed from %h to %h while waiting for bm_ready", bm_held_data, bm_data));
      end
    end
    if (bist_window && bm_valid === 1'b1) begin
      fail("bm_valid is high during BIST");
    end
    if (!exempt && bm_valid && out_beat < 0 && !frame_valid_cycle.exists(int'(bm_data[62:48]))) begin
      frame_valid_cycle[int'(bm_data[62:48])] = cycle;
    end
    // A beat in the two edges after the pin falls may come from a core that starts in any state, and the
    // reset that follows clears the epoch, so it is not judged.
    if (!exempt && bm_valid && bm_ready) begin
      take_beat();
    end
    bm_pending = !exempt && bm_valid && !bm_ready;
    bm_held_data = bm_data;
    bm_held_last = bm_last;

    if (core_in_reset) begin
      clear_core_epoch();
    end
  end

  // ---------------------------------------------------------------------------
  // Ring monitor

  logic [1:0] ring_sync = 2'b11;
  bit ring_in_reset = 1;
  longint ring_cycle = 0;
  int ring_quiet = 0;
  longint ring_release_cycle = 0;

  typedef struct {
    logic [31:0] bytes;
    longint first_cycle;
    longint last_cycle;
  } packet_t;

  packet_t ring_packets [$];
  logic [31:0] run_bytes = '0;
  int run_length = 0;
  bit run_cut = 0;
  longint run_first = 0;

  always @(posedge ring_clk) begin
    packet_t packet;
    ring_cycle++;
    ring_in_reset = test_mode ? !ring_rst_n : !ring_sync[1];
    ring_sync = {ring_sync[0], ring_rst_n};
    ring_quiet = ring_rst_n ? ring_quiet + 1 : 0;
    if (ring_in_reset) begin
      ring_release_cycle = ring_cycle;
    end

    if (ring_in_reset && ring_out_valid === 1'b1) begin
      fail("ring_out_valid is high while the ring node is in reset");
    end
    if (!ring_in_reset && ring_rst_n && ring_cycle > ring_release_cycle + 2 && $isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown");
    end

    // Output runs, except one cut by a ring reset
    if (ring_out_valid === 1'b1) begin
      if ($isunknown(ring_out_data)) begin
        fail("ring_out_data is unknown while ring_out_valid is high");
      end
      if (run_length == 0) begin
        run_first = ring_cycle;
        run_cut = 0;
      end
      if (!ring_rst_n || ring_in_reset) begin
        run_cut = 1;
      end
      run_bytes = {run_bytes[23:0], ring_out_data};
      run_length++;
    end else begin
      if (!ring_rst_n || ring_in_reset) begin
        run_cut = 1;
      end
      if (run_length == 4 && !run_cut) begin
        packet.bytes = run_bytes;
        packet.first_cycle = run_first;
        packet.last_cycle = ring_cycle - 1;
        ring_packets.push_back(packet);
      end else if (run_length != 0 && !run_cut) begin
        fail($sformatf("the ring node sent a run of %0d bytes", run_length));
      end
      run_length = 0;
      run_cut = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring controller

  // The simulator copies a task into every call site, so each access runs in
  // the server process below and the tasks that callers use only hand over
  // arguments. This keeps the generated code small enough to compile quickly.
  typedef enum {ACCESS_RAW, ACCESS_DONE, ACCESS_EXPECT} access_kind_t;

  bit ring_busy = 0;
  bit ring_go = 0;
  access_kind_t ring_kind;
  bit ring_request_write;
  logic [7:0] ring_request_address;
  logic [7:0] ring_request_data;
  logic [7:0] ring_request_mask;
  string ring_request_what;
  int ring_request_timeout;
  bit ring_replied;
  logic [1:0] ring_status;
  logic [7:0] ring_data;

  // Drive one run of bytes, starting three clean ring cycles after a ring reset
  task automatic ring_send(logic [31:0] bytes, int count, bit wait_quiet, output longint first_cycle);
    forever begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      if (!wait_quiet || ring_quiet >= 3) begin
        break;
      end
    end
    first_cycle = ring_cycle + 1;
    for (int i = 0; i < count; i++) begin
      if (i != 0) begin
        @(posedge ring_clk);
        #(RING_DRIVE_NS);
      end
      ring_in_valid = 1'b1;
      ring_in_data = bytes[31 - 8 * (i % 4) -: 8];
    end
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  // One access at a time; the simulator resumes a waiter only while its condition still holds
  task automatic ring_lock();
    wait (!ring_busy);
    ring_busy = 1;
  endtask

  function automatic void check_no_packet();
    if (ring_packets.size() != 0) begin
      fail($sformatf("the ring node sent %h without a request", ring_packets[0].bytes));
    end
  endfunction

  // Access server, ring_replied is 0 when nothing came back within the timeout
  initial begin
    forever begin
      packet_t reply;
      logic [31:0] request;
      logic [7:0] command;
      longint sent;
      int waited;
      wait (ring_go);
      check_no_packet();
      request = {8'h00, 7'b0, ring_request_write, ring_request_address, ring_kind == ACCESS_EXPECT ? 8'($urandom) : ring_request_data};
      ring_send(request, 4, 1, sent);
      ring_replied = 0;
      waited = 0;
      ring_status = 2'bxx;
      ring_data = 8'hxx;
      while (!ring_replied && waited < ring_request_timeout) begin
        @(posedge ring_clk);
        #(RING_DRIVE_NS);
        waited++;
        if (ring_packets.size() != 0) begin
          ring_replied = 1;
        end
      end
      if (ring_replied) begin
        reply = ring_packets.pop_front();
        command = reply.bytes[23:16];
        if (!command[7] || command[0] != request[16] || command[6:3] != 0 || reply.bytes[15:8] != request[15:8]) begin
          fail($sformatf("reply %h does not answer request %h", reply.bytes, request));
        end
        ring_status = command[2:1];
        ring_data = reply.bytes[7:0];
        if (ring_status == 2'd3) begin
          fail($sformatf("reply %h has status 3", reply.bytes));
        end
        if (request[16] && ring_status != STATUS_CORE_RESET && ring_data != request[7:0]) begin
          fail($sformatf("write reply %h does not return the write data", reply.bytes));
        end
        if (!request[16] && ring_status == STATUS_UNKNOWN && ring_data != 0) begin
          fail($sformatf("reply %h for an unknown address carries data", reply.bytes));
        end
      end
      if (ring_kind != ACCESS_RAW) begin
        if (!ring_replied) begin
          fail($sformatf("no reply to request %h", request));
        end
        if (ring_status != STATUS_DONE) begin
          fail($sformatf("request %h replied status %0d", request, ring_status));
        end
      end
      if (ring_kind == ACCESS_EXPECT && (ring_data & ring_request_mask) !== (ring_request_data & ring_request_mask)) begin
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", ring_request_what, ring_request_address, ring_data,
                       ring_request_data, ring_request_mask));
      end
      ring_go = 0;
    end
  end

  task automatic ring_start(access_kind_t kind, bit write, logic [7:0] address, logic [7:0] data, logic [7:0] mask, string what,
                            int timeout);
    ring_lock();
    ring_kind = kind;
    ring_request_write = write;
    ring_request_address = address;
    ring_request_data = data;
    ring_request_mask = mask;
    ring_request_what = what;
    ring_request_timeout = timeout;
    ring_go = 1;
    wait (!ring_go);
    ring_busy = 0;
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [7:0] data, int timeout,
                             output bit replied, output logic [1:0] status, output logic [7:0] read_data);
    ring_start(ACCESS_RAW, write, address, data, 8'h00, "", timeout);
    replied = ring_replied;
    status = ring_status;
    read_data = ring_data;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] value);
    ring_start(ACCESS_DONE, 0, address, 8'h00, 8'h00, "", RING_REPLY_TIMEOUT);
    value = ring_data;
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] value);
    ring_start(ACCESS_DONE, 1, address, value, 8'h00, "", RING_REPLY_TIMEOUT);
  endtask

  task automatic expect_register(logic [7:0] address, logic [7:0] mask, logic [7:0] expected, string what);
    ring_start(ACCESS_EXPECT, 0, address, expected, mask, what, RING_REPLY_TIMEOUT);
  endtask

  task automatic read_counter(logic [7:0] address, output int value);
    logic [7:0] low;
    ring_read(address, low);
    ring_read(address + 8'd1, value[7:0]);
    value = {16'd0, value[7:0], low};
  endtask

  task automatic apply_settings(int index);
    ring_write(REG_ITERATION_LIMIT, {4'd0, case_limit[index]});
    ring_write(REG_MISSING_OFFSET, {2'd0, case_offset[index]});
    ring_write(REG_WEAK_THRESHOLD, {2'd0, case_threshold[index]});
  endtask

  // ---------------------------------------------------------------------------
  // Common steps

  // Step clear of both clocks' rising edges so that a reset pin never races a sampling edge
  task automatic clear_of_edges();
    real clk_offset;
    real ring_offset;
    for (int i = 0; i < 20; i++) begin
      clk_offset = $realtime - clk_period / 2.0 - clk_period * $floor(($realtime - clk_period / 2.0) / clk_period);
      ring_offset = $realtime - ring_phase - RING_PERIOD * $floor(($realtime - ring_phase) / RING_PERIOD);
      if (clk_offset > 0.1 * clk_period && clk_offset < 0.9 * clk_period && ring_offset > 0.3 && ring_offset < RING_PERIOD - 0.3) begin
        break;
      end
      #(0.137 * clk_period);
    end
  endtask

  task automatic off_edge();
    @(posedge clk);
    #(clk_period * (0.15 + real'($urandom_range(0, 700)) / 1000.0));
    clear_of_edges();
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(100.0);
    off_edge();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
  endtask

  task automatic wait_outputs(int count, int timeout);
    int waited = 0;
    while (outputs_finished < count) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("only %0d of %0d codewords left within %0d cycles", outputs_finished, count, timeout));
      end
    end
  endtask

  task automatic wait_started(int count, int timeout);
    int waited = 0;
    while (outputs_started < count) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("only %0d of %0d codewords started leaving within %0d cycles", outputs_started, count, timeout));
      end
    end
  endtask

  task automatic wait_valid(int timeout);
    int waited = 0;
    while (bm_valid !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("no output within %0d cycles", timeout));
      end
    end
  endtask

  // Each of count queued transfers is taken at the edge after the one before, the first at the edge it is presented
  task automatic expect_consecutive_transfers(int count, string what, output bit taken);
    int waited;
    taken = 0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 20) begin
        fail($sformatf("%s: the first transfer was not presented within 20 cycles", what));
      end
    end while (det_valid !== 1'b1);
    for (int k = 0; k < count; k++) begin
      if (k != 0) begin
        @(posedge clk);
      end
      if (det_valid !== 1'b1 || det_ready !== 1'b1) begin
        report_failure($sformatf("%s: transfer %0d of %0d was not taken on its cycle (det_valid %b, det_ready %b)", what, k + 1,
                                 count, det_valid, det_ready));
        return;
      end
    end
    taken = 1;
  endtask

  task automatic read_frame_counts(output int frames, output int malformed, output int overflow);
    logic [7:0] value;
    read_counter(REG_FRAMES_LOW, frames);
    ring_read(REG_MALFORMED, value);
    malformed = int'(value);
    ring_read(REG_OVERFLOW, value);
    overflow = int'(value);
  endtask

  function automatic string count_rise(string name, int earlier, int later, int expected);
    if (later - earlier == expected) begin
      return "";
    end
    return $sformatf(" %s rose by %0d, expected %0d;", name, later - earlier, expected);
  endfunction

  // Every whole frame has left or was discarded, and the counters agree
  task automatic drain_and_check_body(bit allow_overflow);
    int overflow;
    int frames;
    int decoded;
    logic [7:0] value;
    wait_detector_done(CODEWORD_TIMEOUT * 8);
    repeat (50) @(posedge clk);
    ring_read(REG_OVERFLOW, value);
    overflow = int'(value);
    if (!allow_overflow && overflow != 0) begin
      fail($sformatf("overflow register reads %0d without an output stall", overflow));
    end
    wait_outputs(whole_frames - overflow, CODEWORD_TIMEOUT * (whole_frames - outputs_finished + 2));
    repeat (200) @(posedge clk);
    if (bm_valid !== 1'b0 || outputs_finished != whole_frames - overflow) begin
      fail($sformatf("%0d codewords left of %0d whole frames with %0d discarded", outputs_finished + (bm_valid === 1'b1 ? 1 : 0),
                     whole_frames, overflow));
    end
    expect_register(REG_OVERFLOW, 8'hFF, 8'(overflow), "overflow count after the drain");
    read_counter(REG_FRAMES_LOW, frames);
    if (frames != frames_started) begin
      fail($sformatf("frames counter reads %0d, %0d frames started", frames, frames_started));
    end
    read_counter(REG_DECODED_LOW, decoded);
    if (decoded != outputs_finished) begin
      fail($sformatf("decoded counter reads %0d, %0d codewords left", decoded, outputs_finished));
    end
    expect_register(REG_MALFORMED, 8'hFF, saturated(malformed_frames), "malformed count");
    expect_register(REG_FAILED, 8'hFF, saturated(failed_outputs), "failed count");
    if (ring_packets.size() != 0) begin
      fail($sformatf("the ring node sent %h without a request", ring_packets[0].bytes));
    end
  endtask

  function automatic logic [7:0] saturated(int count);
    return count > 255 ? 8'hFF : 8'(count);
  endfunction

  task automatic check_last_codeword(int codeword, string what);
    logic [7:0] expected;
    expected = {2'b00, info_failed(codeword), info_converged(codeword), 4'(info_iterations(codeword))};
    expect_register(REG_LAST_CODEWORD, 8'h3F, expected, what);
  endtask

  // The simulator finishes the time step after $finish, so nothing may print after a failure
  task automatic pass();
    if (ring_packets.size() != 0) begin
      fail($sformatf("the ring node sent %h without a request", ring_packets[0].bytes));
    end else if (failures_reported != 0) begin
      run_part = "";
      fail($sformatf("the run went on to its end; failures reported above: %0d", failures_reported));
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Random stalls on both ports while stress_on is set
  bit stress_on = 0;

  task automatic stress_loop();
    while (stress_on) begin
      repeat ($urandom_range(200, 4000)) @(posedge clk);
      if (!stress_on) begin
        break;
      end
      case ($urandom_range(0, 2))
        0: begin
          bm_hold = 1;
          repeat ($urandom_range(20, 2500)) @(posedge clk);
          bm_hold = 0;
        end
        1: begin
          det_enable = 0;
          repeat ($urandom_range(20, 2500)) @(posedge clk);
          det_enable = 1;
        end
        default: begin
        end
      endcase
    end
  endtask

  // Pull rst_n for the minimum length. A fresh frame waits at the detector
  // port through the reset, so it goes in at the first cycle det_ready is high.
  task automatic pulse_core_reset(int codeword, bit also_ring);
    realtime fall;
    off_edge();
    fall = $realtime;
    rst_n = 1'b0;
    if (also_ring) begin
      ring_rst_n = 1'b0;
    end
    repeat (3) @(posedge clk);
    #(clk_period / 2.0);
    det_flush = 1;
    wait (det_flush == 0);
    if (codeword >= 0) begin
      queue_frame(codeword, 1);
    end
    #(fall + RESET_NS - $realtime);
    rst_n = 1'b1;
    if (also_ring) begin
      ring_rst_n = 1'b1;
    end
  endtask

  // Both reset pins fall between the parts of a run and stay low for the next part's start_up. The
  // reset clears the counters of the block and of the monitor, and the drivers go back to their
  // settings at time zero.
  task automatic reset_between_parts(string next_part);
    off_edge();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(clk_period / 2.0);
    det_flush = 1;
    wait (det_flush == 0);
    det_enable = 1;
    det_gate = 0;
    det_gap_percent = 0;
    bm_hold = 0;
    bm_ready_percent = 100;
    if (frames_started != 0 || whole_frames != 0 || outputs_started != 0 || beats_taken != 0) begin
      fail("bench error: the core reset between the parts did not clear the monitor's counts");
    end
    run_part = next_part;
  endtask

  task automatic wait_bist_done();
    logic [7:0] status;
    int waited;
    waited = 0;
    do begin
      repeat (500) @(posedge clk);
      waited += 500;
      ring_read(REG_BIST_STATUS, status);
      if (waited > 2 * LIMIT_BIST) begin
        fail($sformatf("BIST not done after %0d cycles", waited));
      end
    end while (!status[1]);
  endtask

  // After a core reset every register is back at its reset value
  task automatic expect_reset_registers_body(string what);
    int value;
    expect_register(REG_ID, 8'hFF, ID_VALUE, what);
    expect_register(REG_LAST_CODEWORD, 8'h3F, 8'h00, what);
    read_counter(REG_CYCLES_LOW, value);
    if (value != 0) begin
      fail($sformatf("%s: decode cycles read %0d, expected 0", what, value));
    end
    read_counter(REG_DECODED_LOW, value);
    if (value != 0) begin
      fail($sformatf("%s: decoded counter reads %0d, expected 0", what, value));
    end
    expect_register(REG_WEAK_THRESHOLD, 8'h3F, 8'd8, what);
    expect_register(REG_MISSING_OFFSET, 8'h3F, 8'd8, what);
    expect_register(REG_ITERATION_LIMIT, 8'h0F, 8'd8, what);
    expect_register(REG_OVERFLOW, 8'hFF, 8'h00, what);
    expect_register(REG_MALFORMED, 8'hFF, 8'h00, what);
    expect_register(REG_FAILED, 8'hFF, 8'h00, what);
    expect_register(REG_BIST_STATUS, 8'h0F, 8'h00, what);
  endtask

  // One access with a reset pulse placed delay ring cycles after its first byte
  task automatic access_across_reset(bit write, logic [7:0] address, logic [7:0] data, int delay, bit core, bit ring,
                                     output bit replied, output logic [1:0] status, output logic [7:0] read_data,
                                     output bit replied_before_reset);
    packet_t reply;
    longint sent;
    longint fall_cycle;
    bit pulse_done;
    int waited;
    ring_lock();
    check_no_packet();
    pulse_done = 0;
    fall_cycle = -1;
    fork
      begin
        @(posedge ring_clk);
        repeat (delay) @(posedge ring_clk);
        #(RING_DRIVE_NS + 0.5 + real'($urandom_range(0, 6000)) / 1000.0);
        clear_of_edges();
        fall_cycle = ring_cycle;
        if (core) begin
          rst_n = 1'b0;
        end
        if (ring) begin
          ring_rst_n = 1'b0;
        end
        #(RESET_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        pulse_done = 1;
      end
    join_none
    ring_send({8'h00, 7'b0, write, address, data}, 4, 0, sent);

    // A ring reset drops the access, so wait only until the controller may send again
    replied = 0;
    waited = 0;
    while (!replied && waited < RING_REPLY_TIMEOUT && !(ring && pulse_done && ring_quiet >= 3)) begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      waited++;
      if (ring_packets.size() != 0) begin
        replied = 1;
      end
    end
    wait (pulse_done);
    replied_before_reset = 0;
    status = 2'bxx;
    read_data = 8'hxx;
    if (replied) begin
      reply = ring_packets.pop_front();
      replied_before_reset = fall_cycle < 0 || reply.last_cycle <= fall_cycle;
      if (!reply.bytes[23] || reply.bytes[16] != write || reply.bytes[22:19] != 0 || reply.bytes[15:8] != address) begin
        fail($sformatf("reply %h does not answer request %h", reply.bytes, {8'h00, 7'b0, write, address, data}));
      end
      status = reply.bytes[18:17];
      read_data = reply.bytes[7:0];
      if (status == 2'd3) begin
        fail($sformatf("reply %h has status 3", reply.bytes));
      end
      if (write && status == STATUS_DONE && read_data != data) begin
        fail($sformatf("write reply %h does not return the write data", reply.bytes));
      end
    end
    ring_busy = 0;
  endtask

  // A request with a hop count left, or any reply, comes out again after six cycles
  task automatic expect_forward(logic [31:0] bytes, logic [31:0] expected, string what);
    longint sent;
    int waited;
    packet_t packet;
    ring_lock();
    check_no_packet();
    ring_send(bytes, 4, 1, sent);
    waited = 0;
    while (ring_packets.size() == 0 && waited < 50) begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      waited++;
    end
    if (ring_packets.size() == 0) begin
      fail($sformatf("%s: packet %h was not forwarded", what, bytes));
    end
    packet = ring_packets.pop_front();
    if (packet.bytes !== expected) begin
      fail($sformatf("%s: packet %h came out as %h, expected %h", what, bytes, packet.bytes, expected));
    end
    if (packet.first_cycle - sent != FORWARD_LATENCY) begin
      fail($sformatf("%s: packet forwarded after %0d ring cycles, expected %0d", what, packet.first_cycle - sent, FORWARD_LATENCY));
    end
    ring_busy = 0;
  endtask

  // A run that is not a packet is dropped without a reply
  task automatic expect_dropped_run(logic [31:0] bytes, int count, string what);
    longint sent;
    ring_lock();
    check_no_packet();
    ring_send(bytes, count, 1, sent);
    repeat (60) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    if (ring_packets.size() != 0) begin
      fail($sformatf("%s: a run of %0d bytes drew the reply %h", what, count, ring_packets[0].bytes));
    end
    ring_busy = 0;
  endtask

  // The longer checks run in one server process for the same reason as the ring accesses
  typedef enum {JOB_DRAIN, JOB_RESET_REGISTERS, JOB_LOAD} job_t;

  bit job_go = 0;
  job_t job_code;
  bit job_flag;
  string job_text;
  int job_result;

  initial begin
    forever begin
      wait (job_go);
      case (job_code)
        JOB_DRAIN: drain_and_check_body(job_flag);
        JOB_RESET_REGISTERS: expect_reset_registers_body(job_text);
        JOB_LOAD: job_result = load_case_body(job_text);
        default: fail("bench error: unknown job");
      endcase
      job_go = 0;
    end
  end

  task automatic run_job(job_t code, bit flag, string text);
    job_code = code;
    job_flag = flag;
    job_text = text;
    job_go = 1;
    wait (!job_go);
  endtask

  task automatic drain_and_check(bit allow_overflow);
    run_job(JOB_DRAIN, allow_overflow, "");
  endtask

  task automatic expect_reset_registers(string what);
    run_job(JOB_RESET_REGISTERS, 0, what);
  endtask

  task automatic load_case(string name, output int index);
    run_job(JOB_LOAD, 0, name);
    index = job_result;
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Continuous decoding of the workload frames, which gives the throughput figures and the power activity
  task automatic test_workload();
    int index;
    int count;
    int iteration_sum [9];
    int iteration_runs [9];
    int frame_cycles;
    int iteration_cycles;
    int low_count;
    int high_count;
    load_case("workload", index);
    count = case_count[index];
    start_up();
    apply_settings(index);
    foreach (iteration_sum[i]) begin
      iteration_sum[i] = 0;
      iteration_runs[i] = 0;
    end
    frame_cycles = 0;
    queue_case(index, count, 0);

    // Decode cycles of each codeword, read while the next one decodes
    for (int k = 0; k < count; k++) begin
      int frame;
      int codeword;
      int cycles;
      int iterations;
      wait_started(k + 1, CODEWORD_TIMEOUT * 2);
      frame = output_frames[k];
      codeword = frame_codeword[frame];
      check_last_codeword(codeword, $sformatf("last codeword after frame %0d", frame));
      read_counter(REG_CYCLES_LOW, cycles);
      if (outputs_started > k + 1) begin
        fail("bench error: register reads fell behind the decoder");
      end
      if (cycles <= 0 || cycles > frame_valid_cycle[frame] - frame_complete_cycle[frame]) begin
        fail($sformatf("frame %0d reports %0d decode cycles, but only %0d cycles passed from its last transfer to its first beat",
                       frame, cycles, frame_valid_cycle[frame] - frame_complete_cycle[frame]));
      end
      iterations = info_iterations(codeword);
      iteration_sum[iterations] += cycles;
      iteration_runs[iterations]++;
      if (iterations == 8 && cycles > frame_cycles) begin
        frame_cycles = cycles;
      end
      note($sformatf("frame %0d: %0d iterations in %0d cycles", frame, iterations, cycles));
    end
    drain_and_check(0);

    // Cost of one iteration from the spread between the least and most iterations seen
    low_count = 0;
    high_count = 0;
    for (int i = 1; i <= 8; i++) begin
      if (iteration_runs[i] != 0) begin
        if (low_count == 0) begin
          low_count = i;
        end
        high_count = i;
      end
    end
    if (high_count > low_count) begin
      iteration_cycles = (iteration_sum[high_count] / iteration_runs[high_count] - iteration_sum[low_count] / iteration_runs[low_count]
                          + high_count - low_count - 1) / (high_count - low_count);
      note($sformatf("iteration cycles from codewords of %0d and %0d iterations, decode cycles register", low_count, high_count));
    end else begin
      iteration_cycles = iteration_sum[high_count] / iteration_runs[high_count] / high_count;
      note("iteration cycles from one iteration count only, decode cycles register");
    end
    if (frame_cycles == 0) begin
      fail("the workload has no codeword of 8 iterations");
    end
    note("frame cycles from the decode cycles register of the slowest codeword of 8 iterations");
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    if (nbldpc_pkg::NUM_CNU != 4) begin
      note($sformatf("limits scaled to %0d check-node units: %0d per iteration, %0d per codeword", nbldpc_pkg::NUM_CNU,
                     LIMIT_ITERATION, LIMIT_FRAME));
    end
    if (frame_cycles > LIMIT_FRAME) begin
      fail($sformatf("a codeword of 8 iterations took %0d cycles, limit %0d", frame_cycles, LIMIT_FRAME));
    end
    if (iteration_cycles > LIMIT_ITERATION) begin
      fail($sformatf("an iteration took %0d cycles, limit %0d", iteration_cycles, LIMIT_ITERATION));
    end
  endtask

  // Back-to-back frames with random gaps and stalls on both ports
  task automatic test_stalls();
    int clean;
    int duplicates;
    load_case("clean", clean);
    load_case("duplicates", duplicates);
    start_up();
    apply_settings(clean);
    det_gap_percent = $urandom_range(0, 60);
    bm_ready_percent = $urandom_range(20, 90);
    note($sformatf("detector gaps %0d%%, buffer manager ready %0d%%", det_gap_percent, bm_ready_percent));
    stress_on = 1;
    fork
      stress_loop();
    join_none
    for (int k = 0; k < 3; k++) begin
      if ($urandom_range(0, 2) == 0) begin
        queue_frame(case_first[duplicates] + $urandom_range(0, case_count[duplicates] - 1), 0);
      end else begin
        queue_frame(case_first[clean] + $urandom_range(0, case_count[clean] - 1), 0);
      end
    end
    wait_detector_done(CODEWORD_TIMEOUT * 6);
    stress_on = 0;
    bm_hold = 0;
    det_enable = 1;
    drain_and_check(1);
  endtask

  // A long output stall while the detector streams, with no input stall and an exact discard count
  // Keeps at least one frame waiting at the detector port while feeding is set
  bit feeding = 0;

  task automatic feed_loop(int index);
    int k;
    k = 0;
    while (feeding) begin
      if (det_queue.size() < SYMBOLS) begin
        queue_frame(case_first[index] + k % case_count[index], 0);
        k++;
      end
      @(posedge clk);
    end
  endtask

  task automatic test_backlog();
    int index;
    int overflow;
    int frames_before;
    int cycles;
    int stall;
    int least_frames;
    bit gap;
    logic [7:0] value;
    load_case("clean", index);
    start_up();
    apply_settings(index);
    feeding = 1;
    fork
      feed_loop(index);
    join_none

    // Stall in the middle of the first codeword, so a later grade cannot land on it
    while (beats_taken < 40) begin
      @(posedge clk);
    end
    bm_hold = 1;
    frames_before = frames_started;
    watch_ready = 1;
    ready_low_stretches = 0;

    // The stall lasts five codewords of this case, as long as the first one took to decode
    read_counter(REG_CYCLES_LOW, cycles);
    stall = 5 * (cycles + BEATS);
    least_frames = (stall - 2 * (cycles + BEATS)) / SYMBOLS - 1;
    repeat (stall) @(posedge clk);
    watch_ready = 0;
    feeding = 0;
    if (frames_started - frames_before < least_frames) begin
      fail($sformatf("only %0d frames were taken during an output stall of %0d cycles", frames_started - frames_before, stall));
    end
    if (ready_low_stretches > 2) begin
      fail($sformatf("det_ready fell %0d times during the output stall, but only the two before the backlog flag are allowed",
                     ready_low_stretches));
    end
    note($sformatf("%0d frames taken during a stall of %0d cycles, det_ready fell %0d times", frames_started - frames_before, stall,
                   ready_low_stretches));
    ring_read(REG_OVERFLOW, value);
    if (value == 0) begin
      fail("no frame was discarded during the output stall");
    end
    bm_hold = 0;
    drain_and_check(1);
    ring_read(REG_OVERFLOW, value);
    overflow = int'(value);
    note($sformatf("%0d whole frames, %0d left, %0d discarded", whole_frames, outputs_finished, overflow));

    // Once drained, frames go through again and none is discarded
    queue_case(index, 2, 0);
    drain_and_check(1);
    expect_register(REG_OVERFLOW, 8'hFF, 8'(overflow), "overflow count after the backlog cleared");
    gap = 0;
    for (int k = 1; k < output_frames.size(); k++) begin
      if (output_frames[k] - output_frames[k - 1] > 1) begin
        gap = 1;
      end
    end
    if (!gap) begin
      fail("the frame numbers that left show no gap for the discarded frames");
    end
  endtask

  // BIST over every macro, refused while traffic is inside, and the ports held during the run
  task automatic test_bist(bit with_faults);
    int index;
    string faults;
    logic [7:0] expected_c;
    logic [7:0] expected_m;
    logic [7:0] expected_o;
    logic [7:0] status;
    logic [7:0] fail_c;
    logic [7:0] fail_m;
    logic [7:0] fail_o;
    int bist_cycles;
    longint accept_cycle;
    load_case("clean", index);
    expected_c = 0;
    expected_m = 0;
    expected_o = 0;
    if ($value$plusargs("fault=%s", faults)) begin
      int position;
      position = 0;
      while (position < faults.len()) begin
        int number;
        byte kind;
        kind = faults[position];
        number = int'(faults[position + 1]) - 48;
        case (kind)
          "C": expected_c[number] = 1'b1;
          "M": expected_m[number] = 1'b1;
          "O": expected_o[number] = 1'b1;
          default: fail($sformatf("cannot read +fault=%s", faults));
        endcase
        position += 3;
      end
    end
    if (with_faults && {expected_c, expected_m, expected_o} == 0) begin
      fail("bist_fault needs +fault=<macros>");
    end
    if (!with_faults && {expected_c, expected_m, expected_o} != 0) begin
      fail("the bist run plants no fault");
    end

    start_up();
    apply_settings(index);
    expect_register(REG_BIST_STATUS, 8'h0F, 8'h00, "BIST status after reset");
    expect_register(REG_BIST_FAIL_C, 8'hFF, 8'h00, "fail bits after reset");
    expect_register(REG_BIST_FAIL_M, 8'hFF, 8'h00, "fail bits after reset");
    expect_register(REG_BIST_FAIL_O, 8'h03, 8'h00, "fail bits after reset");

    if (!with_faults) begin
      // Refused while a frame is being received
      det_gap_percent = 50;
      queue_frame(case_first[index], 0);
      while (!(det_in_frame && det_count >= 40)) begin
        @(posedge clk);
      end
      ring_write(REG_BIST_CONTROL, 8'h01);
      if (!det_in_frame) begin
        fail("bench error: the frame ended before the BIST request was done");
      end
      expect_register(REG_BIST_STATUS, 8'h05, 8'h04, "BIST requested in mid-frame");
      det_gap_percent = 0;
      wait_outputs(1, CODEWORD_TIMEOUT);

      // Refused while a codeword waits for the buffer manager
      bm_hold = 1;
      queue_frame(case_first[index] + 1, 0);
      wait_valid(CODEWORD_TIMEOUT);
      ring_write(REG_BIST_CONTROL, 8'h01);
      expect_register(REG_BIST_STATUS, 8'h05, 8'h04, "BIST requested with a codeword waiting to leave");
      bm_hold = 0;
      wait_outputs(2, CODEWORD_TIMEOUT);
      repeat (100) @(posedge clk);
    end

    // Accepted, and frames offered during the run are held off
    det_enable = 0;
    if (!with_faults) begin
      queue_frame(case_first[index] + 2, 0);
      queue_frame(case_first[index], 0);
    end
    bist_expected = 1;
    ring_write(REG_BIST_CONTROL, 8'h01);
    accept_cycle = cycle;
    bist_window = 1;
    det_enable = 1;
    expect_register(REG_BIST_STATUS, 8'h03, 8'h01, "BIST running");
    ring_write(REG_BIST_CONTROL, 8'h01);
    expect_register(REG_BIST_STATUS, 8'h07, 8'h05, "BIST requested while BIST runs");
    wait_bist_done();
    ring_read(REG_BIST_STATUS, status);
    if (status[0] || status[3] != (with_faults ? 1'b1 : 1'b0)) begin
      fail($sformatf("BIST status %h after the run", status));
    end
    read_counter(REG_BIST_CYCLES_LOW, bist_cycles);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles > LIMIT_BIST || bist_cycles < BIST_MINIMUM) begin
      fail($sformatf("BIST took %0d cycles, expected %0d to %0d", bist_cycles, BIST_MINIMUM, LIMIT_BIST));
    end
    if (bist_window) begin
      fail("det_ready is still low after BIST is done");
    end
    if (bist_ready_rise - accept_cycle > bist_cycles + 50) begin
      fail($sformatf("det_ready was low for %0d cycles after the BIST start was done, but BIST took %0d", bist_ready_rise - accept_cycle,
                     bist_cycles));
    end
    bist_expected = 0;

    // Fail bits as read, ahead of the check
    ring_read(REG_BIST_FAIL_C, fail_c);
    ring_read(REG_BIST_FAIL_M, fail_m);
    ring_read(REG_BIST_FAIL_O, fail_o);
    $display("BIST fail bits C %02h M %02h O %02h", fail_c, fail_m, fail_o);
    $display("BIST register %02h reads %02h", REG_BIST_FAIL_C, fail_c);
    $display("BIST register %02h reads %02h", REG_BIST_FAIL_M, fail_m);
    $display("BIST register %02h reads %02h", REG_BIST_FAIL_O, fail_o);
    expect_register(REG_BIST_FAIL_C, 8'hFF, expected_c, "channel bank fail bits");
    expect_register(REG_BIST_FAIL_M, 8'hFF, expected_m, "message bank fail bits");
    expect_register(REG_BIST_FAIL_O, 8'h03, expected_o, "output slot fail bits");

    // Every slot is free again, so both frames go in without a pause
    if (!with_faults) begin
      watch_ready = 1;
      ready_low_stretches = 0;
      while (whole_frames < 4) begin
        @(posedge clk);
      end
      watch_ready = 0;
      if (ready_low_stretches != 0) begin
        fail("det_ready fell between the two frames after BIST, so a slot was not freed");
      end
      drain_and_check(0);
    end

    // A core reset puts the BIST registers back at their reset values. The request made while BIST ran
    // left refused set, the run left done set, and the fault run also left fail bits and bit 3.
    expect_register(REG_BIST_STATUS, 8'h0F, with_faults ? 8'h0E : 8'h06, "BIST status ahead of a core reset");
    note("core reset after the BIST run");
    pulse_core_reset(-1, 0);
    expect_reset_registers("after a core reset that follows a BIST run");
    expect_register(REG_BIST_FAIL_C, 8'hFF, 8'h00, "channel bank fail bits after a core reset");
    expect_register(REG_BIST_FAIL_M, 8'hFF, 8'h00, "message bank fail bits after a core reset");
    expect_register(REG_BIST_FAIL_O, 8'h03, 8'h00, "output slot fail bits after a core reset");
    read_counter(REG_BIST_CYCLES_LOW, bist_cycles);
    if (bist_cycles != 0) begin
      fail($sformatf("BIST cycles read %0d after a core reset, expected 0", bist_cycles));
    end
  endtask

  // Core resets in mid-traffic, across every phase of a ring access, and long enough to hold an access
  task automatic test_resets_core();
    int index;
    int status_one;
    int status_zero;
    bit replied;
    bit early;
    logic [1:0] status;
    logic [7:0] value;
    logic [7:0] data;
    load_case("clean", index);
    start_up();
    apply_settings(index);

    for (int round = 0; round < 3; round++) begin
      det_gap_percent = $urandom_range(0, 40);
      bm_ready_percent = $urandom_range(40, 100);
      queue_case(index, 3, 0);
      repeat ($urandom_range(300, 3000)) @(posedge clk);
      note($sformatf("core reset %0d", round));
      pulse_core_reset(case_first[index] + round % case_count[index], 0);

      // First access right after the reset ends, with the reset values read before the new frame decodes
      ring_read(REG_ID, value);
      if (value != ID_VALUE) begin
        fail($sformatf("id reads %h right after a core reset", value));
      end
      expect_reset_registers("after a core reset");
      apply_settings(index);
      det_gate = 1;
      wait_outputs(1, CODEWORD_TIMEOUT);
      det_gate = 0;
      if (output_frames[0] != 0) begin
        fail("the first frame after a core reset is not frame 0");
      end
      drain_and_check(0);
    end

    // Every phase of a write that crosses to the core
    bm_ready_percent = 100;
    det_gap_percent = 0;
    status_one = 0;
    status_zero = 0;
    for (int delay = 0; delay < 24; delay++) begin
      data = 8'(16 + delay);
      access_across_reset(1, REG_WEAK_THRESHOLD, data, delay, 1, 0, replied, status, value, early);
      if (!replied) begin
        fail($sformatf("no reply to a write met by a core reset %0d ring cycles after its first byte", delay));
      end
      ring_read(REG_WEAK_THRESHOLD, value);
      if (status == STATUS_CORE_RESET) begin
        status_one++;
        if (value[5:0] != 6'd8) begin
          fail($sformatf("a write replied status 1 but was done (%0d ring cycles)", delay));
        end
      end else if (status == STATUS_DONE) begin
        status_zero++;
        if (value[5:0] != 6'd8 && value[5:0] != data[5:0]) begin
          fail($sformatf("weak threshold reads %h after a write of %h met a core reset", value, data));
        end
      end else begin
        fail($sformatf("a write met by a core reset replied status %0d", status));
      end
    end
    note($sformatf("writes across a core reset: %0d replied done, %0d replied core reset", status_zero, status_one));
    if (status_one == 0) begin
      fail("no access met by a core reset replied status 1");
    end

    // An access entirely inside a long reset, and forwarding meanwhile
    off_edge();
    rst_n = 1'b0;
    #(200.0);
    expect_forward(32'h0100_0000, 32'h0000_0000, "request forwarded during a core reset");
    ring_access(0, REG_ID, 8'h00, RING_REPLY_TIMEOUT, replied, status, value);
    if (!replied || status != STATUS_CORE_RESET) begin
      fail($sformatf("a read during a core reset replied %0b with status %0d", replied, status));
    end
    clear_of_edges();
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    expect_reset_registers("after a long core reset");
    apply_settings(index);
    queue_case(index, 2, 0);
    drain_and_check(0);
  endtask

  // Ring resets in every phase of an access, in mid-packet, and with decoding going on
  task automatic test_resets_ring();
    int index;
    int frames;
    int dropped;
    bit replied;
    bit early;
    logic [1:0] status;
    logic [7:0] value;
    load_case("clean", index);
    start_up();
    apply_settings(index);
    det_gap_percent = $urandom_range(0, 30);
    bm_ready_percent = $urandom_range(50, 100);
    queue_case(index, 5, 0);

    // Forwarding and packet framing
    expect_forward(32'h0100_0000, 32'h0000_0000, "request with one hop left");
    expect_forward(32'h0381_0277, 32'h0381_0277, "reply passing through");
    expect_dropped_run(32'h0001_023F, 3, "three-byte run");
    expect_dropped_run(32'h0001_023F, 5, "five-byte run");
    expect_register(REG_WEAK_THRESHOLD, 8'h3F, {2'b00, case_threshold[index]}, "after runs that are not packets");
    expect_register(REG_ID, 8'hFF, ID_VALUE, "id");
    ring_access(0, 8'h7F, 8'h00, RING_REPLY_TIMEOUT, replied, status, value);
    if (!replied || status != STATUS_UNKNOWN) begin
      fail($sformatf("a read of address 7f replied %0b with status %0d", replied, status));
    end

    // Every phase of an access. The write carries the value already there, so decoding is unchanged.
    dropped = 0;
    for (int delay = 0; delay < 24; delay++) begin
      bit write;
      write = delay % 2;
      access_across_reset(write, write ? REG_WEAK_THRESHOLD : REG_ID, {2'b00, case_threshold[index]}, delay, 0, 1,
                          replied, status, value, early);
      if (replied && !early) begin
        fail($sformatf("a reply came after a ring reset dropped its access (%0d ring cycles)", delay));
      end
      if (replied && status != STATUS_DONE) begin
        fail($sformatf("an access finished before a ring reset replied status %0d", status));
      end
      if (replied && !write && value != ID_VALUE) begin
        fail($sformatf("id read %h before a ring reset", value));
      end
      if (!replied) begin
        dropped++;
      end
      // A stale reply to the dropped access would name another address
      expect_register(REG_ITERATION_LIMIT, 8'h0F, {4'd0, case_limit[index]}, "first access after a ring reset");
    end
    note($sformatf("%0d of 24 accesses dropped by a ring reset", dropped));
    if (dropped == 0) begin
      fail("no ring reset met an access in flight");
    end

    // Reset released in mid-packet, so the tail is a short run that must be dropped
    ring_lock();
    off_edge();
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_data = 8'h01;
    #(3.0);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_data = REG_WEAK_THRESHOLD;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_data = 8'h3F;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_valid = 1'b0;
    repeat (40) @(posedge ring_clk);
    #(RING_DRIVE_NS);
    if (ring_packets.size() != 0) begin
      fail($sformatf("the tail of a packet cut by a ring reset drew %h", ring_packets[0].bytes));
    end
    ring_busy = 0;
    expect_register(REG_WEAK_THRESHOLD, 8'h3F, {2'b00, case_threshold[index]}, "after a packet cut by a ring reset");
    expect_register(REG_ITERATION_LIMIT, 8'h0F, {4'd0, case_limit[index]}, "after ring resets");
    expect_register(REG_MISSING_OFFSET, 8'h3F, {2'b00, case_offset[index]}, "after ring resets");

    // Decoding went on through the ring resets
    drain_and_check(0);
    read_counter(REG_FRAMES_LOW, frames);
    if (frames != 5) begin
      fail($sformatf("frames counter reads %0d after ring resets, expected 5", frames));
    end

    // BIST goes on through a ring reset
    bist_expected = 1;
    ring_write(REG_BIST_CONTROL, 8'h01);
    bist_window = 1;
    repeat (300) @(posedge clk);
    off_edge();
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
    wait_bist_done();
    expect_register(REG_BIST_STATUS, 8'h0F, 8'h02, "BIST across a ring reset");
    bist_expected = 0;
    if (bist_window) begin
      fail("det_ready is still low after BIST is done");
    end
    queue_case(index, 1, 0);
    drain_and_check(0);
  endtask

  // Both resets together from random traffic and in every phase of an access
  task automatic test_resets_both();
    int index;
    bit replied;
    bit early;
    logic [1:0] status;
    logic [7:0] value;
    logic [7:0] data;
    load_case("clean", index);
    start_up();
    apply_settings(index);

    for (int round = 0; round < 3; round++) begin
      det_gap_percent = $urandom_range(0, 40);
      bm_ready_percent = $urandom_range(40, 100);
      queue_case(index, 3, 0);
      repeat ($urandom_range(300, 3000)) @(posedge clk);
      if (round == 1) begin
        fork
          begin
            bit dropped_replied;
            logic [1:0] dropped_status;
            logic [7:0] dropped_data;
            ring_access(0, REG_ID, 8'h00, 60, dropped_replied, dropped_status, dropped_data);
          end
        join_none
        repeat ($urandom_range(5, 40)) @(posedge clk);
      end
      note($sformatf("both resets %0d", round));
      pulse_core_reset(case_first[index] + round % case_count[index], 1);
      expect_reset_registers("after both resets");
      apply_settings(index);
      det_gate = 1;
      wait_outputs(1, CODEWORD_TIMEOUT);
      det_gate = 0;
      drain_and_check(0);
    end

    // Both resets leave no trace of an access in any phase
    for (int delay = 0; delay < 20; delay++) begin
      data = 8'(32 + delay);
      access_across_reset(1, REG_WEAK_THRESHOLD, data, delay, 1, 1, replied, status, value, early);
      if (replied && !early) begin
        fail($sformatf("a reply came after both resets (%0d ring cycles)", delay));
      end
      expect_register(REG_WEAK_THRESHOLD, 8'h3F, 8'd8, $sformatf("write met by both resets after %0d ring cycles", delay));
    end
    apply_settings(index);
    queue_case(index, 1, 0);
    drain_and_check(0);
    test_mode_resets(index);
  endtask

  // In test mode each reset pin drives its logic directly, so the ports close
  // as the pin falls and open at the first edge after it rises.
  task automatic test_mode_resets(int index);
    bit replied;
    bit early;
    int dropped;
    logic [1:0] status;
    logic [7:0] value;

    // Enter test mode with both resets held
    note("test mode");
    off_edge();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    test_mode = 1'b1;
    off_edge();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(clk_period / 4.0);
    if (det_ready !== 1'b1) begin
      fail("det_ready is not high at the first edge after rst_n rose in test mode");
    end

    // Ring accesses
    expect_reset_registers("after both resets in test mode");
    ring_write(REG_WEAK_THRESHOLD, 8'h21);
    expect_register(REG_WEAK_THRESHOLD, 8'h3F, 8'h21, "weak threshold in test mode");
    apply_settings(index);

    // Core reset with a frame waiting at the port, and a ring access inside it
    off_edge();
    rst_n = 1'b0;
    #(0.05 * clk_period);
    if (det_ready !== 1'b0 || bm_valid !== 1'b0) begin
      fail("det_ready or bm_valid did not fall with rst_n in test mode");
    end
    queue_frame(case_first[index], 0);
    ring_access(0, REG_ID, 8'h00, RING_REPLY_TIMEOUT, replied, status, value);
    if (!replied || status != STATUS_CORE_RESET) begin
      fail($sformatf("a read during a core reset in test mode replied %0b with status %0d", replied, status));
    end
    clear_of_edges();
    rst_n = 1'b1;
    @(posedge clk);
    #(clk_period / 4.0);
    if (det_ready !== 1'b1) begin
      fail("det_ready is not high at the first edge after a core reset in test mode");
    end
    wait_outputs(1, CODEWORD_TIMEOUT);
    if (output_frames[0] != 0) begin
      fail("the first frame after a core reset in test mode is not frame 0");
    end
    drain_and_check(0);

    // Ring resets across the reply, which the monitor sees cut at once
    dropped = 0;
    for (int delay = 8; delay < 18; delay++) begin
      access_across_reset(0, REG_ID, 8'h00, delay, 0, 1, replied, status, value, early);
      if (replied && (!early || status != STATUS_DONE || value != ID_VALUE)) begin
        fail($sformatf("reply %0d %h to a read met by a ring reset in test mode (%0d ring cycles)", status, value, delay));
      end
      if (!replied) begin
        dropped++;
      end
    end
    if (dropped == 0) begin
      fail("no ring reset in test mode met a read in flight");
    end
    expect_register(REG_ITERATION_LIMIT, 8'h0F, {4'd0, case_limit[index]}, "after ring resets in test mode");

    // Back to functional mode
    off_edge();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    test_mode = 1'b0;
    off_edge();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    expect_reset_registers("after leaving test mode");
  endtask

  // A stream of codewords that fail at an iteration limit of 1, one more than the failed counter holds
  task automatic test_saturation();
    int index;
    int first;
    load_case("limit1", index);
    first = case_first[index];
    if (!info_failed(first + 1) || !info_failed(first + 2) || case_limit[index] != 1) begin
      fail("bench error: codewords 1 and 2 of case limit1 must fail at a limit of 1");
    end
    start_up();
    apply_settings(index);
    for (int k = 0; k < SATURATION_FRAMES; k++) begin
      while (det_queue.size() >= SYMBOLS) begin
        @(posedge clk);
      end
      queue_frame(first + 1 + k % 2, 0);
      // Read just after a codeword has left, well before the next one is done
      if (k == 100) begin
        wait_outputs(outputs_finished + 1, CODEWORD_TIMEOUT);
        expect_register(REG_FAILED, 8'hFF, saturated(failed_outputs), "failed count in the stream");
      end
    end
    wait_outputs(SATURATION_FRAMES - 1, CODEWORD_TIMEOUT * 4);
    expect_register(REG_FAILED, 8'hFF, 8'hFF, "failed count after 255 failed codewords");
    drain_and_check(0);
    if (failed_outputs != SATURATION_FRAMES) begin
      fail($sformatf("bench error: %0d failed codewords left, expected %0d", failed_outputs, SATURATION_FRAMES));
    end
    check_last_codeword(first + 2, "last codeword of the stream");
  endtask

  // Frames whose flags disagree with the count are dropped and counted, and numbering goes on
  task automatic test_malformed();
    int index;
    int first;
    load_case("clean", index);
    first = case_first[index];
    start_up();
    apply_settings(index);

    // Stray transfers before any frame
    queue_transfer(first, 0, 0, 0);
    queue_transfer(first, 1, 0, 0);
    queue_transfer(first, 2, 0, 1);
    queue_frame(first, 0);

    // Early det_first drops frame 1, and frame 2 decodes
    for (int s = 0; s < 300; s++) begin
      queue_transfer(first + 1, s, s == 0, 0);
    end
    queue_frame(first + 1, 0);

    // Early det_last, then strays after the dropped frame
    for (int s = 0; s < 500; s++) begin
      queue_transfer(first + 2, s, s == 0, s == 499);
    end
    for (int s = 0; s < 10; s++) begin
      queue_transfer(first + 2, s, 0, s == 9);
    end
    queue_frame(first + 2, 0);

    // No det_last on the 768th transfer, a det_last after it, and a frame of one transfer
    for (int s = 0; s < SYMBOLS; s++) begin
      queue_transfer(first, s, s == 0, 0);
    end
    queue_transfer(first, 0, 0, 1);
    queue_transfer(first, 0, 1, 1);
    queue_frame(first, 0);

    // A frame cut after one transfer by the next det_first
    queue_transfer(first + 1, 0, 1, 0);
    queue_frame(first + 1, 0);

    // Enough frames of one transfer to saturate the malformed counter and carry into frames_high
    for (int k = 0; k < 300; k++) begin
      queue_transfer(first + 2, k, 1, 1);
    end
    queue_frame(first + 2, 0);

    wait_detector_done(CODEWORD_TIMEOUT * 8);
    if (frames_started != 311 || malformed_frames != 305 || whole_frames != 6) begin
      fail($sformatf("bench error: %0d frames, %0d malformed, %0d whole", frames_started, malformed_frames, whole_frames));
    end
    drain_and_check(0);
    if (output_frames.size() != 6 || output_frames[0] != 0 || output_frames[1] != 2 || output_frames[2] != 4 || output_frames[3] != 7
        || output_frames[4] != 9 || output_frames[5] != 310) begin
      fail("the good frames did not leave as frames 0, 2, 4, 7, 9 and 310");
    end
  endtask

  // Frames of one transfer that find no channel slot count as discarded and as malformed
  task automatic test_overflow_single();
    int index;
    int first;
    int decoded;
    int frames [3];
    int malformed [3];
    int overflow [3];
    bit taken;
    string alone;
    string nested;
    load_case("limit1", index);
    first = case_first[index];
    if (case_limit[index] != 1) begin
      fail("bench error: case limit1 must run at an iteration limit of 1");
    end
    bm_hold = 1;
    start_up();
    apply_settings(index);

    // Two codewords wait unread and both channel slots fill, which sets the backlog flag
    queue_case(index, 4, 0);
    wait_detector_done(CODEWORD_TIMEOUT * 2);
    repeat (50) @(posedge clk);
    read_counter(REG_DECODED_LOW, decoded);
    if (decoded != 2 || whole_frames != 4 || outputs_started != 0) begin
      fail($sformatf("bench error: %0d codewords decoded, %0d whole frames, %0d left, expected 2, 4 and 0 before the test transfers",
                     decoded, whole_frames, outputs_started));
    end
    read_frame_counts(frames[0], malformed[0], overflow[0]);
    note($sformatf("before the test transfers: frames %0d, malformed_count %0d, overflow_count %0d", frames[0], malformed[0],
                   overflow[0]));

    // One transfer with det_first and det_last between frames
    queue_transfer(first, 0, 1, 1);
    expect_consecutive_transfers(1, "frame of one transfer with the backlog flag set", taken);
    if (!taken) begin
      return;
    end
    repeat (30) @(posedge clk);
    read_frame_counts(frames[1], malformed[1], overflow[1]);

    // The same transfer inside a frame that is being discarded drops that frame and is
    // itself a discarded frame, so both counters rise by two
    for (int s = 0; s < 100; s++) begin
      queue_transfer(first, s, s == 0, 0);
    end
    queue_transfer(first, 100, 1, 1);
    expect_consecutive_transfers(101, "discarded frame cut by a frame of one transfer", taken);
    if (!taken) begin
      return;
    end
    repeat (30) @(posedge clk);
    read_frame_counts(frames[2], malformed[2], overflow[2]);

    alone = {count_rise("frames", frames[0], frames[1], 1), count_rise("malformed_count", malformed[0], malformed[1], 1),
             count_rise("overflow_count", overflow[0], overflow[1], 1)};
    nested = {count_rise("frames", frames[1], frames[2], 2), count_rise("malformed_count", malformed[1], malformed[2], 2),
              count_rise("overflow_count", overflow[1], overflow[2], 2)};
    if (alone != "" || nested != "") begin
      report_failure($sformatf("frame of one transfer with no free channel slot:%s inside a discarded frame:%s",
                               alone == "" ? " as expected;" : alone, nested == "" ? " as expected" : nested));
      return;
    end

    // The four whole frames leave intact once the stall ends
    bm_hold = 0;
    wait_outputs(4, CODEWORD_TIMEOUT * 4);
    repeat (200) @(posedge clk);
    if (bm_valid !== 1'b0 || outputs_finished != 4 || output_frames[0] != 0 || output_frames[1] != 1 || output_frames[2] != 2
        || output_frames[3] != 3) begin
      report_failure("the four whole frames did not leave as frames 0 to 3 alone");
      return;
    end
    expect_register(REG_MALFORMED, 8'hFF, saturated(malformed_frames), "malformed count after the stall");
  endtask

  // A transfer with both flags inside a frame drops two frames, and a second one on the next cycle a third
  task automatic test_malformed_double();
    int index;
    int first;
    int frames;
    logic [7:0] malformed;
    bit taken;
    load_case("clean", index);
    first = case_first[index];
    start_up();
    apply_settings(index);
    det_gap_percent = 0;

    // 100 transfers of a frame, then two transfers with det_first and det_last, back to back
    @(posedge clk);
    for (int s = 0; s < 100; s++) begin
      queue_transfer(first, s, s == 0, 0);
    end
    queue_transfer(first, 100, 1, 1);
    queue_transfer(first, 101, 1, 1);
    expect_consecutive_transfers(102, "frame cut by two frames of one transfer", taken);
    if (!taken) begin
      return;
    end
    repeat (30) @(posedge clk);
    if (frames_started != 3 || malformed_frames != 3) begin
      fail($sformatf("bench error: %0d frames started and %0d malformed, expected 3 and 3", frames_started, malformed_frames));
    end
    read_counter(REG_FRAMES_LOW, frames);
    ring_read(REG_MALFORMED, malformed);
    if (frames != 3 || malformed != 8'd3) begin
      report_failure($sformatf("100 transfers of a frame, then two with det_first and det_last: frames %0d, malformed_count %0d, expected 3 and 3",
                               frames, malformed));
      return;
    end

    // Numbering goes on, so the next whole frame leaves as frame 3
    queue_frame(first, 0);
    drain_and_check(0);
    if (output_frames.size() != 1 || output_frames[0] != 3) begin
      report_failure("the whole frame after the three dropped ones did not leave as frame 3");
    end
  endtask

  // Register access rules, then each special case with its own settings written while the previous one decodes
  task automatic test_limits();
    int order [6];
    int used [6];
    bit replied;
    logic [1:0] status;
    logic [7:0] value;
    int previous;
    int target;
    load_case("limit1", order[0]);
    load_case("hard", order[1]);
    load_case("offset", order[2]);
    load_case("duplicates", order[3]);
    load_case("clean", order[4]);
    load_case("short", order[5]);

    // One codeword of each long case keeps the run short
    used[0] = case_count[order[0]];
    used[1] = 1;
    used[2] = 1;
    used[3] = 1;
    used[4] = 1;
    used[5] = case_count[order[5]];
    start_up();

    // Registers after reset and their write rules
    expect_reset_registers("after reset");
    ring_write(REG_ID, 8'h00);
    expect_register(REG_ID, 8'hFF, ID_VALUE, "id after a write");
    ring_write(REG_OVERFLOW, 8'h55);
    expect_register(REG_OVERFLOW, 8'hFF, 8'h00, "overflow count after a write");
    ring_write(REG_ITERATION_LIMIT, 8'h00);
    expect_register(REG_ITERATION_LIMIT, 8'h0F, 8'd1, "iteration limit written as 0");
    ring_write(REG_ITERATION_LIMIT, 8'h09);
    expect_register(REG_ITERATION_LIMIT, 8'h0F, 8'd8, "iteration limit written as 9");
    ring_write(REG_ITERATION_LIMIT, 8'h0F);
    expect_register(REG_ITERATION_LIMIT, 8'h0F, 8'd8, "iteration limit written as 15");
    ring_write(REG_ITERATION_LIMIT, 8'h03);
    expect_register(REG_ITERATION_LIMIT, 8'h0F, 8'd3, "iteration limit written as 3");
    ring_write(REG_WEAK_THRESHOLD, 8'h2A);
    expect_register(REG_WEAK_THRESHOLD, 8'h3F, 8'h2A, "weak threshold");
    ring_write(REG_MISSING_OFFSET, 8'h15);
    expect_register(REG_MISSING_OFFSET, 8'h3F, 8'h15, "missing offset");
    foreach (order[i]) begin
      ring_access(1, 8'h15 + 8'(i * 37), 8'h5A, RING_REPLY_TIMEOUT, replied, status, value);
      if (!replied || status != STATUS_UNKNOWN) begin
        fail($sformatf("a write to an unknown address replied %0b with status %0d", replied, status));
      end
    end
    expect_register(REG_WEAK_THRESHOLD, 8'h3F, 8'h2A, "weak threshold after writes to unknown addresses");

    // Settings for each case are written while the last codeword of the case before decodes
    target = 0;
    foreach (order[i]) begin
      int index;
      index = order[i];
      note($sformatf("case %s", case_name[index]));
      if (i == 0) begin
        apply_settings(index);
        queue_case(index, used[i], 0);
      end else begin
        queue_case(index, used[i], 1);
        while (whole_frames < target || outputs_started < target - 1) begin
          @(posedge clk);
        end
        repeat (20) @(posedge clk);
        apply_settings(index);
        if (outputs_started >= target) begin
          fail("bench error: the settings were written after the previous codeword finished");
        end
        det_gate = 1;
        wait_started(target, CODEWORD_TIMEOUT);
        check_last_codeword(previous, $sformatf("last codeword of case %s", case_name[order[i - 1]]));
      end
      target += used[i];
      previous = case_first[index] + used[i] - 1;
    end
    wait_outputs(target, CODEWORD_TIMEOUT * 4);
    check_last_codeword(previous, "last codeword of the last case");
    drain_and_check(0);
  endtask

  // Register accesses with the core clock slower than the ring clock, so that
  // every reply waits on the core side of the crossing
  task automatic test_crossing();
    int index;
    bit replied;
    logic [1:0] status;
    logic [7:0] value;
    load_case("clean", index);
    start_up();
    expect_register(REG_ID, 8'hFF, ID_VALUE, "id with a slow core clock");
    for (int i = 0; i < 24; i++) begin
      ring_write(REG_WEAK_THRESHOLD, 8'(i + 1));
      ring_write(REG_MISSING_OFFSET, 8'(62 - i));
      expect_register(REG_WEAK_THRESHOLD, 8'h3F, 8'(i + 1), "weak threshold with a slow core clock");
      expect_register(REG_MISSING_OFFSET, 8'h3F, 8'(62 - i), "missing offset with a slow core clock");
      ring_write(REG_ITERATION_LIMIT, 8'(i % 8 + 1));
      expect_register(REG_ITERATION_LIMIT, 8'h0F, 8'(i % 8 + 1), "iteration limit with a slow core clock");
    end
    ring_access(0, 8'h40, 8'h00, RING_REPLY_TIMEOUT, replied, status, value);
    if (!replied || status != STATUS_UNKNOWN) begin
      fail($sformatf("a read of address 40 replied %0b with status %0d", replied, status));
    end

    // One codeword at this clock ratio, with the registers read while it decodes
    apply_settings(index);
    queue_case(index, 1, 0);
    while (whole_frames < 1) begin
      @(posedge clk);
    end
    expect_register(REG_LAST_CODEWORD, 8'h3F, 8'h00, "last codeword while the first decodes");
    drain_and_check(0);
    check_last_codeword(case_first[index], "last codeword with a slow core clock");
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  // Each run has its own process, which keeps every generated coroutine small
  bit run_known = 0;

  initial begin
    #(0.001);
    note($sformatf("run %s, seed %0d, clk period %0.3f ns, ring_clk phase %0.3f ns, %0d check-node units", test_name, seed, clk_period,
                   ring_phase, nbldpc_pkg::NUM_CNU));
    #(0.001);
    if (!run_known) begin
      fail($sformatf("unknown run %s", test_name));
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      run_known = 1;
      test_workload();
      pass();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "stalls") begin
      run_known = 1;
      test_stalls();
      pass();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "backlog") begin
      run_known = 1;
      run_part = "overflow_single";
      test_overflow_single();
      reset_between_parts("backlog");
      test_backlog();
      pass();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "bist" || test_name == "bist_fault") begin
      run_known = 1;
      test_bist(test_name == "bist_fault");
      pass();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "resets_core") begin
      run_known = 1;
      test_resets_core();
      pass();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "resets_ring") begin
      run_known = 1;
      test_resets_ring();
      pass();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "resets_both") begin
      run_known = 1;
      test_resets_both();
      pass();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "malformed") begin
      run_known = 1;
      run_part = "malformed_double";
      test_malformed_double();
      reset_between_parts("malformed");
      test_malformed();
      pass();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "crossing") begin
      run_known = 1;
      test_crossing();
      pass();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "saturation") begin
      run_known = 1;
      test_saturation();
      pass();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "limits") begin
      run_known = 1;
      test_limits();
      pass();
    end
  end

endmodule
