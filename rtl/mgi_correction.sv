// Complex gain and phase correction of both difference outputs, with the sum delayed to match.
module mgi_correction (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_rst_n,
  input  logic             test_enable,

  // gain registers and the apply strobe as the channels see it
  input  logic [31:0]      gain_az,
  input  logic [31:0]      gain_el,
  input  logic             apply,
  output logic             gain_busy,

  input  logic             sum_valid,
  input  logic [5:0][17:0] sum_data,       // parts: sum i, sum q, az i, az q, el i, el q

  output logic             out_valid,
  output logic [5:0][15:0] out_data
);

  // BOOTH CODING
  // The gains are kept as radix-4 Booth digits (one, two and negate for each of eight
  // digits), so each multiplier needs only eight rows.
  function automatic logic [23:0] booth_encode(input logic [15:0] value);
    logic [16:0] bits;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  neg;
    bits = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      one[j] = bits[2 * j + 1] ^ bits[2 * j];
      two[j] = (bits[2 * j + 2] && !bits[2 * j + 1] && !bits[2 * j])
            || (!bits[2 * j + 2] && bits[2 * j + 1] && bits[2 * j]);
      neg[j] = bits[2 * j + 2];
    end
    return {neg, two, one};
  endfunction

  // One row of a digit times a sample, as a 19-bit value whose sign bit is inverted.
  // The rows then need no sign extension, and QUARTER_BIAS takes out the inverted sign bits.
  function automatic logic [18:0] booth_row(input logic [17:0] sample, input logic one, input logic two, input logic neg);
    logic [18:0] selected;
    logic [18:0] row;
    selected = ({19{one}} & {sample[17], sample}) | ({19{two}} & {sample, 1'b0});
    row = selected ^ {19{neg}};
    return {!row[18], row[17:0]};
  endfunction

  localparam logic [22:0] QUARTER_BIAS = 23'(-(2 * 5 * (1 << 18)));

  // Sum of two digits of both products of one output part. A subtracted product gets
  // inverted negate bits, which also serve as its +1 corrections.
  function automatic logic [22:0] quarter_sum(input logic [17:0] first, input logic [5:0] first_digits,
                                              input logic [17:0] second, input logic [5:0] second_digits,
                                              input logic subtract);
    logic [22:0] total;
    logic        first_neg;
    logic        second_neg;
    total = QUARTER_BIAS;
    for (int j = 0; j < 2; j++) begin
      first_neg = first_digits[4 + j];
      second_neg = second_digits[4 + j] ^ subtract;
      total = total + (23'(booth_row(first, first_digits[j], first_digits[2 + j], first_neg)) << (2 * j));
      total = total + (23'(booth_row(second, second_digits[j], second_digits[2 + j], second_neg)) << (2 * j));
      total = total + (23'({first_neg}) << (2 * j)) + (23'({second_neg}) << (2 * j));
    end
    return total;
  endfunction

  // digits 2k and 2k + 1 of a code, as {neg, two, one}
  function automatic logic [5:0] digits(input logic [23:0] code, input int k);
    return {code[16 + 2 * k +: 2], code[8 + 2 * k +: 2], code[2 * k +: 2]};
  endfunction

  function automatic logic [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767)
      return 16'h7FFF;
    else if (value < -21'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // GAIN APPLY
  // The sample that the channels take with the apply reaches the first multiplier stage
  // 16 cycles later, so the copy is held that long before it becomes active.
  localparam int APPLY_DELAY = 16;

  logic [3:0] apply_count;
  logic       activate;
  logic       gain_clk;

  // The gain copies and the count clock only from an apply until the copy is active.
  mgi_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (apply || gain_busy),
    .flush       (!early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (!rst_n)
      apply_count <= 4'd0;
    else if (apply)
      apply_count <= 4'(APPLY_DELAY - 1);
    else if (apply_count != 4'd0)
      apply_count <= apply_count - 4'd1;
  end

  assign activate = apply_count == 4'd1;
  assign gain_busy = apply_count != 4'd0;

  // VALID PIPELINE
  logic [7:4] valid;                       // indexed by pipeline stage

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[6:4], sum_valid};
      out_valid <= valid[7];
    end
  end

  // CLOCK GATES
  logic [8:4] stage_clk;
  logic [8:4] incoming;
  logic [8:4] held;

  assign incoming = {valid, sum_valid};
  assign held = {out_valid, valid};

  for (genvar s = 4; s <= 8; s++) begin : g_gate
    mgi_clock_gate u_gate (
      .clk         (clk),
      .enable      (incoming[s] || held[s]),
      .flush       (!early_rst_n),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[s])
    );
  end

  // SUM PATH
  logic [1:0][15:0] sum_saturated;
  logic [1:0][15:0] sum_delay_5;
  logic [1:0][15:0] sum_delay_6;
  logic [1:0][15:0] sum_delay_7;

  always_ff @(posedge stage_clk[4]) begin
    sum_saturated[0] <= sat16(21'($signed(sum_data[0])));
    sum_saturated[1] <= sat16(21'($signed(sum_data[1])));
  end

  always_ff @(posedge stage_clk[5])
    sum_delay_5 <= sum_saturated;

  always_ff @(posedge stage_clk[6])
    sum_delay_6 <= sum_delay_5;

  always_ff @(posedge stage_clk[7])
    sum_delay_7 <= sum_delay_6;

  // The output register alone is cleared by the reset. The stages before it are flushed
  // with zeros while their gates stand open during reset, but only after out_valid falls.
  always_ff @(posedge stage_clk[8]) begin
    if (!rst_n) begin
      out_data[0] <= '0;
      out_data[1] <= '0;
    end else begin
      out_data[0] <= sum_delay_7[0];
      out_data[1] <= sum_delay_7[1];
    end
  end

  // DIFFERENCE OUTPUTS
  for (genvar out = 0; out < 2; out++) begin : g_difference
    logic [31:0] gain;
    logic [17:0] difference_i;
    logic [17:0] difference_q;

    assign gain = out == 0 ? gain_az : gain_el;

    // The adder trees' registers spread over the whole strip, so the samples are
    // taken into the unit's own registers before the Booth rows fan them out.
    always_ff @(posedge stage_clk[4]) begin
      difference_i <= sum_data[2 + 2 * out];
      difference_q <= sum_data[3 + 2 * out];
    end

    // gain copy
    logic [31:0] pending;
    logic [23:0] code_real;
    logic [23:0] code_imaginary;

    always_ff @(posedge gain_clk) begin
      if (!rst_n) begin
        pending <= 32'h00004000;
        code_real <= booth_encode(16'h4000);
        code_imaginary <= booth_encode(16'h0000);
      end else begin
        if (apply)
          pending <= gain;
        if (activate) begin
          code_real <= booth_encode(pending[15:0]);
          code_imaginary <= booth_encode(pending[31:16]);
        end
      end
    end

    // multiply, first half
    logic [3:0][22:0] real_quarter;
    logic [3:0][22:0] imaginary_quarter;

    always_ff @(posedge stage_clk[5]) begin
      for (int k = 0; k < 4; k++) begin
        real_quarter[k] <= quarter_sum(difference_i, digits(code_real, k), difference_q, digits(code_imaginary, k), 1'b1);
        imaginary_quarter[k] <= quarter_sum(difference_i, digits(code_imaginary, k), difference_q, digits(code_real, k), 1'b0);
      end
    end

    // multiply, second half: quarters 0 and 1, and 2 and 3, in pairs
    logic signed [27:0] real_low;
    logic signed [27:0] real_high;          // in units of 2^8
    logic signed [27:0] imaginary_low;
    logic signed [27:0] imaginary_high;     // in units of 2^8

    always_ff @(posedge stage_clk[6]) begin
      real_low <= 28'($signed(real_quarter[0])) + (28'($signed(real_quarter[1])) <<< 4);
      real_high <= 28'($signed(real_quarter[2])) + (28'($signed(real_quarter[3])) <<< 4);
      imaginary_low <= 28'($signed(imaginary_quarter[0])) + (28'($signed(imaginary_quarter[1])) <<< 4);
      imaginary_high <= 28'($signed(imaginary_quarter[2])) + (28'($signed(imaginary_quarter[3])) <<< 4);
    end

    // The sum wraps at 35 bits exactly as the single sum of four quarters did.
    logic signed [34:0] real_full;
    logic signed [34:0] imaginary_full;
    logic        [20:0] real_rounded;
    logic        [20:0] imaginary_rounded;

    assign real_full = 35'sd8192 + 35'(real_low) + (35'(real_high) <<< 8);
    assign imaginary_full = 35'sd8192 + 35'(imaginary_low) + (35'(imaginary_high) <<< 8);

    always_ff @(posedge stage_clk[7]) begin
      real_rounded <= 21'(real_full >>> 14);
      imaginary_rounded <= 21'(imaginary_full >>> 14);
    end

    // saturate
    always_ff @(posedge stage_clk[8]) begin
      if (!rst_n) begin
        out_data[2 + 2 * out] <= '0;
        out_data[3 + 2 * out] <= '0;
      end else begin
        out_data[2 + 2 * out] <= sat16($signed(real_rounded));
        out_data[3 + 2 * out] <= sat16($signed(imaginary_rounded));
      end
    end
  end

endmodule
