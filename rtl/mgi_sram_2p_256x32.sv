// Two-port 256x32 SRAM, write on port A and read on port B, with BIST collar.
module mgi_sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        test_enable,
  input  logic        a_en,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_en,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata,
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

  logic        a_men;
  logic        b_men;
  logic        a_bist_men;
  logic        b_bist_men;
  logic [31:0] b_dout;
  logic [31:0] bist_word;
  logic [1:0]  check_read;     // BIST read in the last two cycles
  logic [1:0]  check_data;
  logic [1:0]  check_checker;
  logic [1:0]  check_odd;
  logic [31:0] expected_word;

  // FUNCTIONAL ENABLES
  assign a_men = a_en & ~mbist_hold;
  assign b_men = b_en & ~mbist_hold;

  // BIST WORD AND PORT SPLIT
  always_comb begin
    if (!mbist_checker) begin
      bist_word = {32{mbist_data}};
    end else if (mbist_data == mbist_addr[0]) begin
      bist_word = 32'h5555_5555;
    end else begin
      bist_word = 32'hAAAA_AAAA;
    end
  end

  assign a_bist_men = mbist_men & mbist_wen;
  assign b_bist_men = mbist_men & mbist_ren;

  // MACRO
  // Port A output and the port B write side are unused and tied off.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (mbist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (mbist_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (mbist_addr),
    .A_BIST_DIN  (bist_word),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       (32'h0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'h0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (mbist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (mbist_ren),
    .B_BIST_ADDR (mbist_addr),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
  );

  // READ CAPTURE
  // Nothing sits between the macro output and this register, because the read data arrives late.
  // The macro output moves only at an access, functional or BIST, so the register is clocked
  // only in the cycle after one.
  logic macro_access;             // access in the last cycle
  logic capture_clk;

  always_ff @(posedge clk) begin
    macro_access <= b_men | mbist_men;
  end

  mgi_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (macro_access),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    b_rdata <= b_dout;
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
    end else if (check_read[1] && b_rdata != expected_word) begin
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
    !(mbist_en && !$past(mbist_en) && $past(a_men || b_men || a_bist_men || b_bist_men)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(!mbist_en && $past(mbist_en) && (a_men || b_men || a_bist_men || b_bist_men)));

endmodule
