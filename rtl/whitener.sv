module whitener (
  input  logic        clk,
  input  logic        main_rst_n,
  input  logic        scan_en,
  input  logic        stall_en_whitener,
  input  logic        tone_valid,
  input  logic        tone_first,
  input  logic [15:0] tone_i,
  input  logic [15:0] tone_q,
  input  logic [9:0]  eqe_i,
  input  logic [9:0]  eqe_q,
  input  logic [2:0]  power_step_shadow,
  input  logic [15:0] power_init,
  input  logic        fill_start,
  output logic        fill_done,
  output logic        wht_valid,
  output logic        wht_first,
  output logic [15:0] wht_i,
  output logic [15:0] wht_q
);

  localparam logic [9:0] LAST_WORD = '1;

  function automatic logic [11:0] root(input logic [5:0] index);
    case (index)
      6'd16: root = 12'd4033;
      6'd17: root = 12'd3917;
      6'd18: root = 12'd3809;
      6'd19: root = 12'd3710;
      6'd20: root = 12'd3619;
      6'd21: root = 12'd3533;
      6'd22: root = 12'd3454;
      6'd23: root = 12'd3380;
      6'd24: root = 12'd3310;
      6'd25: root = 12'd3245;
      6'd26: root = 12'd3183;
      6'd27: root = 12'd3124;
      6'd28: root = 12'd3069;
      6'd29: root = 12'd3017;
      6'd30: root = 12'd2967;
      6'd31: root = 12'd2919;
      6'd32: root = 12'd2874;
      6'd33: root = 12'd2831;
      6'd34: root = 12'd2789;
      6'd35: root = 12'd2750;
      6'd36: root = 12'd2712;
      6'd37: root = 12'd2675;
      6'd38: root = 12'd2641;
      6'd39: root = 12'd2607;
      6'd40: root = 12'd2574;
      6'd41: root = 12'd2543;
      6'd42: root = 12'd2513;
      6'd43: root = 12'd2484;
      6'd44: root = 12'd2456;
      6'd45: root = 12'd2429;
      6'd46: root = 12'd2403;
      6'd47: root = 12'd2377;
      6'd48: root = 12'd2353;
      6'd49: root = 12'd2329;
      6'd50: root = 12'd2306;
      6'd51: root = 12'd2283;
      6'd52: root = 12'd2261;
      6'd53: root = 12'd2240;
      6'd54: root = 12'd2219;
      6'd55: root = 12'd2199;
      6'd56: root = 12'd2180;
      6'd57: root = 12'd2161;
      6'd58: root = 12'd2142;
      6'd59: root = 12'd2124;
      6'd60: root = 12'd2106;
      6'd61: root = 12'd2089;
      6'd62: root = 12'd2072;
      6'd63: root = 12'd2056;
      default: root = 12'd4033;
    endcase
  endfunction

  function automatic logic [15:0] scale(input logic [27:0] product, input logic [2:0] shift);
    logic signed [28:0] biased;
    logic signed [28:0] shifted;
    logic [3:0] amount;
    amount = 4'd11 - {1'b0, shift};
    biased = $signed({product[27], product}) + $signed(29'd1 << (amount - 4'd1));
    shifted = biased >>> amount;
    if (shifted > 29'sd32767) begin
      scale = 16'h7fff;
    end else if (shifted < -29'sd32768) begin
      scale = 16'h8000;
    end else begin
      scale = shifted[15:0];
    end
  endfunction

  logic gated_clk;
  logic zero_clk;
  logic read_clk;
  logic fill_clk;

  logic [11:0] next_index;
  logic [2:0]  step_code;
  logic [11:0] tone_index;
  logic [2:0]  tone_code;

  logic        s1_valid;
  logic [11:0] s1_index;
  logic [2:0]  s1_code;
  logic [15:0] s1_tone_i;
  logic [15:0] s1_tone_q;
  logic [9:0]  s1_error_i;
  logic [9:0]  s1_error_q;

  logic signed [19:0] square_i;
  logic signed [19:0] square_q;
  logic [19:0] error_power;
  logic [15:0] error_power16;
  logic [3:0]  s1_shift;

  logic        s2_valid;
  logic        s2_fresh;
  logic [11:0] s2_index;
  logic [3:0]  s2_shift;
  logic [16:0] s2_target;
  logic [15:0] s2_tone_i;
  logic [15:0] s2_tone_q;

  logic [63:0] zero_word;
  logic [63:0] active_word;
  logic [9:0]  active_tag;
  logic        active_valid;
  logic [63:0] fetched_word;

  logic [63:0] source_word;
  logic [15:0] old_power;
  logic signed [17:0] delta;
  logic signed [17:0] step;
  logic signed [17:0] sum;
  logic [15:0] new_power;
  logic [63:0] updated_word;
  logic        word_zero;

  logic        read_due;
  logic        active_hit;
  logic        fresh_due;
  logic        write_due;
  logic        sram_request;
  logic        sram_write;
  logic [9:0]  sram_address;
  logic [63:0] sram_read_data;
  logic        read_pending;

  logic        fill_begin;
  logic        fill_active;
  logic [9:0]  fill_address;

  logic        s3_valid;
  logic        s3_first;
  logic [15:0] s3_power;
  logic [15:0] s3_tone_i;
  logic [15:0] s3_tone_q;

  logic [15:0] root_input;
  logic [2:0]  half_zeros;
  logic [5:0]  root_index;

  logic        s4_valid;
  logic        s4_first;
  logic [11:0] s4_root;
  logic [2:0]  s4_shift;
  logic [15:0] s4_tone_i;
  logic [15:0] s4_tone_q;

  logic        s5_valid;
  logic        s5_first;
  logic [2:0]  s5_shift;
  logic [27:0] s5_product_i;
  logic [27:0] s5_product_q;
  logic signed [27:0] product_i;
  logic signed [27:0] product_q;

  // pipeline clock, open in advancing cycles only
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (stall_en_whitener),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // word 0 register clock, open for the fill and word 0 updates
  clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (fill_begin | (stall_en_whitener & s2_valid & word_zero)),
    .test_enable (scan_en),
    .gated_clk   (zero_clk)
  );

  // read register clock, open in the advancing cycle after a read
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stall_en_whitener & read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // tone index and step
  assign tone_index = tone_first ? 12'd0 : next_index;
  assign tone_code = tone_first ? power_step_shadow : step_code;

  always_ff @(posedge gated_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      next_index <= '0;
      step_code <= '0;
    end else if (tone_valid) begin
      next_index <= tone_index + 12'd1;
      step_code <= tone_code;
    end
  end

  // stage 1: tone and error
  always_ff @(posedge gated_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      s1_valid <= 1'b0;
      s1_index <= '0;
      s1_code <= '0;
    end else begin
      s1_valid <= tone_valid;
      s1_index <= tone_index;
      s1_code <= tone_code;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_tone_i <= tone_i;
    s1_tone_q <= tone_q;
    s1_error_i <= eqe_i;
    s1_error_q <= eqe_q;
  end

  // stage 2: error power
  assign square_i = $signed(s1_error_i) * $signed(s1_error_i);
  assign square_q = $signed(s1_error_q) * $signed(s1_error_q);
  assign error_power = 20'(square_i) + 20'(square_q);
  assign error_power16 = 16'((error_power + 20'd8) >> 4);
  assign s1_shift = (s1_code > 3'd5) ? 4'd8 : {1'b0, s1_code} + 4'd2;

  // power word traffic, decided one stage ahead
  // The active tag is compared one stage early. It cannot change in between,
  // because a restart only goes to word 0 and the tone ahead of the first
  // tone of a word is therefore never a first tone itself.
  assign read_due = s1_valid & (s1_index[1:0] == 2'd2) & (s1_index[11:2] != LAST_WORD);
  assign active_hit = active_valid & (active_tag == s1_index[11:2]);
  assign fresh_due = s1_valid & (s1_index[1:0] == 2'd0) & (s1_index[11:2] != 10'd0) & ~active_hit;
  assign write_due = fresh_due & active_valid;

  always_ff @(posedge gated_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      s2_valid <= 1'b0;
      s2_fresh <= 1'b0;
      s2_index <= '0;
      s2_shift <= 4'd2;
      sram_request <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_fresh <= fresh_due;
      s2_index <= s1_index;
      s2_shift <= s1_shift;
      sram_request <= read_due | write_due;
      sram_write <= write_due;
      if (write_due) begin
        sram_address <= active_tag;
      end else begin
        sram_address <= s1_index[11:2] + 10'd1;
      end
    end
  end

  // The rounding half of the average is added here to shorten stage 3.
  always_ff @(posedge gated_clk) begin
    s2_target <= {1'b0, error_power16} + (17'd1 << (s1_shift - 4'd1));
    s2_tone_i <= s1_tone_i;
    s2_tone_q <= s1_tone_q;
  end

  // stage 3: averaged power
  assign word_zero = (s2_index[11:2] == 10'd0);

  always_comb begin
    if (word_zero) begin
      source_word = zero_word;
    end else if (s2_fresh) begin
      source_word = fetched_word;
    end else begin
      source_word = active_word;
    end
  end

  assign old_power = source_word[16 * s2_index[1:0] +: 16];
  assign delta = $signed({1'b0, s2_target}) - $signed({2'b00, old_power});
  assign step = delta >>> s2_shift;
  assign sum = $signed({2'b00, old_power}) + step;

  always_comb begin
    if (sum[17]) begin
      new_power = 16'd0;
    end else if (sum[16]) begin
      new_power = 16'hffff;
    end else begin
      new_power = sum[15:0];
    end
  end

  // Write each slot through a fixed part-select. A variable base turns into a
  // part-select with a negative base in the netlist, which the simulator reads
  // as zero for slots 1 to 3.
  always_comb begin
    updated_word = source_word;
    for (int slot = 0; slot < 4; slot++) begin
      if (s2_index[1:0] == 2'(slot)) begin
        updated_word[16 * slot +: 16] = new_power;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      active_valid <= 1'b0;
      active_tag <= '0;
    end else if (s2_valid & ~word_zero) begin
      active_valid <= 1'b1;
      active_tag <= s2_index[11:2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s2_valid & ~word_zero) begin
      active_word <= updated_word;
    end
  end

  // The fill writes every word from this register, loaded with power_init
  // when the fill starts. It then keeps tones 0 to 3 for good, so the SRAM
  // copy of word 0 is never written or read again.
  always_ff @(posedge zero_clk) begin
    if (fill_begin) begin
      zero_word <= {4{power_init}};
    end else begin
      zero_word <= updated_word;
    end
  end

  always_ff @(posedge gated_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_first <= s2_valid & (s2_index == 12'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    s3_power <= new_power;
    s3_tone_i <= s2_tone_i;
    s3_tone_q <= s2_tone_q;
  end

  // power SRAM and its read register
  // A write-back takes the old word straight from the active register, in
  // the cycle in which the first tone of the next word replaces it.
  sram_1024x64 u_sram (
    .clk        (clk),
    .enable     (fill_active | (sram_request & stall_en_whitener)),
    .write      (fill_active | sram_write),
    .address    (fill_active ? fill_address : sram_address),
    .write_data (fill_active ? zero_word : active_word),
    .read_data  (sram_read_data)
  );

  always_ff @(posedge gated_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= sram_request & ~sram_write;
    end
  end

  always_ff @(posedge read_clk) begin
    fetched_word <= sram_read_data;
  end

  // fill after reset, one word a cycle whatever the stall enable
  assign fill_begin = fill_start & ~fill_active & ~fill_done;

  // fill clock gate
  // The enable is wider than fill_begin | fill_active, so the registers keep
  // their load conditions.
  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_start | fill_active),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      fill_active <= 1'b0;
      fill_address <= '0;
      fill_done <= 1'b0;
    end else if (fill_begin) begin
      fill_active <= 1'b1;
      fill_address <= '0;
    end else if (fill_active) begin
      fill_address <= fill_address + 10'd1;
      if (fill_address == LAST_WORD) begin
        fill_active <= 1'b0;
        fill_done <= 1'b1;
      end
    end
  end

  // stage 4: inverse root
  assign root_input = (s3_power == 16'd0) ? 16'd1 : s3_power;

  always_comb begin
    half_zeros = 3'd7;
    for (int pair = 0; pair < 8; pair++) begin
      if (root_input[2 * pair +: 2] != 2'b00) begin
        half_zeros = 3'(7 - pair);
      end
    end
  end

  always_comb begin
    case (half_zeros)
      3'd0: root_index = root_input[15:10];
      3'd1: root_index = root_input[13:8];
      3'd2: root_index = root_input[11:6];
      3'd3: root_index = root_input[9:4];
      3'd4: root_index = root_input[7:2];
      3'd5: root_index = root_input[5:0];
      3'd6: root_index = {root_input[3:0], 2'b00};
      default: root_index = {root_input[1:0], 4'b0000};
    endcase
  end

  always_ff @(posedge gated_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      s4_valid <= 1'b0;
      s4_first <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_first <= s3_first;
    end
  end

  always_ff @(posedge gated_clk) begin
    s4_root <= root(root_index);
    s4_shift <= half_zeros;
    s4_tone_i <= s3_tone_i;
    s4_tone_q <= s3_tone_q;
  end

  // stage 5: scaling multiply
  assign product_i = 28'($signed(s4_tone_i) * $signed({1'b0, s4_root}));
  assign product_q = 28'($signed(s4_tone_q) * $signed({1'b0, s4_root}));

  always_ff @(posedge gated_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      s5_valid <= 1'b0;
      s5_first <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_first <= s4_first;
    end
  end

  always_ff @(posedge gated_clk) begin
    s5_shift <= s4_shift;
    s5_product_i <= product_i;
    s5_product_q <= product_q;
  end

  // stage 6: round, saturate and hold between tones
  always_ff @(posedge gated_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      wht_valid <= 1'b0;
      wht_first <= 1'b0;
      wht_i <= '0;
      wht_q <= '0;
    end else begin
      wht_valid <= s5_valid;
      if (s5_valid) begin
        wht_first <= s5_first;
        wht_i <= scale(s5_product_i, s5_shift);
        wht_q <= scale(s5_product_q, s5_shift);
      end
    end
  end

endmodule
