// Direct scatterer, scaled by the amplitude and delayed to the monopulse former.
module mgi_direct_path (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               early_rst_n,
  input  logic               test_enable,

  input  logic               valid_1,
  input  logic signed [11:0] sample_i_1,
  input  logic signed [11:0] sample_q_1,
  input  logic [15:0]        amplitude,

  output logic               direct_valid_9,
  output logic signed [15:0] direct_re_9,
  output logic signed [15:0] direct_im_9
);

  localparam int DELAY_STAGES = 7;     // stages 3 to 9

  logic               direct_clk;
  logic               any_valid;
  logic               valid_2;
  logic signed [19:0] re_low;
  logic signed [19:0] re_high;
  logic signed [19:0] im_low;
  logic signed [19:0] im_high;
  logic signed [27:0] product_re;
  logic signed [27:0] product_im;
  logic               valid[DELAY_STAGES];
  logic signed [15:0] re[DELAY_STAGES];
  logic signed [15:0] im[DELAY_STAGES];

  // CLOCK GATE
  always_comb begin
    any_valid = valid_1 | valid_2;
    for (int k = 0; k < DELAY_STAGES; k++) begin
      any_valid = any_valid | valid[k];
    end
  end

  mgi_clock_gate u_gate (
    .clk         (clk),
    .enable      (any_valid),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (direct_clk)
  );

  // AMPLITUDE PRODUCT
  mgi_multiply #(
    .DATA_WIDTH   (12),
    .SPLIT_WIDTH  (16),
    .SPLIT_SIGNED (1'b1)
  ) u_multiply_re (
    .clk          (direct_clk),
    .rst_n        (rst_n),
    .data         (sample_i_1),
    .split        (amplitude),
    .product_low  (re_low),
    .product_high (re_high)
  );

  mgi_multiply #(
    .DATA_WIDTH   (12),
    .SPLIT_WIDTH  (16),
    .SPLIT_SIGNED (1'b1)
  ) u_multiply_im (
    .clk          (direct_clk),
    .rst_n        (rst_n),
    .data         (sample_q_1),
    .split        (amplitude),
    .product_low  (im_low),
    .product_high (im_high)
  );

  assign product_re = (28'(re_high) <<< 8) + 28'(re_low);
  assign product_im = (28'(im_high) <<< 8) + 28'(im_low);

  // DELAY TO THE MONOPULSE FORMER
  always_ff @(posedge direct_clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      for (int k = 0; k < DELAY_STAGES; k++) begin
        valid[k] <= 1'b0;
        re[k]    <= '0;
        im[k]    <= '0;
      end
    end else begin
      valid_2  <= valid_1;
      valid[0] <= valid_2;
      re[0]    <= product_re[27:12];
      im[0]    <= product_im[27:12];
      for (int k = 1; k < DELAY_STAGES; k++) begin
        valid[k] <= valid[k-1];
        re[k]    <= re[k-1];
        im[k]    <= im[k-1];
      end
    end
  end

  assign direct_valid_9 = valid[DELAY_STAGES-1];
  assign direct_re_9    = re[DELAY_STAGES-1];
  assign direct_im_9    = im[DELAY_STAGES-1];

endmodule
