// Monopulse former with the channel output register.
module mgi_monopulse #(
  parameter int DIFFUSE_TAPS = 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                early_rst_n,
  input  logic                                test_enable,

  input  logic                                param_load,
  input  logic [15:0]                         slope_az,
  input  logic [15:0]                         slope_el_direct,
  input  logic [15:0]                         slope_el_image,

  input  logic                                direct_valid_9,
  input  logic signed [15:0]                  direct_re_9,
  input  logic signed [15:0]                  direct_im_9,
  input  logic                                image_valid_9,
  input  logic signed [26:0]                  rot_k1_low,
  input  logic signed [26:0]                  rot_k1_high,
  input  logic signed [25:0]                  rot_k2_low,
  input  logic signed [26:0]                  rot_k2_high,
  input  logic signed [25:0]                  rot_k3_low,
  input  logic signed [26:0]                  rot_k3_high,
  input  logic [DIFFUSE_TAPS-1:0]             tap_valid_9,
  input  logic signed [DIFFUSE_TAPS-1:0][17:0] tap_re_9,
  input  logic signed [DIFFUSE_TAPS-1:0][17:0] tap_im_9,

  output logic                                chout_valid,
  output logic signed [15:0]                  chout_sum_i,
  output logic signed [15:0]                  chout_sum_q,
  output logic signed [15:0]                  chout_az_i,
  output logic signed [15:0]                  chout_az_q,
  output logic signed [15:0]                  chout_el_i,
  output logic signed [15:0]                  chout_el_q
);

  logic [15:0]        slope_az_10;
  logic [15:0]        slope_el_direct_10;
  logic [15:0]        slope_el_image_10;

  logic               param_clk;
  logic               mono_clk;
  logic               valid_9;
  logic signed [36:0] multipath_re_full;
  logic signed [36:0] multipath_im_full;
  logic signed [36:0] total_re_full;
  logic signed [36:0] total_im_full;

  logic               valid_10;
  logic signed [19:0] multipath_re_10;
  logic signed [19:0] multipath_im_10;
  logic signed [19:0] total_re_10;
  logic signed [19:0] total_im_10;
  logic signed [15:0] direct_re_10;
  logic signed [15:0] direct_im_10;

  logic               valid_11;
  logic signed [15:0] sum_re_11;
  logic signed [15:0] sum_im_11;
  logic signed [27:0] az_re_low;
  logic signed [27:0] az_re_high;
  logic signed [27:0] az_im_low;
  logic signed [27:0] az_im_high;
  logic signed [27:0] el_image_re_low;
  logic signed [27:0] el_image_re_high;
  logic signed [27:0] el_image_im_low;
  logic signed [27:0] el_image_im_high;
  logic signed [23:0] el_direct_re_low;
  logic signed [23:0] el_direct_re_high;
  logic signed [23:0] el_direct_im_low;
  logic signed [23:0] el_direct_im_high;
  logic signed [36:0] az_re_full;
  logic signed [36:0] az_im_full;
  logic signed [36:0] el_re_full;
  logic signed [36:0] el_im_full;

  function automatic logic signed [15:0] saturate(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -23'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // SLOPES
  mgi_clock_gate u_param_gate (
    .clk         (clk),
    .enable      (param_load),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (param_clk)
  );

  always_ff @(posedge param_clk) begin
    if (!rst_n) begin
      slope_az_10        <= '0;
      slope_el_direct_10 <= '0;
      slope_el_image_10  <= '0;
    end else begin
      slope_az_10        <= slope_az;
      slope_el_direct_10 <= slope_el_direct;
      slope_el_image_10  <= slope_el_image;
    end
  end

  // CLOCK GATE
  assign valid_9 = direct_valid_9 | image_valid_9 | (|tap_valid_9);

  mgi_clock_gate u_gate (
    .clk         (clk),
    .enable      (valid_9 | valid_10 | valid_11 | chout_valid),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (mono_clk)
  );

  // SCATTERER SUMS
  // The rotation product is finished here. Adding the taps and the direct path at weight
  // 2^15 keeps the shift by 15 exact and leaves one carry chain per sum.
  always_comb begin
    multipath_re_full = 37'(rot_k1_low) + (37'(rot_k1_high) <<< 8) - (37'(rot_k3_high) <<< 8) - 37'(rot_k3_low);
    multipath_im_full = 37'(rot_k1_low) + (37'(rot_k1_high) <<< 8) + (37'(rot_k2_high) <<< 8) + 37'(rot_k2_low);
    total_re_full     = (37'(direct_re_9) <<< 15) + 37'(rot_k1_low) + (37'(rot_k1_high) <<< 8) - (37'(rot_k3_high) <<< 8) - 37'(rot_k3_low);
    total_im_full     = (37'(direct_im_9) <<< 15) + 37'(rot_k1_low) + (37'(rot_k1_high) <<< 8) + (37'(rot_k2_high) <<< 8) + 37'(rot_k2_low);
    for (int t = 0; t < DIFFUSE_TAPS; t++) begin
      multipath_re_full = multipath_re_full + (37'($signed(tap_re_9[t])) <<< 15);
      multipath_im_full = multipath_im_full + (37'($signed(tap_im_9[t])) <<< 15);
      total_re_full     = total_re_full + (37'($signed(tap_re_9[t])) <<< 15);
      total_im_full     = total_im_full + (37'($signed(tap_im_9[t])) <<< 15);
    end
  end

  always_ff @(posedge mono_clk) begin
    if (!rst_n) begin
      valid_10        <= 1'b0;
      multipath_re_10 <= '0;
      multipath_im_10 <= '0;
      total_re_10     <= '0;
      total_im_10     <= '0;
      direct_re_10    <= '0;
      direct_im_10    <= '0;
    end else begin
      valid_10        <= valid_9;
      multipath_re_10 <= multipath_re_full[34:15];
      multipath_im_10 <= multipath_im_full[34:15];
      total_re_10     <= total_re_full[34:15];
      total_im_10     <= total_im_full[34:15];
      direct_re_10    <= direct_re_9;
      direct_im_10    <= direct_im_9;
    end
  end

  // SLOPE PRODUCTS
  mgi_multiply #(
    .DATA_WIDTH   (20),
    .SPLIT_WIDTH  (16),
    .SPLIT_SIGNED (1'b1)
  ) u_az_re (
    .clk          (mono_clk),
    .rst_n        (rst_n),
    .data         (total_re_10),
    .split        (slope_az_10),
    .product_low  (az_re_low),
    .product_high (az_re_high)
  );

  mgi_multiply #(
    .DATA_WIDTH   (20),
    .SPLIT_WIDTH  (16),
    .SPLIT_SIGNED (1'b1)
  ) u_az_im (
    .clk          (mono_clk),
    .rst_n        (rst_n),
    .data         (total_im_10),
    .split        (slope_az_10),
    .product_low  (az_im_low),
    .product_high (az_im_high)
  );

  mgi_multiply #(
    .DATA_WIDTH   (20),
    .SPLIT_WIDTH  (16),
    .SPLIT_SIGNED (1'b1)
  ) u_el_image_re (
    .clk          (mono_clk),
    .rst_n        (rst_n),
    .data         (multipath_re_10),
    .split        (slope_el_image_10),
    .product_low  (el_image_re_low),
    .product_high (el_image_re_high)
  );

  mgi_multiply #(
    .DATA_WIDTH   (20),
    .SPLIT_WIDTH  (16),
    .SPLIT_SIGNED (1'b1)
  ) u_el_image_im (
    .clk          (mono_clk),
    .rst_n        (rst_n),
    .data         (multipath_im_10),
    .split        (slope_el_image_10),
    .product_low  (el_image_im_low),
    .product_high (el_image_im_high)
  );

  mgi_multiply #(
    .DATA_WIDTH   (16),
    .SPLIT_WIDTH  (16),
    .SPLIT_SIGNED (1'b1)
  ) u_el_direct_re (
    .clk          (mono_clk),
    .rst_n        (rst_n),
    .data         (direct_re_10),
    .split        (slope_el_direct_10),
    .product_low  (el_direct_re_low),
    .product_high (el_direct_re_high)
  );

  mgi_multiply #(
    .DATA_WIDTH   (16),
    .SPLIT_WIDTH  (16),
    .SPLIT_SIGNED (1'b1)
  ) u_el_direct_im (
    .clk          (mono_clk),
    .rst_n        (rst_n),
    .data         (direct_im_10),
    .split        (slope_el_direct_10),
    .product_low  (el_direct_im_low),
    .product_high (el_direct_im_high)
  );

  always_ff @(posedge mono_clk) begin
    if (!rst_n) begin
      valid_11  <= 1'b0;
      sum_re_11 <= '0;
      sum_im_11 <= '0;
    end else begin
      valid_11  <= valid_10;
      sum_re_11 <= saturate(23'(total_re_10));
      sum_im_11 <= saturate(23'(total_im_10));
    end
  end

  // ROUNDING AND OUTPUT REGISTER
  assign az_re_full = (37'(az_re_high) <<< 8) + 37'(az_re_low) + 37'sd8192;
  assign az_im_full = (37'(az_im_high) <<< 8) + 37'(az_im_low) + 37'sd8192;
  assign el_re_full = (37'(el_image_re_high) <<< 8) + 37'(el_image_re_low)
                    + (37'(el_direct_re_high) <<< 8) + 37'(el_direct_re_low) + 37'sd8192;
  assign el_im_full = (37'(el_image_im_high) <<< 8) + 37'(el_image_im_low)
                    + (37'(el_direct_im_high) <<< 8) + 37'(el_direct_im_low) + 37'sd8192;

  always_ff @(posedge mono_clk) begin
    if (!rst_n) begin
      chout_valid <= 1'b0;
      chout_sum_i <= '0;
      chout_sum_q <= '0;
      chout_az_i  <= '0;
      chout_az_q  <= '0;
      chout_el_i  <= '0;
      chout_el_q  <= '0;
    end else begin
      chout_valid <= valid_11;
      chout_sum_i <= sum_re_11;
      chout_sum_q <= sum_im_11;
      chout_az_i  <= saturate(az_re_full[36:14]);
      chout_az_q  <= saturate(az_im_full[36:14]);
      chout_el_i  <= saturate(el_re_full[36:14]);
      chout_el_q  <= saturate(el_im_full[36:14]);
    end
  end

endmodule
