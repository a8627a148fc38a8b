// Diffuse tap with fade accumulator, fading entry fetch, interpolation and tap product.
module mgi_fading_tap #(
  parameter int SLOT = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                early_rst_n,
  input  logic                test_enable,

  input  logic                restart,
  input  logic [14:0]         fade_rate,
  input  logic [1:0]          frame,
  output logic [7:0]          fetch_entry,
  input  logic                line_load,
  input  logic [7:0]          line_entry,
  input  logic [31:0]         line_data,
  input  logic [3:0][31:0]    restart_word,

  input  logic                param_load,
  input  logic [3:0]          tap_offset,
  input  logic                tap_enable,
  input  logic [15:0][24:0]   chain,
  input  logic                coef_enable,
  output logic                tap_busy,

  output logic                tap_valid,
  output logic signed [17:0]  tap_re,
  output logic signed [17:0]  tap_im
);

  logic [23:0] fade;
  logic [23:0] lookahead;
  logic [7:0]  ahead;
  logic [7:0]  beyond;
  logic        ahead_present;
  logic        beyond_present;
  logic        fetch_taken;
  logic [1:0]  last_line;         // line loaded by the last fetch
  logic [3:1]  restart_stage;     // restart one to three cycles back
  logic        line_copy;
  logic        line_hold;
  logic [3:0][7:0]  line_tag;
  logic [3:0][31:0] line_word;

  logic               coef_clk;
  logic [17:0]        fade_3;            // line of T[i] and fraction f
  logic [1:0]         low_line;
  logic [31:0]        low_entry;
  logic [31:0]        high_entry;
  logic [31:0]        low_4;
  logic signed [16:0] diff_re_4;
  logic signed [16:0] diff_im_4;
  logic [15:0]        fraction_4;
  logic [31:0]        low_5;
  logic signed [24:0] interp_re_low;
  logic signed [24:0] interp_re_high;
  logic signed [24:0] interp_im_low;
  logic signed [24:0] interp_im_high;
  logic signed [31:0] coef_re_full;
  logic signed [31:0] coef_im_full;
  logic signed [15:0] coef_re_6;
  logic signed [15:0] coef_im_6;
  logic signed [15:0] coef_re_7;
  logic signed [16:0] coef_diff_7;
  logic signed [16:0] coef_sum_7;

  logic               param_clk;
  logic               tap_clk;
  logic               tap_clock_enable;
  logic [3:0]         offset_5;
  logic               enable_5;
  logic [24:0]        selected;
  logic               select_valid;
  logic               valid_6;
  logic signed [11:0] word_re_6;
  logic signed [11:0] word_im_6;
  logic               valid_7;
  logic signed [11:0] word_re_7;
  logic signed [11:0] word_im_7;
  logic signed [12:0] word_sum_7;
  logic               valid_8;
  logic signed [20:0] k1_low;
  logic signed [20:0] k1_high;
  logic signed [19:0] k2_low;
  logic signed [20:0] k2_high;
  logic signed [19:0] k3_low;
  logic signed [20:0] k3_high;
  logic signed [29:0] product_re;
  logic signed [29:0] product_im;

  // FADE ACCUMULATOR
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      fade <= '0;
    end else begin
      fade <= fade + 24'(fade_rate);
    end
  end

  // ENTRY FETCH
  // The fetch looks eight cycles ahead. The entry beyond the current one goes first, and
  // when both are held the one loaded longer ago is refreshed. Taking the current entry
  // first would let the lines fall behind at rates just below a quarter entry per cycle.
  assign lookahead      = fade + {6'b0, fade_rate, 3'b000};
  assign ahead          = lookahead[23:16];
  assign beyond         = ahead + 8'd1;
  assign ahead_present  = line_tag[ahead[1:0]] == ahead;
  assign beyond_present = line_tag[beyond[1:0]] == beyond;
  assign fetch_taken    = frame == 2'(SLOT + 3);

  always_comb begin
    if (!beyond_present) begin
      fetch_entry = beyond;
    end else if (!ahead_present) begin
      fetch_entry = ahead;
    end else if (beyond[1:0] == last_line) begin
      fetch_entry = ahead;
    end else begin
      fetch_entry = beyond;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_line <= '0;
    end else if (fetch_taken) begin
      last_line <= fetch_entry[1:0];
    end
  end

  // RESTART COPY
  // The lines take entries 0 to 3 one cycle after the restart, when the last coefficient
  // of the running accumulator has been read. Fetches issued before the restart return in
  // the three cycles after it and are dropped, so that they cannot evict those entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_stage <= '0;
    end else begin
      restart_stage <= {restart_stage[2:1], restart};
    end
  end

  assign line_copy = restart_stage[1];
  assign line_hold = |restart_stage;

  // ENTRY LINES
  // Tags reset to entries 0 to 3 with zero data. Each line has its own clock gate, which
  // opens for a load into it, for the restart copy and during reset.
  for (genvar k = 0; k < 4; k++) begin : g_line
    logic        line_clk;
    logic [7:0]  tag;
    logic [31:0] word;

    mgi_clock_gate u_gate (
      .clk         (clk),
      .enable      ((line_load & ~line_hold & (line_entry[1:0] == 2'(k))) | line_copy),
      .flush       (~early_rst_n),
      .test_enable (test_enable),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (!rst_n) begin
        tag  <= 8'(k);
        word <= '0;
      end else if (line_copy) begin
        tag  <= 8'(k);
        word <= restart_word[k];
      end else begin
        tag  <= line_entry;
        word <= line_data;
      end
    end

    assign line_tag[k]  = tag;
    assign line_word[k] = word;
  end

  // INTERPOLATION
  mgi_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_enable),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (coef_clk)
  );

  assign low_line   = fade_3[17:16];
  assign low_entry  = line_word[low_line];
  assign high_entry = line_word[low_line + 2'd1];

  always_ff @(posedge coef_clk) begin
    if (!rst_n) begin
      fade_3     <= '0;
      low_4      <= '0;
      diff_re_4  <= '0;
      diff_im_4  <= '0;
      fraction_4 <= '0;
      low_5      <= '0;
    end else begin
      fade_3     <= fade[17:0];
      low_4      <= low_entry;
      diff_re_4  <= $signed(high_entry[15:0]) - $signed(low_entry[15:0]);
      diff_im_4  <= $signed(high_entry[31:16]) - $signed(low_entry[31:16]);
      fraction_4 <= fade_3[15:0];
      low_5      <= low_4;
    end
  end

  mgi_multiply #(
    .DATA_WIDTH   (17),
    .SPLIT_WIDTH  (16),
    .SPLIT_SIGNED (1'b0)
  ) u_interp_re (
    .clk          (coef_clk),
    .rst_n        (rst_n),
    .data         (diff_re_4),
    .split        (fraction_4),
    .product_low  (interp_re_low),
    .product_high (interp_re_high)
  );

  mgi_multiply #(
    .DATA_WIDTH   (17),
    .SPLIT_WIDTH  (16),
    .SPLIT_SIGNED (1'b0)
  ) u_interp_im (
    .clk          (coef_clk),
    .rst_n        (rst_n),
    .data         (diff_im_4),
    .split        (fraction_4),
    .product_low  (interp_im_low),
    .product_high (interp_im_high)
  );

  // T[i] + ((T[i+1] - T[i]) * f) >>> 16, folded into one sum before the shift
  assign coef_re_full = (32'($signed(low_5[15:0])) <<< 16) + (32'(interp_re_high) <<< 8) + 32'(interp_re_low);
  assign coef_im_full = (32'($signed(low_5[31:16])) <<< 16) + (32'(interp_im_high) <<< 8) + 32'(interp_im_low);

  always_ff @(posedge coef_clk) begin
    if (!rst_n) begin
      coef_re_6   <= '0;
      coef_im_6   <= '0;
      coef_re_7   <= '0;
      coef_diff_7 <= '0;
      coef_sum_7  <= '0;
    end else begin
      coef_re_6   <= coef_re_full[31:16];
      coef_im_6   <= coef_im_full[31:16];
      coef_re_7   <= coef_re_6;
      coef_diff_7 <= coef_im_6 - coef_re_6;
      coef_sum_7  <= coef_re_6 + coef_im_6;
    end
  end

  // TAP PARAMETERS
  mgi_clock_gate u_param_gate (
    .clk         (clk),
    .enable      (param_load),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (param_clk)
  );

  always_ff @(posedge param_clk) begin
    if (!rst_n) begin
      offset_5 <= '0;
      enable_5 <= 1'b0;
    end else begin
      offset_5 <= tap_offset;
      enable_5 <= tap_enable;
    end
  end

  // TAP WORD
  assign selected     = chain[offset_5];
  assign select_valid = selected[24] & enable_5;

  assign tap_clock_enable = select_valid | valid_6 | valid_7 | valid_8 | tap_valid;

  mgi_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_clock_enable),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (!rst_n) begin
      valid_6    <= 1'b0;
      word_re_6  <= '0;
      word_im_6  <= '0;
      valid_7    <= 1'b0;
      word_re_7  <= '0;
      word_im_7  <= '0;
      word_sum_7 <= '0;
      valid_8    <= 1'b0;
    end else begin
      valid_6    <= select_valid;
      word_re_6  <= select_valid ? $signed(selected[23:12]) : 12'sd0;
      word_im_6  <= select_valid ? $signed(selected[11:0]) : 12'sd0;
      valid_7    <= valid_6;
      word_re_7  <= word_re_6;
      word_im_7  <= word_im_6;
      word_sum_7 <= word_re_6 + word_im_6;
      valid_8    <= valid_7;
    end
  end

  assign tap_busy = valid_6;

  // TAP PRODUCT
  mgi_complex_multiply #(
    .DATA_WIDTH (12),
    .COEF_WIDTH (16)
  ) u_product (
    .clk       (tap_clk),
    .rst_n     (rst_n),
    .data_re   (word_re_7),
    .data_im   (word_im_7),
    .data_sum  (word_sum_7),
    .coef_re   (coef_re_7),
    .coef_diff (coef_diff_7),
    .coef_sum  (coef_sum_7),
    .k1_low    (k1_low),
    .k1_high   (k1_high),
    .k2_low    (k2_low),
    .k2_high   (k2_high),
    .k3_low    (k3_low),
    .k3_high   (k3_high)
  );

  assign product_re = (30'(k1_high) <<< 8) + 30'(k1_low) - (30'(k3_high) <<< 8) - 30'(k3_low);
  assign product_im = (30'(k1_high) <<< 8) + 30'(k1_low) + (30'(k2_high) <<< 8) + 30'(k2_low);

  always_ff @(posedge tap_clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_re    <= '0;
      tap_im    <= '0;
    end else begin
      tap_valid <= valid_8;
      tap_re    <= product_re[29:12];
      tap_im    <= product_im[29:12];
    end
  end

endmodule
