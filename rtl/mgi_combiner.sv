// Capture of the four channel buses and the two-level adder tree of the coherent sum.
module mgi_combiner (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   early_rst_n,
  input  logic                   test_enable,

  input  logic [3:0]             chout_valid,
  input  logic [3:0][5:0][15:0]  chout_data,    // parts: sum i, sum q, az i, az q, el i, el q

  output logic                   sum_valid,
  output logic [5:0][17:0]       sum_data
);

  // VALID PIPELINE
  logic [3:0] capture_valid;
  logic       pair_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      capture_valid <= chout_valid;
      pair_valid <= |capture_valid;
      sum_valid <= pair_valid;
    end
  end

  // CLOCK GATES
  // Each group also opens for the valid it still holds, so that it loads the zero of an
  // invalid sample before it stops, and during reset, so that the whole tree is flushed.
  logic [3:0] capture_clk;
  logic       pair_clk;
  logic       sum_clk;

  for (genvar ch = 0; ch < 4; ch++) begin : g_capture_gate
    mgi_clock_gate u_gate (
      .clk         (clk),
      .enable      (chout_valid[ch] || capture_valid[ch]),
      .flush       (!early_rst_n),
      .test_enable (test_enable),
      .gated_clk   (capture_clk[ch])
    );
  end

  mgi_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (|capture_valid || pair_valid),
    .flush       (!early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  mgi_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pair_valid || sum_valid),
    .flush       (!early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  // CAPTURE
  logic [3:0][5:0][15:0] capture;

  for (genvar ch = 0; ch < 4; ch++) begin : g_capture
    logic [5:0][15:0] bus;

    always_ff @(posedge capture_clk[ch])
      bus <= chout_data[ch];

    assign capture[ch] = bus;
  end

  // ADDER TREE
  logic [1:0][5:0][16:0] pair;

  always_ff @(posedge pair_clk) begin
    for (int part = 0; part < 6; part++) begin
      pair[0][part] <= 17'($signed(capture[0][part])) + 17'($signed(capture[1][part]));
      pair[1][part] <= 17'($signed(capture[2][part])) + 17'($signed(capture[3][part]));
    end
  end

  always_ff @(posedge sum_clk) begin
    for (int part = 0; part < 6; part++)
      sum_data[part] <= 18'($signed(pair[0][part])) + 18'($signed(pair[1][part]));
  end

endmodule
