// Specular image with the reflection product and the first stage of the rotation.
module mgi_specular_image (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               early_rst_n,
  input  logic               test_enable,

  input  logic               param_load,
  input  logic [31:0]        refl_coef,

  input  logic               image_valid_5,
  input  logic signed [11:0] image_re_5,
  input  logic signed [11:0] image_im_5,
  input  logic signed [12:0] image_sum_5,

  input  logic signed [15:0] cos_8,
  input  logic signed [16:0] sin_minus_cos_8,
  input  logic signed [16:0] cos_plus_sin_8,

  output logic               image_valid_9,
  output logic signed [26:0] rot_k1_low,
  output logic signed [26:0] rot_k1_high,
  output logic signed [25:0] rot_k2_low,
  output logic signed [26:0] rot_k2_high,
  output logic signed [25:0] rot_k3_low,
  output logic signed [26:0] rot_k3_high
);

  logic signed [15:0] refl_re;
  logic signed [16:0] refl_diff;
  logic signed [16:0] refl_sum;
  logic               param_clk;

  logic               image_clk;
  logic               valid_6;
  logic               valid_7;
  logic               valid_8;
  logic signed [20:0] k1_low;
  logic signed [20:0] k1_high;
  logic signed [19:0] k2_low;
  logic signed [20:0] k2_high;
  logic signed [19:0] k3_low;
  logic signed [20:0] k3_high;
  logic signed [29:0] product_re;
  logic signed [29:0] product_im;
  logic signed [17:0] reflected_re_7;
  logic signed [17:0] reflected_im_7;
  logic signed [17:0] reflected_re_8;
  logic signed [17:0] reflected_im_8;
  logic signed [18:0] reflected_sum_8;

  // REFLECTION COEFFICIENT
  // Held with the sums of its parts, which the three-multiplier product needs.
  mgi_clock_gate u_param_gate (
    .clk         (clk),
    .enable      (param_load),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (param_clk)
  );

  always_ff @(posedge param_clk) begin
    if (!rst_n) begin
      refl_re   <= '0;
      refl_diff <= '0;
      refl_sum  <= '0;
    end else begin
      refl_re   <= $signed(refl_coef[15:0]);
      refl_diff <= $signed(refl_coef[31:16]) - $signed(refl_coef[15:0]);
      refl_sum  <= $signed(refl_coef[15:0]) + $signed(refl_coef[31:16]);
    end
  end

  // CLOCK GATE
  mgi_clock_gate u_gate (
    .clk         (clk),
    .enable      (image_valid_5 | valid_6 | valid_7 | valid_8 | image_valid_9),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (image_clk)
  );

  // REFLECTION PRODUCT
  mgi_complex_multiply #(
    .DATA_WIDTH (12),
    .COEF_WIDTH (16)
  ) u_reflection (
    .clk       (image_clk),
    .rst_n     (rst_n),
    .data_re   (image_re_5),
    .data_im   (image_im_5),
    .data_sum  (image_sum_5),
    .coef_re   (refl_re),
    .coef_diff (refl_diff),
    .coef_sum  (refl_sum),
    .k1_low    (k1_low),
    .k1_high   (k1_high),
    .k2_low    (k2_low),
    .k2_high   (k2_high),
    .k3_low    (k3_low),
    .k3_high   (k3_high)
  );

  assign product_re = (30'(k1_high) <<< 8) + 30'(k1_low) - (30'(k3_high) <<< 8) - 30'(k3_low);
  assign product_im = (30'(k1_high) <<< 8) + 30'(k1_low) + (30'(k2_high) <<< 8) + 30'(k2_low);

  always_ff @(posedge image_clk) begin
    if (!rst_n) begin
      valid_6         <= 1'b0;
      valid_7         <= 1'b0;
      valid_8         <= 1'b0;
      image_valid_9   <= 1'b0;
      reflected_re_7  <= '0;
      reflected_im_7  <= '0;
      reflected_re_8  <= '0;
      reflected_im_8  <= '0;
      reflected_sum_8 <= '0;
    end else begin
      valid_6         <= image_valid_5;
      valid_7         <= valid_6;
      valid_8         <= valid_7;
      image_valid_9   <= valid_8;
      reflected_re_7  <= product_re[29:12];
      reflected_im_7  <= product_im[29:12];
      reflected_re_8  <= reflected_re_7;
      reflected_im_8  <= reflected_im_7;
      reflected_sum_8 <= reflected_re_7 + reflected_im_7;
    end
  end

  // ROTATION PRODUCT
  // The monopulse former finishes this product together with the taps and the direct path.
  mgi_complex_multiply #(
    .DATA_WIDTH (18),
    .COEF_WIDTH (16)
  ) u_rotation (
    .clk       (image_clk),
    .rst_n     (rst_n),
    .data_re   (reflected_re_8),
    .data_im   (reflected_im_8),
    .data_sum  (reflected_sum_8),
    .coef_re   (cos_8),
    .coef_diff (sin_minus_cos_8),
    .coef_sum  (cos_plus_sin_8),
    .k1_low    (rot_k1_low),
    .k1_high   (rot_k1_high),
    .k2_low    (rot_k2_low),
    .k2_high   (rot_k2_high),
    .k3_low    (rot_k3_low),
    .k3_high   (rot_k3_high)
  );

endmodule
