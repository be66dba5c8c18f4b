module capture_buffer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               main_rst_n,
  input  logic               scan_en,
  input  logic               stall_en_capture,
  input  logic [LANES-1:0]   lane_open,
  input  logic [23:0]        pair_count,
  input  logic [31:0]        bcast_cap_data,
  input  logic               crossing,
  input  logic [LANES-1:0]   lane_in_reach,
  input  logic [LANES*3-1:0] step_active,
  input  logic               capture_claim,
  input  logic               capture_release,
  input  logic               capture_read,
  input  logic [8:0]         capture_address,
  output logic [31:0]        capture_data,
  output logic               full_valid,
  output logic [2:0]         full_lane,
  output logic [23:0]        full_start,
  output logic [2:0]         full_step,
  output logic [LANES*8-1:0] missed
);

  // A released buffer, or a reserved one whose lane is dropped, goes to
  // PENDING first. Its lane is picked in the next cycle from the registered
  // miss order, leaving out the lanes first missed in the cycle before,
  // which gives the same result as picking at the edge because only windows
  // opened after that edge can use the buffer.
  typedef enum logic [2:0] {
    FREE,
    RESERVED,
    PENDING,
    CAPTURING,
    FULL,
    PROCESSING
  } buffer_state_t;

  // the last word of a window is registered at count 516 and written one
  // cycle later, while the buffer already shows full
  localparam logic [9:0] FIRST_WORD_COUNT = 10'd5;
  localparam logic [9:0] LAST_WORD_COUNT = 10'd516;

  buffer_state_t state [2];
  logic [2:0]    owner [2];
  logic [23:0]   start [2];
  logic [9:0]    count [2];
  logic [1:0][2:0] step_tag;
  logic          newest;

  buffer_state_t state_next [2];
  logic [2:0]    owner_next [2];
  logic [23:0]   start_next [2];
  logic [9:0]    count_next [2];
  logic          newest_next;

  logic [LANES-1:0]            waiting;
  logic [LANES-1:0]            waiting_next;
  logic [LANES-1:0]            recent;
  logic [LANES-1:0]            candidate;
  logic [LANES-1:0][LANES-1:0] older;
  logic [LANES-1:0][LANES-1:0] older_next;
  logic [7:0]                  miss_count [LANES];

  logic [1:0]  write_request;
  logic [1:0]  write_request_next;
  logic [8:0]  write_address [2];
  logic [8:0]  write_address_next [2];
  logic [31:0] write_data;

  logic [1:0]  reading;
  logic [1:0]  read_pending;
  logic [1:0][31:0] read_word;
  logic [31:0] macro_data [2];

  logic             oldest_full;
  logic [LANES-1:0] dropped;
  logic [LANES-1:0] first_waiting;
  logic [LANES-1:0] second_waiting;
  logic [1:0]       pick_valid;
  logic [2:0]       pick_lane [2];
  logic [1:0]       reserved;
  logic [1:0]       free;
  logic [2:0]       reserved_lane [2];
  logic [LANES-1:0] holding;
  logic [LANES-1:0] new_miss;
  logic [LANES-1:0] captured;
  logic [LANES-1:0] resolved;
  logic [1:0]       opened;
  logic [2:0]       opened_lane [2];
  logic [1:0]       window_enable;
  logic [1:0]       window_clk;
  logic [1:0]       read_enable;
  logic [1:0]       read_clk;
  logic             data_enable;
  logic             data_clk;
  logic [2:0]       owner_step [2];

  // oldest full buffer for the engine
  always_comb begin
    if (state[0] == FULL && state[1] == FULL) begin
      oldest_full = ~newest;
    end else begin
      oldest_full = (state[1] == FULL);
    end
  end

  assign full_valid = (state[0] == FULL) || (state[1] == FULL);
  assign full_lane = owner[oldest_full];
  assign full_start = start[oldest_full];
  assign full_step = step_tag[oldest_full];

  // a crossing drops the lanes that cannot come due in the period it starts
  assign dropped = crossing ? ~lane_in_reach : '0;

  // miss order: oldest stamp first, lower index on a tie
  assign candidate = waiting & ~recent;

  always_comb begin
    int ahead;
    for (int l = 0; l < LANES; l++) begin
      ahead = 0;
      for (int j = 0; j < LANES; j++) begin
        if (j != l && candidate[j] && (older[j][l] || (!older[l][j] && j < l))) begin
          ahead = ahead + 1;
        end
      end
      first_waiting[l] = candidate[l] && (ahead == 0);
      second_waiting[l] = candidate[l] && (ahead == 1);
    end
  end

  // lanes of pending buffers, buffer 0 first when both pend
  always_comb begin
    logic [1:0] found;
    logic [2:0] lane_of [2];
    found = '0;
    lane_of[0] = '0;
    lane_of[1] = '0;
    for (int l = 0; l < LANES; l++) begin
      if (first_waiting[l]) begin
        found[0] = 1'b1;
        lane_of[0] = 3'(l);
      end
      if (second_waiting[l]) begin
        found[1] = 1'b1;
        lane_of[1] = 3'(l);
      end
    end
    pick_valid[0] = found[0];
    pick_lane[0] = lane_of[0];
    if (state[0] == PENDING) begin
      pick_valid[1] = found[1];
      pick_lane[1] = lane_of[1];
    end else begin
      pick_valid[1] = found[0];
      pick_lane[1] = lane_of[0];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      reserved[b] = (state[b] == RESERVED) || (state[b] == PENDING && pick_valid[b]);
      free[b] = (state[b] == FREE) || (state[b] == PENDING && !pick_valid[b]);
      reserved_lane[b] = (state[b] == PENDING) ? pick_lane[b] : owner[b];
    end
  end

  // window openings in lane order
  always_comb begin
    logic [1:0] available;
    logic       taken;
    available = free;
    opened = '0;
    opened_lane[0] = '0;
    opened_lane[1] = '0;
    newest_next = newest;
    new_miss = '0;
    captured = '0;
    for (int l = 0; l < LANES; l++) begin
      holding[l] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (owner[b] == 3'(l) &&
            (state[b] == CAPTURING || state[b] == FULL || state[b] == PROCESSING)) begin
          holding[l] = 1'b1;
        end
      end
      taken = holding[l];
      for (int b = 0; b < 2; b++) begin
        if (lane_open[l] && !taken && reserved[b] && reserved_lane[b] == 3'(l)) begin
          taken = 1'b1;
          opened[b] = 1'b1;
          opened_lane[b] = 3'(l);
          newest_next = 1'(b);
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (lane_open[l] && !taken && available[b]) begin
          taken = 1'b1;
          available[b] = 1'b0;
          opened[b] = 1'b1;
          opened_lane[b] = 3'(l);
          newest_next = 1'(b);
        end
      end
      new_miss[l] = lane_open[l] && !taken;
      captured[l] = lane_open[l] && taken && !holding[l];
    end
  end

  // next buffer state
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_next[b] = state[b];
      owner_next[b] = owner[b];
      start_next[b] = start[b];
      count_next[b] = count[b];
      write_request_next[b] = 1'b0;
      write_address_next[b] = write_address[b];

      if (state[b] == CAPTURING) begin
        count_next[b] = count[b] + 10'd1;
        if (count[b] >= FIRST_WORD_COUNT) begin
          write_request_next[b] = 1'b1;
          write_address_next[b] = 9'(count[b] - FIRST_WORD_COUNT);
        end
        if (count[b] == LAST_WORD_COUNT) begin
          state_next[b] = FULL;
        end
      end

      if (state[b] == PENDING) begin
        state_next[b] = pick_valid[b] ? RESERVED : FREE;
        owner_next[b] = pick_lane[b];
      end

      if (opened[b]) begin
        state_next[b] = CAPTURING;
        owner_next[b] = opened_lane[b];
        start_next[b] = pair_count + 24'd3;
        count_next[b] = 10'd0;
      end

      for (int l = 0; l < LANES; l++) begin
        if (dropped[l] && state_next[b] == RESERVED && owner_next[b] == 3'(l)) begin
          state_next[b] = PENDING;
        end
      end

      if (capture_release && state[b] == PROCESSING) begin
        state_next[b] = PENDING;
      end

      if (capture_claim && oldest_full == 1'(b)) begin
        state_next[b] = PROCESSING;
      end
    end
  end

  // miss order
  always_comb begin
    resolved = '0;
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (state[b] == PENDING && pick_valid[b] && pick_lane[b] == 3'(l)) begin
          resolved[l] = 1'b1;
        end
      end
    end
    waiting_next = (waiting | new_miss) & ~captured & ~resolved & ~dropped;
    older_next = older;
    for (int l = 0; l < LANES; l++) begin
      if (new_miss[l] && !waiting[l]) begin
        for (int j = 0; j < LANES; j++) begin
          older_next[j][l] = waiting[j];
          older_next[l][j] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      for (int b = 0; b < 2; b++) begin
        state[b] <= FREE;
        owner[b] <= '0;
      end
      newest <= 1'b0;
      waiting <= '0;
      recent <= '0;
      older <= '0;
      for (int l = 0; l < LANES; l++) begin
        miss_count[l] <= '0;
      end
      write_request <= '0;
      read_pending <= '0;
    end else if (stall_en_capture) begin
      for (int b = 0; b < 2; b++) begin
        state[b] <= state_next[b];
        owner[b] <= owner_next[b];
      end
      newest <= newest_next;
      waiting <= waiting_next;
      recent <= new_miss & ~waiting;
      older <= older_next;
      for (int l = 0; l < LANES; l++) begin
        if (new_miss[l]) begin
          miss_count[l] <= miss_count[l] + 8'd1;
        end
      end
      write_request <= write_request_next;
      read_pending <= reading;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      missed[l*8 +: 8] = miss_count[l];
    end
  end

  // window registers and step tag
  // The tag loads in the first advancing cycle of the capture rather than at
  // the opening edge, because step_active takes the new window's step at
  // that same edge. It has no reset, since a claim reads it only after the
  // window has filled.
  for (genvar b = 0; b < 2; b++) begin : g_window
    assign window_enable[b] = stall_en_capture & (opened[b] | (state[b] == CAPTURING));

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (window_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (window_clk[b])
    );

    always_ff @(posedge window_clk[b] or negedge main_rst_n) begin
      if (!main_rst_n) begin
        start[b] <= '0;
        count[b] <= '0;
        write_address[b] <= '0;
      end else if (stall_en_capture) begin
        start[b] <= start_next[b];
        count[b] <= count_next[b];
        write_address[b] <= write_address_next[b];
      end
    end

    always_comb begin
      owner_step[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (owner[b] == 3'(l)) begin
          owner_step[b] = step_active[l*3 +: 3];
        end
      end
    end

    always_ff @(posedge window_clk[b]) begin
      if (stall_en_capture && state[b] == CAPTURING && count[b] == '0) begin
        step_tag[b] <= owner_step[b];
      end
    end
  end

  // capture data is retimed once near the macros
  assign data_enable = stall_en_capture & ((state[0] == CAPTURING) | (state[1] == CAPTURING));

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (stall_en_capture) begin
      write_data <= bcast_cap_data;
    end
  end

  // macros and read registers
  for (genvar b = 0; b < 2; b++) begin : g_port
    assign reading[b] = capture_read && (state[b] == PROCESSING);
    assign read_enable[b] = stall_en_capture & read_pending[b];

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[b])
    );

    always_ff @(posedge read_clk[b]) begin
      if (stall_en_capture && read_pending[b]) begin
        read_word[b] <= macro_data[b];
      end
    end
  end

  sram_512x32 u_sram_a (
    .clk        (clk),
    .enable     ((write_request[0] | reading[0]) & stall_en_capture),
    .write      (write_request[0]),
    .address    (write_request[0] ? write_address[0] : capture_address),
    .write_data (write_data),
    .read_data  (macro_data[0])
  );

  sram_512x32 u_sram_b (
    .clk        (clk),
    .enable     ((write_request[1] | reading[1]) & stall_en_capture),
    .write      (write_request[1]),
    .address    (write_request[1] ? write_address[1] : capture_address),
    .write_data (write_data),
    .read_data  (macro_data[1])
  );

  assign capture_data = (state[1] == PROCESSING) ? read_word[1] : read_word[0];

  // the last capture write must land before the engine can read
  no_write_while_processing: assert property (
    @(posedge clk)
    stall_en_capture |-> !(write_request[0] && state[0] == PROCESSING) &&
                         !(write_request[1] && state[1] == PROCESSING)
  );

  one_buffer_processing: assert property (
    @(posedge clk)
    stall_en_capture |-> !(state[0] == PROCESSING && state[1] == PROCESSING)
  );

endmodule
