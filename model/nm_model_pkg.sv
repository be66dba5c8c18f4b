package nm_model_pkg;

  localparam int MAX_LANES = 5;
  localparam int CFG_MAX = 26 * MAX_LANES + 31;
  localparam int STS_MAX = 24 * MAX_LANES + 31;

  localparam int PHASE_MAX = (1 << 22) - 1;
  localparam int WINDOW_WORDS = 512;
  localparam int TONES = 4096;
  localparam int FINISH_CYCLES = 32;

  localparam int ROOT_TABLE [48] = '{
    4033, 3917, 3809, 3710, 3619, 3533, 3454, 3380, 3310, 3245, 3183, 3124,
    3069, 3017, 2967, 2919, 2874, 2831, 2789, 2750, 2712, 2675, 2641, 2607,
    2574, 2543, 2513, 2484, 2456, 2429, 2403, 2377, 2353, 2329, 2306, 2283,
    2261, 2240, 2219, 2199, 2180, 2161, 2142, 2124, 2106, 2089, 2072, 2056
  };

  typedef struct {
    logic signed [11:0] sample_0;
    logic signed [11:0] sample_1;
    bit                 crossing;
    bit                 tone_valid;
    bit                 tone_first;
    logic signed [15:0] tone_i;
    logic signed [15:0] tone_q;
    logic signed [9:0]  eqe_i;
    logic signed [9:0]  eqe_q;
    bit                 rmd_valid;
    bit                 rmd_last;
    logic signed [11:0] rmd_sample_0;
    logic signed [11:0] rmd_sample_1;
  } nm_in_t;

  typedef struct {
    logic signed [15:0] cln_sample_0;
    logic signed [15:0] cln_sample_1;
    bit                 rmd_ready;
    bit                 rmd_req;
    logic [2:0]         rmd_req_lane;
    logic [23:0]        rmd_req_start;
    bit                 wht_valid;
    bit                 wht_first;
    logic signed [15:0] wht_i;
    logic signed [15:0] wht_q;
  } nm_out_t;

  typedef enum int {LANE_IDLE, LANE_WINDOW, LANE_CLAIMED} lane_state_t;
  typedef enum int {BUFFER_FREE, BUFFER_RESERVED, BUFFER_CAPTURING, BUFFER_FULL, BUFFER_PROCESSED} buffer_state_t;
  typedef enum int {ENGINE_IDLE, ENGINE_TRANSFER, ENGINE_FINISH} engine_state_t;

  // arithmetic helpers
  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint usat16(longint value);
    if (value > 65535)
      return 65535;
    if (value < 0)
      return 0;
    return value;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint floor_div(longint numerator, longint denominator);
    longint quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient -= 1;
    return quotient;
  endfunction

  function automatic int clz16(int value);
    for (int bit_index = 15; bit_index >= 0; bit_index--)
      if (value[bit_index])
        return 15 - bit_index;
    return 16;
  endfunction

  function automatic int root_table(int index);
    return ROOT_TABLE[index - 16];
  endfunction

  // template step codes 0 to 6 give k = 2 to 8, and code 7 holds the lane
  localparam int HOLD_STEP = 7;

  function automatic int template_shift(int code);
    return code + 2;
  endfunction

  // the noise power step keeps code 7 as k = 8
  function automatic int power_shift(int code);
    return (code + 2 < 8) ? code + 2 : 8;
  endfunction

  class nm_model;

    int lanes;
    int cfg_bits;
    logic [CFG_MAX-1:0] shadow;
    bit fill_pending;
    int ac;

    // tracker
    int ph;
    int period;
    int seen;
    bit is_locked;
    int tolerance;
    bit lane_enable [MAX_LANES];
    int lane_phase [MAX_LANES];

    // cleaned pairs on their way to the port
    int cln_pipe [3][2];

    // lanes
    lane_state_t lane_state [MAX_LANES];
    int window_start [MAX_LANES];
    int lane_step [MAX_LANES];
    int lane_gain [MAX_LANES];
    bit lane_trained [MAX_LANES];
    int templates [MAX_LANES][1024];
    bit missed [MAX_LANES];
    int miss_stamp [MAX_LANES];
    int skipped_count [MAX_LANES];
    int missed_count [MAX_LANES];
    int update_count [MAX_LANES];

    // capture buffers
    buffer_state_t buffer_state [2];
    int buffer_lane [2];
    int buffer_open [2];
    int buffer_start [2];
    int buffer_order [2];
    int buffer_step [2];
    int capture [2][1024];
    int next_order;

    // update engine
    engine_state_t engine_state;
    int engine_buffer;
    int engine_lane;
    int engine_gain;
    bit engine_trained;
    int engine_step;
    bit engine_held;
    int transfer_count;
    bit accepted_last;
    bit framing_wrong;
    longint srt;
    longint stt;
    int new_gain;
    int finish_count;
    int req_lane;
    int req_start;
    int framing_count;

    // whitener
    int power_mem [TONES];
    int power_step;
    int tone_index;
    bit tone_seen;
    bit stage_valid [5];
    bit stage_first [5];
    int stage_i [5];
    int stage_q [5];
    bit wht_valid_q;
    bit wht_first_q;
    int wht_i_q;
    int wht_q_q;

    function new(int lanes = 4);
      this.lanes = lanes;
      cfg_bits = 26 * this.lanes + 31;
      foreach (templates[l, i])
        templates[l][i] = 0;
      foreach (capture[b, i])
        capture[b][i] = 0;
      foreach (power_mem[t])
        power_mem[t] = 0;
      main_reset();
    endfunction

    function nm_model clone();
      nm_model copy;
      copy = new this;
      return copy;
    endfunction

    // sram contents survive a reset, only the power memory is refilled
    function void main_reset();
      shadow = '0;
      fill_pending = 1;
      ac = 0;

      ph = 0;
      period = 0;
      seen = 0;
      is_locked = 0;
      tolerance = 0;
      foreach (cln_pipe[s, i])
        cln_pipe[s][i] = 0;

      for (int l = 0; l < MAX_LANES; l++) begin
        lane_enable[l] = 0;
        lane_phase[l] = 0;
        lane_state[l] = LANE_IDLE;
        window_start[l] = 0;
        lane_step[l] = 0;
        lane_gain[l] = 0;
        lane_trained[l] = 0;
        missed[l] = 0;
        miss_stamp[l] = 0;
        skipped_count[l] = 0;
        missed_count[l] = 0;
        update_count[l] = 0;
      end

      for (int b = 0; b < 2; b++) begin
        buffer_state[b] = BUFFER_FREE;
        buffer_lane[b] = 0;
        buffer_open[b] = 0;
        buffer_start[b] = 0;
        buffer_order[b] = 0;
      end
      next_order = 0;

      engine_state = ENGINE_IDLE;
      engine_buffer = 0;
      engine_lane = 0;
      engine_gain = 0;
      engine_trained = 0;
      engine_step = 0;
      engine_held = 0;
      transfer_count = 0;
      accepted_last = 0;
      framing_wrong = 0;
      srt = 0;
      stt = 0;
      new_gain = 0;
      finish_count = 0;
      req_lane = 0;
      req_start = 0;
      framing_count = 0;

      power_step = 0;
      tone_index = 0;
      tone_seen = 0;
      for (int s = 0; s < 5; s++) begin
        stage_valid[s] = 0;
        stage_first[s] = 0;
        stage_i[s] = 0;
        stage_q[s] = 0;
      end
      wht_valid_q = 0;
      wht_first_q = 0;
      wht_i_q = 0;
      wht_q_q = 0;
    endfunction

    function void load_shadow(logic [CFG_MAX-1:0] image);
      for (int i = 0; i < CFG_MAX; i++)
        shadow[i] = (i < cfg_bits) ? image[i] : 1'b0;
      if (fill_pending) begin
        foreach (power_mem[t])
          power_mem[t] = int'(shadow_power_init());
        fill_pending = 0;
      end
    endfunction

    // shadow fields
    function bit shadow_enable(int lane);
      return shadow[26 * lane];
    endfunction

    function int shadow_step(int lane);
      return int'(shadow[26 * lane + 1 +: 3]);
    endfunction

    function int shadow_phase(int lane);
      return int'(shadow[26 * lane + 4 +: 22]);
    endfunction

    function int shadow_tolerance();
      return int'(shadow[26 * lanes +: 12]);
    endfunction

    function int shadow_power_step();
      return int'(shadow[26 * lanes + 12 +: 3]);
    endfunction

    function int shadow_power_init();
      return int'(shadow[26 * lanes + 15 +: 16]);
    endfunction

    function nm_out_t outputs();
      nm_out_t out;
      out.cln_sample_0 = 16'(cln_pipe[2][0]);
      out.cln_sample_1 = 16'(cln_pipe[2][1]);
      out.rmd_req = engine_state == ENGINE_TRANSFER;
      out.rmd_ready = engine_state == ENGINE_TRANSFER && !accepted_last;
      out.rmd_req_lane = 3'(req_lane);
      out.rmd_req_start = 24'(req_start);
      out.wht_valid = wht_valid_q;
      out.wht_first = wht_first_q;
      out.wht_i = 16'(wht_i_q);
      out.wht_q = 16'(wht_q_q);
      return out;
    endfunction

    function bit is_due(int lane);
      return is_locked && lane_enable[lane] && ph == lane_phase[lane];
    endfunction

    function int window_word(int lane);
      int word;
      word = ac - window_start[lane] - 3;
      if (lane_state[lane] != LANE_WINDOW || word < 0 || word >= WINDOW_WORDS)
        return -1;
      return word;
    endfunction

    function int cancel(int sample, int index);
      longint sum = 0;
      int word;
      for (int l = 0; l < lanes; l++) begin
        word = window_word(l);
        if (word >= 0 && lane_trained[l])
          sum += longint'(templates[l][2 * word + index]) * lane_gain[l];
      end
      return int'(sat16(rnd(longint'(sample) * 8192 - sum, 9)));
    endfunction

    function int oldest_full_buffer();
      int oldest = -1;
      for (int b = 0; b < 2; b++)
        if (buffer_state[b] == BUFFER_FULL && (oldest < 0 || buffer_order[b] < buffer_order[oldest]))
          oldest = b;
      return oldest;
    endfunction

    function bit lane_holds_buffer(int lane);
      for (int b = 0; b < 2; b++)
        if (buffer_lane[b] == lane && (buffer_state[b] == BUFFER_CAPTURING ||
            buffer_state[b] == BUFFER_FULL || buffer_state[b] == BUFFER_PROCESSED))
          return 1;
      return 0;
    endfunction

    function int buffer_for_window(int lane);
      for (int b = 0; b < 2; b++)
        if (buffer_state[b] == BUFFER_RESERVED && buffer_lane[b] == lane)
          return b;
      for (int b = 0; b < 2; b++)
        if (buffer_state[b] == BUFFER_FREE)
          return b;
      return -1;
    endfunction

    function void open_window(int lane);
      int b;
      lane_state[lane] = LANE_WINDOW;
      window_start[lane] = ac;
      lane_step[lane] = shadow_step(lane);
      if (lane_holds_buffer(lane))
        return;

      b = buffer_for_window(lane);
      if (b >= 0) begin
        buffer_state[b] = BUFFER_CAPTURING;
        buffer_lane[b] = lane;
        buffer_open[b] = ac;
        buffer_start[b] = (ac + 3) % (1 << 24);
        buffer_order[b] = next_order;
        buffer_step[b] = lane_step[lane];
        next_order++;
        missed[lane] = 0;
        return;
      end

      missed_count[lane] = (missed_count[lane] + 1) % 256;
      if (!missed[lane]) begin
        missed[lane] = 1;
        miss_stamp[lane] = ac;
      end
    endfunction

    // only lanes already missed when the cycle began are candidates, as the
    // picker reads the missed flags from their registers
    function void pass_buffer(int buffer, bit candidate [MAX_LANES]);
      int chosen = -1;
      for (int l = 0; l < lanes; l++)
        if (candidate[l] && missed[l] && (chosen < 0 || miss_stamp[l] < miss_stamp[chosen]))
          chosen = l;
      if (chosen < 0) begin
        buffer_state[buffer] = BUFFER_FREE;
        return;
      end
      buffer_state[buffer] = BUFFER_RESERVED;
      buffer_lane[buffer] = chosen;
      missed[chosen] = 0;
    endfunction

    function void take_transfer(nm_in_t in);
      int shift;
      int index;
      longint c;
      longint t;
      longint d;
      longint own;
      longint r;
      longint tn;

      // a held update takes its transfers and writes nothing
      shift = template_shift(engine_step);
      for (int i = 0; i < 2 && !engine_held; i++) begin
        index = 2 * transfer_count + i;
        c = longint'(capture[engine_buffer][index]);
        t = longint'(templates[engine_lane][index]);
        d = (i == 0) ? longint'(in.rmd_sample_0) : longint'(in.rmd_sample_1);
        own = engine_trained ? sat16(rnd(t * engine_gain, 9)) : 0;
        r = sat16(c + own - d * 16);
        tn = engine_trained ? sat16(t + rnd(r - t, shift)) : r;
        srt += r * tn;
        stt += tn * tn;
        templates[engine_lane][index] = int'(tn);
      end

      if (in.rmd_last != (transfer_count == WINDOW_WORDS - 1))
        framing_wrong = 1;
      transfer_count++;
      if (transfer_count < WINDOW_WORDS)
        return;

      engine_state = ENGINE_FINISH;
      finish_count = 0;
      if (framing_wrong)
        framing_count = (framing_count + 1) % 256;
      if (stt == 0)
        new_gain = 0;
      else
        new_gain = int'(clamp(floor_div(1024 * srt + stt, 2 * stt), -512, 511));
    endfunction

    function void whiten(nm_in_t in);
      int shift;
      int e;
      int e16;
      int p;
      int level;
      int s;
      int a;

      if (in.tone_first) begin
        tone_index = 0;
        power_step = shadow_power_step();
      end else if (tone_seen) begin
        tone_index = (tone_index + 1) % TONES;
      end else begin
        tone_index = 0;
      end
      tone_seen = 1;

      shift = power_shift(power_step);
      e = int'(in.eqe_i) * int'(in.eqe_i) + int'(in.eqe_q) * int'(in.eqe_q);
      e16 = int'(usat16(rnd(longint'(e), 4)));
      p = int'(usat16(longint'(power_mem[tone_index]) + rnd(longint'(e16) - power_mem[tone_index], shift)));
      power_mem[tone_index] = p;

      level = (p > 1) ? p : 1;
      s = clz16(level) / 2;
      a = root_table((level << (2 * s)) >> 10);

      stage_valid[0] = 1;
      stage_first[0] = tone_index == 0;
      stage_i[0] = int'(sat16(rnd(longint'(in.tone_i) * a, 11 - s)));
      stage_q[0] = int'(sat16(rnd(longint'(in.tone_q) * a, 11 - s)));
    endfunction

    function void advance(nm_in_t in);
      nm_out_t out = outputs();
      bit due [MAX_LANES];
      bit dropped [MAX_LANES];
      bit was_missed [MAX_LANES];
      lane_state_t state_before [MAX_LANES];
      engine_state_t engine_before;
      int claim_buffer;
      bit claim;
      bit accept;
      int cleaned [2];
      int word;
      int measured;
      int difference;

      // decisions on the state held during this cycle
      for (int l = 0; l < MAX_LANES; l++) begin
        due[l] = l < lanes && is_due(l);
        dropped[l] = l < lanes && in.crossing &&
                     (!shadow_enable(l) || shadow_phase(l) >= ((ph + 1 < PHASE_MAX) ? ph + 1 : PHASE_MAX));
      end
      was_missed = missed;
      state_before = lane_state;
      engine_before = engine_state;
      claim_buffer = oldest_full_buffer();
      claim = engine_state == ENGINE_IDLE && claim_buffer >= 0 &&
              lane_state[buffer_lane[claim_buffer]] == LANE_IDLE && !due[buffer_lane[claim_buffer]];
      accept = out.rmd_ready && in.rmd_valid;

      // cancellation
      cleaned[0] = cancel(int'(in.sample_0), 0);
      cleaned[1] = cancel(int'(in.sample_1), 1);
      cln_pipe[2] = cln_pipe[1];
      cln_pipe[1] = cln_pipe[0];
      cln_pipe[0] = cleaned;

      // capture of the pair on the port
      for (int b = 0; b < 2; b++) begin
        word = ac - buffer_open[b] - 6;
        if (buffer_state[b] == BUFFER_CAPTURING && word >= 0) begin
          capture[b][2 * word] = int'(out.cln_sample_0);
          capture[b][2 * word + 1] = int'(out.cln_sample_1);
          if (word == WINDOW_WORDS - 1)
            buffer_state[b] = BUFFER_FULL;
        end
      end

      // windows
      for (int l = 0; l < lanes; l++) begin
        if (state_before[l] == LANE_WINDOW && ac == window_start[l] + 515)
          lane_state[l] = LANE_IDLE;
      end
      for (int l = 0; l < lanes; l++) begin
        if (!due[l])
          continue;
        if (state_before[l] == LANE_CLAIMED)
          skipped_count[l] = (skipped_count[l] + 1) % 256;
        if (state_before[l] == LANE_IDLE)
          open_window(l);
      end

      // update engine
      if (claim) begin
        engine_buffer = claim_buffer;
        engine_lane = buffer_lane[claim_buffer];
        engine_gain = lane_gain[engine_lane];
        engine_trained = lane_trained[engine_lane];
        engine_step = buffer_step[claim_buffer];
        engine_held = engine_step == HOLD_STEP;
        buffer_state[claim_buffer] = BUFFER_PROCESSED;
        lane_state[engine_lane] = LANE_CLAIMED;
        engine_state = ENGINE_TRANSFER;
        transfer_count = 0;
        framing_wrong = 0;
        srt = 0;
        stt = 0;
        req_lane = engine_lane;
        req_start = buffer_start[claim_buffer];
      end

      if (accept)
        take_transfer(in);
      accepted_last = accept;

      if (engine_before == ENGINE_FINISH && finish_count < FINISH_CYCLES - 1)
        finish_count++;
      else if (engine_before == ENGINE_FINISH) begin
        if (!engine_held) begin
          lane_gain[engine_lane] = new_gain;
          lane_trained[engine_lane] = 1;
        end
        lane_state[engine_lane] = LANE_IDLE;
        update_count[engine_lane] = (update_count[engine_lane] + 1) % 256;
        pass_buffer(engine_buffer, was_missed);
        engine_state = ENGINE_IDLE;
      end

      // tracker
      if (in.crossing) begin
        measured = (ph + 1 < PHASE_MAX) ? ph + 1 : PHASE_MAX;
        difference = measured - period;
        if (seen == 2)
          is_locked = ((difference < 0) ? -difference : difference) <= tolerance;
        period = measured;
        seen = (seen < 2) ? seen + 1 : 2;
        ph = 0;
        tolerance = shadow_tolerance();
        for (int l = 0; l < lanes; l++) begin
          lane_enable[l] = shadow_enable(l);
          lane_phase[l] = shadow_phase(l);
          if (dropped[l])
            missed[l] = 0;
        end
        for (int b = 0; b < 2; b++)
          if (buffer_state[b] == BUFFER_RESERVED && dropped[buffer_lane[b]])
            pass_buffer(b, was_missed);
      end else if (ph < PHASE_MAX) begin
        ph++;
      end

      // whitener
      wht_valid_q = stage_valid[4];
      if (stage_valid[4]) begin
        wht_first_q = stage_first[4];
        wht_i_q = stage_i[4];
        wht_q_q = stage_q[4];
      end
      for (int s = 4; s > 0; s--) begin
        stage_valid[s] = stage_valid[s - 1];
        stage_first[s] = stage_first[s - 1];
        stage_i[s] = stage_i[s - 1];
        stage_q[s] = stage_q[s - 1];
      end
      stage_valid[0] = 0;
      if (in.tone_valid)
        whiten(in);

      ac++;
    endfunction

    function logic [STS_MAX-1:0] status();
      logic [STS_MAX-1:0] vector = '0;
      vector[0] = is_locked;
      vector[1 +: 22] = 22'(period);
      for (int l = 0; l < lanes; l++) begin
        vector[23 + 24 * l +: 8] = 8'(skipped_count[l]);
        vector[31 + 24 * l +: 8] = 8'(missed_count[l]);
        vector[39 + 24 * l +: 8] = 8'(update_count[l]);
      end
      vector[23 + 24 * lanes +: 8] = 8'(framing_count);
      return vector;
    endfunction

    // observation
    function int ac_count();
      return ac;
    endfunction

    function int gain(int lane);
      return lane_gain[lane];
    endfunction

    function bit trained(int lane);
      return lane_trained[lane];
    endfunction

    // template step copied at the lane's latest window opening
    function int active_step(int lane);
      return lane_step[lane];
    endfunction

    function bit update_held();
      return engine_state != ENGINE_IDLE && engine_held;
    endfunction

    // template step of the window in the engine, -1 when idle
    function int update_step();
      return engine_state != ENGINE_IDLE ? engine_step : -1;
    endfunction

    function int update_lane();
      return engine_state != ENGINE_IDLE ? engine_lane : -1;
    endfunction

    function int template_sample(int lane, int index);
      return templates[lane][index];
    endfunction

    function int power(int tone);
      return power_mem[tone];
    endfunction

    function bit lane_in_window(int lane);
      return lane_state[lane] == LANE_WINDOW;
    endfunction

    function bit lane_claimed(int lane);
      return lane_state[lane] == LANE_CLAIMED;
    endfunction

    function bit locked();
      return is_locked;
    endfunction

    // a capture buffer is reserved for the lane
    function bit reserved_for(int lane);
      for (int b = 0; b < 2; b++)
        if (buffer_state[b] == BUFFER_RESERVED && buffer_lane[b] == lane)
          return 1;
      return 0;
    endfunction

    function bit lane_missed(int lane);
      return missed[lane];
    endfunction

  endclass

endpackage
