module capture_buffer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               main_rst_n,
  input  logic               stall_en_capture,
  input  logic [LANES-1:0]   lane_open,
  input  logic [23:0]        pair_count,
  input  logic [31:0]        bcast_cap_data,
  input  logic               crossing,
  input  logic [LANES-1:0]   lane_enable_shadow,
  input  logic               capture_claim,
  input  logic               capture_release,
  input  logic               capture_read,
  input  logic [8:0]         capture_address,
  output logic [31:0]        capture_data,
  output logic               full_valid,
  output logic [2:0]         full_lane,
  output logic [23:0]        full_start,
  output logic [LANES*8-1:0] missed
);

  typedef enum logic [2:0] {
    FREE,
    RESERVED,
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
  logic          newest;

  buffer_state_t state_next [2];
  logic [2:0]    owner_next [2];
  logic [23:0]   start_next [2];
  logic [9:0]    count_next [2];
  logic          newest_next;

  logic [LANES-1:0]             waiting;
  logic [LANES-1:0]             waiting_next;
  logic [LANES-1:0][LANES-1:0]  older;
  logic [LANES-1:0][LANES-1:0]  older_next;
  logic [7:0]                   miss_count [LANES];
  logic [7:0]                   miss_count_next [LANES];

  logic [1:0]  write_request;
  logic [1:0]  write_request_next;
  logic [8:0]  write_address [2];
  logic [8:0]  write_address_next [2];
  logic [31:0] write_data;

  logic [1:0]  read_pending;
  logic [31:0] read_word [2];
  logic [31:0] macro_data [2];
  logic [1:0]  reading;

  logic        oldest_full;
  logic [LANES-1:0] dropped;
  logic [7:0]       dropped_wide;

  // oldest waiting lane, lower index on a tie
  function automatic logic [3:0] pick_oldest(
    input logic [LANES-1:0]            candidates,
    input logic [LANES-1:0][LANES-1:0] order
  );
    logic [3:0] result;
    logic       beaten;
    result = 4'd0;
    for (int l = LANES - 1; l >= 0; l--) begin
      beaten = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (j != l && candidates[j]) begin
          if (order[j][l] || (!order[l][j] && j < l)) begin
            beaten = 1'b1;
          end
        end
      end
      if (candidates[l] && !beaten) begin
        result = {1'b1, 3'(l)};
      end
    end
    return result;
  endfunction

  function automatic logic [LANES-1:0] lane_bit(input logic [2:0] index);
    logic [LANES-1:0] result;
    for (int l = 0; l < LANES; l++) begin
      result[l] = (index == 3'(l));
    end
    return result;
  endfunction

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

  assign dropped = crossing ? ~lane_enable_shadow : '0;
  assign dropped_wide = 8'(dropped);

  always_comb begin
    logic       holding;
    logic       taken;
    logic [3:0] choice;

    holding = 1'b0;
    taken = 1'b0;
    choice = '0;
    for (int b = 0; b < 2; b++) begin
      state_next[b] = state[b];
      owner_next[b] = owner[b];
      start_next[b] = start[b];
      count_next[b] = count[b];
      write_request_next[b] = 1'b0;
      write_address_next[b] = write_address[b];
    end
    newest_next = newest;
    waiting_next = waiting;
    older_next = older;
    for (int l = 0; l < LANES; l++) begin
      miss_count_next[l] = miss_count[l];
    end

    // capture progress
    for (int b = 0; b < 2; b++) begin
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
    end

    // claim by the engine
    if (capture_claim) begin
      state_next[oldest_full] = PROCESSING;
    end

    // window openings in lane order
    for (int l = 0; l < LANES; l++) begin
      if (lane_open[l]) begin
        holding = 1'b0;
        for (int b = 0; b < 2; b++) begin
          if (owner_next[b] == 3'(l) &&
              (state_next[b] == CAPTURING || state_next[b] == FULL ||
               state_next[b] == PROCESSING)) begin
            holding = 1'b1;
          end
        end
        taken = holding;
        for (int b = 0; b < 2; b++) begin
          if (!taken && state_next[b] == RESERVED && owner_next[b] == 3'(l)) begin
            taken = 1'b1;
            state_next[b] = CAPTURING;
            start_next[b] = pair_count + 24'd3;
            count_next[b] = 10'd0;
            newest_next = 1'(b);
          end
        end
        for (int b = 0; b < 2; b++) begin
          if (!taken && state_next[b] == FREE) begin
            taken = 1'b1;
            state_next[b] = CAPTURING;
            owner_next[b] = 3'(l);
            start_next[b] = pair_count + 24'd3;
            count_next[b] = 10'd0;
            newest_next = 1'(b);
          end
        end
        if (!taken) begin
          if (miss_count[l] != 8'hff) begin
            miss_count_next[l] = miss_count[l] + 8'd1;
          end
          if (!waiting[l]) begin
            waiting_next[l] = 1'b1;
            for (int j = 0; j < LANES; j++) begin
              older_next[j][l] = waiting[j];
              older_next[l][j] = 1'b0;
            end
          end
        end
      end
    end

    // crossing that disables lanes
    waiting_next = waiting_next & ~dropped;
    for (int b = 0; b < 2; b++) begin
      if (state_next[b] == RESERVED && dropped_wide[owner_next[b]]) begin
        choice = pick_oldest(waiting_next, older_next);
        if (choice[3]) begin
          owner_next[b] = choice[2:0];
          waiting_next = waiting_next & ~lane_bit(choice[2:0]);
        end else begin
          state_next[b] = FREE;
        end
      end
    end

    // release by the engine
    if (capture_release) begin
      for (int b = 0; b < 2; b++) begin
        if (state[b] == PROCESSING) begin
          choice = pick_oldest(waiting_next, older_next);
          if (choice[3]) begin
            state_next[b] = RESERVED;
            owner_next[b] = choice[2:0];
            waiting_next = waiting_next & ~lane_bit(choice[2:0]);
          end else begin
            state_next[b] = FREE;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      for (int b = 0; b < 2; b++) begin
        state[b] <= FREE;
        owner[b] <= '0;
        start[b] <= '0;
        count[b] <= '0;
        write_address[b] <= '0;
      end
      newest <= 1'b0;
      waiting <= '0;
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
        start[b] <= start_next[b];
        count[b] <= count_next[b];
        write_address[b] <= write_address_next[b];
      end
      newest <= newest_next;
      waiting <= waiting_next;
      older <= older_next;
      for (int l = 0; l < LANES; l++) begin
        miss_count[l] <= miss_count_next[l];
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

  // capture data is retimed once near the macros
  always_ff @(posedge clk) begin
    if (stall_en_capture) begin
      write_data <= bcast_cap_data;
    end
  end

  // macros and read registers
  for (genvar b = 0; b < 2; b++) begin : g_port
    assign reading[b] = capture_read && (state[b] == PROCESSING);

    always_ff @(posedge clk) begin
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

endmodule
