module cancel_sum #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   main_rst_n,
  input  logic                   stall_en_sum,
  input  logic [11:0]            sample_0,
  input  logic [11:0]            sample_1,
  input  logic [LANES-1:0][25:0] product_0,
  input  logic [LANES-1:0][25:0] product_1,
  output logic [15:0]            cln_sample_0,
  output logic [15:0]            cln_sample_1,
  output logic [31:0]            bcast_cap_data
);

  // holds x * 2^13 less the lane sum without loss
  localparam int DIFF_BITS = 27 + $clog2(LANES + 1);

  logic [11:0] delayed_0;
  logic [11:0] delayed_1;
  logic signed [DIFF_BITS-1:0] sum_0;
  logic signed [DIFF_BITS-1:0] sum_1;
  logic signed [DIFF_BITS-1:0] diff_0;
  logic signed [DIFF_BITS-1:0] diff_1;
  logic [15:0] clean_0;
  logic [15:0] clean_1;

  // pair delayed to meet its products
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      delayed_0 <= '0;
      delayed_1 <= '0;
    end else if (stall_en_sum) begin
      delayed_0 <= sample_0;
      delayed_1 <= sample_1;
    end
  end

  // lane sum and difference
  always_comb begin
    sum_0 = '0;
    sum_1 = '0;
    for (int l = 0; l < LANES; l++) begin
      sum_0 = sum_0 + DIFF_BITS'(signed'(product_0[l]));
      sum_1 = sum_1 + DIFF_BITS'(signed'(product_1[l]));
    end
  end

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      diff_0 <= '0;
      diff_1 <= '0;
    end else if (stall_en_sum) begin
      diff_0 <= (DIFF_BITS'(signed'(delayed_0)) <<< 13) - sum_0;
      diff_1 <= (DIFF_BITS'(signed'(delayed_1)) <<< 13) - sum_1;
    end
  end

  // rounding and saturation
  assign clean_0 = round_saturate(diff_0);
  assign clean_1 = round_saturate(diff_1);

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      cln_sample_0 <= '0;
      cln_sample_1 <= '0;
    end else if (stall_en_sum) begin
      cln_sample_0 <= clean_0;
      cln_sample_1 <= clean_1;
    end
  end

  // A second copy of the output registers drives the capture buffers, so
  // the port registers can sit at the notch and this copy at the west end.
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      bcast_cap_data <= '0;
    end else if (stall_en_sum) begin
      bcast_cap_data <= {clean_1, clean_0};
    end
  end

  copies_agree: assert property (
    @(posedge clk)
    stall_en_sum |-> bcast_cap_data == {cln_sample_1, cln_sample_0}
  );

  function automatic logic [15:0] round_saturate(input logic signed [DIFF_BITS-1:0] value);
    logic signed [DIFF_BITS:0] rounded;
    rounded = (DIFF_BITS+1)'(value) + (DIFF_BITS+1)'(256);
    rounded = rounded >>> 9;
    if (rounded > (DIFF_BITS+1)'(32767)) begin
      return 16'h7fff;
    end else if (rounded < -(DIFF_BITS+1)'(32768)) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

endmodule
