`timescale 1ns/1ps

module noise_mitigation_tb;
  import nm_model_pkg::*;

  localparam int LANES = 4;
  localparam int CFG_BITS = 26 * LANES + 31;
  localparam int STS_BITS = 24 * LANES + 31;
  localparam int RING_BITS = CFG_BITS + STS_BITS;
  localparam int WINDOW_CYCLES = 516;
  localparam int HISTORY = 16384;
  localparam int FILL_WORDS = 1024;
  localparam real RING_PERIOD = 40.0;
  // first ring_clk edge, which sets the phase of the two clocks
  function automatic real ring_offset_argument();
    real value;
    if (!$value$plusargs("ring_offset=%f", value))
      value = 7.3;
    return value;
  endfunction
  real RING_OFFSET = ring_offset_argument();
  localparam int MAX_REPORTS = 25;
  localparam int WRAP_PERIOD = 16;

  // block ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic afe_valid = 1'b0;
  logic signed [11:0] afe_sample_0 = '0;
  logic signed [11:0] afe_sample_1 = '0;
  logic mains_zc = 1'b0;
  logic cln_valid;
  logic signed [15:0] cln_sample_0;
  logic signed [15:0] cln_sample_1;
  logic tone_valid = 1'b0;
  logic tone_first = 1'b0;
  logic signed [15:0] tone_i = '0;
  logic signed [15:0] tone_q = '0;
  logic signed [9:0] eqe_i = '0;
  logic signed [9:0] eqe_q = '0;
  logic rmd_valid = 1'b0;
  logic rmd_last = 1'b0;
  logic signed [11:0] rmd_sample_0 = '0;
  logic signed [11:0] rmd_sample_1 = '0;
  logic rmd_ready;
  logic rmd_req;
  logic [2:0] rmd_req_lane;
  logic [23:0] rmd_req_start;
  logic wht_valid;
  logic wht_first;
  logic signed [15:0] wht_i;
  logic signed [15:0] wht_q;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  noise_mitigation dut (
    .clk(clk),
    .rst_n(rst_n),
    .afe_valid(afe_valid),
    .afe_sample_0(afe_sample_0),
    .afe_sample_1(afe_sample_1),
    .mains_zc(mains_zc),
    .cln_valid(cln_valid),
    .cln_sample_0(cln_sample_0),
    .cln_sample_1(cln_sample_1),
    .tone_valid(tone_valid),
    .tone_first(tone_first),
    .tone_i(tone_i),
    .tone_q(tone_q),
    .eqe_i(eqe_i),
    .eqe_q(eqe_q),
    .rmd_valid(rmd_valid),
    .rmd_last(rmd_last),
    .rmd_sample_0(rmd_sample_0),
    .rmd_sample_1(rmd_sample_1),
    .rmd_ready(rmd_ready),
    .rmd_req(rmd_req),
    .rmd_req_lane(rmd_req_lane),
    .rmd_req_start(rmd_req_start),
    .wht_valid(wht_valid),
    .wht_first(wht_first),
    .wht_i(wht_i),
    .wht_q(wht_q),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "directed";
  int seed = 1;
  real period_ns = 10.0;
  longint cycle_limit = 200000;
  int errors = 0;
  bit finished = 1'b0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_OFFSET);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // error reporting
  longint cycle = 0;
  int ac = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0.1f ns cycle %0d ac %0d: %s", $realtime, cycle, ac, text);
    if (errors == MAX_REPORTS)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // configuration under test
  bit cfg_enable [LANES];
  int cfg_step [LANES];
  int cfg_phase [LANES];
  int cfg_tolerance = 8;
  int cfg_power_step = 2;
  int cfg_power_init = 1000;

  function automatic logic [CFG_MAX-1:0] build_image();
    logic [CFG_MAX-1:0] image;
    image = '0;
    for (int l = 0; l < LANES; l++) begin
      image[26 * l] = cfg_enable[l];
      image[26 * l + 1 +: 3] = cfg_step[l][2:0];
      image[26 * l + 4 +: 22] = cfg_phase[l][21:0];
    end
    image[26 * LANES +: 12] = cfg_tolerance[11:0];
    image[26 * LANES + 12 +: 3] = cfg_power_step[2:0];
    image[26 * LANES + 15 +: 16] = cfg_power_init[15:0];
    return image;
  endfunction

  function automatic bit image_enable(logic [CFG_MAX-1:0] image, int lane);
    return image[26 * lane];
  endfunction

  function automatic int image_phase(logic [CFG_MAX-1:0] image, int lane);
    return int'(image[26 * lane + 4 +: 22]);
  endfunction

  // status fields
  function automatic int status_locked(logic [STS_MAX-1:0] status);
    return int'(status[0]);
  endfunction

  function automatic int status_period(logic [STS_MAX-1:0] status);
    return int'(status[1 +: 22]);
  endfunction

  function automatic int status_skipped(logic [STS_MAX-1:0] status, int lane);
    return int'(status[23 + 24 * lane +: 8]);
  endfunction

  function automatic int status_missed(logic [STS_MAX-1:0] status, int lane);
    return int'(status[23 + 24 * lane + 8 +: 8]);
  endfunction

  function automatic int status_updates(logic [STS_MAX-1:0] status, int lane);
    return int'(status[23 + 24 * lane + 16 +: 8]);
  endfunction

  function automatic int status_framing(logic [STS_MAX-1:0] status);
    return int'(status[23 + 24 * LANES +: 8]);
  endfunction

  function automatic string status_text(logic [STS_MAX-1:0] status);
    string text;
    text = $sformatf("locked %0d period %0d", status_locked(status), status_period(status));
    for (int l = 0; l < LANES; l++)
      text = {text, $sformatf(" | lane %0d skipped %0d missed %0d updates %0d", l,
                              status_skipped(status, l), status_missed(status, l), status_updates(status, l))};
    text = {text, $sformatf(" | framing %0d", status_framing(status))};
    return text;
  endfunction

  // clean signal and impulse noise
  int clean_table [8192];
  int pulse_table [128];
  int pulse_at [$];
  int noise_amplitude = 3;
  int pulse_scale = 1;

  initial begin
    for (int t = 0; t < 8192; t++)
      clean_table[t] = int'($floor(520.0 * $sin(2.0 * 3.14159265358979 * 37.0 * t / 8192.0)
                                   + 310.0 * $sin(2.0 * 3.14159265358979 * 411.0 * t / 8192.0 + 0.7) + 0.5));
    for (int t = 0; t < 128; t++)
      pulse_table[t] = int'($floor(780.0 * $exp(-t / 40.0) * $cos(2.0 * 3.14159265358979 * t / 9.0 + 0.3) + 0.5));
  end

  function automatic int clean_sample(int pair, int index);
    return clean_table[(2 * pair + index) & 8191];
  endfunction

  function automatic int impulse_sample(int phase, int index);
    int value;
    value = 0;
    foreach (pulse_at[j])
      if (phase >= pulse_at[j] && phase < pulse_at[j] + 64)
        value += pulse_table[2 * (phase - pulse_at[j]) + index];
    return value * pulse_scale;
  endfunction

  function automatic int clip12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  // reference model candidates
  // a second candidate exists only while a ring reset has left a transfer outcome open
  nm_model candidates [$];
  logic [CFG_MAX-1:0] candidate_shadow [$];
  string candidate_name [$];

  // main domain bookkeeping
  bit opened = 1'b0;
  bit need_reload = 1'b0;
  longint release_cycle = 0;
  real release_time = 0.0;
  int open_delay = -1;
  bit prev_afe_valid = 1'b0;
  logic signed [11:0] port_sample_0 = '0;
  logic signed [11:0] port_sample_1 = '0;
  int phase_next = 0;
  int crossings = 0;
  bit cross_pending = 1'b0;
  logic [3:0] zc_history = '0;

  int raw_history_0 [HISTORY];
  int raw_history_1 [HISTORY];
  int phase_history [HISTORY];

  // stimulus controls
  int gap_percent = 0;
  bit burst_gaps = 1'b0;
  int gap_burst_left = 0;
  bit junk_when_idle = 1'b0;
  bit force_valid = 1'b0;
  int edge_gap_phase [$];
  int marker_pair = -1;

  bit zc_on = 1'b0;
  int zc_period = 3000;
  int zc_next = 50;
  int zc_count = 0;
  int zc_high = 0;
  int zc_gap_cycles = 0;
  bit gap_at_pulse = 1'b0;
  bit steady_crossings = 1'b0;

  bit tone_on = 1'b0;
  int tone_percent = 100;
  int tone_position = 0;
  int tone_length = 0;
  bit tone_symbol_first = 1'b1;
  int symbol_length_queue [$];
  bit symbol_first_queue [$];
  real tone_hold_until = 0.0;
  bit quiet_errors = 1'b0;
  int tone_first_ac = -1;
  bit marked_since_reset = 1'b0;
  int unmarked_tones = 0;

  int rmd_percent = 100;
  bit agent_active = 1'b0;
  int agent_count = 0;
  int agent_start = 0;
  int agent_lane = 0;
  int agent_hold_at = -1;
  int agent_bad_last = 0;
  int agent_requests = 0;
  int agent_wait_events = 0;
  int window_close_ac [LANES];
  bit window_state [LANES];
  int programmed_phases [LANES][$];

  // measurements
  int sample_latency = -1;
  int tone_latency = -1;
  int last_wht_first_ac = -1;
  int symbol_cycles = -1;
  int symbol_cycles_bad = 0;
  int symbol_cycles_seen = 0;
  bit full_symbols_only = 1'b0;
  bit energy_on = 1'b0;
  int energy_low = 0;
  int energy_high = 0;
  real raw_energy = 0.0;
  real clean_energy = 0.0;
  int energy_pairs = 0;

  // configuration transfer tracking
  bit pending_active = 1'b0;
  bit pending_sure = 1'b1;
  bit pending_status_valid = 1'b1;
  real pending_start = 0.0;
  real pending_end = 0.0;
  logic [CFG_MAX-1:0] pending_image;
  logic [STS_MAX-1:0] pending_status [$];
  bit last_snapshot_known = 1'b0;
  logic [STS_MAX-1:0] last_snapshot [$];

  // ring mirror
  logic [CFG_MAX-1:0] image_mirror = '0;
  logic [RING_BITS-1:0] ring_mirror = '0;
  int ring_status_kind = 0;
  logic [STS_MAX-1:0] ring_status_set [$];

  function automatic void add_status(ref logic [STS_MAX-1:0] set [$], input logic [STS_MAX-1:0] value);
    foreach (set[i])
      if (set[i] == value)
        return;
    set.push_back(value);
  endfunction

  // Event counts of the wrap run, which never wrap. Counter k is skipped of lane k below LANES, missed of lane
  // k - LANES below 2 * LANES, and framing at 2 * LANES. The methods return the text of an error, or "".
  class event_tally;
    int lanes;
    int total [];
    int pending_low [];
    int pending_high [];
    int snapshot_low [];
    int snapshot_high [];
    int ring_low [];
    int ring_high [];
    int read_value [];
    int read_total [];
    int wraps [];
    int readouts;
    int framing_sent;
    logic [STS_MAX-1:0] last_status;

    function new(int lanes);
      this.lanes = lanes;
      total = new[2 * lanes + 1];
      pending_low = new[2 * lanes + 1];
      pending_high = new[2 * lanes + 1];
      snapshot_low = new[2 * lanes + 1];
      snapshot_high = new[2 * lanes + 1];
      ring_low = new[2 * lanes + 1];
      ring_high = new[2 * lanes + 1];
      read_value = new[2 * lanes + 1];
      read_total = new[2 * lanes + 1];
      wraps = new[2 * lanes + 1];
      foreach (total[k]) begin
        total[k] = 0;
        pending_low[k] = 0;
        pending_high[k] = 0;
        snapshot_low[k] = 0;
        snapshot_high[k] = 0;
        ring_low[k] = 0;
        ring_high[k] = 0;
        read_value[k] = 0;
        read_total[k] = 0;
        wraps[k] = 0;
      end
      readouts = 0;
      framing_sent = 0;
      last_status = '0;
    endfunction

    function int counters();
      return 2 * lanes + 1;
    endfunction

    function int value(logic [STS_MAX-1:0] status, int k);
      if (k < lanes)
        return int'(status[23 + 24 * k +: 8]);
      if (k < 2 * lanes)
        return int'(status[31 + 24 * (k - lanes) +: 8]);
      return int'(status[23 + 24 * lanes +: 8]);
    endfunction

    function string name(int k);
      if (k < lanes)
        return $sformatf("lane %0d skipped", k);
      if (k < 2 * lanes)
        return $sformatf("lane %0d missed", k - lanes);
      return "framing";
    endfunction

    // each counter moves by one at most in a cycle, and framing only at the end of an update that was spoiled
    function string step(logic [STS_MAX-1:0] status, bit spoiled_end);
      string text;
      int change;
      text = "";
      if (spoiled_end)
        framing_sent++;
      foreach (total[k]) begin
        change = (value(status, k) - value(last_status, k)) & 255;
        if (change > 1 && text == "")
          text = $sformatf("model %0s moved by %0d in one cycle", name(k), change);
        total[k] += change;
      end
      last_status = status;
      if (total[2 * lanes] != framing_sent && text == "")
        text = $sformatf("model counted %0d framing errors, the agent spoiled %0d updates", total[2 * lanes],
                         framing_sent);
      return text;
    endfunction

    // counts at the start and end of a copy interval, of the snapshot it took, and of the one in the ring
    function void pending_start();
      pending_low = total;
      pending_high = total;
    endfunction

    function void pending_end();
      pending_high = total;
    endfunction

    function void keep_snapshot();
      snapshot_low = pending_low;
      snapshot_high = pending_high;
    endfunction

    function void snapshot_now();
      snapshot_low = total;
      snapshot_high = total;
    endfunction

    function void snapshot_to_ring();
      ring_low = snapshot_low;
      ring_high = snapshot_high;
    endfunction

    // The read value of each counter must match one of its counts over the copy interval, and that count, less the
    // one matched at the previous read-out, is the difference that the host forms modulo 256.
    function string take(logic [STS_MAX-1:0] status);
      string text;
      int read;
      int count;
      text = "";
      foreach (total[k]) begin
        read = value(status, k);
        count = ring_low[k] + ((read - ring_low[k]) & 255);
        if (count > ring_high[k]) begin
          if (text == "")
            text = $sformatf("%0s read %0d, which no count from %0d to %0d in the copy interval gives", name(k),
                             read, ring_low[k], ring_high[k]);
          continue;
        end
        if (readouts > 0) begin
          if (count - read_total[k] > 255 && text == "")
            text = $sformatf("stimulus: %0d %0s events between two read-outs", count - read_total[k], name(k));
          else if (((read - read_value[k]) & 255) != count - read_total[k] && text == "")
            text = $sformatf("%0s read %0d after %0d, but %0d events came between", name(k), read, read_value[k],
                             count - read_total[k]);
          if (read < read_value[k]) begin
            wraps[k]++;
            if (wraps[k] == 1)
              $display("INFO %0.1f ns: %0s read %0d, then %0d after the wrap, %0d events (%0d in all)", $realtime,
                       name(k), read_value[k], read, count - read_total[k], count);
          end
        end
        read_value[k] = read;
        read_total[k] = count;
      end
      readouts++;
      return text;
    endfunction

    function bit all_wrapped();
      foreach (wraps[k])
        if (wraps[k] == 0)
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

  event_tally tally;

  function automatic void tally_result(string text);
    if (text != "")
      fail(text);
  endfunction

  function automatic bit differs_from_shadow(logic [CFG_MAX-1:0] image);
    foreach (candidate_shadow[i])
      if (candidate_shadow[i] != image)
        return 1'b1;
    return 1'b0;
  endfunction

  // model control
  function automatic void model_main_reset();
    nm_model keep;
    keep = candidates[0];
    candidates.delete();
    candidate_shadow.delete();
    candidate_name.delete();
    keep.main_reset();
    candidates.push_back(keep);
    candidate_shadow.push_back('0);
    candidate_name.push_back("main");
  endfunction

  function automatic void model_load(logic [CFG_MAX-1:0] image, bit sure);
    int count;
    count = candidates.size();
    for (int i = 0; i < count; i++) begin
      if (sure) begin
        candidates[i].load_shadow(image);
        candidate_shadow[i] = image;
      end else if (candidate_shadow[i] != image) begin
        nm_model copy;
        copy = candidates[i].clone();
        copy.load_shadow(image);
        candidates.push_back(copy);
        candidate_shadow.push_back(image);
        candidate_name.push_back("new");
        candidate_name[i] = "old";
      end
    end
  endfunction

  function automatic void finish_pending();
    if (pending_status_valid)
      foreach (candidates[i])
        add_status(pending_status, candidates[i].status());
    if (tally != null)
      tally.pending_end();
    model_load(pending_image, pending_sure);
    if (pending_status_valid && pending_sure) begin
      last_snapshot = pending_status;
      last_snapshot_known = 1'b1;
      if (tally != null)
        tally.keep_snapshot();
    end else begin
      last_snapshot_known = 1'b0;
    end
    pending_active = 1'b0;
  endfunction

  // output comparison
  function automatic string output_diff(nm_out_t expected);
    string text;
    text = "";
    if (cln_sample_0 !== expected.cln_sample_0)
      text = {text, $sformatf(" cln_sample_0 exp %0d got %0d", expected.cln_sample_0, cln_sample_0)};
    if (cln_sample_1 !== expected.cln_sample_1)
      text = {text, $sformatf(" cln_sample_1 exp %0d got %0d", expected.cln_sample_1, cln_sample_1)};
    if (rmd_ready !== expected.rmd_ready)
      text = {text, $sformatf(" rmd_ready exp %0d got %b", expected.rmd_ready, rmd_ready)};
    if (rmd_req !== expected.rmd_req)
      text = {text, $sformatf(" rmd_req exp %0d got %b", expected.rmd_req, rmd_req)};
    if (rmd_req_lane !== expected.rmd_req_lane)
      text = {text, $sformatf(" rmd_req_lane exp %0d got %0d", expected.rmd_req_lane, rmd_req_lane)};
    if (rmd_req_start !== expected.rmd_req_start)
      text = {text, $sformatf(" rmd_req_start exp %0d got %0d", expected.rmd_req_start, rmd_req_start)};
    if (wht_valid !== expected.wht_valid)
      text = {text, $sformatf(" wht_valid exp %0d got %b", expected.wht_valid, wht_valid)};
    if (wht_first !== expected.wht_first)
      text = {text, $sformatf(" wht_first exp %0d got %b", expected.wht_first, wht_first)};
    if (wht_i !== expected.wht_i)
      text = {text, $sformatf(" wht_i exp %0d got %0d", expected.wht_i, wht_i)};
    if (wht_q !== expected.wht_q)
      text = {text, $sformatf(" wht_q exp %0d got %0d", expected.wht_q, wht_q)};
    return text;
  endfunction

  function automatic void compare_outputs(bit advancing);
    string first_diff;
    int alive [$];
    first_diff = "";
    foreach (candidates[i]) begin
      nm_out_t expected;
      string text;
      expected = candidates[i].outputs();
      if (!advancing)
        expected.rmd_ready = 1'b0;
      text = output_diff(expected);
      if (text == "")
        alive.push_back(i);
      else if (first_diff == "")
        first_diff = {candidate_name[i], ":", text};
    end
    if (alive.size() == 0) begin
      fail($sformatf("output mismatch (%0s)%0s", advancing ? "advancing" : "holding", first_diff));
      return;
    end
    if (alive.size() < candidates.size()) begin
      nm_model kept [$];
      logic [CFG_MAX-1:0] kept_shadow [$];
      string kept_name [$];
      foreach (alive[k]) begin
        kept.push_back(candidates[alive[k]]);
        kept_shadow.push_back(candidate_shadow[alive[k]]);
        kept_name.push_back(candidate_name[alive[k]]);
      end
      $display("INFO %0.1f ns ac %0d: transfer outcome resolved, %0s image in force (other candidate: %0s)",
               $realtime, ac, kept_name[0], first_diff);
      if (kept.size() == 1)
        kept_name[0] = "main";
      candidates = kept;
      candidate_shadow = kept_shadow;
      candidate_name = kept_name;
    end
  endfunction

  // tone source, one decision per advancing cycle
  function automatic void tone_source(bit advancing);
    bit send;
    send = 1'b0;
    if (advancing && tone_on && $urandom_range(99, 0) < tone_percent) begin
      if (tone_position >= tone_length) begin
        if ($realtime >= tone_hold_until) begin
          if (symbol_length_queue.size() > 0) begin
            tone_length = symbol_length_queue.pop_front();
            tone_symbol_first = symbol_first_queue.pop_front();
          end else begin
            tone_length = 4096;
            tone_symbol_first = 1'b1;
          end
          tone_position = 0;
          send = 1'b1;
        end
      end else begin
        send = 1'b1;
      end
    end
    if (send) begin
      tone_valid = 1'b1;
      tone_first = (tone_position == 0) && tone_symbol_first;
      tone_position++;
      tone_i = 16'($urandom);
      tone_q = 16'($urandom);
      eqe_i = quiet_errors ? 10'sd0 : 10'($urandom);
      eqe_q = quiet_errors ? 10'sd0 : 10'($urandom);
    end else if (!advancing && (junk_when_idle || (force_valid && !opened))) begin
      tone_valid = force_valid ? 1'b1 : 1'($urandom);
      tone_first = force_valid ? 1'b1 : 1'($urandom);
      tone_i = 16'($urandom);
      tone_q = 16'($urandom);
      eqe_i = 10'($urandom);
      eqe_q = 10'($urandom);
    end else begin
      tone_valid = 1'b0;
      tone_first = 1'b0;
    end
  endfunction

  // seven of every eight updates of the wrap run are spoiled: rmd_last missing, early, or early and at the end
  function automatic bit spoiled(int request);
    return request % 8 != 7;
  endfunction

  function automatic bit spoiled_last(int request, int count);
    int early;
    early = (37 * request) % 511;
    if (!spoiled(request))
      return count == 511;
    case (request % 3)
      0: return 1'b0;
      1: return count == early;
      default: return count == early || count == 511;
    endcase
  endfunction

  // re-modulator agent
  function automatic void remodulator(bit advancing);
    if (rmd_req !== 1'b1) begin
      agent_active = 1'b0;
    end else if (!agent_active) begin
      agent_active = 1'b1;
      agent_count = 0;
      agent_start = int'(rmd_req_start);
      agent_lane = int'(rmd_req_lane);
      agent_requests++;
      if (agent_lane < LANES && window_close_ac[agent_lane] >= 0 && ac == window_close_ac[agent_lane] + 1)
        agent_wait_events++;
      if (agent_lane >= LANES)
        fail($sformatf("rmd_req_lane %0d out of range", agent_lane));
      else if (programmed_phases[agent_lane].size() > 0) begin
        bit found;
        int window_phase;
        found = 1'b0;
        window_phase = phase_history[agent_start % HISTORY] - 3;
        foreach (programmed_phases[agent_lane][j])
          if (programmed_phases[agent_lane][j] == window_phase)
            found = 1'b1;
        if (!found && ac - agent_start < HISTORY - 8)
          fail($sformatf("request for lane %0d starts at pair %0d of phase %0d, not a programmed phase plus 3",
                         agent_lane, agent_start, window_phase + 3));
      end
    end
    if (agent_active && agent_count < 512 && !(agent_hold_at >= 0 && agent_count >= agent_hold_at)
        && (!advancing || $urandom_range(99, 0) < rmd_percent)) begin
      rmd_valid = 1'b1;
      rmd_sample_0 = 12'(clean_sample(agent_start + agent_count, 0));
      rmd_sample_1 = 12'(clean_sample(agent_start + agent_count, 1));
      rmd_last = (agent_count == 511);
      if (agent_bad_last == 1 && agent_lane == 0 && agent_count == 511)
        rmd_last = 1'b0;
      if (agent_bad_last == 2 && agent_lane == 0 && agent_count == 200)
        rmd_last = 1'b1;
      if (agent_bad_last == 3)
        rmd_last = spoiled_last(agent_requests, agent_count);
      if (!advancing && !junk_when_idle)
        rmd_valid = 1'b0;
    end else if (!advancing && (junk_when_idle || (force_valid && !opened))) begin
      rmd_valid = force_valid ? 1'b1 : 1'($urandom);
      rmd_last = 1'($urandom);
      rmd_sample_0 = 12'($urandom);
      rmd_sample_1 = 12'($urandom);
    end else begin
      rmd_valid = 1'b0;
      rmd_last = 1'b0;
    end
  endfunction

  // one main clock cycle, evaluated at the falling edge
  // inputs driven here are sampled at the next rising edge, and the outputs read here belong to the current cycle
  function automatic void main_cycle();
    bit advancing;
    bit crossing;
    bit transfer;
    bit tone_first_taken;
    bit in_interval;
    nm_in_t stimulus;

    cycle++;
    if (finished)
      return;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
      finish_run();
      return;
    end

    advancing = (cln_valid === 1'b1);
    if (cycle > 3 && cln_valid !== 1'b0 && cln_valid !== 1'b1)
      fail("cln_valid is unknown");

    // ports closed in reset and until the fill completes
    if (!rst_n || !opened) begin
      if (advancing && !rst_n)
        fail("cln_valid high during main reset");
      if (advancing && rst_n) begin
        opened = 1'b1;
        open_delay = int'(cycle - release_cycle);
        if (open_delay <= FILL_WORDS)
          fail($sformatf("ports opened %0d cycles after reset release, before the %0d-word power fill could complete",
                         open_delay, FILL_WORDS));
        $display("INFO %0.1f ns: ports opened %0d cycles after main reset release", $realtime, open_delay);
      end else if (rst_n && cycle - release_cycle > 4000) begin
        fail("ports still closed 4000 cycles after main reset release");
        release_cycle = cycle;
      end
    end else if (advancing !== prev_afe_valid) begin
      fail($sformatf("cln_valid %0d but afe_valid was %0d in the previous cycle", advancing, prev_afe_valid));
    end

    // synchronizer rule for the mains crossing
    if (rst_n && opened && zc_history[1] && !zc_history[2])
      cross_pending = 1'b1;

    if (advancing && need_reload) begin
      model_load(image_mirror, 1'b1);
      need_reload = 1'b0;
    end
    if (pending_active && $realtime >= pending_end)
      finish_pending();
    in_interval = pending_active && $realtime >= pending_start && differs_from_shadow(pending_image);

    if (cycle > 3)
      compare_outputs(advancing);

    tone_source(advancing);
    remodulator(advancing);
    transfer = advancing && rmd_ready === 1'b1 && rmd_valid;
    tone_first_taken = advancing && tone_valid && tone_first;

    if (advancing) begin
      crossing = cross_pending;
      cross_pending = 1'b0;
      stimulus.sample_0 = port_sample_0;
      stimulus.sample_1 = port_sample_1;
      stimulus.crossing = crossing;
      stimulus.tone_valid = tone_valid;
      stimulus.tone_first = tone_first;
      stimulus.tone_i = tone_i;
      stimulus.tone_q = tone_q;
      stimulus.eqe_i = eqe_i;
      stimulus.eqe_q = eqe_q;
      stimulus.rmd_valid = rmd_valid;
      stimulus.rmd_last = rmd_last;
      stimulus.rmd_sample_0 = rmd_sample_0;
      stimulus.rmd_sample_1 = rmd_sample_1;

      if (pending_active && pending_status_valid)
        foreach (candidates[i])
          add_status(pending_status, candidates[i].status());

      measure();

      foreach (candidates[i])
        candidates[i].advance(stimulus);

      if (tally != null)
        tally_result(tally.step(candidates[0].status(),
                                transfer && agent_active && agent_count == 511 && agent_bad_last == 3
                                && spoiled(agent_requests)));

      if (pending_active && pending_status_valid)
        foreach (candidates[i])
          add_status(pending_status, candidates[i].status());

      // window openings and closings of the first candidate
      for (int l = 0; l < LANES; l++) begin
        bit now_open;
        now_open = candidates[0].lane_in_window(l);
        if (now_open && !window_state[l] && in_interval)
          fail($sformatf("stimulus: lane %0d window opened inside a configuration interval", l));
        if (!now_open && window_state[l])
          window_close_ac[l] = ac + 1;
        window_state[l] = now_open;
      end
      if (in_interval && crossing)
        fail("stimulus: mains crossing inside a configuration interval");
      if (in_interval && tone_first_taken)
        fail("stimulus: tone_first inside a configuration interval");

      if (crossing)
        crossings++;
      if (transfer && agent_active && agent_count < 512)
        agent_count++;
      if (tone_first_taken && tone_first_ac < 0)
        tone_first_ac = ac;
      if (tone_first_taken)
        marked_since_reset = 1'b1;
      else if (tone_valid && !marked_since_reset)
        unmarked_tones++;
      phase_next = crossing ? 0 : phase_next + 1;
      ac++;
      if (zc_on)
        zc_count++;
    end

    drive_mains();
    drive_samples();
  endfunction

  // measurements taken from the block's own outputs
  function automatic void measure();
    int pair;
    if (wht_valid === 1'b1 && wht_first === 1'b1) begin
      if (last_wht_first_ac >= 0) begin
        int distance;
        distance = ac - last_wht_first_ac;
        if (full_symbols_only) begin
          symbol_cycles = distance;
          symbol_cycles_seen++;
          if (distance != 4096)
            symbol_cycles_bad++;
        end
      end
      if (tone_latency < 0 && tone_first_ac >= 0)
        tone_latency = ac - tone_first_ac;
      last_wht_first_ac = ac;
    end

    pair = ac - 3;
    if (pair < 0)
      return;
    if (marker_pair >= 0 && sample_latency < 0 && cln_sample_0 === 16'sd32752 && cln_sample_1 === -16'sd32768)
      sample_latency = ac - marker_pair + 1;
    if (energy_on && phase_history[pair % HISTORY] >= energy_low && phase_history[pair % HISTORY] <= energy_high) begin
      real raw_0, raw_1, out_0, out_1;
      raw_0 = raw_history_0[pair % HISTORY] - clean_sample(pair, 0);
      raw_1 = raw_history_1[pair % HISTORY] - clean_sample(pair, 1);
      out_0 = cln_sample_0 / 16.0 - clean_sample(pair, 0);
      out_1 = cln_sample_1 / 16.0 - clean_sample(pair, 1);
      raw_energy += raw_0 * raw_0 + raw_1 * raw_1;
      clean_energy += out_0 * out_0 + out_1 * out_1;
      energy_pairs++;
    end
  endfunction

  // sample source
  function automatic void drive_samples();
    bit valid;
    int pair;
    if (gap_burst_left > 0) begin
      gap_burst_left--;
      valid = 1'b0;
    end else begin
      valid = $urandom_range(99, 0) >= gap_percent;
      if (burst_gaps && $urandom_range(999, 0) < 4)
        gap_burst_left = $urandom_range(24, 3);
      foreach (edge_gap_phase[j])
        if (phase_next >= edge_gap_phase[j] - 3 && phase_next <= edge_gap_phase[j] + 3 && $urandom_range(1, 0) == 1)
          valid = 1'b0;
    end
    if (zc_gap_cycles > 0) begin
      zc_gap_cycles--;
      valid = 1'b0;
    end
    if (force_valid || (steady_crossings && (zc_high > 0 || cross_pending)))
      valid = 1'b1;
    afe_valid = valid;
    if (valid) begin
      int value_0, value_1;
      pair = ac;
      if (pair == marker_pair) begin
        value_0 = 2047;
        value_1 = -2048;
      end else begin
        value_0 = clip12(clean_sample(pair, 0) + impulse_sample(phase_next, 0)
                         + $urandom_range(2 * noise_amplitude, 0) - noise_amplitude);
        value_1 = clip12(clean_sample(pair, 1) + impulse_sample(phase_next, 1)
                         + $urandom_range(2 * noise_amplitude, 0) - noise_amplitude);
      end
      afe_sample_0 = 12'(value_0);
      afe_sample_1 = 12'(value_1);
      port_sample_0 = afe_sample_0;
      port_sample_1 = afe_sample_1;
      raw_history_0[pair % HISTORY] = value_0;
      raw_history_1[pair % HISTORY] = value_1;
      phase_history[pair % HISTORY] = phase_next;
    end else begin
      afe_sample_0 = 12'($urandom);
      afe_sample_1 = 12'($urandom);
    end
    prev_afe_valid = valid && rst_n && opened;
  endfunction

  // mains crossing pulses every zc_period advancing cycles, high for three clock cycles
  function automatic void drive_mains();
    if (zc_high > 0) begin
      zc_high--;
      mains_zc = (zc_high > 0);
    end else if (zc_on && opened && rst_n && zc_count >= zc_next) begin
      mains_zc = 1'b1;
      zc_high = 3;
      zc_count = 0;
      zc_next = zc_period;
      if (gap_at_pulse)
        zc_gap_cycles = $urandom_range(12, 1);
    end else begin
      mains_zc = 1'b0;
    end
    zc_history = {zc_history[2:0], mains_zc};
  endfunction

  always @(negedge clk)
    main_cycle();

  // main reset, asserted asynchronously and released at a falling edge of clk
  task automatic main_reset_assert();
    #(period_ns * 0.31);

    // called after a ring_clk edge, the delay can end on a clk edge, where the reset would race the check of the
    // outputs at that edge, so it is moved off the edge
    if (on_clk_edge())
      #(period_ns * 0.1);
    main_reset_now();
  endtask

  function automatic bit on_clk_edge();
    real from_edge;
    from_edge = $realtime - period_ns / 2.0 * $floor($realtime / (period_ns / 2.0));
    return from_edge < 0.01 || from_edge > period_ns / 2.0 - 0.01;
  endfunction

  // the main domain copies a request by the third clk edge after the ring edge that raised it, and a reset after that
  // leaves the snapshot in place for the next update to read out
  function automatic void main_reset_now();
    if (pending_active && pending_sure && pending_status_valid && rst_n && release_time < pending_start - 2.0 * period_ns
        && $realtime > pending_start + 4.0 * period_ns)
      finish_pending();
    rst_n = 1'b0;
    model_main_reset();
    opened = 1'b0;
    need_reload = 1'b1;
    ac = 0;
    phase_next = 0;
    cross_pending = 1'b0;
    crossings = 0;
    zc_on = 1'b0;
    zc_high = 0;
    mains_zc = 1'b0;
    zc_history = '0;
    agent_active = 1'b0;
    tone_position = 0;
    tone_length = 0;
    marked_since_reset = 1'b0;
    unmarked_tones = 0;
    last_wht_first_ac = -1;
    prev_afe_valid = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      window_state[l] = 1'b0;
      window_close_ac[l] = -1;
    end
    if (pending_active)
      pending_status_valid = 1'b0;
  endfunction

  task automatic main_reset_release();
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    release_cycle = cycle;
    release_time = $realtime;
    last_snapshot.delete();
    last_snapshot.push_back(candidates[0].status());
    last_snapshot_known = 1'b1;
    if (tally != null)
      tally.snapshot_now();
  endtask

  task automatic wait_open();
    while (!opened)
      @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_acs(int count);
    int target;
    target = ac + count;
    while (ac < target)
      @(negedge clk);
  endtask

  task automatic wait_crossings(int count);
    int target;
    target = crossings + count;
    while (crossings < target)
      @(negedge clk);
  endtask

  task automatic wait_phase(int phase);
    @(negedge clk);
    while (phase_next != phase)
      @(negedge clk);
  endtask

  task automatic wait_updates(int lane, int count);
    int start;
    longint limit;
    start = status_updates(candidates[0].status(), lane);
    limit = cycle + 60000;
    while (((status_updates(candidates[0].status(), lane) - start) & 255) < count && cycle < limit)
      @(negedge clk);
    if (cycle >= limit)
      fail($sformatf("lane %0d did not complete %0d updates in time", lane, count));
  endtask

  // template hold: the model's template and gain of a lane are kept at one point and compared later
  int kept_template [LANES][1024];
  int kept_gain [LANES];

  function automatic void keep_lane(int lane);
    for (int i = 0; i < 1024; i++)
      kept_template[lane][i] = candidates[0].template_sample(lane, i);
    kept_gain[lane] = candidates[0].gain(lane);
  endfunction

  function automatic int words_changed(int lane);
    int count;
    count = 0;
    for (int i = 0; i < 1024; i++)
      if (candidates[0].template_sample(lane, i) != kept_template[lane][i])
        count++;
    return count;
  endfunction

  // the start of the lane's next update, and whether the engine holds it
  task automatic next_update(int lane, output bit held);
    longint limit;
    limit = cycle + 60000;
    while (candidates[0].update_lane() == lane)
      @(negedge clk);
    while (candidates[0].update_lane() != lane && cycle < limit)
      @(negedge clk);
    if (cycle >= limit)
      fail($sformatf("no update of lane %0d started in time", lane));
    held = candidates[0].update_held();
  endtask

  task automatic update_end(int lane);
    while (candidates[0].update_lane() == lane)
      @(negedge clk);
  endtask

  // ring_out shows bit 0 of the ring in every cycle, so it is checked between accesses too
  bit ring_shifting = 1'b0;

  always @(negedge ring_clk)
    if (!finished && !ring_shifting && cycle > 3 && ring_out !== ring_mirror[0])
      fail($sformatf("ring_out %b while the ring holds %b in bit 0", ring_out, ring_mirror[0]));

  // configuration ring host, every task starts and ends at a falling edge of ring_clk
  task automatic ring_shift_in(logic [CFG_MAX-1:0] image, int abort_at = -1);
    logic [RING_BITS-1:0] vector;
    logic [RING_BITS-1:0] seen;
    vector = '0;
    for (int i = 0; i < RING_BITS; i += 32)
      vector[i +: 32] = $urandom;
    vector[CFG_BITS-1:0] = image[CFG_BITS-1:0];
    seen = '0;
    ring_shifting = 1'b1;
    for (int i = 0; i < RING_BITS; i++) begin
      if (i == abort_at) begin
        ring_shift = 1'b0;

        // clear of the falling edge, where ring_out is checked
        #(RING_PERIOD / 4.0);
        ring_reset_assert();
        ring_shifting = 1'b0;
        @(negedge ring_clk);
        return;
      end
      seen[i] = ring_out;
      ring_in = vector[i];
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    check_ring_contents(seen);
    ring_mirror = vector;
    ring_status_kind = 0;
    ring_shifting = 1'b0;
  endtask

  function automatic void check_ring_contents(logic [RING_BITS-1:0] seen);
    logic [STS_MAX-1:0] status;
    if (seen[CFG_BITS-1:0] !== ring_mirror[CFG_BITS-1:0])
      fail($sformatf("ring configuration read back %h, expected %h", seen[CFG_BITS-1:0], ring_mirror[CFG_BITS-1:0]));
    status = '0;
    status[STS_BITS-1:0] = seen[RING_BITS-1:CFG_BITS];
    if (ring_status_kind == 0) begin
      if (seen[RING_BITS-1:CFG_BITS] !== ring_mirror[RING_BITS-1:CFG_BITS])
        fail($sformatf("ring status part read back %h, expected the shifted bits %h",
                       seen[RING_BITS-1:CFG_BITS], ring_mirror[RING_BITS-1:CFG_BITS]));
    end else if (ring_status_kind == 1) begin
      bit found;
      found = 1'b0;
      foreach (ring_status_set[i])
        if (ring_status_set[i] === status)
          found = 1'b1;
      if (!found) begin
        fail($sformatf("status read back: %0s", status_text(status)));
        foreach (ring_status_set[i])
          $display("ERROR   expected one of: %0s", status_text(ring_status_set[i]));
      end else begin
        $display("INFO %0.1f ns: status read back %0s", $realtime, status_text(status));
        if (tally != null)
          tally_result(tally.take(status));
      end
    end
  endfunction

  function automatic int horizon_acs();
    return int'((12.0 * RING_PERIOD + 3.0 * RING_PERIOD) / period_ns) + 8;
  endfunction

  // no boundary can fall inside the next configuration interval
  function automatic bit quiet_ahead(logic [CFG_MAX-1:0] image);
    int horizon;
    if (!opened || !rst_n)
      return 1'b1;
    horizon = horizon_acs();
    if (cross_pending || zc_high > 0 || mains_zc)
      return 1'b0;
    if (zc_on && (zc_next - zc_count <= horizon + 4 || zc_count < 8))
      return 1'b0;
    for (int l = 0; l < LANES; l++) begin
      int distance;
      bit enabled;
      enabled = image_enable(image, l);
      foreach (candidate_shadow[i])
        enabled |= image_enable(candidate_shadow[i], l);
      if (!enabled)
        continue;
      for (int k = 0; k <= candidate_shadow.size(); k++) begin
        int phase;
        phase = (k == candidate_shadow.size()) ? image_phase(image, l) : image_phase(candidate_shadow[k], l);
        distance = phase - phase_next;
        if (distance < -2)
          distance += zc_period;
        if (distance >= -2 && distance <= horizon)
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic ring_update_pulse(bit sure = 1'b1, real reset_after = -1.0, int reset_cycles = 3,
                                   real main_reset_after = -1.0);
    logic [CFG_MAX-1:0] image;
    image = '0;
    image[CFG_BITS-1:0] = ring_mirror[CFG_BITS-1:0];
    if (differs_from_shadow(image)) begin
      while (!quiet_ahead(image))
        @(negedge ring_clk);
      tone_hold_until = $realtime + (14.0 * RING_PERIOD);
    end
    for (int l = 0; l < LANES; l++)
      if (image_enable(image, l))
        programmed_phases[l].push_back(image_phase(image, l));
    ring_update = 1'b1;
    @(posedge ring_clk);
    image_mirror = image;
    ring_status_kind = last_snapshot_known ? 1 : 2;
    ring_status_set = last_snapshot;
    pending_image = image;
    pending_sure = sure;
    pending_status_valid = 1'b1;
    pending_status.delete();
    foreach (candidates[i])
      add_status(pending_status, candidates[i].status());
    if (tally != null) begin
      tally.snapshot_to_ring();
      tally.pending_start();
    end
    pending_start = $realtime - period_ns;
    pending_end = $realtime + 12.0 * RING_PERIOD + 2.0 * period_ns;
    pending_active = 1'b1;
    if (main_reset_after >= 0.0)
      fork
        begin
          #(main_reset_after);
          if (on_clk_edge())
            #(period_ns * 0.1);
          main_reset_now();
        end
      join_none
    if (reset_after >= 0.0) begin
      fork
        begin
          @(negedge ring_clk);
          if (ring_rst_n)
            ring_update = 1'b0;
        end
        begin
          #(reset_after);
          ring_reset_assert();
        end
      join
      @(negedge ring_clk);
      repeat (reset_cycles) @(negedge ring_clk);
      ring_reset_release();
      return;
    end
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (16) @(negedge ring_clk);
  endtask

  // the ring ignores its inputs at the first two edges after the release, so a shift and an update sent there must
  // leave no trace
  task automatic ring_reset_release();
    // a quarter period after the falling edge, since a release at a rising edge races the ring reset synchronizer
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
    ring_shift = 1'b1;
    ring_in = 1'b1;
    ring_update = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b0;
  endtask

  // a ring reset leaves the outcome of a transfer in flight open, and the ring inputs are held active throughout
  // because the ring must ignore them
  function automatic void ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_shift = 1'b1;
    ring_in = 1'b1;
    ring_update = 1'b1;
    ring_mirror = '0;
    ring_status_kind = 0;
    image_mirror = '0;
    if (pending_active) begin
      pending_sure = 1'b0;
      pending_status_valid = 1'b0;
    end
    last_snapshot_known = 1'b0;
  endfunction

  // a read-out cut by a ring reset between two edges, so that the check of ring_out at the falling edge sees the
  // ring either before the reset or after it
  task automatic ring_shift_cut(int bits);
    ring_shifting = 1'b1;
    for (int i = 0; i < bits; i++) begin
      ring_in = 1'($urandom);
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    #(RING_PERIOD / 4.0);
    ring_reset_assert();
    ring_shifting = 1'b0;
    @(negedge ring_clk);
  endtask

  task automatic ring_write(logic [CFG_MAX-1:0] image);
    @(negedge ring_clk);
    ring_shift_in(image);
    ring_update_pulse();
  endtask

  // status read back: one update takes the snapshot, the second brings it into the ring
  task automatic ring_read_status();
    logic [CFG_MAX-1:0] image;
    image = '0;
    image[CFG_BITS-1:0] = ring_mirror[CFG_BITS-1:0];
    @(negedge ring_clk);
    ring_update_pulse();
    ring_update_pulse();
    ring_shift_in(image);
  endtask

  function automatic void configure_lanes_off();
    for (int l = 0; l < LANES; l++) begin
      cfg_enable[l] = 1'b0;
      cfg_step[l] = 1;
      cfg_phase[l] = 200 + 600 * l;
    end
  endfunction

  // power-up: ring first, so that the reload after the main reset copies the programmed image
  task automatic start_up();
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model_main_reset();
    need_reload = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_reset_release();
    ring_shift_in(build_image());
    ring_update_pulse();
    main_reset_release();
    wait_open();
  endtask

  task automatic start_mains(int first, int period);
    zc_period = period;
    zc_next = first;
    zc_count = 0;
    zc_on = 1'b1;
  endtask

  function automatic void check_figure(string name, int value, int expected);
    $display("FIGURE %0s %0d", name, value);
    if (value != expected)
      fail($sformatf("%0s is %0d, expected %0d", name, value, expected));
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("INFO test %0s: %0d clock cycles, %0d advancing cycles, %0d crossings, %0d requests, %0d errors",
             test_name, cycle, ac, crossings, agent_requests, errors);
    $display("INFO final model status: %0s", status_text(candidates[0].status()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  task automatic end_run();
    wait_cycles(8);
    finish_run();
  endtask

  // energy of the noise left in a phase range, measured on the cleaned output
  task automatic energy_start(int low, int high);
    energy_low = low;
    energy_high = high;
    raw_energy = 0.0;
    clean_energy = 0.0;
    energy_pairs = 0;
    energy_on = 1'b1;
  endtask

  function automatic real energy_ratio();
    energy_on = 1'b0;
    if (raw_energy <= 0.0)
      return 1.0;
    return clean_energy / raw_energy;
  endfunction

  function automatic void expect_status(string what, bit condition);
    if (!condition)
      fail($sformatf("%0s (model status: %0s)", what, status_text(candidates[0].status())));
  endfunction

  // tests
  task automatic test_directed();
    int trained_gain;
    logic [STS_MAX-1:0] status;
    configure_lanes_off();
    cfg_enable[0] = 1'b1;
    cfg_step[0] = 1;
    cfg_phase[0] = 400;
    cfg_enable[1] = 1'b1;
    cfg_step[1] = 3;
    cfg_phase[1] = 1800;
    cfg_tolerance = 6;
    noise_amplitude = 0;
    pulse_at = {480, 700};
    gap_percent = 5;
    tone_on = 1'b1;
    tone_percent = 90;
    rmd_percent = 80;
    start_up();
    start_mains(40, 3000);

    // lock after the third crossing
    steady_crossings = 1'b1;
    wait_crossings(2);
    wait_acs(5);
    if (candidates[0].locked())
      fail("model locked after two crossings");
    wait_crossings(1);
    wait_acs(5);
    if (!candidates[0].locked())
      fail("model not locked after three crossings at a steady period");
    ring_read_status();
    status = candidates[0].status();
    if (status_period(status) != 3000)
      fail($sformatf("measured period %0d, expected 3000", status_period(status)));

    // first update trains lane 0 from one window
    wait_updates(0, 1);
    if (!candidates[0].trained(0) || candidates[0].gain(0) == 0)
      fail("lane 0 not trained by its first update");
    trained_gain = candidates[0].gain(0);
    $display("INFO lane 0 gain after one update: %0d", trained_gain);

    // next window cancels, and its update carries a framing error
    agent_bad_last = 1;
    wait_crossings(1);
    energy_start(400, 914);
    wait_acs(1200);
    begin
      real ratio;
      ratio = energy_ratio();
      $display("INFO lane 0 window: residual noise energy ratio %0.4f over %0d pairs", ratio, energy_pairs);
      if (ratio > 0.05)
        fail($sformatf("trained lane 0 leaves %0.3f of the impulse energy", ratio));
    end
    wait_updates(0, 1);
    agent_bad_last = 2;
    wait_updates(0, 1);
    agent_bad_last = 0;
    expect_status("framing counter after two bad updates", status_framing(candidates[0].status()) == 2);
    if (!candidates[0].trained(1) || candidates[0].gain(1) != 0)
      fail($sformatf("lane 1 saw no noise, so its gain should be 0 (trained %0d gain %0d)",
                     candidates[0].trained(1), candidates[0].gain(1)));
    ring_read_status();

    // the impulse reverses at twice its size, and lane 0's gain goes to the bottom of its range
    wait_crossings(1);
    pulse_scale = -2;
    wait_updates(0, 1);
    pulse_scale = 1;
    if (candidates[0].gain(0) != -512)
      fail($sformatf("lane 0 gain %0d after a reversed impulse, expected the clamp at -512", candidates[0].gain(0)));

    // lock held at the tolerance, lost one pair beyond it, and regained
    wait_crossings(1);
    zc_period = 3006;
    zc_next = 3006;
    wait_crossings(1);
    wait_acs(5);
    expect_status("lock kept with the period off by the tolerance",
                  candidates[0].locked() && status_period(candidates[0].status()) == 3006);
    zc_period = 3013;
    zc_next = 3013;
    wait_crossings(1);
    wait_acs(5);
    expect_status("lock lost with the period off by one more than the tolerance", !candidates[0].locked());
    wait_crossings(1);
    wait_acs(5);
    expect_status("lock regained at a steady period", candidates[0].locked());
    ring_read_status();
    end_run();
  endtask

  task automatic test_gaps();
    bit held;
    configure_lanes_off();
    cfg_enable[0] = 1'b1;
    cfg_phase[0] = 300;
    cfg_step[0] = 0;
    cfg_enable[1] = 1'b1;
    cfg_phase[1] = 1200;
    cfg_step[1] = 7;
    pulse_at = {350, 640, 1300, 1650};
    gap_percent = 25;
    burst_gaps = 1'b1;
    junk_when_idle = 1'b1;
    edge_gap_phase = {300, 303, 816, 818, 1200, 1203, 1716, 1718};
    gap_at_pulse = 1'b1;
    tone_on = 1'b1;
    tone_percent = 70;
    rmd_percent = 60;
    start_up();
    start_mains(30, 3000);

    // lane 1 starts held, so its update is counted and leaves it untrained
    wait_crossings(3);
    next_update(1, held);
    update_end(1);
    if (!held || candidates[0].trained(1) || candidates[0].gain(1) != 0)
      fail($sformatf("lane 1 at step 7: update held %0d, then trained %0d gain %0d, expected an untrained lane",
                     held, candidates[0].trained(1), candidates[0].gain(1)));

    // back to step 2, where its first written update replaces the template
    cfg_step[1] = 2;
    ring_write(build_image());
    do
      next_update(1, held);
    while (held);
    update_end(1);
    if (!candidates[0].trained(1))
      fail("lane 1 not trained by its first update after the hold");
    wait_crossings(2);
    ring_read_status();
    expect_status("both lanes updated", status_updates(candidates[0].status(), 0) >= 2
                  && status_updates(candidates[0].status(), 1) >= 2);

    // lane 1 held over two updates while the impulse is reversed: its windows keep cancelling with the template
    // and gain it had, and lane 0 learns the reversed impulse meanwhile
    cfg_step[1] = 7;
    ring_write(build_image());
    do
      next_update(1, held);
    while (!held);
    keep_lane(0);
    keep_lane(1);
    pulse_scale = -1;
    update_end(1);
    next_update(1, held);
    update_end(1);
    $display("INFO lane 1 held: %0d template words and gain %0d -> %0d; lane 0 meanwhile %0d words and gain %0d -> %0d",
             words_changed(1), kept_gain[1], candidates[0].gain(1), words_changed(0), kept_gain[0],
             candidates[0].gain(0));
    if (!held || words_changed(1) != 0 || candidates[0].gain(1) != kept_gain[1] || !candidates[0].trained(1))
      fail("lane 1 template or gain changed over two held updates");
    if (words_changed(0) == 0 || candidates[0].gain(0) == kept_gain[0])
      fail("lane 0 did not learn the reversed impulse while lane 1 was held");

    // set back, lane 1 averages on from the held template
    pulse_scale = 1;
    cfg_step[1] = 2;
    ring_write(build_image());
    do
      next_update(1, held);
    while (held);
    update_end(1);
    if (words_changed(1) == 0)
      fail("lane 1 template unchanged by its first update after the hold");
    wait_crossings(1);
    wait_acs(1800);
    end_run();
  endtask

  task automatic test_overlap();
    int gain_before [LANES];
    int template_before [LANES];
    int updates_before [LANES];
    int missed_before;
    int missed_start [LANES];
    int reserved_lane;
    int mark;
    logic [STS_MAX-1:0] status;
    real ratio;
    configure_lanes_off();
    cfg_enable[0] = 1'b1;
    cfg_phase[0] = 300;
    cfg_step[0] = 0;
    cfg_enable[1] = 1'b1;
    cfg_phase[1] = 500;
    cfg_step[1] = 0;
    pulse_at = {340, 420, 650, 860, 940};
    gap_percent = 5;
    tone_on = 1'b1;
    tone_percent = 50;
    cfg_power_step = 7;
    start_up();
    start_mains(30, 3000);

    // two overlapping lanes converge without subtracting twice
    wait_crossings(3);
    energy_start(503, 814);
    wait_acs(1100);
    ratio = energy_ratio();
    $display("INFO overlap before training: residual ratio %0.4f", ratio);
    wait_crossings(4);
    energy_start(503, 814);
    wait_acs(1100);
    ratio = energy_ratio();
    $display("INFO overlap after %0d and %0d updates: residual ratio %0.4f over %0d pairs",
             status_updates(candidates[0].status(), 0), status_updates(candidates[0].status(), 1), ratio, energy_pairs);
    if (ratio > 0.1)
      fail($sformatf("overlapping lanes leave %0.3f of the impulse energy", ratio));
    expect_status("both overlapping lanes updated several times",
                  status_updates(candidates[0].status(), 0) >= 3 && status_updates(candidates[0].status(), 1) >= 3);

    // four adjacent windows share two buffers. Lane 3 comes in at step 7, the hold, so its updates are counted
    // but it stays untrained, and its window passes the pairs as they came.
    for (int l = 0; l < LANES; l++) begin
      cfg_enable[l] = 1'b1;
      cfg_phase[l] = 300 + WINDOW_CYCLES * l;
      cfg_step[l] = 4 + l;
    end
    pulse_at = {340, 420, 650, 1000, 1500, 2000};
    for (int l = 0; l < LANES; l++) begin
      gain_before[l] = candidates[0].gain(l);
      template_before[l] = candidates[0].template_sample(l, 300);
    end
    wait_acs(200);
    ring_write(build_image());
    wait_crossings(1);
    status = candidates[0].status();
    for (int l = 0; l < LANES; l++)
      updates_before[l] = status_updates(status, l);
    energy_start(300 + 3 * WINDOW_CYCLES + 3, 300 + 4 * WINDOW_CYCLES - 2);
    wait_crossings(2);
    wait_acs(2000);
    ratio = energy_ratio();
    $display("INFO held lane 3 window: residual ratio %0.4f over %0d pairs", ratio, energy_pairs);
    if (energy_pairs == 0 || ratio != 1.0)
      fail($sformatf("untrained lane 3 at step 7 changed its window's pairs (ratio %0.6f)", ratio));
    status = candidates[0].status();
    for (int l = 0; l < LANES; l++) begin
      $display("INFO lane %0d: gain %0d -> %0d, template[300] %0d -> %0d, updates %0d -> %0d",
               l, gain_before[l], candidates[0].gain(l), template_before[l], candidates[0].template_sample(l, 300),
               updates_before[l], status_updates(status, l));
      if (status_updates(status, l) == updates_before[l])
        fail($sformatf("lane %0d not updated within two mains periods of adjacent windows", l));
      if (l == 3 && (candidates[0].trained(l) || candidates[0].gain(l) != 0))
        fail("lane 3 trained at step 7");
      if (l < 3 && candidates[0].gain(l) == gain_before[l]
          && candidates[0].template_sample(l, 300) == template_before[l])
        fail($sformatf("lane %0d template and gain unchanged", l));
    end
    expect_status("a window found no buffer", status_missed(status, 0) + status_missed(status, 1)
                  + status_missed(status, 2) + status_missed(status, 3) > 0);
    ring_read_status();

    // lanes 2 and 3 due in one cycle, then lane 3 disabled while it waits for a buffer
    cfg_phase[2] = 1500;
    cfg_phase[3] = 1500;
    ring_write(build_image());
    wait_crossings(1);
    missed_before = status_missed(candidates[0].status(), 3);
    wait_crossings(2);
    wait_acs(1600);
    expect_status("lane 3 missed a window due with lane 2's", status_missed(candidates[0].status(), 3) > missed_before);
    cfg_enable[3] = 1'b0;
    ring_write(build_image());
    wait_crossings(2);
    wait_acs(1000);
    ring_read_status();

    // lanes 0 to 2 due together: lane 0 takes the free buffer, and lanes 1 and 2 take turns to miss and to hold the
    // next released buffer, so the lane that did not miss this period is disabled at the end of the next one
    for (int l = 0; l < 3; l++) begin
      cfg_enable[l] = 1'b1;
      cfg_phase[l] = 200;
    end
    ring_write(build_image());
    wait_crossings(2);
    status = candidates[0].status();
    for (int l = 0; l < LANES; l++)
      missed_start[l] = status_missed(status, l);
    wait_phase(600);
    reserved_lane = -1;
    for (int l = 1; l < 3; l++)
      if (status_missed(candidates[0].status(), l) == missed_start[l])
        reserved_lane = l;
    if (reserved_lane < 0) begin
      fail("stimulus: lanes 1 and 2 did not take turns to miss");
    end else begin
      cfg_enable[reserved_lane] = 1'b0;
      mark = crossings;
      @(negedge ring_clk);
      ring_shift_in(build_image());
      while (crossings == mark)
        @(negedge clk);
      status = candidates[0].status();
      for (int l = 0; l < LANES; l++) begin
        missed_start[l] = status_missed(status, l);
        updates_before[l] = status_updates(status, l);
      end
      @(negedge ring_clk);
      ring_update_pulse();
      wait_phase(2000);
      if (status_missed(candidates[0].status(), reserved_lane) == missed_start[reserved_lane])
        fail($sformatf("stimulus: lane %0d did not miss before it was disabled", reserved_lane));
      wait_crossings(2);
      wait_acs(100);
      status = candidates[0].status();
      for (int l = 0; l < 3; l++)
        if (l != reserved_lane && status_updates(status, l) - updates_before[l] < 2)
          fail($sformatf("lane %0d not captured after lane %0d's reserved buffer was passed on (model status: %0s)",
                         l, reserved_lane, status_text(status)));
    end
    ring_read_status();
    end_run();
  endtask

  // the engine is held so that the first release comes a period after the windows that missed, and the second
  // release comes only after the next windows, which makes the choice of the first one visible
  task automatic stagger_releases();
    agent_hold_at = 0;
    wait_crossings(1);
    wait_phase(450);
    agent_hold_at = -1;
    while (rmd_req !== 1'b1)
      @(negedge clk);
    while (rmd_req === 1'b1)
      @(negedge clk);
    agent_hold_at = 0;
    wait_crossings(1);
    wait_phase(450);
    agent_hold_at = -1;
  endtask

  task automatic test_overrun();
    int held [4];
    bit held_update;
    int waiting [4];
    int skipped_before;
    int waits_before;
    int missed_start [LANES];
    logic [STS_MAX-1:0] status;
    held = '{1, 0, 2, 3};
    waiting = '{0, 1, 3, 2};

    // lanes 0 and 1 take both buffers, lane 3 misses before lane 2, and lane 3 must get the first release
    configure_lanes_off();
    for (int l = 0; l < LANES; l++)
      cfg_enable[l] = 1'b1;
    cfg_phase[0] = 200;
    cfg_phase[1] = 200;
    cfg_phase[3] = 250;
    cfg_phase[2] = 400;
    pulse_at = {300, 500, 900};
    gap_percent = 3;
    tone_on = 1'b1;
    tone_percent = 30;
    start_up();
    start_mains(30, 3000);
    wait_crossings(3);
    status = candidates[0].status();
    for (int l = 0; l < LANES; l++)
      missed_start[l] = status_missed(status, l);
    stagger_releases();
    status = candidates[0].status();
    if (status_missed(status, 3) == missed_start[3] || status_missed(status, 2) == missed_start[2])
      fail("stimulus: lanes 2 and 3 were meant to miss one after the other");
    wait_crossings(2);
    ring_read_status();

    // the same from a main reset with the lanes swapped: lane 1 misses before lane 0 and must get the first release
    main_reset_assert();
    cfg_phase[2] = 200;
    cfg_phase[3] = 200;
    cfg_phase[1] = 250;
    cfg_phase[0] = 400;
    ring_write(build_image());
    main_reset_release();
    wait_open();
    start_mains(30, 3000);
    wait_crossings(3);
    status = candidates[0].status();
    for (int l = 0; l < LANES; l++)
      missed_start[l] = status_missed(status, l);
    stagger_releases();
    status = candidates[0].status();
    if (status_missed(status, 1) == missed_start[1] || status_missed(status, 0) == missed_start[0])
      fail("stimulus: lanes 1 and 0 were meant to miss one after the other");
    wait_crossings(2);
    ring_read_status();

    // each lane in turn holds the engine over its next window, and another lane then waits for its own window
    for (int round = 0; round < 4; round++) begin
      configure_lanes_off();
      cfg_enable[held[round]] = 1'b1;
      cfg_phase[held[round]] = 100;
      cfg_enable[waiting[round]] = 1'b1;
      cfg_phase[waiting[round]] = 800;
      ring_write(build_image());
      wait_crossings(round == 0 ? 2 : 1);
      skipped_before = status_skipped(candidates[0].status(), held[round]);
      agent_hold_at = 500;
      wait_crossings(1);
      wait_phase(800 + 20);
      waits_before = agent_wait_events;
      agent_hold_at = -1;
      wait_phase(800 + 600);
      if (status_skipped(candidates[0].status(), held[round]) == skipped_before)
        fail($sformatf("lane %0d window not skipped while claimed", held[round]));
      if (agent_wait_events == waits_before)
        fail($sformatf("the update of lane %0d did not wait for its window to close", waiting[round]));
      $display("INFO overrun round %0d: lane %0d skipped %0d, lane %0d waited", round, held[round],
               status_skipped(candidates[0].status(), held[round]), waiting[round]);
    end

    // Each update takes the step of its own window. The engine is a period behind on lane 1 while lane 2 captures
    // a reversed impulse, and the host changes lane 2's step before the engine claims that buffer, so lane 2's
    // next window opens at the new step and is not captured. A window captured at 7 and claimed at 3 stays unwritten.
    configure_lanes_off();
    cfg_enable[1] = 1'b1;
    cfg_phase[1] = 100;
    cfg_enable[2] = 1'b1;
    cfg_phase[2] = 800;
    cfg_step[2] = 7;
    ring_write(build_image());
    wait_crossings(2);
    update_end(2);
    if (!candidates[0].trained(2) || candidates[0].gain(2) == 0)
      fail("stimulus: lane 2 was meant to be trained before its step cases");
    agent_hold_at = 500;
    wait_phase(700);
    pulse_scale = -1;
    wait_phase(810);
    if (candidates[0].active_step(2) != 7 || !candidates[0].lane_in_window(2))
      fail("stimulus: lane 2 window was meant to open held");
    wait_phase(1400);
    pulse_scale = 1;
    cfg_step[2] = 3;
    ring_write(build_image());
    wait_crossings(1);
    wait_phase(820);
    if (candidates[0].active_step(2) != 3 || candidates[0].update_lane() != 1)
      fail("stimulus: lane 2 was meant to open at step 3 while the engine is still on lane 1");
    agent_hold_at = -1;
    next_update(2, held_update);
    keep_lane(2);
    if (ac - int'(candidates[0].outputs().rmd_req_start) < zc_period)
      fail("stimulus: the update of lane 2 was meant to take the window of the period before");
    if (!held_update || candidates[0].update_step() != 7)
      fail($sformatf("lane 2 window captured at step 7 and claimed at step 3 not held (update step %0d)",
                     candidates[0].update_step()));
    update_end(2);
    $display("INFO lane 2 window captured at step 7, claimed at step 3: %0d template words written, gain %0d -> %0d",
             words_changed(2), kept_gain[2], candidates[0].gain(2));
    if (words_changed(2) != 0 || candidates[0].gain(2) != kept_gain[2] || !candidates[0].trained(2))
      fail("lane 2 template or gain written by an update of a window captured at step 7");

    // the reverse: a window captured at 3 and claimed after the lane was set to 7 is written with k = 5, and the
    // lane's next window at 7 cancels with the written template
    agent_hold_at = 500;
    wait_crossings(1);
    wait_phase(700);
    pulse_scale = -1;
    wait_phase(810);
    if (candidates[0].active_step(2) != 3 || !candidates[0].lane_in_window(2))
      fail("stimulus: lane 2 window was meant to open at step 3");
    wait_phase(1400);
    pulse_scale = 1;
    cfg_step[2] = 7;
    ring_write(build_image());
    wait_crossings(1);
    wait_phase(820);
    if (candidates[0].active_step(2) != 7 || candidates[0].update_lane() != 1)
      fail("stimulus: lane 2 was meant to open held while the engine is still on lane 1");
    agent_hold_at = -1;
    next_update(2, held_update);
    keep_lane(2);
    if (ac - int'(candidates[0].outputs().rmd_req_start) < zc_period)
      fail("stimulus: the update of lane 2 was meant to take the window of the period before");
    if (held_update || candidates[0].update_step() != 3 || template_shift(candidates[0].update_step()) != 5)
      fail($sformatf("lane 2 window captured at step 3 and claimed at step 7: held %0d, update step %0d, expected k = 5",
                     held_update, candidates[0].update_step()));
    update_end(2);
    $display("INFO lane 2 window captured at step 3, claimed at step 7: %0d template words written, gain %0d -> %0d",
             words_changed(2), kept_gain[2], candidates[0].gain(2));
    if (words_changed(2) == 0 || candidates[0].gain(2) == kept_gain[2])
      fail("lane 2 template and gain not written by an update of a window captured at step 3");
    wait_crossings(1);
    wait_phase(800 + 520);
    ring_read_status();
    reach_case();
    end_run();
  endtask

  // A lane whose phase is not below the measured period can never come due. The crossing that loads such a phase
  // drops the lane: it stops being missed, and a buffer reserved for it is passed on, so the lanes that still come
  // due keep being captured and updated. Lanes 0 and 1 take both buffers at their openings, lanes 2 and 3 miss and
  // get the releases, then the host moves lanes 2 and 3 beyond the period while they are still enabled. The case
  // starts from a main reset, as the last part of the overrun run.
  task automatic reach_case();
    logic [STS_MAX-1:0] status;
    int updates_start [LANES];
    int missed_start [LANES];
    int requests_start;
    bit reserved_seen;
    bit missed_seen;
    main_reset_assert();
    configure_lanes_off();
    for (int l = 0; l < LANES; l++)
      cfg_enable[l] = 1'b1;
    cfg_phase[0] = 100;
    cfg_phase[1] = 200;
    cfg_phase[2] = 1000;
    cfg_phase[3] = 1100;
    cfg_step[0] = 0;
    cfg_step[1] = 2;
    cfg_step[2] = 4;
    cfg_step[3] = 6;
    cfg_tolerance = 0;
    pulse_at = {150, 1050};
    pulse_scale = 1;
    gap_percent = 0;
    rmd_percent = 30;
    agent_hold_at = -1;
    ring_write(build_image());
    main_reset_release();
    wait_open();
    start_mains(30, 3000);
    wait_crossings(3);
    if (!candidates[0].locked())
      fail("stimulus: the tracker was meant to lock at the third crossing");
    status = candidates[0].status();
    for (int l = 0; l < LANES; l++) begin
      updates_start[l] = status_updates(status, l);
      missed_start[l] = status_missed(status, l);
    end
    wait_crossings(6);
    status = candidates[0].status();
    for (int l = 2; l < LANES; l++) begin
      if (status_missed(status, l) == missed_start[l])
        fail($sformatf("stimulus: lane %0d was meant to miss windows", l));
      if (status_updates(status, l) == updates_start[l])
        fail($sformatf("stimulus: lane %0d was meant to be updated from reserved buffers", l));
    end
    $display("INFO reach: in six periods lanes 0 to 3 updated %0d %0d %0d %0d times, lanes 2 and 3 missed %0d %0d",
             status_updates(status, 0) - updates_start[0], status_updates(status, 1) - updates_start[1],
             status_updates(status, 2) - updates_start[2], status_updates(status, 3) - updates_start[3],
             status_missed(status, 2) - missed_start[2], status_missed(status, 3) - missed_start[3]);

    // Lanes 2 and 3 stay enabled at phases not below the period, lane 2 at the period itself. The host shifts the
    // new phases in. The re-modulator then stops at transfer 500 of every update until phase 2,000, so that one
    // release a period falls after both lanes' windows, and the host updates once such a release reserves a buffer
    // for lane 2 or 3, which therefore meets the crossing that loads the new phases.
    cfg_phase[2] = 3000;
    cfg_phase[3] = 3500;
    @(negedge ring_clk);
    ring_shift_in(build_image());
    reserved_seen = 1'b0;
    agent_hold_at = 500;
    begin
      int limit;
      limit = crossings + 12;
      while (!reserved_seen && crossings < limit) begin
        wait_phase(2000);
        agent_hold_at = -1;
        while (!reserved_seen && phase_next < 2400) begin
          @(negedge clk);
          for (int l = 2; l < LANES; l++)
            reserved_seen |= candidates[0].reserved_for(l);
        end
        agent_hold_at = 500;
      end
    end
    if (!reserved_seen)
      fail("stimulus: no buffer was reserved for lane 2 or 3 after their windows in 12 periods");
    @(negedge ring_clk);
    ring_update_pulse();
    reserved_seen = 1'b0;
    missed_seen = 1'b0;
    begin
      int target;
      target = crossings + 1;
      while (crossings < target) begin
        reserved_seen = 1'b0;
        missed_seen = 1'b0;
        for (int l = 2; l < LANES; l++) begin
          reserved_seen |= candidates[0].reserved_for(l);
          missed_seen |= candidates[0].lane_missed(l);
        end
        @(negedge clk);
      end
    end
    if (!reserved_seen)
      fail("stimulus: a buffer was meant to be reserved for lane 2 or 3 at the crossing that loaded their new phases");
    $display("INFO reach: at the crossing that loaded the new phases, reserved for lane 2 or 3: %0d, missed: %0d",
             reserved_seen, missed_seen);
    agent_hold_at = -1;
    for (int l = 2; l < LANES; l++)
      if (candidates[0].reserved_for(l) || candidates[0].lane_missed(l))
        fail($sformatf("lane %0d still missed or reserved after the crossing that left it out of reach", l));

    status = candidates[0].status();
    for (int l = 0; l < LANES; l++) begin
      updates_start[l] = status_updates(status, l);
      missed_start[l] = status_missed(status, l);
    end
    requests_start = agent_requests;
    wait_crossings(15);
    ring_read_status();
    status = candidates[0].status();
    $display("INFO reach: in the 15 periods after, lanes 0 and 1 updated %0d %0d times and missed %0d %0d, %0d requests",
             status_updates(status, 0) - updates_start[0], status_updates(status, 1) - updates_start[1],
             status_missed(status, 0) - missed_start[0], status_missed(status, 1) - missed_start[1],
             agent_requests - requests_start);
    for (int l = 0; l < 2; l++)
      if (status_updates(status, l) - updates_start[l] < 5)
        fail($sformatf("lane %0d updated only %0d times in 15 periods after lanes 2 and 3 left the period", l,
                       status_updates(status, l) - updates_start[l]));
    for (int l = 2; l < LANES; l++)
      if (status_missed(status, l) != missed_start[l] || status_updates(status, l) != updates_start[l])
        fail($sformatf("lane %0d out of reach counted a miss or an update", l));
  endtask

  task automatic test_restart();
    int lengths [$];
    configure_lanes_off();
    cfg_power_step = 0;
    cfg_power_init = 300;
    gap_percent = 10;
    tone_on = 1'b1;
    tone_percent = 100;
    lengths = {1, 1, 1, 2, 1, 3, 2, 4, 5, 6, 7, 8, 9, 1, 9, 3, 100, 1000, 4095, 4096};
    foreach (lengths[i]) begin
      symbol_length_queue.push_back(lengths[i]);
      symbol_first_queue.push_back(1'b1);
    end
    symbol_length_queue.push_back(4096 + 700);
    symbol_first_queue.push_back(1'b0);
    symbol_length_queue.push_back(7);
    symbol_first_queue.push_back(1'b1);
    symbol_length_queue.push_back(3);
    symbol_first_queue.push_back(1'b1);
    symbol_length_queue.push_back(1);
    symbol_first_queue.push_back(1'b1);
    start_up();
    while (symbol_length_queue.size() > 3)
      wait_cycles(100);
    tone_percent = 60;
    symbol_length_queue.push_back(2);
    symbol_first_queue.push_back(1'b1);
    symbol_length_queue.push_back(600);
    symbol_first_queue.push_back(1'b1);
    while (symbol_length_queue.size() > 0)
      wait_cycles(100);

    // zero decision errors let the powers of tones 0 to 3 decay to the smallest values
    quiet_errors = 1'b1;
    for (int i = 0; i < 60; i++) begin
      symbol_length_queue.push_back(1 + i % 4);
      symbol_first_queue.push_back(1'b1);
    end
    while (symbol_length_queue.size() > 0)
      wait_cycles(100);
    wait_acs(200);
    if (candidates[0].power(1) > 2)
      fail($sformatf("power of tone 1 is %0d after decaying, expected 2 or less", candidates[0].power(1)));
    quiet_errors = 1'b0;
    symbol_length_queue.push_back(40);
    symbol_first_queue.push_back(1'b1);
    wait_acs(700);
    end_run();
  endtask

  task automatic test_config();
    bit all_trained;
    bit held;
    int lane;
    int code;
    int requests;
    configure_lanes_off();
    for (int l = 0; l < LANES; l++) begin
      cfg_enable[l] = 1'b1;
      cfg_phase[l] = 400 + 30 * l;
      cfg_step[l] = l;
    end
    pulse_at = {480, 1300};
    gap_percent = 5;
    tone_on = 1'b1;
    tone_percent = 100;
    cfg_power_step = 1;
    start_up();
    start_mains(30, 3000);

    // train every lane once, so that the template step of each later update shows in the output
    all_trained = 1'b0;
    while (!all_trained) begin
      wait_cycles(100);
      all_trained = 1'b1;
      for (int l = 0; l < LANES; l++)
        all_trained &= candidates[0].trained(l);
    end

    // mid-window and mid-symbol: new steps, and lane 0 moves to phase 1200 from the next crossing. Lane 2's new
    // step is 7, which holds it from its next window on.
    wait_crossings(1);
    for (int l = 0; l < LANES; l++)
      cfg_step[l] = 4 + (l + 1) % 4;
    cfg_phase[0] = 1200;
    cfg_power_step = 6;
    cfg_tolerance = 20;
    @(negedge ring_clk);
    ring_shift_in(build_image());
    wait_phase(600);
    @(negedge ring_clk);
    for (int l = 0; l < LANES; l++)
      if (!candidates[0].lane_in_window(l))
        fail($sformatf("stimulus: the update was meant to land inside lane %0d's window", l));
    if (tone_position < 100 || tone_position > 3900)
      fail("stimulus: the update was meant to land inside a symbol");
    ring_update_pulse();
    wait_crossings(1);
    wait_phase(405);
    if (candidates[0].lane_in_window(0))
      fail("lane 0 window opened at its old phase after the crossing");
    wait_phase(1210);
    if (!candidates[0].lane_in_window(0))
      fail("lane 0 window not open at its new phase");

    // Mid-update: lane 2 back from 7 to 2 during one of its held updates, then lane 3 from 4 to 7 during one of its
    // written updates. The update in flight keeps the step of its window, and the new one acts from the next window.
    for (int pass = 0; pass < 2; pass++) begin
      lane = (pass == 0) ? 2 : 3;
      code = cfg_step[lane];
      cfg_step[lane] = (pass == 0) ? 2 : 7;
      @(negedge ring_clk);
      ring_shift_in(build_image());
      do
        next_update(lane, held);
      while (held != (pass == 0));
      while (!(agent_active && agent_count >= 64))
        @(negedge clk);
      keep_lane(lane);
      requests = agent_requests;
      @(negedge ring_clk);
      ring_update_pulse();
      if (agent_requests != requests || candidates[0].update_lane() != lane || agent_count >= 512)
        fail($sformatf("stimulus: the step of lane %0d was meant to change within one of its updates", lane));
      if (candidates[0].update_step() != code)
        fail($sformatf("lane %0d update in flight at step %0d, expected its window's %0d", lane,
                       candidates[0].update_step(), code));
      update_end(lane);
      if (candidates[0].active_step(lane) != code)
        fail($sformatf("lane %0d step %0d before its next window, expected %0d", lane,
                       candidates[0].active_step(lane), code));
      if (pass == 0 && (words_changed(lane) != 0 || candidates[0].gain(lane) != kept_gain[lane]))
        fail("lane 2 template or gain written by an update of a window captured at step 7");
      if (pass == 1 && words_changed(lane) == 0)
        fail("lane 3 template not written by an update of a window captured at step 4");
      next_update(lane, held);
      $display("INFO lane %0d step %0d -> %0d in mid-update: that update %0s, the next one %0s", lane, code,
               cfg_step[lane], (pass == 0) ? "held" : "written", held ? "held" : "written");
      if (held != (pass == 1) || candidates[0].active_step(lane) != cfg_step[lane]
          || candidates[0].update_step() != cfg_step[lane])
        fail($sformatf("lane %0d update after the step change at step %0d, held %0d", lane,
                       candidates[0].active_step(lane), held));
    end
    update_end(3);
    wait_acs(600);
    ring_read_status();
    end_run();
  endtask

  task automatic test_ring_reset();
    logic [CFG_MAX-1:0] image_a, image_b, image_reload;
    real points [$];
    configure_lanes_off();
    cfg_enable[0] = 1'b1;
    cfg_phase[0] = 300;
    pulse_at = {350};
    gap_percent = 5;
    tone_on = 1'b1;
    tone_percent = 80;
    image_a = build_image();
    cfg_phase[0] = 1500;
    cfg_power_step = 4;
    image_b = build_image();
    cfg_phase[0] = 300;
    cfg_power_step = 2;
    start_up();
    start_mains(30, 3000);
    wait_crossings(3);

    // ring reset in mid-shift, then an access in the first cycle after it ends
    @(negedge ring_clk);
    ring_shift_in(image_b, 100);
    repeat (2) @(negedge ring_clk);
    ring_reset_release();
    ring_shift_in(image_a);

    // ring reset at several points of a transfer: the shadow takes the new image whole or keeps the old one
    points = {0.7, 6.3, 13.1, 21.7, 33.9, 57.3, 98.5};
    foreach (points[i]) begin
      logic [CFG_MAX-1:0] next;
      next = (candidate_shadow[0] == image_a) ? image_b : image_a;
      ring_shift_in(next);
      ring_update_pulse(1'b0, points[i], 2 + i % 3);
      $display("INFO ring reset %0.1f ns after the update edge", points[i]);
      ring_shift_in(next);
      wait_crossings(1);
      wait_acs(2200);
      if (candidates.size() > 1)
        $display("INFO ring reset at %0.1f ns: outcome not yet visible, %0d candidates", points[i], candidates.size());
      @(negedge ring_clk);
    end

    // ring reset after the main domain has taken the reload request in its first stage, and a ring edge before the
    // copy with the ring inputs active: the main domain must still copy the whole image
    cfg_power_init = 4000;
    cfg_power_step = 5;
    image_reload = build_image();
    main_reset_assert();
    @(negedge ring_clk);
    ring_shift_in(image_reload);
    ring_update_pulse();
    @(negedge clk);
    while (!ring_edge_before_copy($realtime + period_ns))
      @(negedge clk);
    main_reset_release();
    @(negedge ring_clk);
    #(RING_PERIOD / 4.0);
    if (on_clk_edge())
      #(period_ns * 0.1);
    ring_reset_assert();
    image_mirror = image_reload;
    repeat (3) @(negedge ring_clk);
    ring_reset_release();
    wait_open();
    image_mirror = '0;
    start_mains(30, 3000);
    wait_crossings(2);
    wait_acs(600);

    @(negedge ring_clk);
    ring_update_pulse();
    ring_read_status();
    end_run();
  endtask

  // with the main reset released just after the falling clk edge at edge_time, the request's first stage samples at
  // the third rising edge and the copy follows two edges later; the ring reset, a quarter period ahead of a rising
  // ring_clk edge, must come after that first stage and the ring edge before the copy
  function automatic bit ring_edge_before_copy(real edge_time);
    real ring_edge;
    ring_edge = RING_OFFSET + RING_PERIOD / 2.0;
    while (ring_edge - RING_PERIOD / 4.0 < edge_time + 2.5 * period_ns - 0.01)
      ring_edge += RING_PERIOD;
    return ring_edge < edge_time + 4.5 * period_ns - 0.01;
  endfunction

  task automatic test_main_reset();
    logic [CFG_MAX-1:0] image_new;
    logic [STS_MAX-1:0] status;
    real points [$];
    configure_lanes_off();
    for (int l = 0; l < LANES; l++)
      cfg_enable[l] = 1'b1;
    cfg_phase[0] = 200;
    cfg_phase[1] = 200;
    cfg_phase[3] = 250;
    cfg_phase[2] = 400;
    // lane 0 held until the main reset during a ring update
    cfg_step[0] = 7;
    pulse_at = {300, 500};
    gap_percent = 10;
    tone_on = 1'b1;
    tone_percent = 90;
    rmd_percent = 40;
    cfg_power_init = 1500;
    start_up();
    start_mains(30, 3000);

    // main reset alone, in mid-transfer of an update and mid-symbol, after lane 3 missed before lane 2
    wait_crossings(3);
    while (!(rmd_req === 1'b1 && agent_count > 100 && phase_next > 450))
      @(negedge clk);
    if (candidates[0].update_lane() != 0 || !candidates[0].update_held())
      fail("stimulus: the main reset was meant to meet a held update of lane 0");
    main_reset_assert();
    wait_cycles(7);
    force_valid = 1'b1;
    tone_hold_until = 0.0;
    main_reset_release();
    wait_cycles(200);
    force_valid = 1'b0;
    wait_open();
    ring_read_status();
    start_mains(20, 3000);
    wait_crossings(4);

    // main reset during a ring update: the reload copies the image that is stable after release
    cfg_step[0] = 1;
    cfg_power_init = 7000;
    cfg_power_step = 5;
    cfg_phase[2] = 1600;
    image_new = build_image();
    @(negedge ring_clk);
    fork
      ring_shift_in(image_new);
      begin
        wait_cycles(900);
        main_reset_assert();
      end
    join
    ring_update_pulse();

    // a second update while the first transfer waits for the main domain is held, and its image wins; in it lanes 2
    // and 3 miss in the same cycle, and the lower index must get the first buffer whatever order they had before
    cfg_power_init = 5000;
    for (int l = 0; l < LANES; l++)
      cfg_phase[l] = 200;
    image_new = build_image();
    ring_shift_in(image_new);
    ring_update_pulse();
    main_reset_release();
    wait_open();
    start_mains(20, 3000);
    rmd_percent = 100;
    wait_crossings(3);
    status = candidates[0].status();
    stagger_releases();
    if (status_missed(candidates[0].status(), 2) == status_missed(status, 2)
        || status_missed(candidates[0].status(), 3) == status_missed(status, 3))
      fail("stimulus: lanes 2 and 3 were meant to miss together");
    wait_crossings(2);
    ring_read_status();

    // main reset while the acknowledge of a copied transfer is still up, then an update read out in reset
    image_new = '0;
    image_new[CFG_BITS-1:0] = ring_mirror[CFG_BITS-1:0];
    @(negedge ring_clk);
    ring_update_pulse(1'b1, -1.0, 3, 7.0 * period_ns);
    if (!last_snapshot_known)
      fail("stimulus: the transfer was meant to be copied before the main reset");
    ring_update_pulse();
    ring_shift_in(image_new);
    main_reset_release();
    wait_open();
    wait_acs(200);

    // main reset at every cycle of the reload, and again during the power fill
    for (int delay = 0; delay < 20; delay++) begin
      main_reset_assert();
      wait_cycles(3);
      main_reset_release();
      wait_cycles(delay);
    end
    main_reset_assert();
    wait_cycles(5);
    main_reset_release();
    wait_cycles(400);
    main_reset_assert();
    wait_cycles(5);
    main_reset_release();
    wait_open();
    wait_acs(1500);

    // main reset at several points of a transfer, each with its own initial power
    points = {15.0, 45.0, 95.0, 210.0, 630.0};
    foreach (points[i]) begin
      cfg_power_init = 800 + 1900 * i;
      cfg_phase[1] = 1000 + 100 * i;
      image_new = build_image();
      @(negedge ring_clk);
      ring_shift_in(image_new);
      ring_update_pulse(1'b1, -1.0, 3, points[i]);
      main_reset_release();
      wait_open();
      wait_acs(1500);
    end

    // a second main reset at each cycle from the release of a first one to past the reload's copy, each followed by
    // the opening of the ports and tones: whatever cycle the second reset meets, the fill after it writes the
    // initial power of the reloaded configuration, here 8400, and not that of a cleared one
    for (int delay = 0; delay < 24; delay++) begin
      main_reset_assert();
      wait_cycles(3);
      main_reset_release();
      wait_cycles(delay);
      main_reset_assert();
      wait_cycles(3);
      main_reset_release();
      wait_open();
      wait_acs(40);
    end

    // a main reset after which the first symbol starts without tone_first: its 300 tones take the indices 0 to 299
    // and the noise power step code 0 (k = 2) of a main reset, not the shadow's code 5, until the tone_first of the
    // next symbol
    main_reset_assert();
    symbol_length_queue.push_back(300);
    symbol_first_queue.push_back(1'b0);
    wait_cycles(3);
    main_reset_release();
    wait_open();
    wait_acs(600);
    if (unmarked_tones != 300 || !marked_since_reset)
      fail($sformatf("stimulus: %0d tones were meant to come before the first tone_first after the main reset, %0d came",
                     300, unmarked_tones));
    ring_read_status();
    end_run();
  endtask

  task automatic test_workload();
    configure_lanes_off();
    for (int l = 0; l < LANES; l++) begin
      cfg_enable[l] = 1'b1;
      cfg_phase[l] = 300 + 900 * l;
      cfg_step[l] = 1 + l;
    end
    pulse_at = {400, 1300, 2300, 3000};
    cfg_power_step = 3;
    cfg_power_init = 2500;
    gap_percent = 10;
    tone_on = 1'b1;
    tone_percent = 100;
    full_symbols_only = 1'b1;
    rmd_percent = 90;
    marker_pair = 20;
    start_up();
    start_mains(40, 4000);
    while (cycle < 47000)
      @(negedge clk);
    ring_read_status();
    check_figure("symbol_cycles", symbol_cycles, 4096);
    if (symbol_cycles_bad != 0)
      fail($sformatf("%0d of %0d symbols not 4096 advancing cycles apart", symbol_cycles_bad, symbol_cycles_seen));
    check_figure("sample_latency", sample_latency, 4);
    check_figure("tone_latency", tone_latency, 6);
    end_run();
  endtask

  // A mains period of WRAP_PERIOD pairs lets every lane come due while the engine holds it many times an update, so
  // skipped counts fast, the windows outrun the engine, so missed counts, and spoiled updates count framing. The
  // status is read out all along, now and then after an update that was never shifted out, after a ring reset in
  // mid-shift, or after a ring reset during a transfer.
  task automatic test_wrap();
    logic [CFG_MAX-1:0] image;
    real points [$];
    int round;
    int without_shift;
    int reset_in_shift;
    int reset_in_transfer;
    int kind;
    bit done;
    configure_lanes_off();
    for (int l = 0; l < LANES; l++) begin
      cfg_enable[l] = 1'b1;
      cfg_phase[l] = 1 + 3 * l;
      cfg_step[l] = l;
    end
    pulse_at = {2};
    gap_percent = 5;
    steady_crossings = 1'b1;
    tone_on = 1'b1;
    tone_percent = 50;
    agent_bad_last = 3;
    tally = new(LANES);
    start_up();
    start_mains(20, WRAP_PERIOD);
    wait_crossings(3);
    image = build_image();
    points = {0.7, 13.1, 33.9, 57.3, 98.5, 210.0};
    round = 0;
    without_shift = 0;
    reset_in_shift = 0;
    reset_in_transfer = 0;
    done = 1'b0;
    while (!done && cycle < cycle_limit - 4000) begin
      kind = (round % 12 == 4) ? 1 : (round % 12 == 8) ? 2 : (round % 12 == 11) ? 3 : 0;

      // one call of each ring task, so that the simulator's build stays small
      if (kind != 0) begin
        @(negedge ring_clk);
        ring_update_pulse();
        if (kind != 1) begin
          ring_update_pulse(kind != 3, (kind == 3) ? points[reset_in_transfer % points.size()] : -1.0, 2 + round % 3);
          if (kind == 2) begin
            ring_shift_cut(20 + (37 * round) % 240);
            repeat (3) @(negedge ring_clk);
            ring_reset_release();
          end
          ring_shift_in(image);
        end
      end
      ring_read_status();
      without_shift += (kind == 1);
      reset_in_shift += (kind == 2);
      reset_in_transfer += (kind == 3);
      round++;
      done = tally.all_wrapped();
    end

    $display("INFO wrap: %0d read-outs, %0d after an update without a shift, %0d after a ring reset in mid-shift, %0d after a ring reset in a transfer",
             tally.readouts, without_shift, reset_in_shift, reset_in_transfer);
    for (int k = 0; k < tally.counters(); k++) begin
      $display("INFO %0s: %0d events, %0d wraps read", tally.name(k), tally.total[k], tally.wraps[k]);
      if (tally.wraps[k] == 0)
        fail($sformatf("%0s: no read-out on both sides of a wrap (%0d events)", tally.name(k), tally.total[k]));
    end
    if (without_shift == 0 || reset_in_shift == 0 || reset_in_transfer == 0)
      fail("stimulus: a kind of read-out did not occur before the wraps");
    end_run();
  endtask

  // watchdog on simulated time
  initial begin
    #(5.0e6);
    fail("watchdog: simulated time limit reached");
    finish_run();
  end

  initial begin
    nm_model first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    first = new(LANES);
    candidates.push_back(first);
    candidate_shadow.push_back('0);
    candidate_name.push_back("main");
    for (int l = 0; l < LANES; l++) begin
      window_close_ac[l] = -1;
      window_state[l] = 1'b0;
    end
    $display("INFO test %0s seed %0d clock period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "directed": begin cycle_limit = 60000; test_directed(); end
      "gaps": begin cycle_limit = 120000; test_gaps(); end
      "overlap": begin cycle_limit = 120000; test_overlap(); end
      "overrun": begin cycle_limit = 220000; test_overrun(); end
      "restart": begin cycle_limit = 40000; test_restart(); end
      "config": begin cycle_limit = 120000; test_config(); end
      "ring_reset": begin cycle_limit = 80000; test_ring_reset(); end
      "main_reset": begin cycle_limit = 120000; test_main_reset(); end
      "workload": begin cycle_limit = 50000; test_workload(); end
      "wrap": begin cycle_limit = 480000; test_wrap(); end
      default: begin
        fail($sformatf("unknown test %0s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
