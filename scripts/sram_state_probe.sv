// SRAM control states at each rising edge of the macro clock, bound into
// both SRAM wrappers and printed at the end of the run

module sram_state_probe (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  longint unsigned edges [8];
  longint unsigned unknown_edges;

  // sampled before the edge's own updates, as the macro latches them
  always @(posedge clk) begin
    if ($isunknown({men, wen, ren}))
      unknown_edges <= unknown_edges + 1;
    else
      edges[{men, wen, ren}] <= edges[{men, wen, ren}] + 1;
  end

  final begin
    for (int state = 0; state < 8; state++)
      $display("SRAM_STATE %m A_MEN=%0d A_WEN=%0d A_REN=%0d edges=%0d", state[2], state[1], state[0], edges[state]);
    $display("SRAM_STATE %m unknown edges=%0d", unknown_edges);
  end

endmodule

bind sram_512x32 sram_state_probe u_state_probe (
  .clk (u_macro.A_CLK),
  .men (u_macro.A_MEN),
  .wen (u_macro.A_WEN),
  .ren (u_macro.A_REN)
);

bind sram_1024x64 sram_state_probe u_state_probe (
  .clk (u_macro.A_CLK),
  .men (u_macro.A_MEN),
  .wen (u_macro.A_WEN),
  .ren (u_macro.A_REN)
);
