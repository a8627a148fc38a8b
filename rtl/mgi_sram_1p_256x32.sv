// Single-port 256x32 SRAM with read capture and BIST collar.
module mgi_sram_1p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        test_enable,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        mbist_hold,
  input  logic        mbist_en,
  input  logic        mbist_men,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_checker,
  input  logic        mbist_clear,
  output logic        mbist_fail
);

  logic        macro_men;
  logic [31:0] macro_dout;
  logic [31:0] bist_word;
  logic [1:0]  check_read;     // BIST read in the last two cycles
  logic [1:0]  check_data;
  logic [1:0]  check_checker;
  logic [1:0]  check_odd;
  logic [31:0] expected_word;

  // FUNCTIONAL ENABLE
  assign macro_men = en & ~mbist_hold;

  // BIST WORD
  always_comb begin
    if (!mbist_checker) begin
      bist_word = {32{mbist_data}};
    end else if (mbist_data == mbist_addr[0]) begin
      bist_word = 32'h5555_5555;
    end else begin
      bist_word = 32'hAAAA_AAAA;
    end
  end

  // MACRO
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (mbist_en),
    .A_BIST_MEN  (mbist_men),
    .A_BIST_WEN  (mbist_wen),
    .A_BIST_REN  (mbist_ren),
    .A_BIST_ADDR (mbist_addr),
    .A_BIST_DIN  (bist_word),
    .A_BIST_BM   ({32{1'b1}})
  );

  // READ CAPTURE
  // Nothing sits between the macro output and this register, because the read data arrives late.
  // The macro output moves only at an access, functional or BIST, so the register is clocked
  // only in the cycle after one.
  logic macro_access;             // access in the last cycle
  logic capture_clk;

  always_ff @(posedge clk) begin
    macro_access <= macro_men | mbist_men;
  end

  mgi_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (macro_access),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_dout;
  end

  // BIST COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read    <= '0;
      check_data    <= '0;
      check_checker <= '0;
      check_odd     <= '0;
    end else begin
      check_read    <= {check_read[0], mbist_en & mbist_men & mbist_ren};
      check_data    <= {check_data[0], mbist_data};
      check_checker <= {check_checker[0], mbist_checker};
      check_odd     <= {check_odd[0], mbist_addr[0]};
    end
  end

  always_comb begin
    if (!check_checker[1]) begin
      expected_word = {32{check_data[1]}};
    end else if (check_data[1] == check_odd[1]) begin
      expected_word = 32'h5555_5555;
    end else begin
      expected_word = 32'hAAAA_AAAA;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (check_read[1] && rdata != expected_word) begin
      mbist_fail <= 1'b1;
    end
  end

  // BIST_EN EDGES
  // The rule is checked only once the wrapper has been held in reset for eight
  // cycles. From a random start the reset pipeline can hold a short random
  // pulse, and the BIST controller leaves its random state at its own time.
  bit [3:0] reset_cycles = 4'd0;  // assertions only
  bit       reset_seen = 1'b0;    // assertions only

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles < 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(mbist_en && !$past(mbist_en) && $past(macro_men || mbist_men)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(!mbist_en && $past(mbist_en) && (macro_men || mbist_men)));

endmodule
