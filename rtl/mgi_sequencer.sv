// Scenario sequencer with the two scenario banks and their access port.
module mgi_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        test_enable,

  // control from the host registers
  input  logic [23:0] update_period,
  input  logic [6:0]  seq_length,
  input  logic        control_write,
  input  logic        control_run,
  input  logic        swap_request,
  input  logic        bist_stop,          // one-cycle pulse at BIST start
  input  logic        bist_hold,          // BIST owns the banks

  output logic        seq_run,
  output logic        running,
  output logic        active_bank,
  output logic        swap_pending,
  output logic [5:0]  step,

  // host access to the banks
  input  logic        host_request,
  input  logic        host_write,
  input  logic        host_bank,
  input  logic [7:0]  host_word,
  input  logic        host_half,
  input  logic [31:0] host_wdata,
  output logic        host_grant,
  output logic        host_read_valid,
  output logic [63:0] read_data,

  // configuration bus
  output logic        bus_owner,
  output logic        bus_request,
  output logic        bus_apply,
  output logic [1:0]  bus_channel,
  output logic [11:0] bus_address,
  output logic [31:0] bus_wdata,
  input  logic        bus_grant,
  input  logic        bus_done,

  // scenario SRAM wrappers
  output logic [1:0]  ram_en,
  output logic        ram_write,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  output logic [63:0] ram_wmask,
  input  logic [63:0] ram0_rdata,
  input  logic [63:0] ram1_rdata
);

  localparam logic [11:0] SCEN_LO = 12'h000;
  localparam logic [11:0] SCEN_HI = 12'h004;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    READ_WAIT,
    WRITE_LO,
    WRITE_LO_ACK,
    WRITE_HI,
    WRITE_HI_ACK,
    APPLY
  } state_t;

  state_t     state;
  logic [1:0] channel;
  logic [63:0] word;

  // EFFECTIVE SETTINGS
  logic [23:0] period_reload;
  logic [5:0]  last_step;

  assign period_reload = (update_period[23:8] == 16'd0 ? 24'd256 : update_period) - 24'd1;

  always_comb begin
    if (seq_length == 7'd0)
      last_step = 6'd0;
    else if (seq_length > 7'd64)
      last_step = 6'd63;
    else
      last_step = 6'(seq_length - 7'd1);
  end

  // RUN CONTROL
  // A write of 1 starts the sequencer only when it is stopped. While it still finishes
  // the update after a stop, the write just cancels the stop.
  logic start;
  logic update_start;
  logic update_end;
  logic [23:0] timer;
  logic due;

  assign start = control_write && control_run && !running;
  assign update_start = state == IDLE && due && seq_run && !bist_hold;
  assign update_end = state == APPLY && bus_grant;
  assign running = seq_run || state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n)
      seq_run <= 1'b0;
    else if (bist_stop)
      seq_run <= 1'b0;
    else if (control_write)
      seq_run <= control_run;
  end

  // The timer clocks while the sequencer runs and once more to clear a pending update.
  logic timer_clk;

  mgi_clock_gate u_timer_gate (
    .clk         (clk),
    .enable      (start || seq_run || due),
    .flush       (!early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (!rst_n) begin
      timer <= 24'd0;
      due <= 1'b0;
    end else if (start) begin
      timer <= period_reload;
      due <= 1'b1;
    end else if (!seq_run) begin
      due <= 1'b0;
    end else begin
      if (timer == 24'd0)
        timer <= period_reload;
      else
        timer <= timer - 24'd1;
      if (timer == 24'd0)
        due <= 1'b1;
      else if (update_start)
        due <= 1'b0;
    end
  end

  // BANK AND STEP
  // A swap asked for while running waits for the next update. One still pending when
  // the sequencer stops, or asked for in the cycle of the stop, is carried out at the
  // edge at which running falls, so that no cycle shows the sequencer stopped with a
  // swap pending. It stops at the end of the update after a write of 0, at a write of
  // 0 while idle and at BIST start.
  logic run_next;
  logic stopping;
  logic swap_now;

  assign run_next = !bist_stop && (control_write ? control_run : seq_run);
  assign stopping = running && !run_next && (bist_stop || update_end || (state == IDLE && !update_start));
  assign swap_now = (swap_request && !running) || (swap_pending && update_start)
                 || ((swap_request || swap_pending) && stopping);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
      step <= 6'd0;
    end else begin
      if (swap_request && running && !stopping)
        swap_pending <= 1'b1;
      else if (swap_now)
        swap_pending <= 1'b0;

      if (swap_now)
        active_bank <= !active_bank;

      if (start || swap_now)
        step <= 6'd0;
      else if (update_end)
        step <= step >= last_step ? 6'd0 : step + 6'd1;
    end
  end

  // UPDATE
  logic read_request;
  logic read_grant;
  logic read_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= 2'd0;
    end else if (bist_stop) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          channel <= 2'd0;
          if (update_start)
            state <= READ;
        end
        READ: begin
          if (read_grant)
            state <= READ_WAIT;
        end
        READ_WAIT: begin
          if (read_return)
            state <= WRITE_LO;
        end
        WRITE_LO: begin
          if (bus_grant)
            state <= WRITE_LO_ACK;
        end
        WRITE_LO_ACK: begin
          if (bus_done)
            state <= WRITE_HI;
        end
        WRITE_HI: begin
          if (bus_grant)
            state <= WRITE_HI_ACK;
        end
        WRITE_HI_ACK: begin
          if (bus_done) begin
            channel <= channel + 2'd1;
            if (channel == 2'd3)
              state <= APPLY;
            else
              state <= READ;
          end
        end
        APPLY: begin
          if (bus_grant)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  logic word_clk;

  mgi_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_return),
    .flush       (!early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (read_return)
      word <= read_data;
  end

  assign bus_owner = state != IDLE;
  assign bus_request = state == WRITE_LO || state == WRITE_HI;
  assign bus_apply = state == APPLY;
  assign bus_channel = channel;
  assign bus_address = state == WRITE_HI ? SCEN_HI : SCEN_LO;
  assign bus_wdata = state == WRITE_HI ? word[63:32] : word[31:0];

  // BANK PORT
  // The sequencer goes first. Nothing starts while BIST holds the banks, and the
  // check uses the undelayed hold, so that MEN is low at the SRAM before BIST_EN rises.
  logic       host_start;
  logic [2:0] read_pipe;
  logic [2:0] read_host_pipe;
  logic [2:0] read_bank_pipe;

  assign read_request = state == READ;
  assign read_grant = read_request && !bist_hold;
  assign host_start = host_request && !bist_hold && !read_request;
  assign host_grant = host_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_en <= 2'b00;
      read_pipe <= 3'd0;
    end else begin
      ram_en[0] <= (read_grant && !active_bank) || (host_start && !host_bank);
      ram_en[1] <= (read_grant && active_bank) || (host_start && host_bank);
      read_pipe <= {read_pipe[1:0], read_grant || (host_start && !host_write)};
    end
  end

  logic request_clk;

  mgi_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (read_grant || host_start),
    .flush       (!early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (read_grant || host_start) begin
      ram_write <= host_start && host_write;
      ram_addr <= read_grant ? {step, channel} : host_word;
      ram_wdata <= {host_wdata, host_wdata};
      ram_wmask <= host_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  always_ff @(posedge clk) begin
    read_host_pipe <= {read_host_pipe[1:0], host_start};
    read_bank_pipe <= {read_bank_pipe[1:0], read_grant ? active_bank : host_bank};
  end

  // read data, three cycles after the grant
  assign read_data = read_bank_pipe[2] ? ram1_rdata : ram0_rdata;
  assign read_return = read_pipe[2] && !read_host_pipe[2];
  assign host_read_valid = read_pipe[2] && read_host_pipe[2];

endmodule
