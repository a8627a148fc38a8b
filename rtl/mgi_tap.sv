// JTAG test access port with IDCODE, BYPASS and the memory BIST registers.
module mgi_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic [13:0] bist_fail
);

  // INSTRUCTION CODES
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STAT = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D4714B;

  // STATE MACHINE
  logic test_logic_reset;
  logic capture_dr;
  logic shift_dr;
  logic update_dr;
  logic capture_ir;
  logic shift_ir;
  logic update_ir;

  mgi_tap_controller u_controller (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .test_logic_reset (test_logic_reset),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .capture_ir       (capture_ir),
    .shift_ir         (shift_ir),
    .update_ir        (update_ir)
  );

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (capture_ir)
      ir_shift <= 4'b0001;
    else if (shift_ir)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // The instruction and the start bit load on the rising edge that leaves the update state, half a
  // cycle after the standard's falling edge. Nothing reads them earlier, and a falling-edge register
  // cleared by TRST would leave no recovery time against the 25 ns TRST budget.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (test_logic_reset)
      instruction <= IDCODE;
    else if (update_ir)
      instruction <= ir_shift;
  end

  // INSTRUCTION DECODE
  logic select_idcode;
  logic select_control;
  logic select_status;
  logic one_bit_register;

  assign select_idcode = instruction == IDCODE;
  assign select_control = instruction == MBIST_CTRL;
  assign select_status = instruction == MBIST_STAT;
  assign one_bit_register = !select_idcode && !select_status;

  // BIST STATUS
  logic        done_sync;
  logic [13:0] fail_flags;
  logic        pass;

  mgi_sync #(.WIDTH(1)) u_done_sync (
    .clk      (tck),
    .async_in (bist_done),
    .sync_out (done_sync)
  );

  // The fail flags are held data in the clk domain, so they are only taken while the synchronized done is set.
  assign fail_flags = done_sync ? bist_fail : 14'd0;
  assign pass = done_sync && fail_flags == 14'd0;

  // DATA REGISTERS
  // One shift register serves every data register. TDI enters at the length of the selected one,
  // and the bits above that length are never read.
  logic [31:0] dr;
  logic        capture_bit0;

  always_comb begin
    if (select_idcode)
      capture_bit0 = IDCODE_VALUE[0];
    else if (select_status)
      capture_bit0 = done_sync;
    else if (select_control)
      capture_bit0 = bist_start;
    else
      capture_bit0 = 1'b0;
  end

  always_ff @(posedge tck) begin
    if (capture_dr) begin
      dr[31:16] <= IDCODE_VALUE[31:16];
      dr[15:1] <= select_status ? {fail_flags, pass} : IDCODE_VALUE[15:1];
      dr[0] <= capture_bit0;
    end else if (shift_dr) begin
      dr[31] <= tdi;
      dr[30:16] <= dr[31:17];
      dr[15] <= select_status ? tdi : dr[16];
      dr[14:1] <= dr[15:2];
      dr[0] <= one_bit_register ? tdi : dr[1];
    end
  end

  // BIST START BIT
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_start <= 1'b0;
    else if (test_logic_reset)
      bist_start <= 1'b0;
    else if (update_dr && select_control)
      bist_start <= dr[0];
  end

  // TEST DATA OUT
  // TRST clears the controller at once, and TDO follows at the next falling edge, so that TDO never
  // changes between falling edges.
  always_ff @(negedge tck) begin
    tdo <= (shift_ir && ir_shift[0]) || (shift_dr && dr[0]);
    tdo_en <= shift_ir || shift_dr;
  end

endmodule
