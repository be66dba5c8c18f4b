module config_ring #(
  parameter int LANES    = 4,
  parameter int CFG_BITS = 26 * LANES + 31,
  parameter int STS_BITS = 24 * LANES + 31
) (
  input  logic                ring_clk,
  // the image reset synchronizer samples this reset pin as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic                ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic                ring_in,
  input  logic                ring_shift,
  input  logic                ring_update,
  output logic                ring_out,
  output logic [CFG_BITS-1:0] image,
  output logic                transfer_req,
  input  logic                transfer_ack,
  input  logic                reload_req,
  input  logic [STS_BITS-1:0] snapshot
);

  localparam int RING_BITS = CFG_BITS + STS_BITS;

  logic                 ring_reset_n;
  logic                 image_reset_sync;
  logic                 image_reset_n;
  logic                 ack_sync;
  logic                 reload_sync;
  logic                 transfer_req_previous;
  logic                 update_pending;
  logic                 ring_ready;
  logic                 transfer_idle;
  logic                 update_start;
  logic                 reload_start;
  logic                 update_request;
  logic                 ring_gated_clk;
  logic                 image_gated_clk;
  logic [RING_BITS-1:0] ring;

  // ring domain reset
  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (ring_reset_n)
  );

  // The image is cleared only after the reset has passed two flops, which
  // is longer than the main domain needs to copy a request it has already
  // seen. A transfer cut by a ring reset then delivers all of the image or
  // none of it. The pin takes over in scan mode to keep the reset controllable.
  sync_bits #(
    .WIDTH (1)
  ) u_image_reset_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (ring_rst_n),
    .sync_out (image_reset_sync)
  );

  assign image_reset_n = scan_mode ? ring_rst_n : image_reset_sync;

  // handshake synchronizers
  sync_bits #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_reset_n),
    .async_in (transfer_ack),
    .sync_out (ack_sync)
  );

  sync_bits #(
    .WIDTH (1)
  ) u_reload_sync (
    .clk      (ring_clk),
    .rst_n    (ring_reset_n),
    .async_in (reload_req),
    .sync_out (reload_sync)
  );

  // A transfer ends only when the request has been low for a full cycle and
  // the acknowledge is seen low. In normal operation the acknowledge falls
  // later than that anyway, but a main reset can clear it early, and the
  // image must stay put while the main domain may still copy the old request.
  assign ring_ready    = ring_reset_n & image_reset_n;
  assign transfer_idle = ~transfer_req & ~transfer_req_previous & ~ack_sync;
  assign update_start  = ring_ready & transfer_idle & (ring_update | update_pending);
  assign reload_start  = ring_ready & transfer_idle & reload_sync;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      transfer_req          <= 1'b0;
      transfer_req_previous <= 1'b0;
      update_pending        <= 1'b0;
    end else begin
      transfer_req_previous <= transfer_req;

      if (update_start || reload_start) begin
        transfer_req <= 1'b1;
      end else if (ack_sync) begin
        transfer_req <= 1'b0;
      end

      if (update_start) begin
        update_pending <= 1'b0;
      end else if (ring_update) begin
        update_pending <= 1'b1;
      end
    end
  end

  // The gate enables leave out ring_ready, and the registers keep their load
  // conditions. In scan mode the reset pins reach ring_ready, and would
  // otherwise reach the gates as well.
  assign update_request = ring_update | update_pending;

  // ring clock gate
  clock_gate u_ring_gate (
    .clk         (ring_clk),
    .enable      (ring_shift | update_request),
    .test_enable (scan_en),
    .gated_clk   (ring_gated_clk)
  );

  // image clock gate
  clock_gate u_image_gate (
    .clk         (ring_clk),
    .enable      (update_request),
    .test_enable (scan_en),
    .gated_clk   (image_gated_clk)
  );

  // shift register and status load
  always_ff @(posedge ring_gated_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring <= '0;
    end else if (update_start) begin
      ring[RING_BITS-1:CFG_BITS] <= snapshot;
    end else if (ring_shift && !ring_update) begin
      ring <= {ring_in, ring[RING_BITS-1:1]};
    end
  end

  assign ring_out = ring[0];

  // image held for the main domain
  always_ff @(posedge image_gated_clk or negedge image_reset_n) begin
    if (!image_reset_n) begin
      image <= '0;
    end else if (update_start) begin
      image <= ring[CFG_BITS-1:0];
    end
  end

endmodule
