module newberg_mgi_tb;

  import newberg_mgi_tb_pkg::*;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_aresetn = 1'b0;

  logic        tgt_valid [4] = '{default: 1'b0};
  logic [11:0] tgt_i [4] = '{default: 12'h000};
  logic [11:0] tgt_q [4] = '{default: 12'h000};

  wire         out_valid;
  wire  [15:0] out_sum_i;
  wire  [15:0] out_sum_q;
  wire  [15:0] out_az_i;
  wire  [15:0] out_az_q;
  wire  [15:0] out_el_i;
  wire  [15:0] out_el_q;

  logic        axi_awvalid = 1'b0;
  wire         axi_awready;
  logic [15:0] axi_awaddr = 16'h0000;
  logic        axi_wvalid = 1'b0;
  wire         axi_wready;
  logic [31:0] axi_wdata = 32'h0;
  logic [3:0]  axi_wstrb = 4'h0;
  wire         axi_bvalid;
  logic        axi_bready = 1'b0;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  wire         axi_arready;
  logic [15:0] axi_araddr = 16'h0000;
  wire         axi_rvalid;
  logic        axi_rready = 1'b0;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;

  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_trst_n = 1'b1;
  wire         jtag_tdo;
  wire         jtag_tdo_en;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [4:0]  scan_in = 5'h00;
  wire  [4:0]  scan_out;

  newberg_mgi dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tgt0_valid  (tgt_valid[0]),
    .tgt0_i      (tgt_i[0]),
    .tgt0_q      (tgt_q[0]),
    .tgt1_valid  (tgt_valid[1]),
    .tgt1_i      (tgt_i[1]),
    .tgt1_q      (tgt_q[1]),
    .tgt2_valid  (tgt_valid[2]),
    .tgt2_i      (tgt_i[2]),
    .tgt2_q      (tgt_q[2]),
    .tgt3_valid  (tgt_valid[3]),
    .tgt3_i      (tgt_i[3]),
    .tgt3_q      (tgt_q[3]),
    .out_valid   (out_valid),
    .out_sum_i   (out_sum_i),
    .out_sum_q   (out_sum_q),
    .out_az_i    (out_az_i),
    .out_az_q    (out_az_q),
    .out_el_i    (out_el_i),
    .out_el_q    (out_el_q),
    .axi_clk     (axi_clk),
    .axi_aresetn (axi_aresetn),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .jtag_tdo_en (jtag_tdo_en),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  sample_t dut_sample;
  assign dut_sample = {out_valid, out_sum_i, out_sum_q, out_az_i, out_az_q, out_el_i, out_el_q};

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // RUN CONTROL
  string  test_name = "";
  real    period_ns = 7.14;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int     max_failures = 10;

  event drive_event;     // 1 ns after every rising edge of clk
  event sample_event;    // 0.2 ns before every rising edge of clk

  // CLOCKS
  // axi_clk toggles on every rising clk edge from the same process, so both
  // clocks rise in the same time step and no clk register is seen early.
  initial begin : clock_generator
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    #(3.0ns);
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      cycle = cycle + 1;
      #(1.0ns);
      -> drive_event;
      #((period_ns / 2.0 - 1.0) * 1ns);
      clk = 1'b0;
      #((period_ns / 2.0 - 0.2) * 1ns);
      -> sample_event;
      #(0.2ns);
    end
  end

  // axi_clk is high during odd cycles, so an odd cycle starts with an axi_clk edge
  function automatic longint next_axi_edge_after(longint c);
    return (c % 2 == 1) ? c + 2 : c + 1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(drive_event);
  endtask

  // Returns at the drive point of cycle c, or at once if that has passed
  task automatic wait_until(longint c);
    while (cycle < c) @(drive_event);
  endtask

  task automatic axi_drive_point();
    do @(drive_event); while (axi_clk != 1'b1);
  endtask

  task automatic axi_sample_point();
    do @(sample_event); while (axi_clk != 1'b0);
  endtask

  // CHECK BOOKKEEPING
  int    checks_total = 0;
  int    failures_total = 0;
  string group_order [$];
  int    group_checks [string];
  int    group_failures [string];

  function automatic void note_group(string group);
    if (!group_checks.exists(group)) begin
      group_order.push_back(group);
      group_checks[group] = 0;
      group_failures[group] = 0;
    end
  endfunction

  bit finished = 1'b0;

  // $finish takes effect only at the end of the time step, so later checks are ignored
  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    foreach (group_order[i])
      $display("group %s: %0d checks, %0d failed", group_order[i], group_checks[group_order[i]],
               group_failures[group_order[i]]);
    $display("%s: %0d checks, %0d failed", test_name, checks_total, failures_total);
    if (failures_total == 0 && checks_total > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks failed", failures_total, checks_total);
    $finish;
  endfunction

  function automatic void pass(string group);
    if (finished) return;
    note_group(group);
    group_checks[group]++;
    checks_total++;
  endfunction

  function automatic void fail(string group, string message);
    if (finished) return;
    note_group(group);
    group_checks[group]++;
    group_failures[group]++;
    checks_total++;
    failures_total++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", group, message, cycle, $realtime);
    if (failures_total >= max_failures) finish_run();
  endfunction

  function automatic void check(string group, bit ok, string message);
    if (ok) pass(group);
    else fail(group, message);
  endfunction

  initial begin : watchdog
    forever begin
      @(drive_event);
      if (cycle > watchdog_cycles) begin
        fail("watchdog", $sformatf("run %s did not finish within %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    end
  end

  // TARGET DRIVER
  typedef enum int {TRAFFIC_MANUAL, TRAFFIC_IDLE, TRAFFIC_RANDOM, TRAFFIC_CONSTANT} traffic_t;

  traffic_t    traffic = TRAFFIC_MANUAL;
  logic [11:0] constant_i [4] = '{default: 12'h000};
  logic [11:0] constant_q [4] = '{default: 12'h000};
  int          random_valid_pct = 70;

  always @(drive_event) begin
    case (traffic)
      TRAFFIC_IDLE: begin
        for (int t = 0; t < 4; t++) begin
          tgt_valid[t] = 1'b0;
          tgt_i[t] = 12'h000;
          tgt_q[t] = 12'h000;
        end
      end
      TRAFFIC_RANDOM: begin
        for (int t = 0; t < 4; t++) begin
          tgt_valid[t] = ($urandom_range(99) < random_valid_pct);
          tgt_i[t] = 12'($urandom);
          tgt_q[t] = 12'($urandom);
        end
      end
      TRAFFIC_CONSTANT: begin
        for (int t = 0; t < 4; t++) begin
          tgt_valid[t] = 1'b1;
          tgt_i[t] = constant_i[t];
          tgt_q[t] = constant_q[t];
        end
      end
      default: ;
    endcase
  end

  function automatic void drive_targets(logic [101:0] line);
    for (int t = 0; t < 4; t++) begin
      tgt_valid[t] = line[25 * t + 24];
      tgt_i[t] = line[25 * t + 12 +: 12];
      tgt_q[t] = line[25 * t +: 12];
    end
  endfunction

  // QUIET OUTPUT MONITOR
  // Every sample in cycles quiet_from to quiet_to must be invalid and zero.
  longint quiet_from = NEVER;
  longint quiet_to = NEVER;
  string  quiet_group = "quiet outputs";

  always @(sample_event) begin
    if (cycle >= quiet_from && cycle <= quiet_to) begin
      if (dut_sample == '0) pass(quiet_group);
      else fail(quiet_group, $sformatf("output not invalid and zero: %s", sample_text(dut_sample)));
    end
  end

  // ZERO DATA WHEN INVALID
  // Every functional cycle after the first reset, through later resets too
  always @(sample_event) begin
    if (reset_monitor_armed && !test_mode && !out_valid) begin
      if (dut_sample[95:0] == '0) pass("zero when invalid");
      else fail("zero when invalid", $sformatf("out_valid 0 with data: %s", sample_text(dut_sample)));
    end
  end

  // STEADY OUTPUT MONITOR
  longint  steady_from = NEVER;
  longint  steady_to = NEVER;
  sample_t steady_expected = '0;
  string   steady_group = "steady outputs";

  always @(sample_event) begin
    if (cycle >= steady_from && cycle <= steady_to) begin
      if (dut_sample == steady_expected) pass(steady_group);
      else fail(steady_group, $sformatf("expected %s, got %s", sample_text(steady_expected), sample_text(dut_sample)));
    end
  end

  // RESET DRIVERS
  longint core_assert_cycle = NEVER;
  longint core_release_cycle = NEVER;
  longint core_ready_low_from = NEVER;
  longint core_ready_low_to = NEVER;
  longint axi_assert_cycle = NEVER;
  longint axi_release_cycle = NEVER;
  longint axi_quiet_from = NEVER;
  longint axi_quiet_to = NEVER;
  bit     reset_monitor_armed = 1'b0;

  // READY must be low from the first axi_clk edge three clk cycles after
  // rst_n falls, where the slave sees the core reset behind its synchronizer.
  // It may rise again two cycles after release.
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_assert_cycle = cycle;
    core_release_cycle = NEVER;
    core_ready_low_from = (cycle + 3) % 2 == 1 ? cycle + 3 : cycle + 4;
    core_ready_low_to = NEVER;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_release_cycle = cycle;
    core_ready_low_to = cycle + 2;
  endtask

  // The slave registers see the synchronized AXI reset at the third axi_clk
  // edge after assertion, and may leave it at the second edge after release.
  task automatic assert_axi_reset();
    axi_aresetn = 1'b0;
    axi_assert_cycle = cycle;
    axi_release_cycle = NEVER;
    axi_quiet_from = next_axi_edge_after(cycle) + 4;
    axi_quiet_to = NEVER;
  endtask

  task automatic release_axi_reset();
    axi_aresetn = 1'b1;
    axi_release_cycle = cycle;
    axi_quiet_to = next_axi_edge_after(cycle) + 1;
  endtask

  // Both pulses start at the next drive point and last exactly 32 clk cycles
  task automatic pulse_core_reset();
    @(drive_event);
    assert_core_reset();
    repeat (32) @(drive_event);
    release_core_reset();
  endtask

  task automatic pulse_axi_reset();
    @(drive_event);
    assert_axi_reset();
    repeat (32) @(drive_event);
    release_axi_reset();
  endtask

  task automatic pulse_trst();
    jtag_trst_n = 1'b0;
    #(100ns);
    jtag_trst_n = 1'b1;
  endtask

  task automatic pulse_all_resets();
    @(drive_event);
    assert_core_reset();
    assert_axi_reset();
    fork
      pulse_trst();
    join_none
    repeat (32) @(drive_event);
    release_core_reset();
    release_axi_reset();
  endtask

  // Full reset of every domain, longer than the minimum
  task automatic reset_everything(int cycles = 40);
    traffic = TRAFFIC_IDLE;
    jtag_tms = 1'b1;
    @(drive_event);
    assert_core_reset();
    assert_axi_reset();
    jtag_trst_n = 1'b0;
    repeat (cycles) @(drive_event);
    release_core_reset();
    release_axi_reset();
    jtag_trst_n = 1'b1;
    reset_monitor_armed = 1'b1;
    wait_cycles(4);
  endtask

  // AXI MONITOR
  int       pending_writes = 0;
  int       pending_reads = 0;
  logic     last_bvalid = 1'b0;
  logic     last_bready = 1'b0;
  logic [1:0] last_bresp = 2'b00;
  logic     last_rvalid = 1'b0;
  logic     last_rready = 1'b0;
  logic [1:0] last_rresp = 2'b00;
  logic [31:0] last_rdata = 32'h0;

  function automatic bit in_core_reset_window(longint c);
    return c >= core_ready_low_from && c <= core_ready_low_to;
  endfunction

  function automatic bit in_axi_reset_window(longint c);
    return c >= axi_quiet_from && c <= axi_quiet_to;
  endfunction

  always @(sample_event) begin
    if (reset_monitor_armed) begin
      if (in_core_reset_window(cycle)) begin
        if (!axi_awready && !axi_wready && !axi_arready) pass("ready low in core reset");
        else fail("ready low in core reset", $sformatf("ready aw %b w %b ar %b, rst_n asserted in cycle %0d",
                  axi_awready, axi_wready, axi_arready, core_assert_cycle));
      end
      if (in_axi_reset_window(cycle)) begin
        if (!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid)
          pass("ready low in axi reset");
        else fail("ready low in axi reset", $sformatf("ready aw %b w %b ar %b valid b %b r %b, axi_aresetn asserted in cycle %0d",
                  axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_assert_cycle));
      end
    end
  end

  // Handshakes at the coming axi_clk edge
  always @(sample_event) begin
    if (reset_monitor_armed && axi_clk == 1'b0) begin
      bit aw_now;
      bit w_now;
      bit b_now;
      bit ar_now;
      bit r_now;
      aw_now = axi_awvalid && axi_awready;
      w_now = axi_wvalid && axi_wready;
      b_now = axi_bvalid && axi_bready;
      ar_now = axi_arvalid && axi_arready;
      r_now = axi_rvalid && axi_rready;
      if (in_axi_reset_window(cycle + 1) || !axi_aresetn) begin
        pending_writes = 0;
        pending_reads = 0;
      end else begin
        check("axi protocol", aw_now == w_now, "write address and data not taken in the same cycle");
        check("axi protocol", axi_awready == axi_wready, "AWREADY and WREADY differ");
        if (b_now) begin
          check("one response per transfer", pending_writes == 1, "write response without an accepted write");
          pending_writes = 0;
        end
        if (r_now) begin
          check("one response per transfer", pending_reads == 1, "read response without an accepted read");
          pending_reads = 0;
        end
        if (aw_now) pending_writes++;
        if (ar_now) pending_reads++;
        if (last_bvalid && !last_bready)
          check("response held", axi_bvalid && axi_bresp == last_bresp, "BVALID or BRESP changed before BREADY");
        if (last_rvalid && !last_rready)
          check("response held", axi_rvalid && axi_rresp == last_rresp && axi_rdata == last_rdata,
                "RVALID, RRESP or RDATA changed before RREADY");
      end
      last_bvalid = axi_bvalid;
      last_bready = axi_bready;
      last_bresp = axi_bresp;
      last_rvalid = axi_rvalid;
      last_rready = axi_rready;
      last_rresp = axi_rresp;
      last_rdata = axi_rdata;
    end
  end

  // AXI MASTER
  longint write_accept_cycle = NEVER;
  longint write_response_cycle = NEVER;
  longint read_accept_cycle = NEVER;
  longint read_response_cycle = NEVER;
  longint access_start_cycle = NEVER;
  int     axi_timeout = 3000;  // axi_clk cycles

  task automatic axi_drop(input bit do_write, input bit do_read);
    if (do_write) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
    end
    if (do_read) begin
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
    end
  endtask

  // Offers a write, a read or both in the same cycle and waits for every
  // response. WVALID follows AWVALID by lag axi_clk cycles, or leads it when
  // lag is negative. A write-only and a read-only call may run side by side.
  // An AXI reset abandons the access, as a master in reset must.
  task automatic axi_access(input bit do_write, input logic [15:0] waddr, input logic [31:0] wdata,
                            input logic [3:0] wstrb, input bit do_read, input logic [15:0] raddr,
                            input int ready_delay,
                            output logic [1:0] bresp, output logic [1:0] rresp, output logic [31:0] rdata,
                            output bit write_done, output bit read_done, input int lag = 0);
    int aw_wait;
    int w_wait;
    bit write_open;
    bit read_open;
    bit write_accepted;
    bit read_accepted;
    bit aw_taken;
    bit w_taken;
    int b_held;
    int r_held;
    int waited;
    bit aw_now;
    bit w_now;
    bit ar_now;
    bit b_now;
    bit r_now;
    bresp = 2'b00;
    rresp = 2'b00;
    rdata = 32'h0;
    write_done = 1'b0;
    read_done = 1'b0;
    write_open = do_write;
    read_open = do_read;
    write_accepted = 1'b0;
    read_accepted = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    b_held = 0;
    r_held = 0;
    waited = 0;
    aw_wait = lag < 0 ? -lag : 0;
    w_wait = lag > 0 ? lag : 0;
    if (do_write) begin
      write_accept_cycle = NEVER;
      write_response_cycle = NEVER;
    end
    if (do_read) begin
      read_accept_cycle = NEVER;
      read_response_cycle = NEVER;
    end

    axi_drive_point();
    while (!axi_aresetn) axi_drive_point();
    access_start_cycle = cycle;
    if (do_write) begin
      axi_awaddr = waddr;
      axi_awvalid = (aw_wait == 0);
      axi_wdata = wdata;
      axi_wstrb = wstrb;
      axi_wvalid = (w_wait == 0);
      axi_bready = (ready_delay == 0);
    end
    if (do_read) begin
      axi_araddr = raddr;
      axi_arvalid = 1'b1;
      axi_rready = (ready_delay == 0);
    end

    while (write_open || read_open) begin
      axi_sample_point();
      if (!axi_aresetn) begin
        axi_drive_point();
        axi_drop(do_write, do_read);
        return;
      end
      aw_now = do_write && axi_awvalid && axi_awready;
      w_now = do_write && axi_wvalid && axi_wready;
      ar_now = do_read && axi_arvalid && axi_arready;
      b_now = write_accepted && axi_bvalid && axi_bready;
      r_now = read_accepted && axi_rvalid && axi_rready;
      if (b_now) bresp = axi_bresp;
      if (r_now) begin
        rresp = axi_rresp;
        rdata = axi_rdata;
      end
      if (write_accepted && axi_bvalid && !axi_bready) b_held++;
      if (read_accepted && axi_rvalid && !axi_rready) r_held++;
      waited++;
      if (waited > axi_timeout) begin
        string missing;
        missing = (write_accepted || read_accepted) ? "response" : "READY";
        fail("axi timeout", $sformatf("write %b %h, read %b %h: no %s after %0d axi_clk cycles", do_write, waddr,
             do_read, raddr, missing, axi_timeout));
        axi_drive_point();
        axi_drop(do_write, do_read);
        return;
      end

      axi_drive_point();
      if (do_write && aw_wait > 0) begin
        aw_wait--;
        axi_awvalid = (aw_wait == 0);
      end
      if (do_write && w_wait > 0) begin
        w_wait--;
        axi_wvalid = (w_wait == 0);
      end
      if (aw_now) begin
        axi_awvalid = 1'b0;
        aw_taken = 1'b1;
      end
      if (w_now) begin
        axi_wvalid = 1'b0;
        w_taken = 1'b1;
      end
      if (do_write && aw_taken && w_taken && !write_accepted) begin
        write_accepted = 1'b1;
        write_accept_cycle = cycle;
      end
      if (ar_now) begin
        axi_arvalid = 1'b0;
        read_accepted = 1'b1;
        read_accept_cycle = cycle;
      end
      if (b_now) begin
        axi_bready = 1'b0;
        write_open = 1'b0;
        write_done = 1'b1;
        write_response_cycle = cycle;
      end
      if (r_now) begin
        axi_rready = 1'b0;
        read_open = 1'b0;
        read_done = 1'b1;
        read_response_cycle = cycle;
      end
      if (write_accepted && write_open && b_held >= ready_delay) axi_bready = 1'b1;
      if (read_accepted && read_open && r_held >= ready_delay) axi_rready = 1'b1;
    end
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp,
                           output bit done, input logic [3:0] strb = 4'hF, input int ready_delay = 0);
    logic [1:0] unused_resp;
    logic [31:0] unused_data;
    bit unused_done;
    axi_access(1'b1, addr, data, strb, 1'b0, 16'h0, ready_delay, resp, unused_resp, unused_data, done, unused_done);
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done, input int ready_delay = 0);
    logic [1:0] unused_resp;
    bit unused_done;
    axi_access(1'b0, 16'h0, 32'h0, 4'h0, 1'b1, addr, ready_delay, unused_resp, resp, data, unused_done, done);
  endtask

  function automatic string answer(bit done, logic [1:0] resp);
    return done ? resp_name(resp) : "nothing";
  endfunction

  // REGISTER AND TABLE MODEL
  logic [31:0] model_value [logic [15:0]];
  logic [31:0] model_alternative [logic [15:0]];
  logic [31:0] table_value [logic [15:0]];
  logic [15:0] written_tables [$];
  logic [31:0] refl_table [4][256];
  logic [31:0] refl_shadow [4] = '{default: 32'h0};
  // Table contents are not set by reset, so REFL is known only after its
  // angle's entry has been written.
  bit          refl_written [4][256];
  bit          refl_shadow_known [4] = '{default: 1'b1};
  bit          bank_active = 1'b0;
  bit          sequencer_running = 1'b0;
  int          diffuse_taps = 1;

  initial begin
    for (int c = 0; c < 4; c++)
      for (int a = 0; a < 256; a++) begin
        refl_table[c][a] = 32'h0;
        refl_written[c][a] = 1'b0;
      end
  end

  function automatic bit is_channel_address(logic [15:0] addr);
    return addr >= 16'h4000 && addr <= 16'h7FFF;
  endfunction

  function automatic bit is_table_address(logic [15:0] addr);
    if (addr >= 16'h1000 && addr <= 16'h1FFF) return 1'b1;
    return is_channel_address(addr) && addr[11:0] >= 12'h400;
  endfunction

  function automatic logic [31:0] reset_value(logic [15:0] addr);
    case (addr)
      ADDR_ID:            return ID_VALUE;
      ADDR_UPDATE_PERIOD: return 32'h100;
      ADDR_SEQ_LENGTH:    return 32'h1;
      ADDR_GAIN_AZ:       return 32'h4000;
      ADDR_GAIN_EL:       return 32'h4000;
      default:            return 32'h0;
    endcase
  endfunction

  // Registers read back after a reset
  logic [15:0] checked_registers [$];

  initial begin
    checked_registers = '{ADDR_ID, ADDR_CONTROL, ADDR_COMMAND, ADDR_STATUS, ADDR_UPDATE_PERIOD, ADDR_SEQ_LENGTH,
                          ADDR_GAIN_AZ, ADDR_GAIN_EL, ADDR_BIST_STATUS};
    for (int c = 0; c < 4; c++) begin
      checked_registers.push_back(channel_address(c, CH_SCEN_LO));
      checked_registers.push_back(channel_address(c, CH_SCEN_HI));
      checked_registers.push_back(channel_address(c, CH_SLOPE_AZ));
      checked_registers.push_back(channel_address(c, CH_SLOPE_EL));
      checked_registers.push_back(channel_address(c, CH_TAP0));
      checked_registers.push_back(channel_address(c, CH_TAP1));
      checked_registers.push_back(channel_address(c, CH_REFL));
    end
  end

  function automatic void model_reset();
    model_value.delete();
    model_alternative.delete();
    foreach (checked_registers[i]) model_value[checked_registers[i]] = reset_value(checked_registers[i]);
    for (int c = 0; c < 4; c++) refl_shadow[c] = 32'h0;
    for (int c = 0; c < 4; c++) refl_shadow_known[c] = 1'b1;
    bank_active = 1'b0;
    sequencer_running = 1'b0;
  endfunction

  // Effect of a write that was answered OKAY
  function automatic void model_write(logic [15:0] addr, logic [31:0] data);
    int channel;
    channel = int'(addr[13:12]);
    if (addr == ADDR_COMMAND) begin
      if (data[2] && !sequencer_running) bank_active = !bank_active;
      return;
    end
    if (is_table_address(addr)) begin
      if (is_channel_address(addr) && addr[11:10] == 2'b01) begin
        refl_table[channel][addr[9:2]] = data;
        refl_written[channel][addr[9:2]] = 1'b1;
      end
      if (!table_value.exists(addr)) written_tables.push_back(addr);
      table_value[addr] = data;
      return;
    end
    if (addr == ADDR_CONTROL) sequencer_running = data[0];
    if (is_channel_address(addr) && addr[11:0] == CH_SCEN_LO) begin
      refl_shadow[channel] = refl_table[channel][data[15:8]];
      refl_shadow_known[channel] = refl_written[channel][data[15:8]];
    end
    if (is_channel_address(addr) && addr[11:0] == CH_TAP1 && diffuse_taps == 1) data = 32'h0;
    model_value[addr] = data;
  endfunction

  // Bits of a register that the model knows
  function automatic logic [31:0] model_mask(logic [15:0] addr);
    if (is_channel_address(addr) && addr[11:0] == CH_REFL && !refl_shadow_known[int'(addr[13:12])]) return 32'h0;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] model_read(logic [15:0] addr);
    if (addr == ADDR_STATUS) return {30'h0, bank_active, sequencer_running};
    if (addr == ADDR_COMMAND) return 32'h0;
    if (is_channel_address(addr) && addr[11:0] == CH_REFL) return refl_shadow[int'(addr[13:12])];
    if (table_value.exists(addr)) return table_value[addr];
    if (model_value.exists(addr)) return model_value[addr];
    return reset_value(addr);
  endfunction

  task automatic host_write(input logic [15:0] addr, input logic [31:0] data, input string group = "host writes");
    logic [1:0] resp;
    bit done;
    axi_write(addr, data, resp, done);
    if (done && resp == RESP_OKAY) begin
      pass(group);
      model_write(addr, data);
    end else fail(group, $sformatf("write %h = %h answered %s", addr, data, answer(done, resp)));
  endtask

  task automatic host_read(input logic [15:0] addr, output logic [31:0] data, input string group = "host reads");
    logic [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    check(group, done && resp == RESP_OKAY, $sformatf("read %h answered %s", addr, answer(done, resp)));
  endtask

  task automatic host_expect(input logic [15:0] addr, input logic [31:0] expected, input string group,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    mask = mask & model_mask(addr);
    check(group, done && resp == RESP_OKAY && (data & mask) == (expected & mask),
          $sformatf("read %h: expected %h, got %h (%s)", addr, expected & mask, data & mask,
                    answer(done, resp)));
  endtask

  task automatic expect_write_response(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected,
                                       input string group, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    bit done;
    axi_write(addr, data, resp, done, strb);
    check(group, done && resp == expected, $sformatf("write %h = %h strobe %h: expected %s, got %s",
          addr, data, strb, resp_name(expected), answer(done, resp)));
    if (done && resp == RESP_OKAY && expected == RESP_OKAY) model_write(addr, data);
  endtask

  task automatic expect_read_response(input logic [15:0] addr, input logic [1:0] expected, input string group,
                                      input bit check_zero = 1'b0);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    check(group, done && resp == expected, $sformatf("read %h: expected %s, got %s", addr,
          resp_name(expected), answer(done, resp)));
    if (check_zero) check(group, data == 32'h0, $sformatf("read %h with %s returned %h, not 0", addr,
                          resp_name(expected), data));
  endtask

  // Reads every register and compares it with the model, which an access cut
  // by a reset may have left at either of two values.
  task automatic check_registers(input string group);
    logic [31:0] data;
    logic [31:0] expected;
    logic [15:0] addr;
    foreach (checked_registers[i]) begin
      addr = checked_registers[i];
      host_read(addr, data, group);
      expected = model_read(addr);
      if (addr == ADDR_STATUS) data = data & 32'h0000_FF3F;
      if (model_alternative.exists(addr) && data == model_alternative[addr]) begin
        expected = data;
        model_value[addr] = data;
      end
      check(group, (data & model_mask(addr)) == (expected & model_mask(addr)),
            $sformatf("register %h: expected %h, got %h", addr, expected, data));
    end
    model_alternative.delete();
  endtask

  task automatic detect_taps();
    logic [31:0] data;
    host_write(channel_address(0, CH_TAP1), 32'h0123_010A, "tap count");
    host_read(channel_address(0, CH_TAP1), data, "tap count");
    if (data == 32'h0) diffuse_taps = 1;
    else if (data == 32'h0123_010A) diffuse_taps = 2;
    else fail("tap count", $sformatf("TAP1 read %h, neither 0 nor the written value", data));
    model_value.delete(channel_address(0, CH_TAP1));
    host_write(channel_address(0, CH_TAP1), 32'h0, "tap count");
    $display("diffuse taps per channel: %0d", diffuse_taps);
  endtask

  // TAP DRIVER AND MONITORS
  real        tck_half_ns = 25.0;
  bit         tck_running = 1'b0;
  bit         tap_monitor_armed = 1'b0;
  tap_state_t tap_state = TAP_RESET;
  bit         trst_since_fall = 1'b1;
  realtime    last_trst_edge = 0;

  initial begin : tck_generator
    wait (tck_running);
    forever begin
      #(tck_half_ns * 1ns);
      jtag_tck = 1'b1;
      #(tck_half_ns * 1ns);
      jtag_tck = 1'b0;
    end
  end

  always @(jtag_trst_n) begin
    last_trst_edge = $realtime;
    if (!jtag_trst_n) begin
      tap_state = TAP_RESET;
      trst_since_fall = 1'b1;
    end
  end

  always @(negedge jtag_tck) begin
    trst_since_fall = !jtag_trst_n;
  end

  // TDO enable follows the state, sampled at the rising edge before the state moves
  always @(posedge jtag_tck) begin
    if (!jtag_trst_n) begin
      tap_state = TAP_RESET;
    end else begin
      if (tap_monitor_armed && !trst_since_fall) begin
        if (jtag_tdo_en == (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) pass("tdo enable");
        else fail("tdo enable", $sformatf("jtag_tdo_en %b in TAP state %s", jtag_tdo_en, tap_state.name()));
      end
      tap_state = tap_next(tap_state, jtag_tms);
    end
  end

  // TDO and its enable may change only while TCK is low
  always @(jtag_tdo or jtag_tdo_en) begin
    if (tap_monitor_armed && jtag_trst_n && $realtime != last_trst_edge) begin
      if (!jtag_tck) pass("tdo timing");
      else fail("tdo timing", $sformatf("jtag_tdo %b, jtag_tdo_en %b changed while TCK was high", jtag_tdo, jtag_tdo_en));
    end
  end

  task automatic jtag_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    #(2ns);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #((tck_half_ns - 3.0) * 1ns);
    tdo = jtag_tdo;
    @(posedge jtag_tck);
  endtask

  task automatic jtag_idle(int count);
    logic tdo;
    repeat (count) jtag_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic jtag_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic tdo;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      jtag_step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  longint jtag_update_cycle = NEVER;

  task automatic jtag_shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = 32'h0;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_update_cycle = cycle;
  endtask

  // TRST whose release comes just after a falling TCK edge, with TMS already
  // at 0, so that the next rising edge is the first one the TAP sees.
  task automatic jtag_reset_aligned();
    realtime start;
    @(negedge jtag_tck);
    #(2ns);
    jtag_tms = 1'b0;
    jtag_trst_n = 1'b0;
    start = $realtime;
    do @(negedge jtag_tck); while ($realtime - start < 98ns);
    #(2ns);
    jtag_trst_n = 1'b1;
  endtask

  // IDCODE scan whose first TMS value is taken on the first rising edge after TRST release
  task automatic jtag_idcode_after_trst(input string group);
    logic [31:0] idcode;
    jtag_tms = 1'b0;
    @(posedge jtag_tck);
    jtag_shift_dr(32, 32'h0, idcode);
    check(group, idcode == IDCODE_VALUE, $sformatf("IDCODE %h after TRST, expected %h", idcode, IDCODE_VALUE));
  endtask

  task automatic jtag_start(real half_ns);
    tck_half_ns = half_ns;
    tck_running = 1'b1;
    repeat (2) @(negedge jtag_tck);
    tap_monitor_armed = 1'b1;
  endtask

  // SCENARIO SETUP
  // Constant targets and tap-free channel settings
  localparam logic [11:0] STEADY_I [4] = '{12'd400, -12'sd350, 12'd250, -12'sd500};
  localparam logic [11:0] STEADY_Q [4] = '{-12'sd300, 12'd450, 12'd520, -12'sd200};
  localparam logic [15:0] SLOPE_AZ_VALUE [4] = '{16'h1800, 16'hE800, 16'h0C00, 16'hF400};
  localparam logic [15:0] SLOPE_ELD_VALUE [4] = '{16'h2000, 16'h1000, 16'hF000, 16'h0800};
  localparam logic [15:0] SLOPE_ELI_VALUE [4] = '{16'hE000, 16'h3000, 16'h1800, 16'hD000};
  localparam logic [31:0] GAIN_AZ_VALUE = 32'h0400_3C00;
  localparam logic [31:0] GAIN_EL_VALUE = 32'hFC00_4400;
  localparam int SEQUENCE_STEPS = 3;

  logic [15:0] slope_az_setting [4];
  logic [31:0] slope_el_setting [4];
  logic [31:0] gain_az_setting = GAIN_AZ_VALUE;
  logic [31:0] gain_el_setting = GAIN_EL_VALUE;

  function automatic void default_settings();
    for (int c = 0; c < 4; c++) begin
      slope_az_setting[c] = SLOPE_AZ_VALUE[c];
      slope_el_setting[c] = {SLOPE_ELI_VALUE[c], SLOPE_ELD_VALUE[c]};
      constant_i[c] = STEADY_I[c];
      constant_q[c] = STEADY_Q[c];
    end
    gain_az_setting = GAIN_AZ_VALUE;
    gain_el_setting = GAIN_EL_VALUE;
  endfunction

  initial default_settings();

  function automatic channel_param_t channel_setting(int c, logic [31:0] scen_lo);
    channel_param_t p;
    logic [31:0] rho;
    rho = refl_table[c][scen_lo[15:8]];
    p.a = signed16(scen_lo[31:16]);
    p.rho_i = signed16(rho[15:0]);
    p.rho_q = signed16(rho[31:16]);
    p.k_az = signed16(slope_az_setting[c]);
    p.k_eld = signed16(slope_el_setting[c][15:0]);
    p.k_eli = signed16(slope_el_setting[c][31:16]);
    return p;
  endfunction

  function automatic longint target_value(logic [11:0] value);
    return signed16({{4{value[11]}}, value});
  endfunction

  function automatic logic [31:0] refl_entry(int channel, int angle);
    logic [15:0] re;
    logic [15:0] im;
    re = 16'(16'h3000 - 16'h0050 * angle + 16'h0123 * channel);
    im = 16'(16'h0040 * angle - 16'h1800 + 16'h0077 * channel);
    return {im, re};
  endfunction

  function automatic logic [31:0] step_word(int bank, int step, int channel);
    int index;
    logic [15:0] amplitude;
    logic [7:0] angle;
    index = 3 * bank + step;
    amplitude = 16'(16'h1800 + 16'h0A00 * index + 16'h0180 * channel);
    angle = 8'(16 * (index + 1) + channel);
    return {amplitude, angle, 8'h00};
  endfunction

  function automatic logic [31:0] initial_word(int channel);
    return {16'(16'h1000 + 16'h0100 * channel), 8'(8 + channel), 8'h00};
  endfunction

  // Output for constant targets with the phase at 0
  function automatic sample_t steady_value(logic [31:0] scen_lo [4]);
    channel_out_t channel [4];
    longint w_i;
    longint w_q;
    phase_rotation(32'h0, w_i, w_q);
    for (int c = 0; c < 4; c++)
      channel[c] = channel_model(channel_setting(c, scen_lo[c]), 1'b1, target_value(constant_i[c]),
                                 target_value(constant_q[c]), 1'b1, target_value(constant_i[c]),
                                 target_value(constant_q[c]), w_i, w_q);
    return top_model(channel, gain_az_setting, gain_el_setting);
  endfunction

  // Tap-free parameters, applied with restart
  task automatic configure_steady(input logic [31:0] scen_lo [4], input int delay, input string group);
    for (int c = 0; c < 4; c++) begin
      host_write(refl_address(c, scen_lo[c][15:8]), refl_entry(c, int'(scen_lo[c][15:8])), group);
      host_write(channel_address(c, CH_SCEN_LO), {scen_lo[c][31:8], 8'(delay)}, group);
      host_write(channel_address(c, CH_SCEN_HI), 32'h0, group);
      host_write(channel_address(c, CH_SLOPE_AZ), {16'h0, slope_az_setting[c]}, group);
      host_write(channel_address(c, CH_SLOPE_EL), slope_el_setting[c], group);
      host_write(channel_address(c, CH_TAP0), 32'h0, group);
      host_write(channel_address(c, CH_TAP1), 32'h0, group);
    end
    host_write(ADDR_GAIN_AZ, gain_az_setting, group);
    host_write(ADDR_GAIN_EL, gain_el_setting, group);
    host_write(ADDR_COMMAND, CMD_APPLY | CMD_RESTART, group);
  endtask


  // VECTOR CASES
  localparam int CONFIG_DEPTH = 4096;
  localparam int STIM_DEPTH = 16384;

  typedef enum int {WINDOW_NONE, WINDOW_SUSTAINED, WINDOW_WHOLE} power_window_t;

  logic [47:0]  config_memory [CONFIG_DEPTH];
  logic [101:0] stim_memory [STIM_DEPTH];
  logic [99:0]  expect_memory [STIM_DEPTH];

  function automatic bit all_targets_valid(logic [101:0] line);
    return line[24] && line[49] && line[74] && line[99];
  endfunction

  function automatic bit any_target_valid(logic [101:0] line);
    return line[24] || line[49] || line[74] || line[99];
  endfunction

  // Bit 101 of a stimulus line asks for COMMAND = APPLY | RESTART landing in
  // that line's cycle. The port timing gives only that the strobe comes before
  // the response, so the lead from the start of the write to the apply is
  // measured at the outputs once per run. A write that starts off its cycle or
  // is answered after another latency than in the measurement fails.
  int     apply_lead = -1;
  int     apply_answer = -1;
  bit     rearm_open = 1'b0;
  longint rearm_start = NEVER;
  int     rearm_line = 0;
  string  rearm_group = "";

  task automatic stimulus_rearm();
    logic [1:0] resp;
    bit done;
    axi_write(ADDR_COMMAND, CMD_APPLY | CMD_RESTART, resp, done);
    check(rearm_group, done && resp == RESP_OKAY, $sformatf("COMMAND apply for stimulus line %0d answered %s",
          rearm_line, answer(done, resp)));
    check(rearm_group, access_start_cycle == rearm_start,
          $sformatf("COMMAND apply for stimulus line %0d started in cycle %0d, not %0d", rearm_line,
          access_start_cycle, rearm_start));
    check(rearm_group, done && write_response_cycle - access_start_cycle == apply_answer,
          $sformatf("COMMAND apply for stimulus line %0d answered after %0d cycles, not %0d as measured",
          rearm_line, write_response_cycle - access_start_cycle, apply_answer));
    rearm_open = 1'b0;
  endtask

  // The gain correction changes for the input time of the apply, so the first
  // output with the new gain gives the apply's cycle at the target ports.
  task automatic measure_apply_lead(input string group);
    logic [31:0] words [4];
    sample_t old_value;
    sample_t new_value;
    sample_t got;
    longint first_new;
    longint start;
    int mixed;
    logic [1:0] resp;
    bit done;

    reset_everything(40);
    model_reset();
    default_settings();
    for (int c = 0; c < 4; c++) words[c] = initial_word(c);
    configure_steady(words, 3, group);
    traffic = TRAFFIC_CONSTANT;
    wait_cycles(80);
    old_value = steady_value(words);
    gain_az_setting = 32'hF300_2E00;
    host_write(ADDR_GAIN_AZ, gain_az_setting, group);
    new_value = steady_value(words);
    check(group, new_value != old_value, "old and new gain give the same output");
    wait_cycles(40);

    first_new = NEVER;
    mixed = 0;
    write_response_cycle = NEVER;
    fork
      axi_write(ADDR_COMMAND, CMD_APPLY | CMD_RESTART, resp, done);
      begin
        while (write_response_cycle == NEVER || cycle < write_response_cycle + LATENCY + 8) begin
          @(sample_event);
          got = dut_sample;
          if (got == new_value && first_new == NEVER) first_new = cycle;
          else if (got != old_value && got != new_value) mixed++;
          else if (got == old_value && first_new != NEVER) mixed++;
        end
      end
    join
    start = access_start_cycle;
    check(group, done && resp == RESP_OKAY, $sformatf("COMMAND apply answered %s", answer(done, resp)));
    check(group, mixed == 0, $sformatf("%0d samples neither wholly old nor new around the apply", mixed));
    check(group, first_new != NEVER && first_new - LATENCY > start,
          $sformatf("new gain first seen in cycle %0d for a write started in cycle %0d", first_new, start));
    if (first_new != NEVER && first_new - LATENCY > start) begin
      apply_lead = int'(first_new - LATENCY - start);
      apply_answer = int'(write_response_cycle - start);
      $display("apply lands %0d cycles after the write starts and is answered after %0d", apply_lead, apply_answer);
    end
    traffic = TRAFFIC_IDLE;
    default_settings();
  endtask

  task automatic run_case(input string name, input bit measure, input power_window_t window);
    string directory;
    string group;
    int config_lines;
    int stim_lines;
    int applies;
    int first_input;
    int first_output;
    int run_start;
    int run_length;
    int best_start;
    int best_length;
    int input_count [4];
    int output_count;
    int mismatches;
    logic [1:0] resp;
    bit done;
    sample_t expected;
    sample_t got;
    real lowest_rate;
    realtime stimulus_time;

    directory = {"tests/cases/vectors/", name};
    group = {"case ", name};
    for (int i = 0; i < CONFIG_DEPTH; i++) config_memory[i] = '0;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim_memory[i] = '0;
      expect_memory[i] = {3'b111, 97'h0};
    end
    $readmemh({directory, "/config.hex"}, config_memory);
    $readmemh({directory, "/stim.hex"}, stim_memory);
    $readmemh({directory, "/expect.hex"}, expect_memory);

    config_lines = -1;
    for (int i = 0; i < CONFIG_DEPTH; i++)
      if (config_memory[i] == 48'hFFFF_0000_0000) begin
        config_lines = i;
        break;
      end
    stim_lines = 0;
    while (stim_lines < STIM_DEPTH && stim_memory[stim_lines][100]) stim_lines++;
    check("vector files", config_lines >= 0, $sformatf("%s/config.hex is missing or has no end marker", directory));
    check("vector files", stim_lines > 0 && stim_lines < STIM_DEPTH,
          $sformatf("%s/stim.hex is missing or too long", directory));
    for (int k = 0; k < stim_lines; k++)
      if (expect_memory[k][99:97] != 3'b000) begin
        fail("vector files", $sformatf("%s/expect.hex line %0d is missing or malformed", directory, k));
        break;
      end
    if (config_lines < 0 || stim_lines == 0) return;

    // Apply timing
    applies = 0;
    for (int k = 0; k < stim_lines; k++) applies += int'(stim_memory[k][101]);
    if (applies > 0 && apply_lead < 0) measure_apply_lead("apply timing");
    if (applies > 0 && apply_lead < 0) begin
      fail(group, "the apply timing is not known, so the stimulus applies cannot be placed");
      return;
    end

    // Reset and configuration
    reset_everything(40);
    traffic = TRAFFIC_MANUAL;
    drive_targets('0);
    quiet_group = "quiet before stimulus";
    quiet_from = cycle;
    quiet_to = NEVER;
    for (int k = 0; k < config_lines; k++) begin
      axi_write(config_memory[k][47:32], config_memory[k][31:0], resp, done);
      if (done && resp == RESP_OKAY) pass(group);
      else fail(group, $sformatf("config line %0d, write %h = %h answered %s", k, config_memory[k][47:32],
                config_memory[k][31:0], answer(done, resp)));
    end
    axi_write(ADDR_COMMAND, CMD_APPLY | CMD_RESTART, resp, done);
    check(group, done && resp == RESP_OKAY, $sformatf("COMMAND apply answered %s", answer(done, resp)));
    wait_cycles(64);

    // Every stimulus apply is on an even line, so line 0 goes where the lead
    // puts those writes on an axi_clk edge
    if (applies > 0 && (cycle + 1 - apply_lead) % 2 == 0) wait_cycles(1);
    quiet_to = cycle + LATENCY;

    // Stimulus and comparison
    mismatches = 0;
    first_input = -1;
    first_output = -1;
    stimulus_time = 0;
    for (int c = 0; c < stim_lines + LATENCY; c++) begin
      @(drive_event);
      if (c == 0) stimulus_time = $realtime;
      if (c < stim_lines) drive_targets(stim_memory[c]);
      else drive_targets('0);
      if (c < stim_lines && first_input < 0 && any_target_valid(stim_memory[c])) first_input = c;
      if (c < stim_lines && stim_memory[c][101])
        check(group, rearm_start + apply_lead == cycle,
              $sformatf("stimulus line %0d asks for an apply that was not started in time", c));
      if (applies > 0 && c + apply_lead + 1 < stim_lines && stim_memory[c + apply_lead + 1][101]) begin
        check(group, !rearm_open, $sformatf("stimulus line %0d asks for an apply while one is under way",
              c + apply_lead + 1));
        rearm_open = 1'b1;
        rearm_line = c + apply_lead + 1;
        rearm_start = cycle + 1;
        rearm_group = group;
        fork
          stimulus_rearm();
        join_none
      end
      @(sample_event);
      if (c < LATENCY) continue;
      got = dut_sample;
      expected = expect_memory[c - LATENCY][96:0];
      if (got.valid && first_output < 0) first_output = c;
      if (got == expected) pass(group);
      else begin
        mismatches++;
        if (mismatches <= 5)
          fail(group, $sformatf("stimulus line %0d: expected %s, got %s", c - LATENCY, sample_text(expected),
               sample_text(got)));
        else begin
          group_checks[group]++;
          group_failures[group]++;
          checks_total++;
          failures_total++;
        end
      end
    end
    if (mismatches > 5) $display("case %s: %0d mismatching samples in all", name, mismatches);
    quiet_from = NEVER;
    while (rearm_open) @(drive_event);

    // Longest window in which every target is valid
    best_start = 0;
    best_length = 0;
    run_start = 0;
    run_length = 0;
    for (int k = 0; k < stim_lines; k++) begin
      if (all_targets_valid(stim_memory[k])) begin
        if (run_length == 0) run_start = k;
        run_length++;
        if (run_length > best_length) begin
          best_length = run_length;
          best_start = run_start;
        end
      end else run_length = 0;
    end

    if (window == WINDOW_SUSTAINED && best_length > LATENCY) begin
      $display("FIGURE power_from_ns %0d", $rtoi((stimulus_time + (best_start + LATENCY) * period_ns * 1ns) / 1ns));
      $display("FIGURE power_to_ns %0d", $rtoi((stimulus_time + (best_start + best_length) * period_ns * 1ns) / 1ns));
    end
    if (window == WINDOW_WHOLE) begin
      $display("FIGURE power_from_ns %0d", $rtoi(stimulus_time / 1ns));
      $display("FIGURE power_to_ns %0d", $rtoi((stimulus_time + stim_lines * period_ns * 1ns) / 1ns));
    end
    if (!measure) return;

    // Throughput and latency, from what the ports did
    check("throughput", best_length >= 1000, $sformatf("case %s has only %0d cycles of sustained traffic", name,
          best_length));
    for (int t = 0; t < 4; t++) input_count[t] = 0;
    output_count = 0;
    for (int k = best_start; k < best_start + best_length; k++) begin
      for (int t = 0; t < 4; t++) input_count[t] += int'(stim_memory[k][25 * t + 24]);
      output_count += int'(expect_memory[k][96]);
    end
    lowest_rate = 1.0;
    for (int t = 0; t < 4; t++)
      if (real'(input_count[t]) / real'(best_length) < lowest_rate)
        lowest_rate = real'(input_count[t]) / real'(best_length);
    if (real'(output_count) / real'(best_length) < lowest_rate) lowest_rate = real'(output_count) / real'(best_length);
    check("throughput", mismatches == 0, "outputs differ from the expected samples, so the output rate is not measured");
    if (mismatches == 0 && best_length > 0) $display("FIGURE throughput_pct %0d", $rtoi(100.0 * lowest_rate + 1.0e-6));
    check("latency", first_input >= 0 && first_output >= 0 && first_output - first_input == LATENCY,
          $sformatf("first valid input in cycle %0d, first valid output in cycle %0d", first_input, first_output));
    if (first_input >= 0 && first_output >= 0) $display("FIGURE latency_cycles %0d", first_output - first_input);
  endtask

  task automatic run_cases(input string names [$]);
    foreach (names[i]) run_case(names[i], 1'b0, WINDOW_NONE);
  endtask

  // RANDOM REGISTER TRAFFIC
  localparam int KNOWN_ANGLES = 8;

  function automatic logic [31:0] known_refl(int channel, int index);
    return {16'(16'h0300 * index + 16'h0100 * channel), 16'(16'h2000 - 16'h0200 * index)};
  endfunction

  task automatic load_known_tables(input string group);
    for (int c = 0; c < 4; c++)
      for (int a = 0; a < KNOWN_ANGLES; a++) host_write(refl_address(c, 8'h20 + a), known_refl(c, a), group);
  endtask

  function automatic logic [15:0] random_shadow_register();
    int channel;
    channel = $urandom_range(3);
    case ($urandom_range(7))
      0: return ADDR_GAIN_AZ;
      1: return ADDR_GAIN_EL;
      2: return ADDR_UPDATE_PERIOD;
      3: return ADDR_SEQ_LENGTH;
      4: return channel_address(channel, CH_SCEN_HI);
      5: return channel_address(channel, CH_SLOPE_AZ);
      6: return channel_address(channel, CH_SLOPE_EL);
      default: return channel_address(channel, CH_TAP0);
    endcase
  endfunction

  function automatic logic [31:0] random_value(logic [15:0] addr);
    logic [31:0] value;
    value = $urandom;
    if (addr == ADDR_UPDATE_PERIOD) return {8'h0, 24'(value[11:0]) + 24'h100};
    if (addr == ADDR_SEQ_LENGTH) return 32'($urandom_range(64, 1));
    if (is_channel_address(addr)) begin
      case (addr[11:0])
        CH_SCEN_LO: return {value[31:16], 8'h20 + 8'($urandom_range(KNOWN_ANGLES - 1)), 8'($urandom_range(254))};
        CH_SLOPE_AZ: return {16'h0, value[15:0]};
        CH_TAP0, CH_TAP1: return {16'($urandom_range(16'h4000)), 7'h0, value[8], 4'h0, value[3:0]};
        default: return value;
      endcase
    end
    return value;
  endfunction

  // One random write with the sequencer stopped, followed by the model
  task automatic random_register_write(input bit allow_commands, input string group);
    logic [15:0] addr;
    int channel;
    channel = $urandom_range(3);
    case ($urandom_range(allow_commands ? 11 : 9))
      0, 1, 2, 3, 9: addr = random_shadow_register();
      4: addr = channel_address(channel, CH_SCEN_LO);
      5: addr = channel_address(channel, CH_TAP1);
      6: addr = refl_address(channel, 8'h40 + 8'($urandom_range(15)));
      7: addr = fade_address(channel, $urandom_range(255));
      8: addr = scenario_address($urandom_range(1), $urandom_range(255)) + 16'($urandom_range(1) * 4);
      10: begin
        host_write(ADDR_COMMAND, CMD_APPLY | ($urandom_range(1) ? CMD_RESTART : 32'h0), group);
        return;
      end
      default: begin
        host_write(ADDR_COMMAND, CMD_SWAP, group);
        return;
      end
    endcase
    host_write(addr, random_value(addr), group);
  endtask

  task automatic random_phase(input int writes, input bit allow_commands, input string group);
    traffic = TRAFFIC_RANDOM;
    repeat (writes) begin
      random_register_write(allow_commands, group);
      wait_cycles($urandom_range(12));
    end
  endtask

  task automatic check_known_tables(input string group);
    for (int c = 0; c < 4; c++) host_expect(refl_address(c, 8'h20 + c), known_refl(c, c), group);
  endtask

  // One access of a random kind, checked against the model
  task automatic random_access(input string group);
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    int channel;
    logic [15:0] read_only [4];
    logic [3:0] strobe;
    channel = $urandom_range(3);
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_BIST_STATUS, channel_address(channel, CH_REFL)};
    case ($urandom_range(11))
      0, 1: begin
        addr = random_shadow_register();
        host_write(addr, random_value(addr), group);
      end
      2: begin
        addr = channel_address(channel, $urandom_range(1) ? CH_SCEN_LO : CH_TAP1);
        host_write(addr, random_value(addr), group);
      end
      3: host_write(refl_address(channel, $urandom_range(255)), $urandom, group);
      4: host_write(fade_address(channel, $urandom_range(255)), $urandom, group);
      5: host_write(scenario_address($urandom_range(1), $urandom_range(255)) + 16'($urandom_range(1) * 4), $urandom,
                    group);
      6, 7: begin
        addr = checked_registers[$urandom_range(checked_registers.size() - 1)];
        host_expect(addr, model_read(addr), group, addr == ADDR_STATUS ? 32'h0000_FF3F : 32'hFFFF_FFFF);
      end
      8: begin
        if (written_tables.size() > 0) begin
          addr = written_tables[$urandom_range(written_tables.size() - 1)];
          host_expect(addr, model_read(addr), group);
        end
      end
      9: expect_write_response(read_only[$urandom_range(3)], $urandom, RESP_SLVERR, group);
      10: begin
        addr = $urandom_range(1) ? random_shadow_register() :
               (written_tables.size() > 0 ? written_tables[$urandom_range(written_tables.size() - 1)] : ADDR_GAIN_AZ);
        strobe = 4'($urandom_range(14));
        expect_write_response(addr, $urandom, RESP_SLVERR, group, strobe);
      end
      default: begin
        addr = 16'($urandom_range(16'hFFFF));
        if ((addr >= 16'h0040 && addr < 16'h1000) || (addr >= 16'h2000 && addr < 16'h4000) || addr >= 16'h8000) begin
          if (addr[1:0] == 2'b00) expect_read_response(addr, RESP_DECERR, group, 1'b1);
        end else if (addr[1:0] != 2'b00) begin
          expect_read_response(addr, RESP_SLVERR, group);
        end
      end
    endcase
  endtask

  // RUN: AXI
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [1:0] resp;
    logic [31:0] rdata;
    bit write_done;
    bit read_done;
    bit done;
    logic [15:0] addr;
    int entries [5] = '{0, 1, 127, 128, 255};
    logic [3:0] strobes [5] = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};
    logic [15:0] outside [7] = '{16'h0040, 16'h0FFC, 16'h2000, 16'h3FFC, 16'h8000, 16'hC000, 16'hFFFC};
    int delays [3] = '{3, 17, 40};
    int lags [4] = '{1, 5, -1, -6};

    reset_everything(40);
    model_reset();

    // Reset values
    foreach (checked_registers[i])
      host_expect(checked_registers[i], reset_value(checked_registers[i]), "reset values");

    detect_taps();

    // Read-write registers
    host_write(ADDR_CONTROL, 32'h0, "register read-back");
    host_write(ADDR_UPDATE_PERIOD, 32'h00AB_CDEF, "register read-back");
    host_write(ADDR_SEQ_LENGTH, 32'h0000_002A, "register read-back");
    host_write(ADDR_GAIN_AZ, 32'h9ABC_1357, "register read-back");
    host_write(ADDR_GAIN_EL, 32'h2468_FDB9, "register read-back");
    for (int c = 0; c < 4; c++) begin
      host_write(refl_address(c, 8'h5A), 32'h1111_2222 * (c + 1), "register read-back");
      host_write(channel_address(c, CH_SCEN_LO), {16'(16'h7A00 + c), 8'h5A, 8'(200 + c)}, "register read-back");
      host_write(channel_address(c, CH_SCEN_HI), 32'h8765_4321 + c, "register read-back");
      host_write(channel_address(c, CH_SLOPE_AZ), {16'h0, 16'(16'hC123 + c)}, "register read-back");
      host_write(channel_address(c, CH_SLOPE_EL), 32'h5A5A_A5A5 ^ c, "register read-back");
      host_write(channel_address(c, CH_TAP0), {16'(16'h3FF0 + c), 7'h0, 1'b1, 4'h0, 4'(c + 12)}, "register read-back");
      host_write(channel_address(c, CH_TAP1), {16'(16'h0100 + c), 7'h0, 1'b1, 4'h0, 4'(c)}, "register read-back");
    end
    foreach (checked_registers[i])
      host_expect(checked_registers[i], model_read(checked_registers[i]), "register read-back");

    // REFL takes the table entry when the angle is written, and only then
    for (int c = 0; c < 4; c++) host_write(refl_address(c, 8'h5A), 32'hDEAD_0000 + c, "reflection shadow");
    for (int c = 0; c < 4; c++) host_expect(channel_address(c, CH_REFL), 32'h1111_2222 * (c + 1), "reflection shadow");
    for (int c = 0; c < 4; c++) host_write(channel_address(c, CH_SCEN_LO), {16'h1234, 8'h5A, 8'h10}, "reflection shadow");
    for (int c = 0; c < 4; c++) host_expect(channel_address(c, CH_REFL), 32'hDEAD_0000 + c, "reflection shadow");

    // Tables of every channel and both banks
    for (int c = 0; c < 4; c++)
      foreach (entries[e]) begin
        host_write(refl_address(c, entries[e]), {8'(c), 8'(entries[e]), 16'hA5C3 ^ 16'(entries[e] * 77)}, "table read-back");
        host_write(fade_address(c, entries[e]), {8'(entries[e]), 8'(c), 16'h3C5A ^ 16'(entries[e] * 131)}, "table read-back");
      end
    for (int b = 0; b < 2; b++)
      foreach (entries[e]) begin
        host_write(scenario_address(b, entries[e]), {8'(b), 8'(entries[e]), 16'h0F1E}, "table read-back");
        host_write(scenario_address(b, entries[e]) + 4, {16'h2D3C, 8'(entries[e]), 8'(b)}, "table read-back");
      end
    for (int c = 0; c < 4; c++)
      foreach (entries[e]) begin
        host_expect(refl_address(c, entries[e]), {8'(c), 8'(entries[e]), 16'hA5C3 ^ 16'(entries[e] * 77)}, "table read-back");
        host_expect(fade_address(c, entries[e]), {8'(entries[e]), 8'(c), 16'h3C5A ^ 16'(entries[e] * 131)}, "table read-back");
      end
    for (int b = 0; b < 2; b++)
      foreach (entries[e]) begin
        host_expect(scenario_address(b, entries[e]), {8'(b), 8'(entries[e]), 16'h0F1E}, "table read-back");
        host_expect(scenario_address(b, entries[e]) + 4, {16'h2D3C, 8'(entries[e]), 8'(b)}, "table read-back");
      end

    // Write strobes other than 0xF write nothing
    foreach (strobes[s]) begin
      expect_write_response(ADDR_GAIN_AZ, 32'h5555_5555, RESP_SLVERR, "partial strobe", strobes[s]);
      expect_write_response(refl_address(2, 127), 32'h5555_5555, RESP_SLVERR, "partial strobe", strobes[s]);
      expect_write_response(scenario_address(1, 1) + 4, 32'h5555_5555, RESP_SLVERR, "partial strobe", strobes[s]);
    end
    host_expect(ADDR_GAIN_AZ, 32'h9ABC_1357, "partial strobe");
    host_expect(refl_address(2, 127), {8'd2, 8'd127, 16'hA5C3 ^ 16'(127 * 77)}, "partial strobe");
    host_expect(scenario_address(1, 1) + 4, {16'h2D3C, 8'd1, 8'd1}, "partial strobe");

    // Unaligned addresses
    for (int k = 1; k < 4; k++) begin
      expect_write_response(ADDR_GAIN_EL + 16'(k), 32'h0, RESP_SLVERR, "unaligned address");
      expect_write_response(channel_address(1, CH_SLOPE_EL) + 16'(k), 32'h0, RESP_SLVERR, "unaligned address");
      expect_write_response(fade_address(3, 128) + 16'(k), 32'h0, RESP_SLVERR, "unaligned address");
      expect_read_response(ADDR_ID + 16'(k), RESP_SLVERR, "unaligned address");
      expect_read_response(refl_address(0, 1) + 16'(k), RESP_SLVERR, "unaligned address");
    end
    host_expect(ADDR_GAIN_EL, 32'h2468_FDB9, "unaligned address");
    host_expect(channel_address(1, CH_SLOPE_EL), 32'h5A5A_A5A5 ^ 1, "unaligned address");
    host_expect(fade_address(3, 128), {8'd128, 8'd3, 16'h3C5A ^ 16'(128 * 131)}, "unaligned address");

    // Addresses outside the map
    foreach (outside[k]) begin
      expect_read_response(outside[k], RESP_DECERR, "outside the map", 1'b1);
      expect_write_response(outside[k], 32'hFFFF_FFFF, RESP_DECERR, "outside the map");
    end

    // Reserved offsets inside the map
    expect_read_response(16'h0024, RESP_OKAY, "reserved offsets", 1'b1);
    expect_write_response(16'h003C, 32'hFFFF_FFFF, RESP_SLVERR, "reserved offsets");
    for (int c = 0; c < 4; c++) begin
      expect_read_response(channel_address(c, 12'h01C), RESP_OKAY, "reserved offsets", 1'b1);
      expect_read_response(channel_address(c, 12'hC00 + 12'(4 * c)), RESP_OKAY, "reserved offsets", 1'b1);
      expect_write_response(channel_address(c, 12'hFFC), 32'h1234_5678, RESP_SLVERR, "reserved offsets");
    end

    // Read-only registers
    expect_write_response(ADDR_ID, 32'h0, RESP_SLVERR, "read-only registers");
    expect_write_response(ADDR_STATUS, 32'hFFFF_FFFF, RESP_SLVERR, "read-only registers");
    expect_write_response(ADDR_BIST_STATUS, 32'hFFFF_FFFF, RESP_SLVERR, "read-only registers");
    for (int c = 0; c < 4; c++)
      expect_write_response(channel_address(c, CH_REFL), 32'h0, RESP_SLVERR, "read-only registers");
    host_expect(ADDR_ID, ID_VALUE, "read-only registers");
    host_expect(ADDR_STATUS, 32'h0, "read-only registers", 32'h0000_FF3F);
    host_expect(ADDR_BIST_STATUS, 32'h0, "read-only registers");
    for (int c = 0; c < 4; c++) host_expect(channel_address(c, CH_REFL), 32'hDEAD_0000 + c, "read-only registers");

    // COMMAND reads 0, and SWAP acts at once while the sequencer is stopped
    host_write(ADDR_COMMAND, CMD_APPLY, "command");
    host_expect(ADDR_COMMAND, 32'h0, "command");
    host_write(ADDR_COMMAND, CMD_SWAP, "command");
    host_expect(ADDR_STATUS, 32'h2, "command", 32'h0000_003F);
    host_write(ADDR_COMMAND, CMD_SWAP, "command");
    host_expect(ADDR_STATUS, 32'h0, "command", 32'h0000_003F);

    // Write and read of one address in the same cycle
    for (int k = 0; k < 3; k++) begin
      addr = k == 0 ? ADDR_GAIN_EL : (k == 1 ? channel_address(2, CH_SLOPE_EL) : refl_address(1, 8'h77));
      value = 32'hC0DE_0000 + 32'(k);
      axi_access(1'b1, addr, value, 4'hF, 1'b1, addr, 0, bresp, rresp, rdata, write_done, read_done);
      check("write before read", write_done && read_done && bresp == RESP_OKAY && rresp == RESP_OKAY,
            $sformatf("write and read of %h answered %s and %s", addr, resp_name(bresp), resp_name(rresp)));
      check("write before read", rdata == value, $sformatf("read of %h returned %h, not the new value %h", addr,
            rdata, value));
      if (write_done && bresp == RESP_OKAY) model_write(addr, value);
    end

    // A transfer offered while another is in flight waits for it
    host_write(fade_address(1, 40), 32'h0101_0101, "overlapping transfers");
    fork
      begin
        axi_write(fade_address(1, 40), 32'h0202_0202, bresp, write_done);
        if (write_done && bresp == RESP_OKAY) model_write(fade_address(1, 40), 32'h0202_0202);
      end
      begin
        longint deadline;
        deadline = cycle + 200;
        wait_cycles(1);
        while (write_accept_cycle == NEVER && cycle < deadline) @(drive_event);
        axi_read(fade_address(1, 40), rdata, rresp, read_done);
      end
    join
    check("overlapping transfers", write_done && read_done && bresp == RESP_OKAY && rresp == RESP_OKAY,
          $sformatf("write and later read answered %s and %s", answer(write_done, bresp), answer(read_done, rresp)));
    check("overlapping transfers", rdata == 32'h0202_0202, $sformatf("read behind a write returned %h", rdata));
    check("overlapping transfers", write_response_cycle < read_response_cycle, "read answered before the earlier write");
    fork
      begin
        axi_read(fade_address(1, 40), rdata, rresp, read_done);
      end
      begin
        longint deadline;
        deadline = cycle + 200;
        wait_cycles(1);
        while (read_accept_cycle == NEVER && cycle < deadline) @(drive_event);
        axi_write(fade_address(1, 40), 32'h0303_0303, bresp, write_done);
        if (write_done && bresp == RESP_OKAY) model_write(fade_address(1, 40), 32'h0303_0303);
      end
    join
    check("overlapping transfers", write_done && read_done && bresp == RESP_OKAY && rresp == RESP_OKAY,
          $sformatf("read and later write answered %s and %s", answer(read_done, rresp), answer(write_done, bresp)));
    check("overlapping transfers", rdata == 32'h0202_0202, $sformatf("read ahead of a write returned %h", rdata));
    check("overlapping transfers", read_response_cycle < write_response_cycle, "write answered before the earlier read");
    host_expect(fade_address(1, 40), 32'h0303_0303, "overlapping transfers");
    fork
      begin
        axi_write(refl_address(2, 41), 32'h0404_0404, bresp, write_done);
        if (write_done && bresp == RESP_OKAY) model_write(refl_address(2, 41), 32'h0404_0404);
      end
      begin
        longint deadline;
        deadline = cycle + 200;
        wait_cycles(1);
        while (write_accept_cycle == NEVER && cycle < deadline) @(drive_event);
        axi_read(ADDR_GAIN_EL, rdata, rresp, read_done);
      end
    join
    check("overlapping transfers", write_done && read_done && bresp == RESP_OKAY && rresp == RESP_OKAY &&
          rdata == model_read(ADDR_GAIN_EL), $sformatf("register read behind a table write returned %h (%s)", rdata,
          answer(read_done, rresp)));
    host_expect(refl_address(2, 41), 32'h0404_0404, "overlapping transfers");

    // Address and data offered apart are taken together
    foreach (lags[k]) begin
      value = 32'h0A1B_0000 + 32'(k);
      axi_access(1'b1, ADDR_GAIN_EL, value, 4'hF, 1'b0, 16'h0, 0, bresp, rresp, rdata, write_done, read_done, lags[k]);
      check("address and data apart", write_done && bresp == RESP_OKAY, $sformatf("write with lag %0d answered %s",
            lags[k], answer(write_done, bresp)));
      check("address and data apart", write_accept_cycle - access_start_cycle >= 2 * (lags[k] < 0 ? -lags[k] : lags[k]),
            $sformatf("write with lag %0d accepted %0d cycles after the start", lags[k],
            write_accept_cycle - access_start_cycle));
      if (write_done && bresp == RESP_OKAY) model_write(ADDR_GAIN_EL, value);
      host_expect(ADDR_GAIN_EL, value, "address and data apart");
    end

    // Back-pressure on both response channels
    foreach (delays[k]) begin
      axi_write(ADDR_GAIN_AZ, 32'h0BAD_F00D + delays[k], resp, done, 4'hF, delays[k]);
      check("back-pressure", done && resp == RESP_OKAY, $sformatf("held write answered %s", answer(done, resp)));
      check("back-pressure", write_response_cycle - write_accept_cycle > 2 * delays[k],
            "write response taken before BREADY was raised");
      if (done && resp == RESP_OKAY) model_write(ADDR_GAIN_AZ, 32'h0BAD_F00D + delays[k]);
      axi_write(ADDR_UPDATE_PERIOD, 32'h7, resp, done, 4'h7, delays[k]);
      check("back-pressure", done && resp == RESP_SLVERR, $sformatf("held refused write answered %s", answer(done, resp)));
      axi_read(ADDR_GAIN_AZ, data, resp, done, delays[k]);
      check("back-pressure", done && resp == RESP_OKAY && data == 32'h0BAD_F00D + delays[k],
            $sformatf("held read returned %h (%s)", data, answer(done, resp)));
      check("back-pressure", read_response_cycle - read_accept_cycle > 2 * delays[k],
            "read response taken before RREADY was raised");
      axi_read(fade_address(0, 255), data, resp, done, delays[k]);
      check("back-pressure", done && resp == RESP_OKAY && data == {8'd255, 8'd0, 16'h3C5A ^ 16'(255 * 131)},
            $sformatf("held table read returned %h (%s)", data, answer(done, resp)));
      axi_read(16'h9000, data, resp, done, delays[k]);
      check("back-pressure", done && resp == RESP_DECERR && data == 32'h0,
            $sformatf("held read outside the map returned %h (%s)", data, answer(done, resp)));
    end

    // Random accesses against the model
    repeat (400) random_access("random accesses");

    foreach (checked_registers[i])
      host_expect(checked_registers[i], model_read(checked_registers[i]), "register read-back");
    foreach (written_tables[i]) host_expect(written_tables[i], model_read(written_tables[i]), "table read-back");
    check("one response per transfer", pending_writes == 0 && pending_reads == 0, "transfers left without a response");
  endtask

  // RUN: SCENARIO
  logic [31:0] bank_word [2][256];
  int          play_bank = -1;
  int          play_step = -1;
  bit          swap_armed = 1'b0;
  bit          switch_allowed = 1'b0;
  bit          scenario_checking = 1'b0;
  longint      switch_cycle [$];
  int          switch_bank [$];
  int          switch_step [$];
  sample_t     initial_value = '0;
  int          step_offset = -1;

  initial begin
    for (int b = 0; b < 2; b++)
      for (int w = 0; w < 256; w++) bank_word[b][w] = 32'h0;
  end

  function automatic sample_t bank_step_value(int bank, int step);
    logic [31:0] words [4];
    for (int c = 0; c < 4; c++) words[c] = bank_word[bank][4 * step + c];
    return steady_value(words);
  endfunction

  function automatic void following_step(output int bank, output int step);
    if (play_bank < 0) begin
      bank = int'(bank_active);
      step = 0;
    end else if (swap_armed) begin
      bank = 1 - play_bank;
      step = 0;
    end else begin
      bank = play_bank;
      step = (play_step + 1) % SEQUENCE_STEPS;
    end
  endfunction

  // Every sample is the current step's value or the next step's
  always @(sample_event) begin
    if (scenario_checking) begin
      sample_t current;
      sample_t next;
      int next_bank;
      int next_step;
      current = play_bank < 0 ? initial_value : bank_step_value(play_bank, play_step);
      following_step(next_bank, next_step);
      next = bank_step_value(next_bank, next_step);
      if (dut_sample == current) pass("scenario samples");
      else if (dut_sample == next) begin
        if (switch_allowed) pass("scenario samples");
        else fail("scenario samples", $sformatf("step changed while the sequencer was stopped: %s", sample_text(dut_sample)));
        switch_cycle.push_back(cycle);
        switch_bank.push_back(next_bank);
        switch_step.push_back(next_step);
        if (play_bank >= 0 && next_bank != play_bank) swap_armed = 1'b0;
        play_bank = next_bank;
        play_step = next_step;
      end else begin
        fail("scenario samples", $sformatf("bank %0d step %0d: expected %s or %s, got %s", play_bank, play_step,
             sample_text(current), sample_text(next), sample_text(dut_sample)));
      end
    end
  end

  task automatic wait_switches(input int count, input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (switch_cycle.size() < count && cycle < deadline) @(drive_event);
    check("scenario steps", switch_cycle.size() >= count, $sformatf("step %0d did not start within %0d cycles", count, limit));
  endtask

  // The step number in STATUS may name the step played or the next one, but
  // it must keep the same offset throughout.
  task automatic check_status_running(input bit swap_pending);
    logic [31:0] data;
    int field;
    int offset;
    host_read(ADDR_STATUS, data, "status");
    check("status", data[5:0] == {3'b000, swap_pending, bank_active, 1'b1},
          $sformatf("STATUS %h while bank %0d plays, swap pending %b", data, play_bank, swap_pending));
    field = int'(data[15:8]);
    offset = (field - play_step + SEQUENCE_STEPS) % SEQUENCE_STEPS;
    if (step_offset < 0) begin
      check("status", field < SEQUENCE_STEPS && (offset == 0 || offset == 1),
            $sformatf("STATUS step %0d while step %0d plays", field, play_step));
      step_offset = offset;
    end else begin
      check("status", field < SEQUENCE_STEPS && offset == step_offset,
            $sformatf("STATUS step %0d while step %0d plays, offset was %0d", field, play_step, step_offset));
    end
  endtask

  task automatic check_step_lengths(input int first, input int last, input int period, input int tolerance);
    for (int i = first; i <= last && i < switch_cycle.size(); i++) begin
      longint length;
      length = switch_cycle[i] - switch_cycle[i - 1];
      if (tolerance == 0)
        check("step length", length == period, $sformatf("step %0d of bank %0d lasted %0d cycles, not %0d",
              switch_step[i - 1], switch_bank[i - 1], length, period));
      else
        check("step length", length >= period - tolerance && length <= period + tolerance,
              $sformatf("step %0d of bank %0d lasted %0d cycles, not %0d +/- %0d", switch_step[i - 1],
              switch_bank[i - 1], length, period, tolerance));
    end
  endtask

  function automatic logic [31:0] fade_entry(int channel, int entry);
    return {16'(16'h1357 * (entry + 1)), 16'(16'h2468 + 16'h0111 * channel)};
  endfunction

  task automatic configure_sequencer(input string group);
    logic [31:0] words [4];
    for (int c = 0; c < 4; c++) words[c] = initial_word(c);
    configure_steady(words, 0, group);
    initial_value = steady_value(words);
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < SEQUENCE_STEPS; s++)
        for (int c = 0; c < 4; c++) begin
          logic [31:0] word;
          word = step_word(b, s, c);
          host_write(refl_address(c, word[15:8]), refl_entry(c, int'(word[15:8])), group);
          host_write(scenario_address(b, 4 * s + c), word, group);
          host_write(scenario_address(b, 4 * s + c) + 4, 32'h0, group);
          bank_word[b][4 * s + c] = word;
        end
    host_write(ADDR_SEQ_LENGTH, SEQUENCE_STEPS, group);
    host_write(ADDR_UPDATE_PERIOD, 300, group);
  endtask

  task automatic run_scenario();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    logic [31:0] idle_word;
    logic [31:0] initial_words [4];
    longint run_written;
    longint predicted;
    longint shortest;
    longint longest;
    int base;
    int bank;
    logic [31:0] low_word [SEQUENCE_STEPS][4];
    logic [31:0] high_word [SEQUENCE_STEPS][4];

    reset_everything(40);
    model_reset();

    // Setup
    configure_sequencer("scenario setup");
    host_write(refl_address(2, 8'h92), refl_entry(2, 8'h92), "scenario setup");
    for (int c = 0; c < 4; c++)
      for (int e = 0; e < 4; e++) host_write(fade_address(c, e), fade_entry(c, e), "scenario setup");
    host_expect(ADDR_STATUS, 32'h0, "status", 32'h0000_003F);
    traffic = TRAFFIC_CONSTANT;

    // Random gains, slopes, amplitudes and targets, extreme gains first
    for (int k = 0; k < 16; k++) begin
      logic [31:0] words [4];
      logic [31:0] extreme [4] = '{32'h8000_8000, 32'h7FFF_7FFF, 32'h8000_7FFF, 32'hFFFF_0001};
      sample_t expected;
      for (int c = 0; c < 4; c++) begin
        words[c] = {16'($urandom), initial_word(c)[15:8], 8'h00};
        slope_az_setting[c] = 16'($urandom);
        slope_el_setting[c] = $urandom;
        host_write(channel_address(c, CH_SCEN_LO), words[c], "correction and monopulse");
        host_write(channel_address(c, CH_SLOPE_AZ), {16'h0, slope_az_setting[c]}, "correction and monopulse");
        host_write(channel_address(c, CH_SLOPE_EL), slope_el_setting[c], "correction and monopulse");
      end
      gain_az_setting = k < 4 ? extreme[k] : $urandom;
      gain_el_setting = k < 4 ? extreme[3 - k] : $urandom;
      host_write(ADDR_GAIN_AZ, gain_az_setting, "correction and monopulse");
      host_write(ADDR_GAIN_EL, gain_el_setting, "correction and monopulse");
      host_write(ADDR_COMMAND, CMD_APPLY, "correction and monopulse");
      for (int c = 0; c < 4; c++) begin
        constant_i[c] = 12'($urandom);
        constant_q[c] = 12'($urandom);
      end
      wait_cycles(40);
      expected = steady_value(words);
      repeat (8) begin
        @(sample_event);
        if (dut_sample == expected) pass("correction and monopulse");
        else fail("correction and monopulse", $sformatf("gains %h %h: expected %s, got %s", gain_az_setting,
                  gain_el_setting, sample_text(expected), sample_text(dut_sample)));
      end
    end
    default_settings();
    for (int c = 0; c < 4; c++) initial_words[c] = initial_word(c);
    configure_steady(initial_words, 0, "scenario setup");
    wait_cycles(64);

    // Start
    play_bank = -1;
    play_step = -1;
    switch_allowed = 1'b0;
    scenario_checking = 1'b1;
    wait_cycles(40);
    switch_allowed = 1'b1;
    host_write(ADDR_CONTROL, 32'h1, "scenario control");
    run_written = write_response_cycle;
    wait_switches(1, 400);
    if (switch_cycle.size() < 1) return;
    check("scenario steps", switch_cycle[0] - run_written < 200,
          $sformatf("first step appeared %0d cycles after SEQ_RUN was written", switch_cycle[0] - run_written));

    // Active bank refused, idle bank written
    wait_until(switch_cycle[0] + 60);
    check_status_running(1'b0);
    expect_write_response(scenario_address(0, 5), 32'h7FFF_3300, RESP_SLVERR, "active bank");
    expect_write_response(scenario_address(0, 5) + 4, 32'h0123_4567, RESP_SLVERR, "active bank");
    wait_switches(2, 400);
    wait_until(switch_cycle[1] + 60);
    check_status_running(1'b0);
    host_expect(scenario_address(0, 5), bank_word[0][5], "active bank");
    host_expect(scenario_address(0, 5) + 4, 32'h0, "active bank");
    idle_word = {16'h4321, 8'h92, 8'h00};
    host_write(scenario_address(1, 2), idle_word, "idle bank");
    bank_word[1][2] = idle_word;
    wait_switches(3, 400);
    wait_until(switch_cycle[2] + 60);
    check_status_running(1'b0);
    host_expect(scenario_address(1, 2), idle_word, "idle bank");
    expect_write_response(ADDR_COMMAND, CMD_APPLY, RESP_SLVERR, "apply while running");
    wait_switches(5, 700);
    wait_until(switch_cycle[4] + 60);
    check_status_running(1'b0);

    // Swap at the next update
    host_write(ADDR_COMMAND, CMD_SWAP, "swap");
    swap_armed = 1'b1;
    check_status_running(1'b1);
    wait_switches(6, 400);
    bank_active = 1'b1;
    check("swap", switch_bank[5] == 1 && switch_step[5] == 0,
          $sformatf("bank %0d step %0d followed the swap", switch_bank[5], switch_step[5]));
    wait_until(switch_cycle[5] + 60);
    check_status_running(1'b0);
    expect_write_response(scenario_address(1, 7), 32'h1111_FF00, RESP_SLVERR, "active bank");
    host_write(scenario_address(0, 11) + 4, 32'h0, "idle bank");
    host_expect(scenario_address(1, 7), bank_word[1][7], "active bank");
    wait_switches(9, 1000);
    for (int i = 1; i < 9; i++)
      check("scenario steps", switch_step[i] == (switch_bank[i] == switch_bank[i - 1] ?
            (switch_step[i - 1] + 1) % SEQUENCE_STEPS : 0),
            $sformatf("step %0d of bank %0d followed step %0d of bank %0d", switch_step[i], switch_bank[i],
            switch_step[i - 1], switch_bank[i - 1]));
    check_step_lengths(1, 8, 300, 0);

    // Host table accesses that meet an update
    base = switch_cycle.size();
    shortest = NEVER;
    longest = 0;
    for (int j = 0; j < 12; j++) begin
      int channel;
      longint taken;
      channel = j % 4;
      predicted = switch_cycle[switch_cycle.size() - 1] + 300;
      wait_until(predicted - LATENCY - 4 - 6 * j);
      if (j % 2 == 0) begin
        axi_read(fade_address(channel, j % 4), data, resp, done);
        check("table access at update", done && resp == RESP_OKAY && data == fade_entry(channel, j % 4),
              $sformatf("FADE_TABLE read of channel %0d returned %h (%s), expected %h", channel, data,
              answer(done, resp), fade_entry(channel, j % 4)));
      end else begin
        axi_write(refl_address(channel, 8'hC0 + j), 32'h7E57_0000 + j, resp, done);
        check("table access at update", done && resp == RESP_OKAY,
              $sformatf("REFL_TABLE write of channel %0d answered %s", channel, answer(done, resp)));
        if (done && resp == RESP_OKAY) model_write(refl_address(channel, 8'hC0 + j), 32'h7E57_0000 + j);
      end
      taken = (j % 2 == 0 ? read_response_cycle : write_response_cycle) - access_start_cycle;
      if (taken < shortest) shortest = taken;
      if (taken > longest) longest = taken;
      wait_switches(base + j + 1, 400);
      if (switch_cycle.size() < base + j + 1) return;
    end
    check_step_lengths(base, base + 11, 300, 16);
    $display("scenario: table accesses near an update took %0d to %0d cycles", shortest, longest);
    for (int j = 1; j < 12; j += 2)
      host_expect(refl_address(j % 4, 8'hC0 + j), 32'h7E57_0000 + j, "table access at update");

    // AXI reset while a table access waits for an update
    for (int j = 0; j < 7; j++) host_write(refl_address(j % 4, 8'hD0 + j), 32'h0D0D_0000 + j, "axi reset at update");
    base = switch_cycle.size();
    for (int j = 0; j < 7; j++) begin
      int channel;
      logic [31:0] entry;
      logic [1:0] read_resp;
      bit read_done;
      channel = j % 4;
      predicted = switch_cycle[switch_cycle.size() - 1] + 300;
      fork
        begin
          wait_until(predicted - LATENCY - 10 - 10 * j);
          axi_write(refl_address(channel, 8'hD0 + j), 32'h7E57_D000 + j, resp, done);
        end
        begin
          wait_until(predicted - LATENCY - 6 - 10 * j);
          pulse_axi_reset();
          axi_read(fade_address(channel, j % 4), data, read_resp, read_done);
          check("axi reset at update", read_done && read_resp == RESP_OKAY && data == fade_entry(channel, j % 4),
                $sformatf("first read after the reset returned %h (%s), expected %h", data,
                answer(read_done, read_resp), fade_entry(channel, j % 4)));
        end
      join
      if (done) check("axi reset at update", resp == RESP_OKAY, $sformatf("cut write answered %s", resp_name(resp)));
      host_read(refl_address(channel, 8'hD0 + j), entry, "axi reset at update");
      check("axi reset at update", entry == 32'h0D0D_0000 + j || entry == 32'h7E57_D000 + j,
            $sformatf("entry %h after a write cut by an AXI reset", entry));
      wait_switches(base + j + 1, 400);
      if (switch_cycle.size() < base + j + 1) return;
    end
    check_step_lengths(base, base + 6, 300, 16);

    // Periods below 256 act as 256
    base = switch_cycle.size();
    wait_until(switch_cycle[base - 1] + 60);
    host_write(ADDR_UPDATE_PERIOD, 32'h40, "short period");
    wait_switches(base + 3, 1200);
    check_step_lengths(base + 1, base + 2, 256, 0);

    // Stop
    base = switch_cycle.size();
    wait_until(switch_cycle[base - 1] + 60);
    host_write(ADDR_CONTROL, 32'h0, "scenario control");
    switch_allowed = 1'b0;
    wait_cycles(600);
    host_expect(ADDR_STATUS, {30'h0, bank_active, 1'b0}, "status", 32'h0000_003F);
    host_expect(ADDR_CONTROL, 32'h0, "scenario control");
    check("scenario control", switch_cycle.size() == base, "steps went on after SEQ_RUN was cleared");
    scenario_checking = 1'b0;

    // Every bit of a step reaches the shadow registers of its channel
    bank = int'(bank_active);
    for (int k = 0; k < SEQUENCE_STEPS; k++)
      for (int c = 0; c < 4; c++) begin
        low_word[k][c] = {16'($urandom), 8'($urandom), 8'($urandom_range(254))};
        high_word[k][c] = $urandom;
        host_write(refl_address(c, low_word[k][c][15:8]), $urandom, "sequencer writes");
        host_write(scenario_address(bank, 4 * k + c), low_word[k][c], "sequencer writes");
        host_write(scenario_address(bank, 4 * k + c) + 4, high_word[k][c], "sequencer writes");
      end
    host_write(ADDR_UPDATE_PERIOD, 32'd1000, "sequencer writes");
    host_write(ADDR_CONTROL, 32'h1, "sequencer writes");
    wait_cycles(200);
    host_read(ADDR_STATUS, data, "sequencer writes");
    for (int k = 0; k <= SEQUENCE_STEPS; k++) begin
      logic [31:0] later;
      int step;
      longint deadline;
      if (k > 0) begin
        deadline = cycle + 1200;
        later = data;
        while (later[15:8] == data[15:8] && cycle < deadline) host_read(ADDR_STATUS, later, "sequencer writes");
        check("sequencer writes", later[15:8] != data[15:8], "the step number did not move within 1200 cycles");
        wait_cycles(100);
        host_read(ADDR_STATUS, data, "sequencer writes");
      end
      step = (int'(data[15:8]) - step_offset + SEQUENCE_STEPS) % SEQUENCE_STEPS;
      for (int c = 0; c < 4; c++) begin
        host_expect(channel_address(c, CH_SCEN_LO), low_word[step][c], "sequencer writes");
        host_expect(channel_address(c, CH_SCEN_HI), high_word[step][c], "sequencer writes");
        host_expect(channel_address(c, CH_REFL), refl_table[c][low_word[step][c][15:8]], "sequencer writes");
      end
      host_read(ADDR_STATUS, later, "sequencer writes");
      check("sequencer writes", later[15:8] == data[15:8], "an update came while the shadow registers were read");
    end
    host_write(ADDR_CONTROL, 32'h0, "sequencer writes");
    wait_cycles(200);

    // Lengths above 64 act as 64, and a period of 0 as 256
    host_write(ADDR_UPDATE_PERIOD, 32'h0, "long sequence");
    host_write(ADDR_SEQ_LENGTH, 32'h7F, "long sequence");
    host_write(ADDR_CONTROL, 32'h1, "long sequence");
    begin
      int previous;
      int highest;
      bit wrapped;
      longint deadline;
      host_read(ADDR_STATUS, data, "long sequence");
      previous = int'(data[15:8]);
      highest = previous;
      wrapped = 1'b0;
      deadline = cycle + 70 * 256;
      while (!wrapped && cycle < deadline) begin
        host_read(ADDR_STATUS, data, "long sequence");
        if (int'(data[15:8]) != previous) begin
          check("long sequence", int'(data[15:8]) == (previous + 1) % 64,
                $sformatf("step %0d followed step %0d", data[15:8], previous));
          wrapped = data[15:8] == 8'd0;
          previous = int'(data[15:8]);
          if (previous > highest) highest = previous;
        end
      end
      check("long sequence", wrapped && highest == 63, $sformatf("the step reached %0d and %s", highest,
            wrapped ? "wrapped" : "did not wrap"));
    end
    host_write(ADDR_CONTROL, 32'h0, "long sequence");
    wait_cycles(300);

    stop_with_swap(120, "stop with swap pending");
    bist_stop_with_swap("stop by bist start");
  endtask

  // STOP WITH A SWAP PENDING
  sample_t watched_sample = '0;
  longint  sample_change_cycle = NEVER;

  always @(sample_event) begin
    if (dut_sample != watched_sample) sample_change_cycle = cycle;
    watched_sample = dut_sample;
  end

  // Bank and step that the outputs show, or -1
  function automatic void shown_step(output int bank, output int step);
    bank = -1;
    step = -1;
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < SEQUENCE_STEPS; s++)
        if (dut_sample == bank_step_value(b, s)) begin
          bank = b;
          step = s;
        end
  endfunction

  // Reads STATUS back to back until it has shown the sequencer stopped four times.
  // No read may show a swap pending once the sequencer is stopped.
  task automatic poll_stop(input string group, output logic [31:0] stopped, output int running_reads);
    logic [31:0] data;
    int stopped_reads;
    longint deadline;
    stopped = 32'hFFFF_FFFF;
    running_reads = 0;
    stopped_reads = 0;
    deadline = cycle + 400;
    while (stopped_reads < 4 && cycle < deadline) begin
      host_read(ADDR_STATUS, data, group);
      check(group, data[0] || !data[2], $sformatf("STATUS %h: stopped with a swap pending", data));
      if (data[0]) begin
        running_reads++;
      end else begin
        if (stopped_reads == 0) stopped = data;
        check(group, (data & 32'hFFFF_FF07) == (stopped & 32'hFFFF_FF07),
              $sformatf("STATUS %h after %h, both stopped", data, stopped));
        stopped_reads++;
      end
    end
    check(group, stopped_reads > 0, "the sequencer did not stop within 400 cycles");
  endtask

  // CONTROL = 0 in an update or between updates, shortly after a SWAP. A swap
  // still pending at the stop must be done by the first read that shows it
  // stopped, with the step back at 0.
  int update_span = -1;

  task automatic stop_with_swap(input int stops, input string group);
    logic [31:0] status;
    logic [31:0] stopped;
    bit old_bank;
    longint started;
    longint swap_at;
    int period;
    int running_reads;
    int bank;
    int step;
    int in_update;
    int between_updates;
    int pending_at_stop;
    int early;

    configure_sequencer(group);
    traffic = TRAFFIC_CONSTANT;
    wait_cycles(LATENCY + 20);

    // Cycles from the response to SEQ_RUN = 1 to the first apply
    host_write(ADDR_CONTROL, 32'h1, group);
    started = write_response_cycle;
    wait_cycles(LATENCY + 150);
    update_span = int'(sample_change_cycle - LATENCY - started);
    host_write(ADDR_CONTROL, 32'h0, group);
    poll_stop(group, stopped, running_reads);
    $display("%s: the first update applies %0d cycles after the response to SEQ_RUN = 1", group, update_span);
    check(group, update_span > 16 && update_span < 150, $sformatf("first apply %0d cycles after the start",
          update_span));

    // Two stops in three come early in the second update, with the first STATUS
    // read one cycle later than in the stop before, and with a period of either
    // parity after every ten of them. The polls then sample every cycle around
    // the end of the update, on both clk phases of the AXI transfers.
    in_update = 0;
    between_updates = 0;
    pending_at_stop = 0;
    early = 0;
    for (int n = 0; n < stops; n++) begin
      period = 256 + $urandom_range(63);
      if (n % 3 != 2) period = (period & ~1) | (early / 10) % 2;
      host_write(ADDR_UPDATE_PERIOD, period, group);
      host_read(ADDR_STATUS, status, group);
      old_bank = status[1];
      check(group, status[2:0] == {1'b0, old_bank, 1'b0}, $sformatf("STATUS %h before the start", status));
      host_write(ADDR_CONTROL, 32'h1, group);
      started = write_response_cycle;

      if (n % 3 != 2) begin
        wait_until(started + period);
        host_write(ADDR_COMMAND, CMD_SWAP, group);
        host_write(ADDR_CONTROL, 32'h0, group);
        wait_until(started + period + update_span - 30 + early % 10);
        early++;
      end else begin
        if ($urandom_range(1)) swap_at = started + $urandom_range(2) * period + $urandom_range(update_span / 2);
        else swap_at = started + update_span + $urandom_range(2 * period - update_span);
        wait_until(swap_at);
        host_write(ADDR_COMMAND, CMD_SWAP, group);
        if ($urandom_range(1)) begin
          host_read(ADDR_STATUS, status, group);
          check(group, status[0] && (status[2:1] == {1'b1, old_bank} || status[2:1] == {1'b0, !old_bank}),
                $sformatf("STATUS %h after a swap from bank %0d while running", status, old_bank));
        end
        wait_cycles($urandom_range(24));
        host_write(ADDR_CONTROL, 32'h0, group);
      end
      poll_stop(group, stopped, running_reads);

      // The last step played tells whether an update took the swap
      wait_cycles(LATENCY + 40);
      shown_step(bank, step);
      check(group, bank >= 0, $sformatf("outputs show no step: %s", sample_text(dut_sample)));
      check(group, stopped[2:0] == {1'b0, !old_bank, 1'b0},
            $sformatf("first STATUS after the stop %h, one swap from bank %0d", stopped, old_bank));
      if (bank == int'(old_bank)) begin
        check(group, stopped[15:8] == 8'd0, $sformatf("first STATUS after the stop %h, swap done at the stop",
              stopped));
        pending_at_stop++;
      end
      if (running_reads > 0) in_update++;
      else between_updates++;
      bank_active = !old_bank;
    end
    $display("%s: %0d stops at the end of an update, %0d at the write, %0d with the swap pending", group, in_update,
             between_updates, pending_at_stop);
    check(group, in_update > 0 && between_updates > 0 && pending_at_stop > 0, "not every kind of stop was reached");
  endtask

  // BIST start bit shifted in and held in Pause-DR, so that Update-DR comes
  // three TCK cycles after the release
  task automatic jtag_park_start();
    logic tdo;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b1, 1'b1, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  task automatic jtag_release_start();
    logic tdo;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_update_cycle = cycle;
  endtask

  // BIST start stops the sequencer too. The first start falls in the first
  // update, which then writes channel 0 but not channel 3, and the second one
  // between updates.
  task automatic bist_stop_with_swap(input string group);
    localparam logic [31:0] MARKER = 32'h0BAD_2100;
    logic [3:0] captured;
    logic [31:0] shifted;
    logic [31:0] status;
    logic [31:0] stopped;
    logic [31:0] last_shadow;
    bit old_bank;
    longint started;
    int running_reads;
    bit finished;

    jtag_start(24.93);
    jtag_step(1'b0, 1'b0, captured[0]);
    jtag_shift_ir(IR_MBIST_CTRL, captured);
    for (int n = 0; n < 2; n++) begin
      jtag_park_start();
      host_write(ADDR_UPDATE_PERIOD, 319, group);
      host_write(channel_address(3, CH_SCEN_LO), MARKER, group);
      host_read(ADDR_STATUS, status, group);
      old_bank = status[1];
      host_write(ADDR_CONTROL, 32'h1, group);
      started = write_response_cycle;
      if (n == 1) begin
        wait_until(started + update_span + 40);
        host_write(ADDR_COMMAND, CMD_SWAP, group);
        host_read(ADDR_STATUS, status, group);
        check(group, status[2:0] == {1'b1, old_bank, 1'b1}, $sformatf("STATUS %h after a swap between updates",
              status));
      end
      fork
        begin
          if (n == 0 && (update_span + 10) / 2 > 28) wait_cycles((update_span + 10) / 2 - 28);
          jtag_release_start();
        end
        begin
          if (n == 0) host_write(ADDR_COMMAND, CMD_SWAP, group);
          poll_stop(group, stopped, running_reads);
        end
      join
      check(group, stopped[2:0] == {1'b0, !old_bank, 1'b0} && stopped[15:8] == 8'd0,
            $sformatf("first STATUS after BIST start %h, swap from bank %0d pending", stopped, old_bank));
      bank_active = !old_bank;
      host_read(channel_address(3, CH_SCEN_LO), last_shadow, group);
      check(group, (last_shadow == MARKER) == (n == 0), $sformatf("BIST started %0d cycles after SEQ_RUN = 1, %s",
            jtag_update_cycle - started, n == 0 ? "after the first update" : "in the first update"));

      jtag_shift_dr(1, 32'h0, shifted);
      finished = 1'b0;
      for (int k = 0; k < 2000 && !finished; k++) begin
        host_read(ADDR_BIST_STATUS, status, group);
        finished = status[16];
      end
      check(group, finished, "BIST did not finish");
    end
  endtask

  // RUN: MBIST
  localparam int BURST = 50;
  localparam int DELAY = 200;

  task automatic run_mbist();
    logic [3:0] captured;
    logic [31:0] shifted;
    logic [31:0] tap_status;
    logic [31:0] axi_status;
    longint start_cycle;
    longint last_busy_accept;
    longint first_done_response;
    logic [31:0] words [4];
    logic [11:0] burst_i [4][BURST];
    logic [11:0] burst_q [4][BURST];

    reset_everything(40);
    model_reset();
    jtag_start(24.91);
    jtag_step(1'b0, 1'b0, captured[0]);

    // Traffic with the sequencer running
    configure_sequencer("mbist setup");
    default_settings();
    traffic = TRAFFIC_CONSTANT;
    host_write(ADDR_CONTROL, 32'h1, "mbist setup");
    wait_cycles(700);

    // Start through the TAP
    jtag_shift_ir(IR_MBIST_CTRL, captured);
    check("mbist start", captured == 4'b0001, $sformatf("Capture-IR gave %b", captured));
    jtag_shift_dr(1, 32'h1, shifted);
    start_cycle = jtag_update_cycle;
    check("mbist start", shifted[0] == 1'b0, "start bit read 1 before BIST was started");
    jtag_shift_dr(1, 32'h0, shifted);
    check("mbist start", shifted[0] == 1'b1, "start bit did not read back 1");
    quiet_group = "quiet during bist";
    quiet_from = start_cycle + 48;
    quiet_to = NEVER;

    last_busy_accept = start_cycle;
    first_done_response = NEVER;
    tap_status = 32'h0;
    axi_status = 32'h0;
    fork
      begin : axi_side
        logic [31:0] data;
        logic [1:0] resp;
        bit done;
        bit busy_seen;
        busy_seen = 1'b0;
        for (int k = 0; k < 20 && !busy_seen; k++) begin
          host_read(ADDR_BIST_STATUS, data, "bist over axi");
          busy_seen = data[17];
        end
        check("bist over axi", busy_seen, "BIST_STATUS never showed busy after the start");
        expect_read_response(refl_address(1, 3), RESP_SLVERR, "tables during bist");
        expect_write_response(fade_address(2, 5), 32'h1234_5678, RESP_SLVERR, "tables during bist");
        expect_read_response(fade_address(0, 9), RESP_SLVERR, "tables during bist");
        expect_write_response(refl_address(3, 200), 32'h1234_5678, RESP_SLVERR, "tables during bist");
        expect_read_response(scenario_address(0, 1), RESP_SLVERR, "tables during bist");
        expect_write_response(scenario_address(1, 2) + 4, 32'h0, RESP_SLVERR, "tables during bist");
        expect_read_response(channel_address(2, 12'hC04), RESP_SLVERR, "tables during bist");
        expect_read_response(channel_address(1, 12'hFFC), RESP_SLVERR, "tables during bist");
        host_expect(ADDR_ID, ID_VALUE, "registers during bist");
        host_expect(ADDR_GAIN_EL, gain_el_setting, "registers during bist");
        host_expect(ADDR_CONTROL, 32'h0, "registers during bist");
        host_expect(ADDR_STATUS, 32'h08, "registers during bist", 32'h0000_0039);
        for (int k = 0; k < 2000; k++) begin
          axi_read(ADDR_BIST_STATUS, data, resp, done);
          if (!done || resp != RESP_OKAY) begin
            fail("bist over axi", $sformatf("BIST_STATUS read answered %s", answer(done, resp)));
            break;
          end
          if (data[16]) begin
            first_done_response = read_response_cycle;
            axi_status = data;
            break;
          end
          last_busy_accept = read_accept_cycle;
        end
        check("bist over axi", first_done_response != NEVER, "BIST_STATUS never showed done");
        check("bist length", last_busy_accept - start_cycle <= 5200 + 3,
              $sformatf("BIST still busy %0d cycles after the start", last_busy_accept - start_cycle));
        $display("mbist: done between %0d and %0d cycles after the start bit was updated", last_busy_accept - start_cycle,
                 first_done_response - start_cycle);
        check("bist over axi", axi_status[17:16] == 2'b01 && axi_status[13:0] == 14'h0,
              $sformatf("BIST_STATUS %h after the test", axi_status));
        host_expect(ADDR_STATUS, 32'h10, "bist over axi", 32'h0000_0039);
        host_expect(ADDR_CONTROL, 32'h0, "sequencer after bist");
      end
      begin : tap_side
        logic [3:0] ir;
        logic [31:0] status;
        bit finished;
        jtag_shift_ir(IR_MBIST_STAT, ir);
        jtag_shift_dr(16, 32'h0, status);
        check("bist over tap", status[0] == 1'b0, $sformatf("MBIST_STAT %h right after the start", status[15:0]));

        // TRST in the middle of the test leaves it running
        jtag_tms = 1'b0;
        pulse_trst();
        @(posedge jtag_tck);
        jtag_shift_ir(IR_MBIST_CTRL, ir);
        jtag_shift_dr(1, 32'h0, status);
        check("bist over tap", status[0] == 1'b0, "TRST did not clear the start bit");
        jtag_shift_ir(IR_MBIST_STAT, ir);
        finished = 1'b0;
        for (int k = 0; k < 200 && !finished; k++) begin
          jtag_shift_dr(16, 32'h0, status);
          finished = status[0];
        end
        tap_status = status;
        check("bist over tap", finished, "MBIST_STAT never showed done");
        check("bist over tap", status[15:0] == 16'h0003, $sformatf("MBIST_STAT %h after the test, pass expected",
              status[15:0]));
      end
      begin : traffic_side
        wait_until(start_cycle + 1500);
        traffic = TRAFFIC_IDLE;
      end
    join
    check("bist over tap", tap_status[15:2] == axi_status[13:0], $sformatf("fail flags differ: TAP %h, AXI %h",
          tap_status[15:2], axi_status[13:0]));
    host_expect(ADDR_STATUS, 32'h10, "sequencer after bist", 32'h0000_0039);
    quiet_to = cycle;

    // The first image after BIST comes from the new burst
    for (int c = 0; c < 4; c++) words[c] = initial_word(c);
    configure_steady(words, DELAY, "image after bist");
    wait_cycles(64);
    traffic = TRAFFIC_MANUAL;
    for (int c = 0; c < 4; c++)
      for (int n = 0; n < BURST; n++) begin
        burst_i[c][n] = 12'($urandom);
        burst_q[c][n] = 12'($urandom);
      end
    for (int n = 0; n < BURST + DELAY + LATENCY + 40; n++) begin
      channel_out_t channel [4];
      sample_t expected;
      longint w_i;
      longint w_q;
      int m;
      @(drive_event);
      for (int c = 0; c < 4; c++) begin
        tgt_valid[c] = n < BURST;
        tgt_i[c] = n < BURST ? burst_i[c][n] : 12'h0;
        tgt_q[c] = n < BURST ? burst_q[c][n] : 12'h0;
      end
      @(sample_event);
      m = n - LATENCY;
      phase_rotation(32'h0, w_i, w_q);
      for (int c = 0; c < 4; c++) begin
        bit direct;
        bit image;
        direct = m >= 0 && m < BURST;
        image = m - DELAY >= 0 && m - DELAY < BURST;
        channel[c] = channel_model(channel_setting(c, words[c]), direct,
                                   direct ? target_value(burst_i[c][m]) : 0, direct ? target_value(burst_q[c][m]) : 0,
                                   image, image ? target_value(burst_i[c][m - DELAY]) : 0,
                                   image ? target_value(burst_q[c][m - DELAY]) : 0, w_i, w_q);
      end
      expected = top_model(channel, gain_az_setting, gain_el_setting);
      if (dut_sample == expected) pass("image after bist");
      else fail("image after bist", $sformatf("input time %0d: expected %s, got %s", m, sample_text(expected),
                sample_text(dut_sample)));
    end

    bist_with_run_request();
    foreach (BIST_CUTS[k]) bist_cut_by_core_reset("bist after a cut", BIST_CUTS[k]);
  endtask

  // SEQ_RUN written while BIST runs must not start the sequencer on the banks
  // that BIST has overwritten.
  localparam int BIST_STEPS = 4;
  localparam int BIST_PERIOD = 256;

  task automatic bist_with_run_request();
    logic [3:0] captured;
    logic [31:0] shifted;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] words [4];
    bit finished;
    longint start_cycle;
    longint done_cycle;

    // Banks loaded, sequencer stopped, host parameters playing
    traffic = TRAFFIC_IDLE;
    wait_cycles(40);
    default_settings();
    for (int c = 0; c < 4; c++) words[c] = initial_word(c);
    configure_steady(words, 0, "run request setup");
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < BIST_STEPS; s++)
        for (int c = 0; c < 4; c++) begin
          host_write(scenario_address(b, 4 * s + c), step_word(b, s, c), "run request setup");
          host_write(scenario_address(b, 4 * s + c) + 4, 32'h0, "run request setup");
        end
    host_write(ADDR_SEQ_LENGTH, BIST_STEPS, "run request setup");
    host_write(ADDR_UPDATE_PERIOD, BIST_PERIOD, "run request setup");
    host_expect(ADDR_STATUS, 32'h0, "run request setup", 32'h0000_0001);
    traffic = TRAFFIC_CONSTANT;
    wait_cycles(64);
    steady_group = "no apply after bist";
    steady_expected = steady_value(words);
    check(steady_group, steady_expected.valid && steady_expected[95:0] != '0, "steady setting gives no output");
    steady_from = cycle;
    steady_to = cycle + 40;
    wait_cycles(48);

    // BIST start, then CONTROL writes while it runs
    jtag_shift_ir(IR_MBIST_CTRL, captured);
    jtag_shift_dr(1, 32'h1, shifted);
    start_cycle = jtag_update_cycle;
    jtag_shift_dr(1, 32'h0, shifted);
    wait_until(start_cycle + 300);
    host_read(ADDR_BIST_STATUS, data, "run request during bist");
    check("run request during bist", data[17], $sformatf("BIST_STATUS %h when SEQ_RUN was written", data));
    expect_write_response(ADDR_CONTROL, 32'h0, RESP_SLVERR, "run request during bist");
    expect_write_response(ADDR_CONTROL, 32'h1, RESP_SLVERR, "run request during bist");
    host_expect(ADDR_CONTROL, 32'h0, "run request during bist");
    host_expect(ADDR_STATUS, 32'h08, "run request during bist", 32'h0000_0039);
    host_write(ADDR_UPDATE_PERIOD, BIST_PERIOD + 1, "registers during bist");
    host_expect(ADDR_UPDATE_PERIOD, BIST_PERIOD + 1, "registers during bist");
    host_write(ADDR_UPDATE_PERIOD, BIST_PERIOD, "registers during bist");

    // Wait for done
    finished = 1'b0;
    done_cycle = NEVER;
    for (int k = 0; k < 2000 && !finished; k++) begin
      host_read(ADDR_BIST_STATUS, data, "run request during bist");
      finished = data[16];
      done_cycle = read_response_cycle;
    end
    check("run request during bist", finished && data[17:16] == 2'b01 && data[13:0] == 14'h0,
          $sformatf("BIST_STATUS %h at the end of the wait", data));
    if (!finished) return;

    // Stopped at done and for four update periods after it
    steady_expected = steady_value(words);
    steady_from = done_cycle + 64;
    steady_to = done_cycle + 64 + 4 * BIST_PERIOD + 128;
    host_expect(ADDR_CONTROL, 32'h0, "sequencer stopped after bist");
    host_read(ADDR_STATUS, status, "sequencer stopped after bist");
    check("sequencer stopped after bist", status[0] == 1'b0 && status[5:3] == 3'b010,
          $sformatf("STATUS %h after BIST", status));
    for (int k = 0; k < 4; k++) begin
      wait_cycles(BIST_PERIOD);
      host_read(ADDR_STATUS, data, "sequencer stopped after bist");
      check("sequencer stopped after bist", data[0] == 1'b0 && data[15:8] == status[15:8],
            $sformatf("STATUS %h %0d cycles after BIST, %h at its end", data, cycle - done_cycle, status));
    end
    wait_until(steady_to + 1);
    for (int c = 0; c < 4; c++) begin
      host_expect(channel_address(c, CH_SCEN_LO), model_read(channel_address(c, CH_SCEN_LO)),
                  "no sequencer write after bist");
      host_expect(channel_address(c, CH_SCEN_HI), model_read(channel_address(c, CH_SCEN_HI)),
                  "no sequencer write after bist");
    end

    // The stopped sequencer leaves both banks to the host
    for (int b = 0; b < 2; b++) begin
      host_write(scenario_address(b, 0), step_word(b, 0, 0), "banks after bist");
      host_expect(scenario_address(b, 0), step_word(b, 0, 0), "banks after bist");
    end
    host_expect(ADDR_CONTROL, 32'h0, "sequencer stopped after bist");
  endtask

  // BIST CUT BY THE CORE RESET
  // Each background has 2,560 operations, and down(r0,w1) runs from its 1,280th
  // to its 1,792nd. The cuts fall there in the solid and in the checkerboard
  // background, each on two neighbouring cycles, so that one cut of each pair
  // falls on the read of 0 and the other on the write of 1. The march element,
  // address, background, data bit and operation count then all differ from
  // their reset values at some cut. The start after a cut must run the whole
  // test, which cannot take fewer cycles than its 2 x 10 x 256 operations on a
  // single-port SRAM.
  localparam int BIST_CUTS [4] = '{1600, 1601, 4160, 4161};
  localparam int BIST_OPERATIONS = 5120;

  task automatic bist_cut_by_core_reset(input string group, input int cut);
    logic [3:0] captured;
    logic [31:0] shifted;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint start_cycle;
    longint last_busy_accept;
    longint done_response;

    group = $sformatf("%s at %0d", group, cut);
    traffic = TRAFFIC_IDLE;
    wait_cycles(40);
    jtag_shift_ir(IR_MBIST_CTRL, captured);
    jtag_shift_dr(1, 32'h1, shifted);
    start_cycle = jtag_update_cycle;
    jtag_shift_dr(1, 32'h0, shifted);
    wait_until(start_cycle + cut - 200);
    host_read(ADDR_BIST_STATUS, data, group);
    check(group, data[17:16] == 2'b10, $sformatf("BIST_STATUS %h before the core reset", data));

    // The reset is asserted at a fixed clk cycle after the start, not at an
    // axi_clk edge, so the two cuts of a pair fall on neighbouring operations.
    wait_until(start_cycle + cut);
    pulse_core_reset();
    model_reset();
    wait_cycles(8);
    host_expect(ADDR_BIST_STATUS, 32'h0, group);

    // Second start
    jtag_shift_dr(1, 32'h1, shifted);
    start_cycle = jtag_update_cycle;
    jtag_shift_dr(1, 32'h0, shifted);
    last_busy_accept = start_cycle;
    done_response = NEVER;
    for (int k = 0; k < 2000; k++) begin
      axi_read(ADDR_BIST_STATUS, data, resp, done);
      if (!done || resp != RESP_OKAY) begin
        fail(group, $sformatf("BIST_STATUS read answered %s", answer(done, resp)));
        return;
      end
      if (data[16]) begin
        done_response = read_response_cycle;
        break;
      end
      last_busy_accept = read_accept_cycle;
    end
    check(group, done_response != NEVER, "BIST_STATUS never showed done after the second start");
    if (done_response == NEVER) return;
    $display("%s: done between %0d and %0d cycles after the second start", group, last_busy_accept - start_cycle,
             done_response - start_cycle);
    check(group, done_response - start_cycle > BIST_OPERATIONS,
          $sformatf("BIST done %0d cycles after the second start, a whole test takes at least %0d",
                    done_response - start_cycle, BIST_OPERATIONS));
    check(group, last_busy_accept - start_cycle <= 5200 + 3,
          $sformatf("BIST still busy %0d cycles after the second start", last_busy_accept - start_cycle));
    check(group, data[17:16] == 2'b01 && data[13:0] == 14'h0, $sformatf("BIST_STATUS %h after the second start", data));
    jtag_shift_ir(IR_MBIST_STAT, captured);
    jtag_shift_dr(16, 32'h0, shifted);
    check(group, shifted[15:0] == 16'h0003, $sformatf("MBIST_STAT %h after the second start", shifted[15:0]));
  endtask

  // RUN: JTAG
  task automatic jtag_check_idcode(input string group);
    logic [31:0] idcode;
    jtag_shift_dr(32, 32'h0, idcode);
    check(group, idcode == IDCODE_VALUE, $sformatf("IDCODE %h, expected %h", idcode, IDCODE_VALUE));
  endtask

  task automatic run_jtag();
    logic [3:0] captured;
    logic [31:0] shifted;
    logic [31:0] data;
    logic tdo;
    real halves [3] = '{25.0, 24.63, 25.41};
    logic [3:0] bypass_codes [6] = '{4'b1111, 4'b0000, 4'b0101, 4'b1010, 4'b1110, 4'b0111};
    logic [8:0] pattern;

    reset_everything(40);
    model_reset();
    jtag_start(halves[0]);

    foreach (halves[v]) begin
      tck_half_ns = halves[v];
      @(negedge jtag_tck);

      // IDCODE from the first TCK edge after TRST release
      jtag_reset_aligned();
      jtag_idcode_after_trst("idcode after trst");

      // Capture-IR and the IDCODE instruction
      jtag_shift_ir(IR_IDCODE, captured);
      check("capture-ir", captured == 4'b0001, $sformatf("Capture-IR gave %b", captured));
      jtag_check_idcode("idcode");

      // BYPASS, selected by every code without a register
      foreach (bypass_codes[k]) begin
        jtag_shift_ir(bypass_codes[k], captured);
        check("capture-ir", captured == 4'b0001, $sformatf("Capture-IR gave %b", captured));
        pattern = 9'(9'h0A5 + 9'(37 * k + 11 * v));
        pattern[8] = 1'b0;
        jtag_shift_dr(9, {23'h0, pattern}, shifted);
        check("bypass", shifted[8:0] == {pattern[7:0], 1'b0}, $sformatf("instruction %b shifted %b out for %b in",
              bypass_codes[k], shifted[8:0], pattern));
      end

      // MBIST_STAT before any BIST
      jtag_shift_ir(IR_MBIST_STAT, captured);
      jtag_shift_dr(16, 32'h0, shifted);
      check("mbist status", shifted[1:0] == 2'b00, $sformatf("MBIST_STAT %h before any BIST", shifted[15:0]));

      // Reset through TMS alone selects IDCODE
      repeat (5) jtag_step(1'b1, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
      jtag_check_idcode("idcode after tms reset");

      // IDCODE in two halves with a pause between them
      jtag_shift_ir(IR_IDCODE, captured);
      jtag_step(1'b1, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
      for (int i = 0; i < 16; i++) begin
        jtag_step(i == 15, 1'b0, tdo);
        shifted[i] = tdo;
      end
      repeat (3) jtag_step(1'b0, 1'b0, tdo);
      jtag_step(1'b1, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
      for (int i = 16; i < 32; i++) begin
        jtag_step(i == 31, 1'b0, tdo);
        shifted[i] = tdo;
      end
      jtag_step(1'b1, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
      check("idcode with pause", shifted == IDCODE_VALUE, $sformatf("IDCODE %h across Pause-DR", shifted));
    end

    // MBIST_CTRL reads back, and TRST clears it
    jtag_shift_ir(IR_MBIST_CTRL, captured);
    jtag_shift_dr(1, 32'h1, shifted);
    check("mbist control", shifted[0] == 1'b0, "start bit read 1 before it was written");
    jtag_shift_dr(1, 32'h1, shifted);
    check("mbist control", shifted[0] == 1'b1, "start bit did not read back 1");
    host_read(ADDR_BIST_STATUS, data, "mbist control");
    check("mbist control", data[17] || data[16], $sformatf("BIST_STATUS %h after the start bit was set", data));
    jtag_reset_aligned();
    jtag_tms = 1'b0;
    @(posedge jtag_tck);
    jtag_shift_ir(IR_MBIST_CTRL, captured);
    jtag_shift_dr(1, 32'h0, shifted);
    check("mbist control", shifted[0] == 1'b0, "TRST did not clear the start bit");

    // Update-DR straight after Capture-DR loads the captured start bit again
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_shift_dr(1, 32'h0, shifted);
    check("mbist control", shifted[0] == 1'b0, "a scan without Shift-DR set the start bit");

    // Instructions shifted in two parts around Pause-IR, left through Exit1-IR and Exit2-IR
    for (int k = 0; k < 2; k++) begin
      logic [3:0] instruction;
      instruction = k == 0 ? IR_BYPASS : IR_IDCODE;
      jtag_step(1'b1, 1'b0, tdo);
      jtag_step(1'b1, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
      jtag_step(1'b0, instruction[0], tdo);
      jtag_step(1'b1, instruction[1], tdo);
      repeat (3) jtag_step(1'b0, 1'b0, tdo);
      jtag_step(1'b1, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
      jtag_step(1'b0, instruction[2], tdo);
      jtag_step(1'b1, instruction[3], tdo);
      if (k == 0) begin
        jtag_step(1'b1, 1'b0, tdo);
      end else begin
        jtag_step(1'b0, 1'b0, tdo);
        jtag_step(1'b1, 1'b0, tdo);
        jtag_step(1'b1, 1'b0, tdo);
      end
      jtag_step(1'b0, 1'b0, tdo);
      if (k == 0) begin
        pattern = 9'h0B3;
        jtag_shift_dr(9, {23'h0, pattern}, shifted);
        check("paused instruction", shifted[8:0] == {pattern[7:0], 1'b0}, $sformatf("BYPASS shifted %b out for %b in",
              shifted[8:0], pattern));
      end else begin
        jtag_check_idcode("paused instruction");
      end
    end
    jtag_shift_ir(IR_BYPASS, captured);
    jtag_idle(4);
  endtask

  // RUN: RESETS
  typedef enum int {RESET_CORE, RESET_AXI, RESET_ALL} reset_kind_t;
  typedef enum int {TRANSFER_SWAP, TRANSFER_TABLE_WRITE, TRANSFER_TABLE_READ} transfer_kind_t;

  localparam int SWEEP_ANGLE = 8'hEE;
  int sweep_count = 0;
  int sweep_slverr = 0;

  task automatic pulse_reset(input reset_kind_t kind);
    case (kind)
      RESET_CORE: pulse_core_reset();
      RESET_AXI: pulse_axi_reset();
      default: pulse_all_resets();
    endcase
  endtask

  task automatic do_transfer(input transfer_kind_t kind, input logic [31:0] data_in, output logic [1:0] resp,
                             output bit done, output logic [31:0] data_out, output longint accepted,
                             output longint answered);
    data_out = 32'h0;
    case (kind)
      TRANSFER_SWAP: axi_write(ADDR_COMMAND, CMD_SWAP, resp, done);
      TRANSFER_TABLE_WRITE: axi_write(refl_address(3, SWEEP_ANGLE), data_in, resp, done);
      default: axi_read(refl_address(1, 8'h20 + 1), data_out, resp, done);
    endcase
    accepted = kind == TRANSFER_TABLE_READ ? read_accept_cycle : write_accept_cycle;
    answered = kind == TRANSFER_TABLE_READ ? read_response_cycle : write_response_cycle;
  endtask

  // One transfer started in cycle t0 and one reset asserted in cycle t0 + offset
  task automatic reset_during_transfer(input reset_kind_t reset_kind, input transfer_kind_t kind, input int offset,
                                       input string group);
    longint t0;
    logic [1:0] resp;
    bit done;
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] old_entry;
    logic [31:0] status;
    longint accepted;
    longint answered;
    bit old_bank;
    bit core;
    bit after_release;
    longint release_cycle;

    sweep_count++;
    written = 32'hA500_0000 | 32'(sweep_count);
    old_entry = refl_table[3][SWEEP_ANGLE];
    old_bank = bank_active;
    core = reset_kind != RESET_AXI;
    t0 = cycle + 8;
    if (t0 % 2 == 0) t0++;
    fork
      begin
        wait_until(t0 - 1);
        do_transfer(kind, written, resp, done, data, accepted, answered);
      end
      begin
        wait_until(t0 + offset - 1);
        pulse_reset(reset_kind);
      end
    join
    release_cycle = core ? core_release_cycle : axi_release_cycle;
    after_release = accepted != NEVER && accepted > release_cycle;

    // Response
    if (reset_kind == RESET_CORE)
      check(group, done, $sformatf("offset %0d: accepted transfer got no response", offset));
    if (done && (after_release || !core || answered < core_assert_cycle))
      check(group, resp == RESP_OKAY, $sformatf("offset %0d: transfer answered %s", offset, resp_name(resp)));
    if (done && core)
      check(group, resp == RESP_OKAY || resp == RESP_SLVERR, $sformatf("offset %0d: transfer answered %s", offset,
            resp_name(resp)));
    if (done && resp == RESP_SLVERR) sweep_slverr++;
    if (core) model_reset();

    // Effect
    case (kind)
      TRANSFER_SWAP: begin
        host_read(ADDR_STATUS, status, group);
        if (core) begin
          check(group, status[1] == (done && resp == RESP_OKAY && after_release),
                $sformatf("offset %0d: active bank %0d after a swap around a core reset", offset, status[1]));
        end else if (done) begin
          check(group, status[1] == !old_bank, $sformatf("offset %0d: active bank %0d after one swap from bank %0d",
                offset, status[1], old_bank));
        end else begin
          pass(group);
        end
        bank_active = status[1];
      end
      TRANSFER_TABLE_WRITE: begin
        host_read(refl_address(3, SWEEP_ANGLE), data, group);
        if (done && resp == RESP_OKAY)
          check(group, data == written, $sformatf("offset %0d: entry %h after a write of %h answered OKAY", offset,
                data, written));
        else if (done && resp == RESP_SLVERR)
          check(group, data == old_entry, $sformatf("offset %0d: entry %h after a write of %h answered SLVERR, not %h",
                offset, data, written, old_entry));
        else
          check(group, data == written || data == old_entry, $sformatf("offset %0d: entry %h, neither %h nor %h",
                offset, data, old_entry, written));
        refl_table[3][SWEEP_ANGLE] = data;
      end
      default: begin
        if (done && resp == RESP_OKAY)
          check(group, data == known_refl(1, 1), $sformatf("offset %0d: table read returned %h", offset, data));
        host_expect(refl_address(1, 8'h20 + 1), known_refl(1, 1), group);
      end
    endcase
  endtask

  task automatic sweep_resets(input reset_kind_t reset_kind, input string group);
    transfer_kind_t kinds [3] = '{TRANSFER_SWAP, TRANSFER_TABLE_WRITE, TRANSFER_TABLE_READ};
    logic [1:0] resp;
    bit done;
    logic [31:0] data;
    longint accepted;
    longint answered;
    int length;
    foreach (kinds[k]) begin
      do_transfer(kinds[k], 32'h5A5A_0000, resp, done, data, accepted, answered);
      check(group, done && resp == RESP_OKAY, $sformatf("%s without a reset answered %s", kinds[k].name(),
            answer(done, resp)));
      if (kinds[k] == TRANSFER_SWAP) bank_active = !bank_active;
      if (kinds[k] == TRANSFER_TABLE_WRITE) refl_table[3][SWEEP_ANGLE] = 32'h5A5A_0000;
      length = int'(answered - access_start_cycle);
      sweep_slverr = 0;
      for (int offset = -3; offset <= length + 3; offset++) reset_during_transfer(reset_kind, kinds[k], offset, group);
      $display("%s: %s takes %0d cycles, %0d of the cut transfers answered SLVERR", group, kinds[k].name(), length,
               sweep_slverr);
    end
  endtask

  // TABLE ACCESSES CUT BY THE CORE RESET
  typedef enum int {CUT_REFL, CUT_FADE, CUT_BANK0, CUT_BANK1} cut_table_t;

  logic [31:0] cut_entry [logic [15:0]];
  int          cut_count = 0;
  int          cut_slverr = 0;

  // A scenario bank write alternates between the two halves of its word
  function automatic logic [15:0] cut_address(cut_table_t table_kind, int offset);
    case (table_kind)
      CUT_REFL: return refl_address(3, 8'h60);
      CUT_FADE: return fade_address(2, 8'h61);
      CUT_BANK0: return scenario_address(0, 8'h3A) + 16'(4 * (offset & 1));
      default: return scenario_address(1, 8'h5C) + 16'(4 * (offset & 1));
    endcase
  endfunction

  // The other half of a scenario word, or the address itself for a channel table
  function automatic logic [15:0] cut_partner(logic [15:0] addr);
    return is_channel_address(addr) ? addr : addr ^ 16'h0004;
  endfunction

  // The answer must tell what happened to the word: OKAY leaves the new value,
  // SLVERR the old one. The fading slots restart with the reset, so the four
  // phases move a write against them by 2 cycles, and the next write by a reset
  // one cycle longer than the minimum.
  task automatic table_write_cut(input cut_table_t table_kind, input int offset, input int phase, input string group);
    logic [15:0] addr;
    logic [15:0] partner;
    logic [31:0] written;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint t0;
    bit after_release;
    string name;

    cut_count++;
    name = $sformatf("%s offset %0d phase %0d", table_kind.name(), offset, phase);
    addr = cut_address(table_kind, offset);
    partner = cut_partner(addr);
    written = {16'(cut_count), 16'($urandom)} ^ 32'h1BDF_A871;
    if (written == cut_entry[addr]) written = ~written;
    t0 = cycle + 8 + 2 * (phase % 2);
    if (t0 % 2 == 0) t0++;
    fork
      begin
        wait_until(t0 - 1);
        axi_write(addr, written, resp, done);
      end
      begin
        wait_until(t0 + offset - 1);
        @(drive_event);
        assert_core_reset();
        repeat (32 + phase / 2) @(drive_event);
        release_core_reset();
      end
    join
    after_release = write_accept_cycle != NEVER && write_accept_cycle > core_release_cycle;
    model_reset();

    // Response
    check(group, done, $sformatf("%s: write of %h to %h got no response", name, written, addr));
    if (done && after_release)
      check(group, resp == RESP_OKAY, $sformatf("%s: write accepted after the reset answered %s", name,
            resp_name(resp)));
    else if (done)
      check(group, resp == RESP_OKAY || resp == RESP_SLVERR, $sformatf("%s: write answered %s", name,
            resp_name(resp)));
    if (done && resp == RESP_SLVERR) cut_slverr++;

    // Effect
    host_read(addr, data, group);
    if (done && resp == RESP_OKAY)
      check(group, data == written, $sformatf("%s: %h reads %h after a write of %h answered OKAY", name, addr,
            data, written));
    else if (done && resp == RESP_SLVERR)
      check(group, data == cut_entry[addr], $sformatf("%s: %h reads %h after a write of %h answered SLVERR, not %h",
            name, addr, data, written, cut_entry[addr]));
    cut_entry[addr] = data;
    if (partner != addr) host_expect(partner, cut_entry[partner], group);
  endtask

  // A read leaves the word alone, so the answer is the word or SLVERR. The
  // time-out is short so that a read lost in the reset fails here at once.
  task automatic table_read_cut(input cut_table_t table_kind, input int offset, input string group);
    logic [15:0] addr;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint t0;
    bit after_release;
    int saved_timeout;
    string name;

    name = $sformatf("%s read offset %0d", table_kind.name(), offset);
    addr = cut_address(table_kind, offset);
    saved_timeout = axi_timeout;
    axi_timeout = 200;
    t0 = cycle + 8;
    if (t0 % 2 == 0) t0++;
    fork
      begin
        wait_until(t0 - 1);
        axi_read(addr, data, resp, done);
      end
      begin
        wait_until(t0 + offset - 1);
        pulse_core_reset();
      end
    join
    axi_timeout = saved_timeout;
    after_release = read_accept_cycle != NEVER && read_accept_cycle > core_release_cycle;
    model_reset();

    // Response
    check(group, done, $sformatf("%s: read of %h got no response", name, addr));
    if (done && after_release)
      check(group, resp == RESP_OKAY, $sformatf("%s: read accepted after the reset answered %s", name,
            resp_name(resp)));
    else if (done)
      check(group, resp == RESP_OKAY || resp == RESP_SLVERR, $sformatf("%s: read answered %s", name,
            resp_name(resp)));
    if (done && resp == RESP_OKAY)
      check(group, data == cut_entry[addr], $sformatf("%s: %h read %h with OKAY, not %h", name, addr, data,
            cut_entry[addr]));
    if (done && resp == RESP_SLVERR) cut_slverr++;

    // Word and the next access
    host_expect(addr, cut_entry[addr], group);
  endtask

  // Banks and tables loaded, sequencer stopped, every target valid
  task automatic sweep_table_cuts(input string group);
    cut_table_t tables [4] = '{CUT_REFL, CUT_FADE, CUT_BANK0, CUT_BANK1};
    logic [15:0] addr;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    int length;

    host_write(ADDR_CONTROL, 32'h0, "reset setup");
    for (int b = 0; b < 2; b++)
      for (int w = 0; w < 12; w++) begin
        host_write(scenario_address(b, w), step_word(b, w % SEQUENCE_STEPS, w / SEQUENCE_STEPS), "reset setup");
        host_write(scenario_address(b, w) + 4, 32'h0, "reset setup");
      end
    random_valid_pct = 100;
    traffic = TRAFFIC_RANDOM;

    foreach (tables[k]) begin
      for (int half = 0; half < 2; half++) begin
        addr = cut_address(tables[k], half);
        cut_entry[addr] = 32'h5A5A_0000 + 32'(16 * k + half);
        host_write(addr, cut_entry[addr], "reset setup");
      end
      length = 0;
      for (int half = 0; half < 2; half++) begin
        axi_write(cut_address(tables[k], half), cut_entry[cut_address(tables[k], half)], resp, done);
        check(group, done && resp == RESP_OKAY, $sformatf("%s without a reset answered %s", tables[k].name(),
              answer(done, resp)));
        if (int'(write_response_cycle - access_start_cycle) > length)
          length = int'(write_response_cycle - access_start_cycle);
      end
      cut_slverr = 0;
      for (int phase = 0; phase < (tables[k] == CUT_FADE ? 4 : 1); phase++)
        for (int offset = -3; offset <= length + 16; offset++) table_write_cut(tables[k], offset, phase, group);
      $display("%s: %s write takes %0d cycles, %0d of the cut writes answered SLVERR", group, tables[k].name(), length,
               cut_slverr);

      // Scenario bank reads
      if (tables[k] == CUT_BANK0 || tables[k] == CUT_BANK1) begin
        length = 0;
        for (int half = 0; half < 2; half++) begin
          addr = cut_address(tables[k], half);
          axi_read(addr, data, resp, done);
          check(group, done && resp == RESP_OKAY && data == cut_entry[addr], $sformatf(
                "%s read without a reset: expected %h, got %h (%s)", tables[k].name(), cut_entry[addr], data,
                answer(done, resp)));
          if (int'(read_response_cycle - access_start_cycle) > length)
            length = int'(read_response_cycle - access_start_cycle);
        end
        cut_slverr = 0;
        for (int offset = -3; offset <= length + 16; offset++) table_read_cut(tables[k], offset, group);
        $display("%s: %s read takes %0d cycles, %0d of the cut reads answered SLVERR", group, tables[k].name(),
                 length, cut_slverr);
      end
    end
    traffic = TRAFFIC_IDLE;
    random_valid_pct = 70;
  endtask

  // CHANNEL ACCESSES LEFT WAITING BY THE AXI RESET
  localparam int UPDATE_CYCLES = 256;

  logic [31:0] held_slope_el = 32'h2C1D_0E5F;
  logic [31:0] held_slope_az = 32'h0000_3A71;

  // Back-to-back reads of a channel register over three update periods. The
  // read that waits longest was offered closest after an update began.
  task automatic find_update_phase(input string group, output longint start, output int latency);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint end_cycle;
    int shortest;

    start = NEVER;
    latency = 0;
    shortest = 1 << 30;
    end_cycle = cycle + 3 * UPDATE_CYCLES;
    while (cycle < end_cycle) begin
      axi_read(channel_address(1, CH_SLOPE_EL), data, resp, done);
      check(group, done && resp == RESP_OKAY && data == held_slope_el, $sformatf(
            "SLOPE_EL read without a reset: expected %h, got %h (%s)", held_slope_el, data, answer(done, resp)));
      if (int'(read_response_cycle - access_start_cycle) > latency) begin
        latency = int'(read_response_cycle - access_start_cycle);
        start = access_start_cycle;
      end
      if (int'(read_response_cycle - access_start_cycle) < shortest)
        shortest = int'(read_response_cycle - access_start_cycle);
    end
    $display("%s: channel read takes %0d to %0d cycles", group, shortest, latency);
    check(group, latency > shortest + 30, $sformatf("no channel read waited for an update: %0d to %0d cycles",
          shortest, latency));
  endtask

  // A channel read or write offered as an update begins, an AXI reset of the
  // minimum length from offset cycles after its acceptance, and then a top
  // register read or write. The cut access may or may not take effect and gets
  // no answer after the reset; the next one must be served as if alone.
  task automatic axi_cut_behind_update(input longint phase, input int latency, input int offset, input bit cut_write,
                                       input bit next_write, input string group, output bit busy_at_release);
    logic [15:0] cut_addr;
    logic [31:0] cut_data;
    logic [31:0] old_slope_az;
    logic [31:0] gain;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint t0;
    longint accepted;
    string name;

    name = $sformatf("%s then %s, offset %0d", cut_write ? "SLOPE_AZ write" : "SLOPE_EL read",
                     next_write ? "GAIN_AZ write" : "UPDATE_PERIOD read", offset);
    cut_addr = cut_write ? channel_address(2, CH_SLOPE_AZ) : channel_address(1, CH_SLOPE_EL);
    old_slope_az = held_slope_az;
    cut_data = {16'h0, 16'($urandom)};
    if (cut_data == old_slope_az) cut_data = cut_data ^ 32'h0000_8001;
    t0 = phase;
    while (t0 < cycle + 8) t0 += UPDATE_CYCLES;
    accepted = NEVER;
    busy_at_release = 1'b0;

    fork
      begin
        wait_until(t0 - 1);
        if (cut_write) axi_write(cut_addr, cut_data, resp, done);
        else axi_read(cut_addr, data, resp, done);
      end
      begin
        wait_until(t0);
        while (accepted == NEVER && cycle < t0 + 40) begin
          @(drive_event);
          accepted = cut_write ? write_accept_cycle : read_accept_cycle;
        end
        repeat (offset) @(drive_event);
        pulse_axi_reset();
      end
    join

    // Cut access
    check(group, accepted != NEVER, $sformatf("%s: access offered in cycle %0d not accepted", name, t0));
    if (done)
      check(group, resp == RESP_OKAY && (cut_write || data == held_slope_el), $sformatf(
            "%s: cut access answered %s with %h", name, resp_name(resp), data));
    busy_at_release = accepted != NEVER && axi_release_cycle + 4 < access_start_cycle + latency;

    // Next access
    if (next_write) begin
      gain = $urandom;
      axi_write(ADDR_GAIN_AZ, gain, resp, done);
      check(group, done && resp == RESP_OKAY, $sformatf("%s: GAIN_AZ write answered %s", name, answer(done, resp)));
      if (done && resp == RESP_OKAY) model_write(ADDR_GAIN_AZ, gain);
      host_expect(ADDR_GAIN_AZ, gain, group);
    end else begin
      axi_read(ADDR_UPDATE_PERIOD, data, resp, done);
      check(group, done && resp == RESP_OKAY && data == UPDATE_CYCLES, $sformatf(
            "%s: UPDATE_PERIOD read answered %s with %h", name, answer(done, resp), data));
    end

    // Effect of the cut access
    if (cut_write) begin
      host_read(cut_addr, data, group);
      check(group, data == old_slope_az || data == cut_data, $sformatf("%s: SLOPE_AZ reads %h, neither %h nor %h",
            name, data, old_slope_az, cut_data));
      held_slope_az = data;
    end else begin
      host_expect(cut_addr, held_slope_el, group);
    end
  endtask

  // Sequencer running at the shortest period, so that every update holds the
  // configuration bus for a good part of it
  task automatic sweep_axi_cuts_behind_update(input string group);
    longint phase;
    int latency;
    int busy [4];
    int trials;
    bit busy_at_release;

    traffic = TRAFFIC_IDLE;
    host_write(channel_address(1, CH_SLOPE_EL), held_slope_el, "reset setup");
    host_write(channel_address(2, CH_SLOPE_AZ), held_slope_az, "reset setup");
    host_write(ADDR_SEQ_LENGTH, 32'h4, "reset setup");
    host_write(ADDR_UPDATE_PERIOD, UPDATE_CYCLES, "reset setup");
    host_write(ADDR_CONTROL, 32'h1, "reset setup");
    find_update_phase(group, phase, latency);

    busy = '{default: 0};
    trials = 0;
    for (int offset = 0; offset <= 27; offset += 3)
      for (int kind = 0; kind < 4; kind++) begin
        axi_cut_behind_update(phase, latency, offset, kind[0], kind[1], group, busy_at_release);
        if (busy_at_release) busy[kind]++;
        trials++;
      end
    $display("%s: %0d cut accesses, %0d %0d %0d %0d of each kind released while still waiting", group, trials,
             busy[0], busy[1], busy[2], busy[3]);
    foreach (busy[kind])
      check(group, busy[kind] > 0, $sformatf("kind %0d: no AXI reset ended while the channel access still waited",
            kind));

    // The sequencer has rewritten the channels' scenario registers
    pulse_core_reset();
    model_reset();
    held_slope_az = 32'h0;
    held_slope_el = 32'h0;
  endtask

  task automatic first_access_after_reset(input string group);
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    bit write_done;
    bit read_done;
    axi_access(1'b1, ADDR_GAIN_AZ, 32'h1357_2468, 4'hF, 1'b1, ADDR_GAIN_AZ, 0, bresp, rresp, rdata, write_done,
               read_done);
    check(group, write_done && read_done && bresp == RESP_OKAY && rresp == RESP_OKAY && rdata == 32'h1357_2468,
          $sformatf("first access answered %s and %s, read %h", resp_name(bresp), resp_name(rresp), rdata));
    if (write_done && bresp == RESP_OKAY) model_write(ADDR_GAIN_AZ, 32'h1357_2468);
  endtask

  // Every parameter reads 0 after the reset, so each sample taken after it
  // is valid and zero. Anything else left the pipeline from before the reset.
  task automatic reset_through_traffic(input string group);
    longint first_valid;
    bit valid_lost;
    first_valid = NEVER;
    valid_lost = 1'b0;
    @(drive_event);
    assert_core_reset();
    for (int k = 1; k <= 32 + 3 * LATENCY; k++) begin
      @(sample_event);
      if (cycle >= core_assert_cycle + 31) begin
        check(group, dut_sample[95:0] == '0, $sformatf("output not zero: %s", sample_text(dut_sample)));
        if (cycle <= core_release_cycle) check(group, !out_valid, "out_valid during the reset");
        if (out_valid && first_valid == NEVER) first_valid = cycle;
        if (!out_valid && first_valid != NEVER) valid_lost = 1'b1;
      end
      @(drive_event);
      if (k == 32) begin
        release_core_reset();
        model_reset();
      end
    end
    check(group, first_valid != NEVER, $sformatf("no valid output within %0d cycles of the release", 3 * LATENCY));
    check(group, !valid_lost, "out_valid fell again while every target was valid");
  endtask

  // The data parts must follow out_valid to 0 in the reset, which the zero
  // monitor checks in every cycle. This only makes sure the reset meets valid data.
  task automatic reset_under_steady_traffic(input string group);
    logic [31:0] words [4];
    longint first_invalid;
    longint valid_again;
    default_settings();
    for (int c = 0; c < 4; c++) begin
      words[c] = {16'h4000, initial_word(c)[15:8], 8'h00};
      constant_i[c] = 12'(1000 + c);
      constant_q[c] = -12'sd500;
    end
    configure_steady(words, 10, group);
    traffic = TRAFFIC_CONSTANT;
    wait_cycles(80);
    @(sample_event);
    check(group, dut_sample.valid && dut_sample[95:0] != '0, $sformatf("no valid output before the reset: %s",
          sample_text(dut_sample)));

    first_invalid = NEVER;
    valid_again = NEVER;
    @(drive_event);
    assert_core_reset();
    for (int k = 1; k <= 32 + 3 * LATENCY; k++) begin
      @(sample_event);
      if (!out_valid && first_invalid == NEVER) first_invalid = cycle;
      if (out_valid && first_invalid != NEVER && valid_again == NEVER) valid_again = cycle;
      @(drive_event);
      if (k == 32) begin
        release_core_reset();
        model_reset();
      end
    end
    check(group, first_invalid <= core_release_cycle, "out_valid stayed 1 through the core reset");
    check(group, valid_again != NEVER, "out_valid did not return after the core reset");
    traffic = TRAFFIC_IDLE;
    default_settings();
    wait_cycles(40);
  endtask

  task automatic run_resets();
    logic [31:0] words [4];
    logic [1:0] resp;
    bit done;
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] data;

    reset_everything(40);
    model_reset();
    jtag_start(24.87);
    jtag_step(1'b0, 1'b0, data[0]);
    detect_taps();
    load_known_tables("reset setup");

    // Core reset alone with every target valid
    reset_under_steady_traffic("core reset under steady traffic");

    // Core reset alone, sequencer running
    random_phase(16, 1'b1, "reset setup");
    host_write(ADDR_SEQ_LENGTH, 32'h4, "reset setup");
    host_write(ADDR_UPDATE_PERIOD, 32'h100, "reset setup");
    host_write(ADDR_CONTROL, 32'h1, "reset setup");
    wait_cycles(600);
    quiet_group = "outputs after core reset";
    @(drive_event);
    assert_core_reset();
    quiet_from = cycle + 31;
    quiet_to = NEVER;
    repeat (32) @(drive_event);
    release_core_reset();
    traffic = TRAFFIC_IDLE;
    quiet_to = cycle + 40;
    model_reset();
    first_access_after_reset("access after core reset");
    check_registers("registers after core reset");
    check_known_tables("tables after core reset");
    wait_until(quiet_to + 1);

    // AXI reset alone, core keeps running
    random_phase(16, 1'b1, "reset setup");
    for (int c = 0; c < 4; c++) words[c] = {initial_word(c)};
    configure_steady(words, 3, "reset setup");
    default_settings();
    traffic = TRAFFIC_CONSTANT;
    wait_cycles(80);
    steady_group = "core runs through axi reset";
    steady_expected = steady_value(words);
    steady_from = cycle;
    steady_to = NEVER;
    repeat (6) random_register_write(1'b0, "reset setup");
    addr = ADDR_GAIN_EL;
    value = 32'h7E7E_0101;
    model_alternative[addr] = value;
    fork
      begin
        axi_write(addr, value, resp, done);
        if (done) check("axi reset alone", resp == RESP_OKAY, $sformatf("write answered %s", resp_name(resp)));
        if (done && resp == RESP_OKAY) model_write(addr, value);
      end
      begin
        wait_cycles(5);
        pulse_axi_reset();
      end
    join
    first_access_after_reset("access after axi reset");
    check_registers("registers after axi reset");
    check_known_tables("registers after axi reset");

    // TAP reset alone
    steady_group = "core runs through tap reset";
    jtag_shift_ir(IR_IDCODE, data[3:0]);
    fork
      begin
        jtag_shift_dr(32, 32'h0, data);
      end
      begin
        #(420ns);
        pulse_trst();
      end
      begin
        #(430ns);
        host_expect(ADDR_ID, ID_VALUE, "axi during tap reset");
        host_expect(ADDR_GAIN_EL, model_read(ADDR_GAIN_EL), "axi during tap reset");
      end
    join
    repeat (5) jtag_step(1'b1, 1'b0, data[0]);
    jtag_tms = 1'b0;
    pulse_trst();
    jtag_idcode_after_trst("tap after tap reset");
    host_expect(ADDR_STATUS, {30'h0, bank_active, 1'b0}, "tap after tap reset", 32'h0000_003F);
    host_expect(ADDR_BIST_STATUS, 32'h0, "tap after tap reset");
    steady_to = cycle;

    // All resets together
    random_phase(16, 1'b1, "reset setup");
    quiet_group = "outputs after all resets";
    jtag_tms = 1'b0;
    @(drive_event);
    assert_core_reset();
    assert_axi_reset();
    quiet_from = cycle + 31;
    quiet_to = NEVER;
    fork
      begin
        pulse_trst();
        jtag_idcode_after_trst("tap after all resets");
      end
      begin
        repeat (32) @(drive_event);
        release_core_reset();
        release_axi_reset();
        traffic = TRAFFIC_IDLE;
        quiet_to = cycle + 40;
        model_reset();
        first_access_after_reset("access after all resets");
      end
    join
    check_registers("registers after all resets");
    check_known_tables("tables after all resets");
    wait_until(quiet_to + 1);

    // Core reset with the targets running through it
    for (int c = 0; c < 4; c++) words[c] = {16'(16'h7FFF - 16'h0900 * c), initial_word(c)[15:8], 8'h00};
    configure_steady(words, 5, "reset setup");
    for (int c = 0; c < 4; c++) begin
      for (int e = 0; e < 8; e++) host_write(fade_address(c, e), fade_entry(c, e), "reset setup");
      host_write(channel_address(c, CH_SCEN_HI), 32'h0123_4567 * (c + 1), "reset setup");
      host_write(channel_address(c, CH_TAP0), {16'h0200, 7'h0, 1'b1, 4'h0, 4'(c + 2)}, "reset setup");
      host_write(channel_address(c, CH_TAP1), {16'h0100, 7'h0, 1'b1, 4'h0, 4'(c + 9)}, "reset setup");
    end
    host_write(ADDR_COMMAND, CMD_APPLY | CMD_RESTART, "reset setup");
    random_valid_pct = 100;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(300);
    reset_through_traffic("outputs through core reset");
    traffic = TRAFFIC_IDLE;
    random_valid_pct = 70;
    check_registers("registers after core reset");

    // Every cycle of a transfer
    random_phase(8, 1'b0, "reset setup");
    sweep_resets(RESET_CORE, "core reset in transfer");
    check_registers("registers after core reset");
    random_phase(8, 1'b0, "reset setup");
    sweep_resets(RESET_AXI, "axi reset in transfer");
    check_registers("registers after axi reset");
    random_phase(8, 1'b0, "reset setup");
    sweep_resets(RESET_ALL, "all resets in transfer");
    check_registers("registers after all resets");

    // Table accesses cut by the core reset alone
    sweep_table_cuts("table access cut by core reset");
    check_registers("registers after core reset");

    // AXI reset alone while a channel access waits behind an update
    sweep_axi_cuts_behind_update("access after axi reset behind update");
    check_registers("registers after core reset");
    traffic = TRAFFIC_IDLE;
    wait_cycles(40);
    check("one response per transfer", pending_writes == 0 && pending_reads == 0, "transfers left without a response");

    // Scan capture setting
    testmode_quiet("quiet in test mode");
  endtask

  // RUN: APPLY
  // Every output sample around an apply must belong wholly to the old or to the
  // new parameters, and the change must come at one input time in all channels.
  task automatic apply_boundary(input int steps, input string group);
    logic [31:0] old_words [4];
    logic [31:0] new_words [4];
    sample_t old_value;
    sample_t new_value;
    sample_t got;
    longint first_new;
    longint deadline;
    int mixed;
    bit old_after_new;

    for (int c = 0; c < 4; c++) old_words[c] = initial_word(c);
    configure_steady(old_words, 3, group);
    traffic = TRAFFIC_CONSTANT;
    wait_cycles(80);

    for (int k = 0; k < steps; k++) begin
      old_value = steady_value(old_words);

      // New shadow values, which must not act before the apply
      for (int c = 0; c < 4; c++) begin
        logic [7:0] angle;
        angle = 8'(8'h60 + 4 * k + c);
        new_words[c] = {16'($urandom_range(16'h6000) - 16'h3000), angle, 8'h00};
        slope_az_setting[c] = 16'($urandom);
        slope_el_setting[c] = $urandom;
        host_write(refl_address(c, angle), $urandom, group);
        host_write(channel_address(c, CH_SCEN_LO), {new_words[c][31:8], 8'd3}, group);
        host_write(channel_address(c, CH_SLOPE_AZ), {16'h0, slope_az_setting[c]}, group);
        host_write(channel_address(c, CH_SLOPE_EL), slope_el_setting[c], group);
      end
      gain_az_setting = $urandom;
      gain_el_setting = $urandom;
      host_write(ADDR_GAIN_AZ, gain_az_setting, group);
      host_write(ADDR_GAIN_EL, gain_el_setting, group);
      new_value = steady_value(new_words);
      check(group, new_value != old_value, $sformatf("step %0d: old and new parameters give the same output", k));

      // Apply and watch every sample until well after the response
      first_new = NEVER;
      mixed = 0;
      old_after_new = 1'b0;
      write_response_cycle = NEVER;
      deadline = cycle + 400;
      fork
        host_write(ADDR_COMMAND, CMD_APPLY, group);
        begin
          while (cycle < deadline && (write_response_cycle == NEVER || cycle < write_response_cycle + LATENCY + 40)) begin
            @(sample_event);
            got = dut_sample;
            if (got == new_value) begin
              if (first_new == NEVER) first_new = cycle;
            end else if (got == old_value) begin
              if (first_new != NEVER) old_after_new = 1'b1;
            end else begin
              mixed++;
              if (mixed <= 3)
                fail(group, $sformatf("step %0d: sample neither old (%s) nor new (%s): %s", k, sample_text(old_value),
                     sample_text(new_value), sample_text(got)));
            end
          end
        end
      join
      check(group, mixed == 0, $sformatf("step %0d: %0d samples mixed old and new parameters", k, mixed));
      check(group, !old_after_new, $sformatf("step %0d: old output came back after the new one", k));
      check(group, first_new != NEVER && first_new <= write_response_cycle + LATENCY + 40,
            $sformatf("step %0d: the new parameters did not reach the outputs", k));
      for (int c = 0; c < 4; c++) old_words[c] = new_words[c];
    end
  endtask

  // Taps at fade rate 0 use entry 0 alone. A write of that entry between two
  // bursts must reach the tap, with no restart in between.
  localparam int FADE_BURST = 40;
  localparam int FADE_DELAY = 5;
  localparam int FADE_OFFSET = 3;

  task automatic fade_burst(input logic [31:0] words [4], input logic [31:0] entry [4], input string group);
    logic [11:0] burst_i [4][FADE_BURST];
    logic [11:0] burst_q [4][FADE_BURST];
    int mismatches;
    traffic = TRAFFIC_MANUAL;
    mismatches = 0;
    for (int c = 0; c < 4; c++)
      for (int n = 0; n < FADE_BURST; n++) begin
        burst_i[c][n] = 12'($urandom);
        burst_q[c][n] = 12'($urandom);
      end
    for (int n = 0; n < FADE_BURST + FADE_DELAY + FADE_OFFSET + LATENCY + 20; n++) begin
      channel_out_t channel [4];
      sample_t expected;
      longint w_i;
      longint w_q;
      int m;
      @(drive_event);
      for (int c = 0; c < 4; c++) begin
        tgt_valid[c] = n < FADE_BURST;
        tgt_i[c] = n < FADE_BURST ? burst_i[c][n] : 12'h0;
        tgt_q[c] = n < FADE_BURST ? burst_q[c][n] : 12'h0;
      end
      @(sample_event);
      m = n - LATENCY;
      phase_rotation(32'h0, w_i, w_q);
      for (int c = 0; c < 4; c++) begin
        bit direct;
        bit image;
        bit tap;
        longint z_i;
        longint z_q;
        direct = m >= 0 && m < FADE_BURST;
        image = m - FADE_DELAY >= 0 && m - FADE_DELAY < FADE_BURST;
        tap = m - FADE_DELAY - FADE_OFFSET >= 0 && m - FADE_DELAY - FADE_OFFSET < FADE_BURST;
        z_i = 0;
        z_q = 0;
        if (tap)
          tap_model(target_value(burst_i[c][m - FADE_DELAY - FADE_OFFSET]),
                    target_value(burst_q[c][m - FADE_DELAY - FADE_OFFSET]), entry[c], z_i, z_q);
        channel[c] = channel_model(channel_setting(c, words[c]), direct,
                                   direct ? target_value(burst_i[c][m]) : 0, direct ? target_value(burst_q[c][m]) : 0,
                                   image, image ? target_value(burst_i[c][m - FADE_DELAY]) : 0,
                                   image ? target_value(burst_q[c][m - FADE_DELAY]) : 0, w_i, w_q, tap, z_i, z_q);
      end
      expected = top_model(channel, gain_az_setting, gain_el_setting);
      if (dut_sample == expected) pass(group);
      else begin
        mismatches++;
        if (mismatches <= 5)
          fail(group, $sformatf("input time %0d: expected %s, got %s", m, sample_text(expected), sample_text(dut_sample)));
      end
    end
    traffic = TRAFFIC_IDLE;
  endtask

  task automatic fade_refresh(input string group);
    logic [31:0] words [4];
    logic [31:0] entry [4];
    default_settings();
    for (int c = 0; c < 4; c++) begin
      logic [7:0] angle;
      angle = 8'(8'h70 + c);
      words[c] = {16'(16'h1400 + 16'h0300 * c), angle, 8'h00};
      entry[c] = {16'($urandom_range(16'h8000) - 16'h4000), 16'($urandom_range(16'h8000) - 16'h4000)};
      host_write(refl_address(c, angle), refl_entry(c, angle), group);
      host_write(fade_address(c, 0), entry[c], group);
      host_write(fade_address(c, 1), $urandom, group);
      host_write(channel_address(c, CH_SCEN_LO), {words[c][31:8], 8'(FADE_DELAY)}, group);
      host_write(channel_address(c, CH_SCEN_HI), 32'h0, group);
      host_write(channel_address(c, CH_SLOPE_AZ), {16'h0, slope_az_setting[c]}, group);
      host_write(channel_address(c, CH_SLOPE_EL), slope_el_setting[c], group);
      host_write(channel_address(c, CH_TAP0), {16'h0, 7'h0, 1'b1, 4'h0, 4'(FADE_OFFSET - 1)}, group);
      host_write(channel_address(c, CH_TAP1), 32'h0, group);
    end
    host_write(ADDR_GAIN_AZ, gain_az_setting, group);
    host_write(ADDR_GAIN_EL, gain_el_setting, group);
    host_write(ADDR_COMMAND, CMD_APPLY | CMD_RESTART, group);
    wait_cycles(64);
    fade_burst(words, entry, group);

    // New entry while the channels are idle, then a burst of a new run
    wait_cycles(300);
    for (int c = 0; c < 4; c++) begin
      entry[c] = ~entry[c] ^ 32'(c);
      host_write(fade_address(c, 0), entry[c], group);
    end
    wait_cycles(64);
    fade_burst(words, entry, {group, " after an entry write"});
  endtask

  task automatic run_apply();
    reset_everything(40);
    model_reset();
    detect_taps();
    apply_boundary(12, "apply boundary");
    traffic = TRAFFIC_IDLE;
    wait_cycles(300);
    fade_refresh("fade entry refresh");
  endtask

  // SCAN CAPTURE SETTING
  // With test_mode high and scan_en low every clock gate is open and the reset
  // comes straight from the pin. Nothing left in a pipeline by the reset may
  // then reach the outputs while no target is valid.
  task automatic testmode_quiet(input string group);
    logic [31:0] words [4];
    default_settings();
    for (int c = 0; c < 4; c++) words[c] = {16'(16'h5000 + 16'h0700 * c), initial_word(c)[15:8], 8'h00};
    configure_steady(words, 6, group);
    for (int c = 0; c < 4; c++) begin
      for (int e = 0; e < 8; e++) host_write(fade_address(c, e), fade_entry(c, e), group);
      host_write(channel_address(c, CH_SCEN_HI), 32'h0765_4321 * (c + 1), group);
      host_write(channel_address(c, CH_TAP0), {16'h0300, 7'h0, 1'b1, 4'h0, 4'(c + 1)}, group);
    end
    host_write(ADDR_COMMAND, CMD_APPLY | CMD_RESTART, group);
    traffic = TRAFFIC_CONSTANT;
    wait_cycles(300);

    // Core reset in func with the targets running through it
    @(drive_event);
    assert_core_reset();
    repeat (32) @(drive_event);
    release_core_reset();
    traffic = TRAFFIC_IDLE;
    model_reset();
    wait_cycles(60);

    // Capture setting, then a reset from the pin in it
    quiet_group = group;
    quiet_from = cycle + 2;
    quiet_to = NEVER;
    test_mode = 1'b1;
    wait_cycles(100);
    @(drive_event);
    assert_core_reset();
    repeat (32) @(drive_event);
    release_core_reset();
    wait_cycles(100);
    test_mode = 1'b0;
    wait_cycles(40);
    quiet_to = cycle;
    wait_cycles(2);
  endtask

  // MAIN
  initial begin : main
    string names [$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("max_failures=%d", max_failures));
    @(drive_event);
    case (test_name)
      "workload": begin
        watchdog_cycles = 30000;
        run_case("workload", 1'b1, WINDOW_SUSTAINED);
      end
      "virus": begin
        watchdog_cycles = 60000;
        run_case("virus", 1'b0, WINDOW_SUSTAINED);
      end
      "idle": begin
        watchdog_cycles = 30000;
        run_case("idle", 1'b0, WINDOW_WHOLE);
      end
      "limits": begin
        watchdog_cycles = 100000;
        names = '{"limits_d0", "limits_d254", "limits_d255", "limits_tap1", "limits_tap16", "limits_saturation",
                  "restart_prefetch", "restart_rearm", "restart_gap"};
        run_cases(names);
      end
      "sparse": begin
        watchdog_cycles = 80000;
        names = '{"sparse_alternate", "sparse_bursts", "idle_gap_d200"};
        run_cases(names);
      end
      "axi": begin
        watchdog_cycles = 30000;
        run_axi();
      end
      "scenario": begin
        watchdog_cycles = 140000;
        run_scenario();
      end
      "mbist": begin
        watchdog_cycles = 80000;
        run_mbist();
      end
      "jtag": begin
        watchdog_cycles = 40000;
        run_jtag();
      end
      "resets": begin
        watchdog_cycles = 80000;
        run_resets();
      end
      "apply": begin
        watchdog_cycles = 40000;
        run_apply();
      end
      default: fail("setup", $sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
