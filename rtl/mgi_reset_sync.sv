// Two-stage reset synchronizer with a test-mode bypass.
module mgi_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= reset_n_in;
    second_stage <= first_stage;
  end

  // Scan drives the reset straight from the pin in test mode.
  assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
