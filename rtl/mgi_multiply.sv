// First stage of a two-stage multiplier, registering the products of the split operand's halves.
module mgi_multiply #(
  parameter int DATA_WIDTH   = 12,
  parameter int SPLIT_WIDTH  = 16,
  parameter bit SPLIT_SIGNED = 1'b1
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic signed [DATA_WIDTH-1:0]             data,
  input  logic        [SPLIT_WIDTH-1:0]            split,
  output logic signed [DATA_WIDTH+7:0]             product_low,    // data * split[7:0]
  output logic signed [DATA_WIDTH+SPLIT_WIDTH-9:0] product_high    // data * split[SPLIT_WIDTH-1:8]
);

  logic signed [8:0]             split_low;
  logic signed [SPLIT_WIDTH-8:0] split_high;

  assign split_low  = $signed({1'b0, split[7:0]});
  assign split_high = $signed({SPLIT_SIGNED & split[SPLIT_WIDTH-1], split[SPLIT_WIDTH-1:8]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_low  <= '0;
      product_high <= '0;
    end else begin
      product_low  <= data * split_low;
      product_high <= data * split_high;
    end
  end

endmodule
