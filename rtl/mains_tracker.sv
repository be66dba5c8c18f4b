module mains_tracker #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   main_rst_n,
  input  logic                   scan_en,
  input  logic                   stall_en_tracker,
  input  logic                   mains_zc,
  input  logic [LANES-1:0]       lane_enable_shadow,
  input  logic [LANES-1:0][21:0] lane_phase_shadow,
  input  logic [11:0]            tolerance_shadow,
  output logic [LANES-1:0]       due,
  output logic                   crossing,
  output logic [LANES-1:0]       lane_in_reach,
  output logic                   locked,
  output logic [21:0]            period
);

  localparam logic [21:0] PHASE_MAX = '1;

  logic zc_sync;
  logic zc_last;
  logic zc_pending;
  logic zc_edge;
  logic apply;
  logic crossing_clk;

  logic [21:0] phase;
  logic [1:0] seen;
  logic [21:0] measured;
  logic signed [22:0] deviation;
  logic [22:0] deviation_magnitude;
  logic within_tolerance;

  logic [LANES-1:0] enable_active;
  logic [LANES-1:0][21:0] phase_active;
  logic [11:0] tolerance_active;

  // zero-crossing synchronizer and edge
  sync_bits #(
    .WIDTH (1)
  ) u_zc_sync (
    .clk      (clk),
    .rst_n    (main_rst_n),
    .async_in (mains_zc),
    .sync_out (zc_sync)
  );

  assign zc_edge = zc_sync & ~zc_last;
  assign apply = zc_edge | zc_pending;

  // The edge register and the pending flag run at every edge, so a crossing
  // seen in a stalled cycle is held for the next advancing cycle.
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      zc_last <= 1'b0;
      zc_pending <= 1'b0;
    end else begin
      zc_last <= zc_sync;
      zc_pending <= apply & ~stall_en_tracker;
    end
  end

  assign crossing = apply & stall_en_tracker;

  // A lane is in reach at a crossing when the copy taken there enables it
  // with a phase below the period measured there, so that it can come due in
  // the period that the crossing starts. The capture buffers read this in
  // crossing cycles only.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_in_reach[l] = lane_enable_shadow[l] && (lane_phase_shadow[l] < measured);
    end
  end

  // period measurement
  assign measured = (phase == PHASE_MAX) ? PHASE_MAX : phase + 22'd1;
  assign deviation = signed'({1'b0, measured}) - signed'({1'b0, period});
  assign deviation_magnitude = deviation[22] ? 23'(-deviation) : 23'(deviation);
  assign within_tolerance = deviation_magnitude <= {11'd0, tolerance_active};

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      phase <= '0;
    end else if (stall_en_tracker) begin
      if (apply) begin
        phase <= '0;
      end else begin
        phase <= measured;
      end
    end
  end

  // crossing clock gate
  // The registers below load at every crossing and at no other edge, so
  // they need no load condition of their own.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (crossing),
    .test_enable (scan_en),
    .gated_clk   (crossing_clk)
  );

  always_ff @(posedge crossing_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      period <= '0;
      seen <= '0;
      locked <= 1'b0;
    end else begin
      period <= measured;
      if (seen == 2'd2) begin
        locked <= within_tolerance;
      end else begin
        seen <= seen + 2'd1;
      end
    end
  end

  // tracker settings, taken at a crossing
  always_ff @(posedge crossing_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      enable_active <= '0;
      phase_active <= '0;
      tolerance_active <= '0;
    end else begin
      enable_active <= lane_enable_shadow;
      phase_active <= lane_phase_shadow;
      tolerance_active <= tolerance_shadow;
    end
  end

  // window due for each lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      due[l] = locked & enable_active[l] & (phase == phase_active[l]);
    end
  end

endmodule
