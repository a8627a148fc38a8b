// Specular phase ramp with its quarter-wave lookup.
module mgi_phase_ramp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               early_rst_n,
  input  logic               test_enable,
  input  logic               restart,
  input  logic [31:0]        phase_rate,
  input  logic               coef_enable,

  output logic signed [15:0] cos_8,
  output logic signed [16:0] sin_minus_cos_8,
  output logic signed [16:0] cos_plus_sin_8
);

  logic               ramp_clk;
  logic [31:0]        phase;
  logic [9:0]         theta[3];          // stages 3 to 5
  logic [7:0]         index;
  logic [14:0]        low_value;
  logic [14:0]        high_value;
  logic [1:0]         quadrant;          // stage 6
  logic [14:0]        low;
  logic [14:0]        high;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic signed [15:0] sin_7;
  logic signed [15:0] cos_7;

  // PHASE ACCUMULATOR
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      phase <= '0;
    end else begin
      phase <= phase + phase_rate;
    end
  end

  // THETA DELAY
  mgi_clock_gate u_gate (
    .clk         (clk),
    .enable      (coef_enable),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (ramp_clk)
  );

  always_ff @(posedge ramp_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        theta[k] <= '0;
      end
    end else begin
      theta[0] <= phase[31:22];
      for (int k = 1; k < 3; k++) begin
        theta[k] <= theta[k-1];
      end
    end
  end

  // QUARTER-WAVE LOOKUP
  // The table values are registered before the quadrant's sign is applied, so that the lookup and
  // the negation take a cycle each.
  assign index = theta[2][7:0];

  mgi_sine_table u_table_low (
    .index (index),
    .value (low_value)
  );

  mgi_sine_table u_table_high (
    .index (~index),
    .value (high_value)
  );

  always_ff @(posedge ramp_clk) begin
    if (!rst_n) begin
      quadrant <= '0;
      low      <= '0;
      high     <= '0;
    end else begin
      quadrant <= theta[2][9:8];
      low      <= low_value;
      high     <= high_value;
    end
  end

  always_comb begin
    case (quadrant)
      2'd0: begin
        sine   = $signed({1'b0, low});
        cosine = $signed({1'b0, high});
      end
      2'd1: begin
        sine   = $signed({1'b0, high});
        cosine = -$signed({1'b0, low});
      end
      2'd2: begin
        sine   = -$signed({1'b0, low});
        cosine = -$signed({1'b0, high});
      end
      default: begin
        sine   = -$signed({1'b0, high});
        cosine = $signed({1'b0, low});
      end
    endcase
  end

  // ROTATION OPERANDS
  always_ff @(posedge ramp_clk) begin
    if (!rst_n) begin
      sin_7           <= '0;
      cos_7           <= '0;
      cos_8           <= '0;
      sin_minus_cos_8 <= '0;
      cos_plus_sin_8  <= '0;
    end else begin
      sin_7           <= sine;
      cos_7           <= cosine;
      cos_8           <= cos_7;
      sin_minus_cos_8 <= sin_7 - cos_7;
      cos_plus_sin_8  <= cos_7 + sin_7;
    end
  end

endmodule
