module sample_input #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             main_rst_n,
  input  logic             afe_valid,
  input  logic [11:0]      afe_sample_0,
  input  logic [11:0]      afe_sample_1,
  input  logic             ports_open,
  output logic             stall_en_tracker,
  output logic [LANES-1:0] stall_en_lane,
  output logic             stall_en_capture,
  output logic             stall_en_engine,
  output logic             stall_en_sum,
  output logic             stall_en_whitener,
  output logic             stall_en_config,
  output logic [11:0]      sample_0,
  output logic [11:0]      sample_1,
  output logic [23:0]      pair_count
);

  logic advance;
  logic stall_en_input;

  assign advance = afe_valid & ports_open;

  // stall enable copies
  // One register for each region, all loaded from the same input at every
  // edge, so each can be placed near its loads. Synthesis must not merge them.
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      stall_en_input <= 1'b0;
      stall_en_tracker <= 1'b0;
      stall_en_lane <= '0;
      stall_en_capture <= 1'b0;
      stall_en_engine <= 1'b0;
      stall_en_sum <= 1'b0;
      stall_en_whitener <= 1'b0;
      stall_en_config <= 1'b0;
    end else begin
      stall_en_input <= advance;
      stall_en_tracker <= advance;
      stall_en_lane <= {LANES{advance}};
      stall_en_capture <= advance;
      stall_en_engine <= advance;
      stall_en_sum <= advance;
      stall_en_whitener <= advance;
      stall_en_config <= advance;
    end
  end

  // port registers
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      sample_0 <= '0;
      sample_1 <= '0;
    end else if (advance) begin
      sample_0 <= afe_sample_0;
      sample_1 <= afe_sample_1;
    end
  end

  // number of the pair in the port register
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      pair_count <= '0;
    end else if (stall_en_input) begin
      pair_count <= pair_count + 24'd1;
    end
  end

  copies_high: assert property (
    @(posedge clk)
    stall_en_input |-> stall_en_tracker && (&stall_en_lane) && stall_en_capture && stall_en_engine
      && stall_en_sum && stall_en_whitener && stall_en_config
  );

  copies_low: assert property (
    @(posedge clk)
    !stall_en_input |-> !(stall_en_tracker || (|stall_en_lane) || stall_en_capture || stall_en_engine
      || stall_en_sum || stall_en_whitener || stall_en_config)
  );

endmodule
