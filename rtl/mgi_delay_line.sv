// Image delay line on the two-port SRAM, with fill mask and tap register chain.
module mgi_delay_line (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               early_rst_n,
  input  logic               test_enable,
  input  logic               mbist_hold,

  input  logic               valid_1,
  input  logic [11:0]        sample_i_1,
  input  logic [11:0]        sample_q_1,
  input  logic [7:0]         delay,

  output logic               write_en,
  output logic [7:0]         write_addr,
  output logic [31:0]        write_data,
  output logic               read_en,
  output logic [7:0]         read_addr,
  input  logic [31:0]        read_data,

  output logic               image_valid_5,
  output logic signed [11:0] image_re_5,
  output logic signed [11:0] image_im_5,
  output logic signed [12:0] image_sum_5,
  output logic [15:0][24:0]  chain,           // chain[k] holds y(n - 1 - k) beside image y(n)
  output logic               line_busy
);

  localparam logic [8:0] STOPPED = 9'd256;

  logic [8:0]  gap;                  // cycles since the last valid sample, 256 once stopped
  logic [7:0]  written;              // words written in this run, saturating
  logic [7:0]  write_pointer;
  logic        running;
  logic        run_clk;
  logic        run_clock_enable;
  logic        fill_ok;
  logic        ok_2;
  logic        ok_3;
  logic        ok_4;

  logic        word_valid;
  logic [15:0] chain_valid_bits;
  logic        chain_valid;
  logic        chain_clk;
  logic        chain_clock_enable;

  // RUN AND FILL
  // The line runs while a valid sample arrived in the last 256 cycles. A run counts its
  // written words, and a word is played only once the run has reached back D words.
  assign running = ~mbist_hold & (valid_1 | (gap < STOPPED));
  assign fill_ok = running & (written >= delay);

  // The run registers stop once the line has stopped and the fill counter is clear.
  assign run_clock_enable = valid_1 | (gap < STOPPED) | (written != 8'd0) | mbist_hold;

  mgi_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_clock_enable),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (!rst_n || mbist_hold) begin
      gap     <= STOPPED;
      written <= '0;
    end else begin
      if (valid_1) begin
        gap <= '0;
      end else if (gap < STOPPED) begin
        gap <= gap + 9'd1;
      end
      if (!running) begin
        written <= '0;
      end else if (written != 8'hFF) begin
        written <= written + 8'd1;
      end
    end
  end

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (running) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // SRAM PORTS
  // The read for delay D is issued one cycle after the write of its sample. It therefore
  // addresses the word written D + 1 cycles earlier and never the one being written.
  assign write_en   = running;
  assign write_addr = write_pointer;
  assign write_data = {7'b0, valid_1, sample_i_1, sample_q_1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en   <= 1'b0;
      read_addr <= '0;
      ok_2      <= 1'b0;
      ok_3      <= 1'b0;
      ok_4      <= 1'b0;
    end else begin
      read_en   <= running;
      read_addr <= write_pointer - delay;
      ok_2      <= fill_ok;
      ok_3      <= ok_2 & ~mbist_hold;
      ok_4      <= ok_3;
    end
  end

  // READ MASK AND TAP CHAIN
  // The mask applies only to words read from the SRAM. The chain shifts on while it holds
  // a valid word, to let the tail behind D = 254 reach a tap after the line stops.
  assign word_valid = ok_4 & read_data[24];

  for (genvar k = 0; k < 16; k++) begin : g_chain_valid
    assign chain_valid_bits[k] = chain[k][24];
  end

  assign chain_valid = |chain_valid_bits;

  assign chain_clock_enable = word_valid | image_valid_5 | chain_valid;

  mgi_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_clock_enable),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (!rst_n) begin
      image_valid_5 <= 1'b0;
      image_re_5    <= '0;
      image_im_5    <= '0;
      image_sum_5   <= '0;
      chain         <= '0;
    end else begin
      image_valid_5 <= word_valid;
      image_re_5    <= word_valid ? $signed(read_data[23:12]) : 12'sd0;
      image_im_5    <= word_valid ? $signed(read_data[11:0]) : 12'sd0;
      image_sum_5   <= word_valid ? $signed(read_data[23:12]) + $signed(read_data[11:0]) : 13'sd0;
      chain[0]      <= {image_valid_5, image_re_5, image_im_5};
      for (int k = 1; k < 16; k++) begin
        chain[k] <= chain[k-1];
      end
    end
  end

  assign line_busy = ok_2 | ok_3 | ok_4 | image_valid_5 | chain_valid;

endmodule
