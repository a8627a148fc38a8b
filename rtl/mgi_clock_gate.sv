// Clock gate on the kit's latch cell with scan enable.
module mgi_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic flush,
  input  logic test_enable,
  output logic gated_clk
);

  // The flush term is registered here, beside the cell, so that the reset net's delay
  // and fan-out never reach the gate, whose clock arrives well before its registers'.
  // Callers drive it from the reset stage ahead of their registers' reset, so the gate
  // is still open in exactly the cycles of that reset.
  logic flush_held;

  always_ff @(posedge clk) begin
    flush_held <= flush;
  end

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable | flush_held),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
