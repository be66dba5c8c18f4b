module config_regs #(
  parameter int LANES    = 4,
  parameter int CFG_BITS = 26 * LANES + 31,
  parameter int STS_BITS = 24 * LANES + 31
) (
  input  logic                   clk,
  input  logic                   main_rst_n,
  input  logic                   scan_en,
  input  logic                   stall_en_config,
  input  logic [CFG_BITS-1:0]    image,
  input  logic                   transfer_req,
  output logic                   transfer_ack,
  output logic                   reload_req,
  input  logic [STS_BITS-1:0]    status,
  output logic [STS_BITS-1:0]    snapshot,
  output logic [LANES-1:0]       lane_enable_shadow,
  output logic [LANES-1:0][2:0]  lane_step_shadow,
  output logic [LANES-1:0][21:0] lane_phase_shadow,
  output logic [11:0]            tolerance_shadow,
  output logic [2:0]             power_step_shadow,
  output logic [15:0]            power_init,
  output logic                   fill_start,
  input  logic                   fill_done,
  output logic                   ports_open
);

  localparam int COMMON_BASE = 26 * LANES;

  logic                request_sync;
  logic                copy;
  logic                copy_clk;
  logic                reload_done;
  logic [CFG_BITS-1:0] shadow;

  // request synchronizer
  sync_bits #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (main_rst_n),
    .async_in (transfer_req),
    .sync_out (request_sync)
  );

  // The copy and the acknowledge ignore the stall enable. The ports stay
  // closed until the first copy after reset, so waiting for an advancing
  // cycle would never end.
  assign copy = request_sync & ~transfer_ack;

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      transfer_ack <= 1'b0;
    end else begin
      transfer_ack <= request_sync;
    end
  end

  // shadow and snapshot clock gate
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      shadow <= '0;
    end else if (copy) begin
      shadow <= image;
    end
  end

  // status snapshot, written by every copy before the ring reads it
  always_ff @(posedge copy_clk) begin
    if (copy) begin
      snapshot <= status;
    end
  end

  // reload after main reset, then power fill and port opening
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      reload_req  <= 1'b0;
      reload_done <= 1'b0;
      fill_start  <= 1'b0;
      ports_open  <= 1'b0;
    end else begin
      fill_start <= copy & reload_req;

      if (copy && reload_req) begin
        reload_req  <= 1'b0;
        reload_done <= 1'b1;
      end else if (!reload_done) begin
        reload_req <= 1'b1;
      end

      if (reload_done && fill_done) begin
        ports_open <= 1'b1;
      end
    end
  end

  // shadow fields
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable_shadow[lane] = shadow[26 * lane];
      lane_step_shadow[lane]   = shadow[26 * lane + 1 +: 3];
      lane_phase_shadow[lane]  = shadow[26 * lane + 4 +: 22];
    end
  end

  assign tolerance_shadow  = shadow[COMMON_BASE +: 12];
  assign power_step_shadow = shadow[COMMON_BASE + 12 +: 3];
  assign power_init        = shadow[COMMON_BASE + 15 +: 16];

  // the stall enable is loaded from ports_open, so it never leads it
  assert property (@(posedge clk) stall_en_config |-> ports_open);

  assert property (@(posedge clk) fill_start |-> reload_done && !reload_req);

endmodule
