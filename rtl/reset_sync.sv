module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // scan_mode hands the reset straight to the flops so that the chains
  // are controllable from the pin
  assign sync_rst_n = scan_mode ? async_rst_n : stage_2;

endmodule
