// First stage of a three-multiplier complex product (a + jb)(c + jd).
module mgi_complex_multiply #(
  parameter int DATA_WIDTH = 12,
  parameter int COEF_WIDTH = 16
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic signed [DATA_WIDTH-1:0]            data_re,     // a
  input  logic signed [DATA_WIDTH-1:0]            data_im,     // b
  input  logic signed [DATA_WIDTH:0]              data_sum,    // a + b
  input  logic signed [COEF_WIDTH-1:0]            coef_re,     // c
  input  logic signed [COEF_WIDTH:0]              coef_diff,   // d - c
  input  logic signed [COEF_WIDTH:0]              coef_sum,    // c + d
  output logic signed [DATA_WIDTH+8:0]            k1_low,
  output logic signed [DATA_WIDTH+COEF_WIDTH-8:0] k1_high,
  output logic signed [DATA_WIDTH+7:0]            k2_low,
  output logic signed [DATA_WIDTH+COEF_WIDTH-8:0] k2_high,
  output logic signed [DATA_WIDTH+7:0]            k3_low,
  output logic signed [DATA_WIDTH+COEF_WIDTH-8:0] k3_high
);

  // The user rebuilds each k as (high <<< 8) + low and forms k1 - k3 and k1 + k2,
  // which lets further terms join the same sum.

  // K1 = C(A + B)
  mgi_multiply #(
    .DATA_WIDTH   (DATA_WIDTH + 1),
    .SPLIT_WIDTH  (COEF_WIDTH),
    .SPLIT_SIGNED (1'b1)
  ) u_k1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .data         (data_sum),
    .split        (coef_re),
    .product_low  (k1_low),
    .product_high (k1_high)
  );

  // K2 = A(D - C)
  mgi_multiply #(
    .DATA_WIDTH   (DATA_WIDTH),
    .SPLIT_WIDTH  (COEF_WIDTH + 1),
    .SPLIT_SIGNED (1'b1)
  ) u_k2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .data         (data_re),
    .split        (coef_diff),
    .product_low  (k2_low),
    .product_high (k2_high)
  );

  // K3 = B(C + D)
  mgi_multiply #(
    .DATA_WIDTH   (DATA_WIDTH),
    .SPLIT_WIDTH  (COEF_WIDTH + 1),
    .SPLIT_SIGNED (1'b1)
  ) u_k3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .data         (data_im),
    .split        (coef_sum),
    .product_low  (k3_low),
    .product_high (k3_high)
  );

endmodule
