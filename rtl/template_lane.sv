module template_lane (
  input  logic        clk,
  input  logic        main_rst_n,
  input  logic        scan_en,
  input  logic        stall_en_lane,
  input  logic        due,
  input  logic [2:0]  step_shadow,
  input  logic        claim,
  input  logic        engine_access,
  input  logic        bcast_tpl_write,
  input  logic [8:0]  bcast_tpl_address,
  input  logic [31:0] bcast_tpl_data,
  input  logic        gain_write,
  input  logic [9:0]  bcast_gain,
  output logic [25:0] product_0,
  output logic [25:0] product_1,
  output logic        lane_open,
  output logic        lane_idle,
  output logic [7:0]  skipped,
  output logic [9:0]  gain,
  output logic        trained,
  output logic [2:0]  step_active,
  output logic [31:0] tpl_read_data
);

  localparam logic [9:0] LAST_POSITION = 10'd514;
  localparam logic [9:0] LAST_WORD = 10'd511;

  logic lane_clk;
  logic clock_enable;

  logic open;
  logic skip;
  logic in_window;
  logic [9:0] position;
  logic read_request;
  logic word_pending;
  logic word_ready;
  logic read_pending;

  logic sram_enable;
  logic sram_write;
  logic [8:0] sram_address;
  logic [31:0] sram_read_data;

  logic signed [15:0] template_0;
  logic signed [15:0] template_1;
  logic signed [25:0] scaled_0;
  logic signed [25:0] scaled_1;

  // lane clock gate
  // Every register of the lane, and the macro, changes only in a due cycle,
  // in the window, or with an engine access, a pending read or a gain write.
  assign clock_enable = due | in_window | engine_access | read_pending | gain_write;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // window opening
  assign open = due & ~in_window & ~claim;
  assign skip = due & claim;
  assign lane_open = open & stall_en_lane;
  assign lane_idle = ~in_window;

  // window state for 516 advancing cycles
  // Word k is read in the cycle at position k, two cycles before its pair
  // reaches the port register, to cover the macro and the read register.
  always_ff @(posedge lane_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      in_window <= 1'b0;
      position <= '0;
      read_request <= 1'b0;
      step_active <= '0;
    end else if (stall_en_lane) begin
      if (open) begin
        in_window <= 1'b1;
        position <= '0;
        // an untrained template is never read, since its words were never written
        read_request <= trained;
        step_active <= step_shadow;
      end else if (in_window) begin
        in_window <= position != LAST_POSITION;
        position <= position + 10'd1;
        read_request <= read_request & (position != LAST_WORD);
      end
    end
  end

  always_ff @(posedge lane_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      word_pending <= 1'b0;
      word_ready <= 1'b0;
      read_pending <= 1'b0;
    end else if (stall_en_lane) begin
      word_pending <= read_request;
      word_ready <= word_pending;
      read_pending <= read_request | (engine_access & ~bcast_tpl_write);
    end
  end

  // template memory
  // The engine drives the macro while it holds the lane, and the lane reads
  // only in its window, so the two never meet.
  assign sram_enable = (engine_access | read_request) & stall_en_lane;
  assign sram_write = engine_access & bcast_tpl_write;
  assign sram_address = engine_access ? bcast_tpl_address : position[8:0];

  sram_512x32 u_sram (
    .clk        (lane_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (bcast_tpl_data),
    .read_data  (sram_read_data)
  );

  // read register at the macro
  // It is reset although only read words reach the products, so that a
  // four-state netlist simulation sees no unknown value behind the product mux.
  always_ff @(posedge lane_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      tpl_read_data <= '0;
    end else if (stall_en_lane && read_pending) begin
      tpl_read_data <= sram_read_data;
    end
  end

  // template times gain
  assign template_0 = signed'(tpl_read_data[15:0]);
  assign template_1 = signed'(tpl_read_data[31:16]);
  assign scaled_0 = template_0 * signed'(gain);
  assign scaled_1 = template_1 * signed'(gain);

  always_ff @(posedge lane_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      product_0 <= '0;
      product_1 <= '0;
    end else if (stall_en_lane) begin
      product_0 <= word_ready ? scaled_0 : '0;
      product_1 <= word_ready ? scaled_1 : '0;
    end
  end

  // gain and skip count
  always_ff @(posedge lane_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      gain <= '0;
      trained <= 1'b0;
    end else if (stall_en_lane && gain_write) begin
      gain <= bcast_gain;
      trained <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      skipped <= '0;
    end else if (stall_en_lane && skip) begin
      skipped <= skipped + 8'd1;
    end
  end

  no_engine_in_window: assert property (
    @(posedge clk)
    stall_en_lane && in_window |-> !(engine_access || gain_write)
  );

endmodule
