module noise_mitigation #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        afe_valid,
  input  logic [11:0] afe_sample_0,
  input  logic [11:0] afe_sample_1,
  input  logic        mains_zc,
  output logic        cln_valid,
  output logic [15:0] cln_sample_0,
  output logic [15:0] cln_sample_1,
  input  logic        tone_valid,
  input  logic        tone_first,
  input  logic [15:0] tone_i,
  input  logic [15:0] tone_q,
  input  logic [9:0]  eqe_i,
  input  logic [9:0]  eqe_q,
  input  logic        rmd_valid,
  input  logic        rmd_last,
  input  logic [11:0] rmd_sample_0,
  input  logic [11:0] rmd_sample_1,
  output logic        rmd_ready,
  output logic        rmd_req,
  output logic [2:0]  rmd_req_lane,
  output logic [23:0] rmd_req_start,
  output logic        wht_valid,
  output logic        wht_first,
  output logic [15:0] wht_i,
  output logic [15:0] wht_q,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        scan_mode,
  // the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int CFG_BITS = 26 * LANES + 31;
  localparam int STS_BITS = 24 * LANES + 31;

  logic main_rst_n;

  logic stall_en_tracker;
  logic [LANES-1:0] stall_en_lane;
  logic stall_en_capture;
  logic stall_en_engine;
  logic stall_en_sum;
  logic stall_en_whitener;
  logic stall_en_config;
  logic [11:0] sample_0;
  logic [11:0] sample_1;
  logic [23:0] pair_count;

  logic [CFG_BITS-1:0] image;
  logic transfer_req;
  logic transfer_ack;
  logic reload_req;
  logic [STS_BITS-1:0] status;
  logic [STS_BITS-1:0] snapshot;
  logic [LANES-1:0] lane_enable_shadow;
  logic [LANES-1:0][2:0] lane_step_shadow;
  logic [LANES-1:0][21:0] lane_phase_shadow;
  logic [11:0] tolerance_shadow;
  logic [2:0] power_step_shadow;
  logic [15:0] power_init;
  logic fill_start;
  logic fill_done;
  logic ports_open;

  logic [LANES-1:0] due;
  logic crossing;
  logic [LANES-1:0] lane_in_reach;
  logic locked;
  logic [21:0] period;

  logic [LANES-1:0][25:0] product_0;
  logic [LANES-1:0][25:0] product_1;
  logic [LANES-1:0] lane_open;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0][7:0] skipped;
  logic [LANES-1:0][9:0] gain;
  logic [LANES-1:0] trained;
  logic [LANES-1:0][2:0] step_active;
  logic [LANES-1:0][31:0] tpl_read_data;
  logic [LANES-1:0] claim;
  logic [LANES-1:0] engine_access;
  logic [LANES-1:0] gain_write;
  logic bcast_tpl_write;
  logic [8:0] bcast_tpl_address;
  logic [31:0] bcast_tpl_data;
  logic [9:0] bcast_gain;

  logic [31:0] bcast_cap_data;
  logic full_valid;
  logic [2:0] full_lane;
  logic [23:0] full_start;
  logic [2:0] full_step;
  logic capture_claim;
  logic capture_release;
  logic capture_read;
  logic [8:0] capture_address;
  logic [31:0] capture_data;
  logic [LANES-1:0][7:0] missed;
  logic [LANES-1:0][7:0] updates;
  logic [7:0] framing;

  // main reset
  reset_sync u_main_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (main_rst_n)
  );

  // port registers and stall enable copies
  sample_input #(
    .LANES (LANES)
  ) u_sample_input (
    .clk               (clk),
    .main_rst_n        (main_rst_n),
    .afe_valid         (afe_valid),
    .afe_sample_0      (afe_sample_0),
    .afe_sample_1      (afe_sample_1),
    .ports_open        (ports_open),
    .stall_en_tracker  (stall_en_tracker),
    .stall_en_lane     (stall_en_lane),
    .stall_en_capture  (stall_en_capture),
    .stall_en_engine   (stall_en_engine),
    .stall_en_sum      (stall_en_sum),
    .stall_en_whitener (stall_en_whitener),
    .stall_en_config   (stall_en_config),
    .sample_0          (sample_0),
    .sample_1          (sample_1),
    .pair_count        (pair_count)
  );

  // mains phase
  mains_tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clk                (clk),
    .main_rst_n         (main_rst_n),
    .scan_en            (scan_en),
    .stall_en_tracker   (stall_en_tracker),
    .mains_zc           (mains_zc),
    .lane_enable_shadow (lane_enable_shadow),
    .lane_phase_shadow  (lane_phase_shadow),
    .tolerance_shadow   (tolerance_shadow),
    .due                (due),
    .crossing           (crossing),
    .lane_in_reach      (lane_in_reach),
    .locked             (locked),
    .period             (period)
  );

  // template lanes
  // Lanes are written out one by one so that every lane keeps the instance
  // name u_lane_<l>, which the floorplan uses to find its memory.
  template_lane u_lane_0 (
    .clk               (clk),
    .main_rst_n        (main_rst_n),
    .scan_en           (scan_en),
    .stall_en_lane     (stall_en_lane[0]),
    .due               (due[0]),
    .step_shadow       (lane_step_shadow[0]),
    .claim             (claim[0]),
    .engine_access     (engine_access[0]),
    .bcast_tpl_write   (bcast_tpl_write),
    .bcast_tpl_address (bcast_tpl_address),
    .bcast_tpl_data    (bcast_tpl_data),
    .gain_write        (gain_write[0]),
    .bcast_gain        (bcast_gain),
    .product_0         (product_0[0]),
    .product_1         (product_1[0]),
    .lane_open         (lane_open[0]),
    .lane_idle         (lane_idle[0]),
    .skipped           (skipped[0]),
    .gain              (gain[0]),
    .trained           (trained[0]),
    .step_active       (step_active[0]),
    .tpl_read_data     (tpl_read_data[0])
  );

  template_lane u_lane_1 (
    .clk               (clk),
    .main_rst_n        (main_rst_n),
    .scan_en           (scan_en),
    .stall_en_lane     (stall_en_lane[1]),
    .due               (due[1]),
    .step_shadow       (lane_step_shadow[1]),
    .claim             (claim[1]),
    .engine_access     (engine_access[1]),
    .bcast_tpl_write   (bcast_tpl_write),
    .bcast_tpl_address (bcast_tpl_address),
    .bcast_tpl_data    (bcast_tpl_data),
    .gain_write        (gain_write[1]),
    .bcast_gain        (bcast_gain),
    .product_0         (product_0[1]),
    .product_1         (product_1[1]),
    .lane_open         (lane_open[1]),
    .lane_idle         (lane_idle[1]),
    .skipped           (skipped[1]),
    .gain              (gain[1]),
    .trained           (trained[1]),
    .step_active       (step_active[1]),
    .tpl_read_data     (tpl_read_data[1])
  );

  template_lane u_lane_2 (
    .clk               (clk),
    .main_rst_n        (main_rst_n),
    .scan_en           (scan_en),
    .stall_en_lane     (stall_en_lane[2]),
    .due               (due[2]),
    .step_shadow       (lane_step_shadow[2]),
    .claim             (claim[2]),
    .engine_access     (engine_access[2]),
    .bcast_tpl_write   (bcast_tpl_write),
    .bcast_tpl_address (bcast_tpl_address),
    .bcast_tpl_data    (bcast_tpl_data),
    .gain_write        (gain_write[2]),
    .bcast_gain        (bcast_gain),
    .product_0         (product_0[2]),
    .product_1         (product_1[2]),
    .lane_open         (lane_open[2]),
    .lane_idle         (lane_idle[2]),
    .skipped           (skipped[2]),
    .gain              (gain[2]),
    .trained           (trained[2]),
    .step_active       (step_active[2]),
    .tpl_read_data     (tpl_read_data[2])
  );

  if (LANES > 3) begin : lane_3
    template_lane u_lane_3 (
      .clk               (clk),
      .main_rst_n        (main_rst_n),
      .scan_en           (scan_en),
      .stall_en_lane     (stall_en_lane[3]),
      .due               (due[3]),
      .step_shadow       (lane_step_shadow[3]),
      .claim             (claim[3]),
      .engine_access     (engine_access[3]),
      .bcast_tpl_write   (bcast_tpl_write),
      .bcast_tpl_address (bcast_tpl_address),
      .bcast_tpl_data    (bcast_tpl_data),
      .gain_write        (gain_write[3]),
      .bcast_gain        (bcast_gain),
      .product_0         (product_0[3]),
      .product_1         (product_1[3]),
      .lane_open         (lane_open[3]),
      .lane_idle         (lane_idle[3]),
      .skipped           (skipped[3]),
      .gain              (gain[3]),
      .trained           (trained[3]),
      .step_active       (step_active[3]),
      .tpl_read_data     (tpl_read_data[3])
    );
  end

  if (LANES > 4) begin : lane_4
    template_lane u_lane_4 (
      .clk               (clk),
      .main_rst_n        (main_rst_n),
      .scan_en           (scan_en),
      .stall_en_lane     (stall_en_lane[4]),
      .due               (due[4]),
      .step_shadow       (lane_step_shadow[4]),
      .claim             (claim[4]),
      .engine_access     (engine_access[4]),
      .bcast_tpl_write   (bcast_tpl_write),
      .bcast_tpl_address (bcast_tpl_address),
      .bcast_tpl_data    (bcast_tpl_data),
      .gain_write        (gain_write[4]),
      .bcast_gain        (bcast_gain),
      .product_0         (product_0[4]),
      .product_1         (product_1[4]),
      .lane_open         (lane_open[4]),
      .lane_idle         (lane_idle[4]),
      .skipped           (skipped[4]),
      .gain              (gain[4]),
      .trained           (trained[4]),
      .step_active       (step_active[4]),
      .tpl_read_data     (tpl_read_data[4])
    );
  end

  // cancellation
  cancel_sum #(
    .LANES (LANES)
  ) u_cancel_sum (
    .clk            (clk),
    .main_rst_n     (main_rst_n),
    .stall_en_sum   (stall_en_sum),
    .sample_0       (sample_0),
    .sample_1       (sample_1),
    .product_0      (product_0),
    .product_1      (product_1),
    .cln_sample_0   (cln_sample_0),
    .cln_sample_1   (cln_sample_1),
    .bcast_cap_data (bcast_cap_data)
  );

  assign cln_valid = stall_en_sum;

  // capture buffers
  capture_buffer #(
    .LANES (LANES)
  ) u_capture (
    .clk                (clk),
    .main_rst_n         (main_rst_n),
    .scan_en            (scan_en),
    .stall_en_capture   (stall_en_capture),
    .lane_open          (lane_open),
    .pair_count         (pair_count),
    .bcast_cap_data     (bcast_cap_data),
    .crossing           (crossing),
    .lane_in_reach      (lane_in_reach),
    .step_active        (step_active),
    .capture_claim      (capture_claim),
    .capture_release    (capture_release),
    .capture_read       (capture_read),
    .capture_address    (capture_address),
    .capture_data       (capture_data),
    .full_valid         (full_valid),
    .full_lane          (full_lane),
    .full_start         (full_start),
    .full_step          (full_step),
    .missed             (missed)
  );

  // template and gain update
  update_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk               (clk),
    .main_rst_n        (main_rst_n),
    .scan_en           (scan_en),
    .stall_en_engine   (stall_en_engine),
    .rmd_valid         (rmd_valid),
    .rmd_last          (rmd_last),
    .rmd_sample_0      (rmd_sample_0),
    .rmd_sample_1      (rmd_sample_1),
    .rmd_ready         (rmd_ready),
    .rmd_req           (rmd_req),
    .rmd_req_lane      (rmd_req_lane),
    .rmd_req_start     (rmd_req_start),
    .lane_idle         (lane_idle),
    .due               (due),
    .gain              (gain),
    .trained           (trained),
    .tpl_read_data     (tpl_read_data),
    .claim             (claim),
    .engine_access     (engine_access),
    .bcast_tpl_write   (bcast_tpl_write),
    .bcast_tpl_address (bcast_tpl_address),
    .bcast_tpl_data    (bcast_tpl_data),
    .gain_write        (gain_write),
    .bcast_gain        (bcast_gain),
    .full_valid        (full_valid),
    .full_lane         (full_lane),
    .full_start        (full_start),
    .full_step         (full_step),
    .capture_claim     (capture_claim),
    .capture_release   (capture_release),
    .capture_read      (capture_read),
    .capture_address   (capture_address),
    .capture_data      (capture_data),
    .updates           (updates),
    .framing           (framing)
  );

  // tone whitening
  whitener u_whitener (
    .clk               (clk),
    .main_rst_n        (main_rst_n),
    .scan_en           (scan_en),
    .stall_en_whitener (stall_en_whitener),
    .tone_valid        (tone_valid),
    .tone_first        (tone_first),
    .tone_i            (tone_i),
    .tone_q            (tone_q),
    .eqe_i             (eqe_i),
    .eqe_q             (eqe_q),
    .power_step_shadow (power_step_shadow),
    .power_init        (power_init),
    .fill_start        (fill_start),
    .fill_done         (fill_done),
    .wht_valid         (wht_valid),
    .wht_first         (wht_first),
    .wht_i             (wht_i),
    .wht_q             (wht_q)
  );

  // configuration ring and its main copy
  config_ring #(
    .LANES (LANES)
  ) u_config_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .image        (image),
    .transfer_req (transfer_req),
    .transfer_ack (transfer_ack),
    .reload_req   (reload_req),
    .snapshot     (snapshot)
  );

  config_regs #(
    .LANES (LANES)
  ) u_config_regs (
    .clk                (clk),
    .main_rst_n         (main_rst_n),
    .scan_en            (scan_en),
    .stall_en_config    (stall_en_config),
    .image              (image),
    .transfer_req       (transfer_req),
    .transfer_ack       (transfer_ack),
    .reload_req         (reload_req),
    .status             (status),
    .snapshot           (snapshot),
    .lane_enable_shadow (lane_enable_shadow),
    .lane_step_shadow   (lane_step_shadow),
    .lane_phase_shadow  (lane_phase_shadow),
    .tolerance_shadow   (tolerance_shadow),
    .power_step_shadow  (power_step_shadow),
    .power_init         (power_init),
    .fill_start         (fill_start),
    .fill_done          (fill_done),
    .ports_open         (ports_open)
  );

  // live status
  always_comb begin
    status[0] = locked;
    status[22:1] = period;
    for (int l = 0; l < LANES; l++) begin
      status[23 + 24 * l +: 8] = skipped[l];
      status[31 + 24 * l +: 8] = missed[l];
      status[39 + 24 * l +: 8] = updates[l];
    end
    status[23 + 24 * LANES +: 8] = framing;
  end

  assign scan_out = '0;

endmodule
