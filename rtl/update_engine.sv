module update_engine #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               main_rst_n,
  input  logic               scan_en,
  input  logic               stall_en_engine,

  input  logic               rmd_valid,
  input  logic               rmd_last,
  input  logic [11:0]        rmd_sample_0,
  input  logic [11:0]        rmd_sample_1,
  output logic               rmd_ready,
  output logic               rmd_req,
  output logic [2:0]         rmd_req_lane,
  output logic [23:0]        rmd_req_start,

  input  logic [LANES-1:0]    lane_idle,
  input  logic [LANES-1:0]    due,
  input  logic [LANES*10-1:0] gain,
  input  logic [LANES-1:0]    trained,
  input  logic [LANES*32-1:0] tpl_read_data,
  output logic [LANES-1:0]    claim,
  output logic [LANES-1:0]    engine_access,
  output logic                bcast_tpl_write,
  output logic [8:0]          bcast_tpl_address,
  output logic [31:0]         bcast_tpl_data,
  output logic [LANES-1:0]    gain_write,
  output logic [9:0]          bcast_gain,

  input  logic               full_valid,
  input  logic [2:0]         full_lane,
  input  logic [23:0]        full_start,
  input  logic [2:0]         full_step,
  output logic               capture_claim,
  output logic               capture_release,
  output logic               capture_read,
  output logic [8:0]         capture_address,
  input  logic [31:0]        capture_data,

  output logic [LANES*8-1:0] updates,
  output logic [7:0]         framing
);

  typedef enum logic [1:0] {
    IDLE,
    TRANSFER,
    FINISH
  } engine_state_t;

  // finishing schedule, in advancing cycles after the last transfer
  localparam logic [5:0] SUM_CYCLE = 6'd10;
  localparam logic [5:0] NUMERATOR_CYCLE = 6'd11;
  localparam logic [5:0] RANGE_CYCLE = 6'd12;
  localparam logic [5:0] FIRST_BIT_CYCLE = 6'd13;
  localparam logic [5:0] LAST_BIT_CYCLE = 6'd22;
  localparam logic [5:0] GAIN_CYCLE = 6'd31;
  localparam logic [5:0] RELEASE_CYCLE = 6'd32;

  logic engine_clk;
  logic [3:0] stage_enable;
  logic [3:0] stage_clk;

  engine_state_t state;
  logic [5:0]    finish_count;
  logic [2:0]    lane;
  logic [9:0]    lane_gain;
  logic          lane_trained;
  logic          hold;
  logic [3:0]    shift;
  logic [7:0]    half_step;
  logic [8:0]    transfers;
  logic          ready;
  logic          framing_error;
  logic [7:0]    update_count [LANES];

  logic          write_pending;
  logic [8:0]    write_word;

  logic [23:0]   decision;
  logic [7:0]    pipe;

  logic [31:0]        s1_template;
  logic [31:0]        s1_capture;
  logic [23:0]        s1_decision;
  logic signed [25:0] s2_product;
  logic [15:0]        s2_template;
  logic [15:0]        s2_capture;
  logic [11:0]        s2_decision;
  logic [15:0]        s3_residual;
  logic [15:0]        s3_template;
  logic [15:0]        s4_residual;
  logic [15:0]        s4_template;
  logic signed [31:0] s5_cross;
  logic signed [31:0] s5_square;
  logic [23:0]        cross_low;
  logic [23:0]        cross_high;
  logic               cross_carry;
  logic [23:0]        square_low;
  logic [23:0]        square_high;
  logic               square_carry;
  logic signed [47:0] sum_cross;
  logic signed [47:0] sum_square;

  logic signed [55:0] remainder;
  logic [9:0]         quotient;
  logic               square_zero;
  logic               below_range;
  logic               above_range;

  logic        claim_now;
  logic        accept;
  logic        read_next;
  logic        write_next;
  logic [8:0]  read_address_next;
  logic [2:0]  access_lane;
  logic        access_trained;
  logic        selected_idle;
  logic        selected_due;
  logic [9:0]  selected_gain;
  logic        selected_trained;
  logic [31:0] lane_template;

  logic               second;
  logic [15:0]        residual;
  logic [15:0]        template_new;
  logic signed [55:0] trial;
  logic [9:0]         gain_result;

  function automatic logic [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // gate opens for any activity and for a claim
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((state != IDLE) | full_valid),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // lane selects
  always_comb begin
    selected_idle = 1'b0;
    selected_due = 1'b0;
    selected_gain = '0;
    selected_trained = 1'b0;
    lane_template = '0;
    for (int l = 0; l < LANES; l++) begin
      if (full_lane == 3'(l)) begin
        selected_idle = lane_idle[l];
        selected_due = due[l];
        selected_gain = gain[l*10 +: 10];
        selected_trained = trained[l];
      end
      if (lane == 3'(l)) begin
        lane_template = tpl_read_data[l*32 +: 32];
      end
    end
  end

  assign claim_now = (state == IDLE) && full_valid && selected_idle && !selected_due;
  assign capture_claim = claim_now;

  assign rmd_ready = ready & stall_en_engine;
  assign accept = rmd_ready & rmd_valid;

  // template and capture port: a read follows every transfer, and the
  // write of a word takes the first later cycle with no read
  assign read_next = claim_now || (accept && transfers != 9'd511);
  assign write_next = !claim_now && !accept && (pipe[5] || write_pending);
  assign read_address_next = claim_now ? 9'd0 : transfers + 9'd1;
  assign access_lane = claim_now ? full_lane : lane;
  assign access_trained = claim_now ? selected_trained : lane_trained;

  always_ff @(posedge engine_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      state <= IDLE;
      finish_count <= '0;
      lane <= '0;
      lane_gain <= '0;
      lane_trained <= 1'b0;
      hold <= 1'b0;
      shift <= 4'd2;
      half_step <= 8'd2;
      transfers <= '0;
      ready <= 1'b0;
      framing_error <= 1'b0;
      framing <= '0;
      for (int l = 0; l < LANES; l++) begin
        update_count[l] <= '0;
      end
      rmd_req <= 1'b0;
      rmd_req_lane <= '0;
      rmd_req_start <= '0;
      claim <= '0;
      gain_write <= '0;
      bcast_gain <= '0;
      capture_release <= 1'b0;
      engine_access <= '0;
      bcast_tpl_write <= 1'b0;
      bcast_tpl_address <= '0;
      capture_read <= 1'b0;
      capture_address <= '0;
      write_pending <= 1'b0;
      write_word <= '0;
      pipe <= '0;
    end else if (stall_en_engine) begin
      pipe <= {pipe[6:0], accept};

      // port access for the next cycle
      // A held update keeps its write schedule but makes no access in it.
      for (int l = 0; l < LANES; l++) begin
        engine_access[l] <= (access_lane == 3'(l)) &&
                            ((read_next && access_trained) || (write_next && !hold));
      end
      bcast_tpl_write <= write_next && !hold;
      capture_read <= read_next;
      if (read_next) begin
        bcast_tpl_address <= read_address_next;
        capture_address <= read_address_next;
      end else if (write_next) begin
        bcast_tpl_address <= write_word;
      end
      write_pending <= (pipe[5] || write_pending) && !write_next;
      if (claim_now) begin
        write_word <= '0;
      end else if (write_next) begin
        write_word <= write_word + 9'd1;
      end

      case (state)
        IDLE: begin
          if (claim_now) begin
            state <= TRANSFER;
            lane <= full_lane;
            lane_gain <= selected_gain;
            lane_trained <= selected_trained;
            // step of the claimed window, code 7 holds the lane
            hold <= full_step == 3'd7;
            shift <= (full_step >= 3'd6) ? 4'd8 : {1'b0, full_step} + 4'd2;
            half_step <= (full_step >= 3'd6) ? 8'd128 : 8'd2 << full_step;
            transfers <= '0;
            ready <= 1'b1;
            framing_error <= 1'b0;
            rmd_req <= 1'b1;
            rmd_req_lane <= full_lane;
            rmd_req_start <= full_start;
            for (int l = 0; l < LANES; l++) begin
              claim[l] <= (full_lane == 3'(l));
            end
          end
        end

        TRANSFER: begin
          ready <= !accept;
          if (accept) begin
            transfers <= transfers + 9'd1;
            if (rmd_last != (transfers == 9'd511)) begin
              framing_error <= 1'b1;
            end
            if (transfers == 9'd511) begin
              state <= FINISH;
              finish_count <= 6'd1;
              ready <= 1'b0;
              rmd_req <= 1'b0;
              if (framing_error || !rmd_last) begin
                framing <= framing + 8'd1;
              end
            end
          end
        end

        default: begin
          finish_count <= finish_count + 6'd1;
          if (finish_count == GAIN_CYCLE) begin
            bcast_gain <= gain_result;
            capture_release <= 1'b1;
            for (int l = 0; l < LANES; l++) begin
              gain_write[l] <= (lane == 3'(l)) && !hold;
            end
          end
          if (finish_count == RELEASE_CYCLE) begin
            state <= IDLE;
            capture_release <= 1'b0;
            gain_write <= '0;
            claim <= '0;
            for (int l = 0; l < LANES; l++) begin
              if (lane == 3'(l)) begin
                update_count[l] <= update_count[l] + 8'd1;
              end
            end
          end
        end
      endcase
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      updates[l*8 +: 8] = update_count[l];
    end
  end

  // stage clock gates
  assign stage_enable[0] = stall_en_engine & pipe[1];
  assign stage_enable[1] = stall_en_engine & (pipe[2] | pipe[3]);
  assign stage_enable[2] = stall_en_engine & (pipe[3] | pipe[4] | pipe[5]);
  assign stage_enable[3] = stall_en_engine & (pipe[5] | pipe[6]);

  for (genvar g = 0; g < 4; g++) begin : g_stage
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[g])
    );
  end

  // decisions of the accepted transfer
  always_ff @(posedge engine_clk) begin
    if (stall_en_engine && accept) begin
      decision <= {rmd_sample_1, rmd_sample_0};
    end
  end

  // The word is taken two cycles after its transfer, while the read
  // registers still hold it, and its two samples then pass one after the
  // other through stages 2 to 6. Transfers are at least two cycles apart,
  // so the stages never hold two words.
  always_ff @(posedge stage_clk[0]) begin
    if (stall_en_engine && pipe[1]) begin
      s1_template <= lane_trained ? lane_template : '0;
      s1_capture <= capture_data;
      s1_decision <= decision;
    end
  end

  // stage 2: template times gain
  assign second = pipe[3];

  always_ff @(posedge stage_clk[1]) begin
    if (stall_en_engine && (pipe[2] || pipe[3])) begin
      s2_product <= $signed(s1_template[second*16 +: 16]) * $signed(lane_gain);
      s2_template <= s1_template[second*16 +: 16];
      s2_capture <= s1_capture[second*16 +: 16];
      s2_decision <= s1_decision[second*12 +: 12];
    end
  end

  // stage 3: own cancellation put back, residual
  always_comb begin
    logic signed [16:0] rounded;
    logic [15:0]        own;
    logic signed [19:0] total;
    rounded = 17'((s2_product + 26'sd256) >>> 9);
    own = lane_trained ? sat16(20'(rounded)) : 16'd0;
    total = 20'($signed(s2_capture)) + 20'($signed(own)) - 20'($signed({s2_decision, 4'd0}));
    residual = sat16(total);
  end

  always_ff @(posedge stage_clk[2]) begin
    if (stall_en_engine && (pipe[3] || pipe[4])) begin
      s3_residual <= residual;
      s3_template <= s2_template;
    end
  end

  // stage 4: leaky average, both samples into the write register
  always_comb begin
    logic signed [17:0] difference;
    logic signed [17:0] biased;
    logic signed [19:0] total;
    difference = 18'($signed(s3_residual)) - 18'($signed(s3_template));
    biased = difference + $signed({10'd0, half_step});
    total = 20'($signed(s3_template)) + 20'(biased >>> shift);
    template_new = lane_trained ? sat16(total) : s3_residual;
  end

  always_ff @(posedge stage_clk[2]) begin
    if (stall_en_engine && (pipe[4] || pipe[5])) begin
      s4_template <= template_new;
      s4_residual <= s3_residual;
    end
    if (stall_en_engine && pipe[5]) begin
      bcast_tpl_data <= {template_new, s4_template};
    end
  end

  // stage 5: correlation products
  always_ff @(posedge stage_clk[3]) begin
    if (stall_en_engine && (pipe[5] || pipe[6])) begin
      s5_cross <= $signed(s4_residual) * $signed(s4_template);
      s5_square <= $signed(s4_template) * $signed(s4_template);
    end
  end

  // stage 6: sums, split in two halves with the carry of the lower half
  // added one cycle later
  always_ff @(posedge engine_clk) begin
    if (stall_en_engine) begin
      if (claim_now) begin
        cross_low <= '0;
        cross_high <= '0;
        cross_carry <= 1'b0;
        square_low <= '0;
        square_high <= '0;
        square_carry <= 1'b0;
      end else if (pipe[6] || pipe[7]) begin
        {cross_carry, cross_low} <= {1'b0, cross_low} + {1'b0, s5_cross[23:0]};
        cross_high <= cross_high + {{16{s5_cross[31]}}, s5_cross[31:24]} + {23'd0, cross_carry};
        {square_carry, square_low} <= {1'b0, square_low} + {1'b0, s5_square[23:0]};
        square_high <= square_high + {{16{s5_square[31]}}, s5_square[31:24]} + {23'd0, square_carry};
      end else begin
        cross_carry <= 1'b0;
        cross_high <= cross_high + {23'd0, cross_carry};
        square_carry <= 1'b0;
        square_high <= square_high + {23'd0, square_carry};
      end
    end
  end

  assign sum_cross = {cross_high, cross_low};
  assign sum_square = {square_high, square_low};

  // Gain division, one quotient bit a cycle. The numerator is offset by
  // 512 denominators so that the restoring loop meets only non-negative
  // values in range, and the range is checked once beforehand.
  assign trial = remainder - $signed(56'({sum_square, 10'd0}));

  always_ff @(posedge engine_clk) begin
    if (stall_en_engine && state == FINISH) begin
      if (finish_count == SUM_CYCLE) begin
        remainder <= 56'(sum_cross) + 56'(sum_square);
        square_zero <= (sum_square == '0);
      end
      if (finish_count == NUMERATOR_CYCLE) begin
        remainder <= (remainder <<< 10) + 56'(sum_square);
      end
      if (finish_count == RANGE_CYCLE) begin
        below_range <= remainder < 0;
        above_range <= remainder >= $signed(56'({sum_square, 11'd0}));
      end
      if (finish_count >= FIRST_BIT_CYCLE && finish_count <= LAST_BIT_CYCLE) begin
        if (!trial[55]) begin
          remainder <= {trial[54:0], 1'b0};
        end else begin
          remainder <= {remainder[54:0], 1'b0};
        end
        quotient <= {quotient[8:0], !trial[55]};
      end
    end
  end

  always_comb begin
    if (square_zero) begin
      gain_result = 10'd0;
    end else if (below_range) begin
      gain_result = 10'h200;
    end else if (above_range) begin
      gain_result = 10'h1ff;
    end else begin
      gain_result = {~quotient[9], quotient[8:0]};
    end
  end

  // a held update makes no template access in its write cycles
  held_write_no_access: assert property (
    @(posedge clk)
    stall_en_engine && state != IDLE && hold && write_next |=> engine_access == '0
  );

  // a held update writes no gain
  held_no_gain_write: assert property (
    @(posedge clk)
    state != IDLE && hold |-> gain_write == '0
  );

  // a delayed template write must be gone before the next word is ready
  no_write_overrun: assert property (
    @(posedge clk)
    stall_en_engine |-> !(pipe[5] && write_pending)
  );

endmodule
