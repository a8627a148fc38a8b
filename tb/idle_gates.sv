// Idle clock-gate monitors, bound into the top and every clock-gate wrapper.
package idle_gates_pkg;

  localparam int RESET_QUIET = 64;     // clk cycles after rst_n and axi_aresetn rise
  localparam int TARGET_QUIET = 300;   // clk cycles after the last valid target sample
  localparam int HOST_QUIET = 64;      // clk cycles after the last AXI handshake signal
  localparam int FRAME = 4;            // slots in a fading fetch frame
  localparam int REPORTED = 20;

  bit      idle = 1'b0;
  longint  cycle = 0;
  longint  idle_cycles = 0;
  int      monitors = 0;
  int      slot_monitors = 0;
  int      openings = 0;
  int      failures = 0;

  function automatic bit contains(string text, string part);
    for (int k = 0; k + part.len() <= text.len(); k++) begin
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The fading table fetch runs on the slot frame while idle, so its SRAM capture
  // and the tap's line registers are clocked once per frame by design.
  function automatic bit on_slot_frame(string path);
    return contains(path, "u_fade_ram.") || contains(path, ".g_line[");
  endfunction

  function automatic void report_open(string path, string rule);
    failures++;
    if (failures <= REPORTED)
      $display("IDLE GATE FAIL %s: %s (idle cycle %0d, clk cycle %0d)", path, rule, idle_cycles, cycle);
  endfunction

endpackage

// IDLE WINDOW
// Taken from the top's ports alone: out of reset and in func mode, with no valid
// target sample and no AXI handshake for long enough that every pipeline and
// host access has drained.
module idle_gates_window (
  input logic       clk,
  input logic       rst_n,
  input logic       axi_aresetn,
  input logic       test_mode,
  input logic       scan_en,
  input logic [3:0] target_valid,
  input logic [4:0] host_handshake
);
  import idle_gates_pkg::*;

  int since_reset = 0;
  int since_target = 0;
  int since_host = 0;

  // The window is judged on the values ahead of each edge, as the gates are, so a
  // target that arrives in a cycle ends the window in that same cycle.
  always @* begin
    idle = since_reset >= RESET_QUIET && since_target >= TARGET_QUIET && since_host >= HOST_QUIET
           && !test_mode && !scan_en && rst_n && axi_aresetn && !(|target_valid) && !(|host_handshake);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    since_reset <= (!rst_n || !axi_aresetn) ? 0 : since_reset + 1;
    since_target <= (|target_valid) ? 0 : since_target + 1;
    since_host <= (|host_handshake) ? 0 : since_host + 1;
    if (idle)
      idle_cycles <= idle_cycles + 1;
  end

  final begin
    $display("IDLE GATES: %0d idle cycles, %0d gates (%0d on the slot frame), %0d openings on the slot frame, %0d failures",
             idle_cycles, monitors, slot_monitors, openings, failures);
    if (failures == 0 && idle_cycles > 0 && monitors > slot_monitors)
      $display("IDLE GATES PASS");
    else
      $display("IDLE GATES FAIL");
  end
endmodule

// GATE MONITOR
// GATE is sampled at the rising clk edge that it would pass, so a gate that is
// open in an idle cycle is reported for that cycle.
module idle_gates_monitor (
  input logic clk,
  input logic gate
);
  import idle_gates_pkg::*;

  string  path;
  bit     slot_frame;
  longint last_open = -FRAME;

  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 1 - $bits(".idle_gates_monitor") / 8);
    slot_frame = on_slot_frame(path);
    monitors++;
    if (slot_frame)
      slot_monitors++;
  end

  always @(posedge clk) begin
    if (idle && gate === 1'b1) begin
      if (!slot_frame)
        report_open(path, "open while idle");
      else if (cycle - last_open < FRAME)
        report_open(path, $sformatf("open twice within one fetch frame (%0d cycles apart)", cycle - last_open));
      else
        openings++;
    end
    if (idle && gate !== 1'b0 && gate !== 1'b1)
      report_open(path, "enable unknown while idle");
    if (gate === 1'b1)
      last_open = cycle;
  end
endmodule

bind newberg_mgi idle_gates_window idle_gates_window (
  .clk            (clk),
  .rst_n          (rst_n),
  .axi_aresetn    (axi_aresetn),
  .test_mode      (test_mode),
  .scan_en        (scan_en),
  .target_valid   ({tgt3_valid, tgt2_valid, tgt1_valid, tgt0_valid}),
  .host_handshake ({axi_awvalid, axi_wvalid, axi_arvalid, axi_bvalid, axi_rvalid})
);

bind mgi_clock_gate idle_gates_monitor idle_gates_monitor (
  .clk  (clk),
  .gate (u_cell.GATE)
);
