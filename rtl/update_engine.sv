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
  input  logic [LANES*3-1:0]  step_active,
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
  localparam logic [5:0] SUM_CYCLE = 6'd8;
  localparam logic [5:0] NUMERATOR_CYCLE = 6'd9;
  localparam logic [5:0] RANGE_CYCLE = 6'd10;
  localparam logic [5:0] FIRST_BIT_CYCLE = 6'd11;
  localparam logic [5:0] LAST_BIT_CYCLE = 6'd20;
  localparam logic [5:0] GAIN_CYCLE = 6'd31;
  localparam logic [5:0] RELEASE_CYCLE = 6'd32;

  logic engine_clk;

  engine_state_t state;
  logic [5:0]    finish_count;
  logic [2:0]    lane;
  logic [9:0]    lane_gain;
  logic          lane_trained;
  logic [3:0]    shift;
  logic [8:0]    transfers;
  logic          ready;
  logic          framing_error;
  logic [7:0]    update_count [LANES];

  logic          write_pending;
  logic [8:0]    write_word;

  logic [23:0]   decision;
  logic [1:0]    accepted;
  logic [4:0]    stage_valid;

  logic [31:0]        s1_template;
  logic [31:0]        s1_capture;
  logic [23:0]        s1_decision;
  logic signed [25:0] s2_product [2];
  logic [31:0]        s2_template;
  logic [31:0]        s2_capture;
  logic [23:0]        s2_decision;
  logic [31:0]        s3_residual;
  logic [31:0]        s3_template;
  logic [31:0]        s4_residual;
  logic signed [31:0] s5_cross [2];
  logic signed [31:0] s5_square [2];
  logic signed [47:0] sum_cross;
  logic signed [47:0] sum_square;

  logic signed [48:0] divide_sum;
  logic signed [55:0] remainder;
  logic [55:0]        divisor;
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
  logic [2:0]  selected_step;
  logic [31:0] lane_template;

  logic [31:0]        own;
  logic [31:0]        residual;
  logic [31:0]        template_new;
  logic signed [56:0] trial;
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
    selected_step = '0;
    lane_template = '0;
    for (int l = 0; l < LANES; l++) begin
      if (full_lane == 3'(l)) begin
        selected_idle = lane_idle[l];
        selected_due = due[l];
        selected_gain = gain[l*10 +: 10];
        selected_trained = trained[l];
        selected_step = step_active[l*3 +: 3];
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

  // template and capture port: a read follows every transfer, the write
  // takes the next cycle with no read
  assign read_next = claim_now || (accept && transfers != 9'd511);
  assign write_next = !claim_now && !accept && (stage_valid[2] || write_pending);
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
      shift <= 4'd2;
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
      accepted <= '0;
      stage_valid <= '0;
    end else if (stall_en_engine) begin
      accepted <= {accepted[0], accept};
      stage_valid <= {stage_valid[3:0], accepted[1]};

      // port access for the next cycle
      for (int l = 0; l < LANES; l++) begin
        engine_access[l] <= (access_lane == 3'(l)) &&
                            ((read_next && access_trained) || write_next);
      end
      bcast_tpl_write <= write_next;
      capture_read <= read_next;
      if (read_next) begin
        bcast_tpl_address <= read_address_next;
        capture_address <= read_address_next;
      end else if (write_next) begin
        bcast_tpl_address <= write_word;
      end
      write_pending <= (stage_valid[2] || write_pending) && !write_next;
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
            shift <= (selected_step >= 3'd6) ? 4'd8 : {1'b0, selected_step} + 4'd2;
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
            end
          end
        end

        default: begin
          finish_count <= finish_count + 6'd1;
          if (finish_count == GAIN_CYCLE) begin
            bcast_gain <= gain_result;
            capture_release <= 1'b1;
            for (int l = 0; l < LANES; l++) begin
              gain_write[l] <= (lane == 3'(l));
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
            if (framing_error && framing != 8'hff) begin
              framing <= framing + 8'd1;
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

  // decisions of the accepted transfer
  always_ff @(posedge engine_clk) begin
    if (stall_en_engine && accept) begin
      decision <= {rmd_sample_1, rmd_sample_0};
    end
  end

  // stage 1: gather the words two cycles after the transfer, when the
  // read registers hold the word read after the previous transfer
  always_ff @(posedge engine_clk) begin
    if (stall_en_engine && accepted[1]) begin
      s1_template <= lane_trained ? lane_template : '0;
      s1_capture <= capture_data;
      s1_decision <= decision;
    end
  end

  // stage 2: template times gain
  always_ff @(posedge engine_clk) begin
    if (stall_en_engine && stage_valid[0]) begin
      for (int i = 0; i < 2; i++) begin
        s2_product[i] <= $signed(s1_template[i*16 +: 16]) * $signed(lane_gain);
      end
      s2_template <= s1_template;
      s2_capture <= s1_capture;
      s2_decision <= s1_decision;
    end
  end

  // stage 3: own cancellation and residual
  always_comb begin
    logic signed [16:0] rounded;
    logic signed [19:0] total;
    for (int i = 0; i < 2; i++) begin
      rounded = 17'((s2_product[i] + 26'sd256) >>> 9);
      own[i*16 +: 16] = lane_trained ? sat16(20'(rounded)) : 16'd0;
      total = 20'($signed(s2_capture[i*16 +: 16])) +
              20'($signed(own[i*16 +: 16])) -
              20'($signed({s2_decision[i*12 +: 12], 4'd0}));
      residual[i*16 +: 16] = sat16(total);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (stall_en_engine && stage_valid[1]) begin
      s3_residual <= residual;
      s3_template <= s2_template;
    end
  end

  // stage 4: leaky average into the write register
  always_comb begin
    logic signed [17:0] difference;
    logic signed [17:0] biased;
    logic signed [19:0] total;
    for (int i = 0; i < 2; i++) begin
      difference = 18'($signed(s3_residual[i*16 +: 16])) -
                   18'($signed(s3_template[i*16 +: 16]));
      biased = difference + (18'sd1 <<< (shift - 4'd1));
      total = 20'($signed(s3_template[i*16 +: 16])) + 20'(biased >>> shift);
      template_new[i*16 +: 16] = lane_trained ? sat16(total) : s3_residual[i*16 +: 16];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (stall_en_engine && stage_valid[2]) begin
      bcast_tpl_data <= template_new;
      s4_residual <= s3_residual;
    end
  end

  // stage 5: correlation products
  always_ff @(posedge engine_clk) begin
    if (stall_en_engine && stage_valid[3]) begin
      for (int i = 0; i < 2; i++) begin
        s5_cross[i] <= $signed(s4_residual[i*16 +: 16]) * $signed(bcast_tpl_data[i*16 +: 16]);
        s5_square[i] <= $signed(bcast_tpl_data[i*16 +: 16]) * $signed(bcast_tpl_data[i*16 +: 16]);
      end
    end
  end

  // stage 6: sums
  always_ff @(posedge engine_clk) begin
    if (stall_en_engine) begin
      if (claim_now) begin
        sum_cross <= '0;
        sum_square <= '0;
      end else if (stage_valid[4]) begin
        sum_cross <= sum_cross + 48'(s5_cross[0]) + 48'(s5_cross[1]);
        sum_square <= sum_square + 48'(s5_square[0]) + 48'(s5_square[1]);
      end
    end
  end

  // gain division, one quotient bit a cycle on the numerator offset by
  // 512 denominators so that the loop only meets non-negative values
  assign trial = 57'(remainder) - 57'(divisor);

  always_ff @(posedge engine_clk) begin
    if (stall_en_engine && state == FINISH) begin
      if (finish_count == SUM_CYCLE) begin
        divide_sum <= 49'(sum_cross) + 49'(sum_square);
        square_zero <= (sum_square == '0);
      end
      if (finish_count == NUMERATOR_CYCLE) begin
        remainder <= (56'(divide_sum) <<< 10) + 56'(sum_square);
        divisor <= 56'(sum_square) << 10;
      end
      if (finish_count == RANGE_CYCLE) begin
        below_range <= remainder < 0;
        above_range <= remainder >= $signed(56'(sum_square) << 11);
      end
      if (finish_count >= FIRST_BIT_CYCLE && finish_count <= LAST_BIT_CYCLE) begin
        if (!trial[56]) begin
          remainder <= trial[55:0];
        end
        quotient <= {quotient[8:0], !trial[56]};
        divisor <= divisor >> 1;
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

endmodule
