// Host side of the AXI transfer in the clk domain, with the address decode and the top registers.
module mgi_host_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        test_enable,
  input  logic        core_in_reset,      // from the core reset synchronizer, ahead of rst_n

  // request from the AXI slave, held until answered
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  input  logic        request_full_strobe,
  output logic        busy,
  output logic        answer,
  output logic [1:0]  answer_resp,
  output logic [31:0] answer_rdata,

  // top registers
  output logic [23:0] update_period,
  output logic [6:0]  seq_length,
  output logic [31:0] gain_az,
  output logic [31:0] gain_el,

  // sequencer control and state
  output logic        control_write,
  output logic        control_run,
  output logic        swap_request,
  input  logic        seq_run,
  input  logic        seq_running,
  input  logic        active_bank,
  input  logic        swap_pending,
  input  logic [5:0]  step,

  // scenario banks
  output logic        scen_request,
  output logic        scen_write,
  output logic        scen_bank,
  output logic [7:0]  scen_word,
  output logic        scen_half,
  output logic [31:0] scen_wdata,
  input  logic        scen_grant,
  input  logic        scen_read_valid,
  input  logic [63:0] scen_rdata,

  // configuration bus
  output logic        cfg_request,
  output logic        cfg_apply,
  output logic        cfg_restart,
  output logic [1:0]  cfg_channel,
  output logic        cfg_write,
  output logic [11:0] cfg_address,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_grant,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata,

  // memory BIST
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [13:0] bist_fail
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [31:0] BLOCK_ID = 32'h4D474901;

  // REGISTER OFFSETS
  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CONTROL = 4'h1;
  localparam logic [3:0] REG_COMMAND = 4'h2;
  localparam logic [3:0] REG_STATUS = 4'h3;
  localparam logic [3:0] REG_UPDATE_PERIOD = 4'h4;
  localparam logic [3:0] REG_SEQ_LENGTH = 4'h5;
  localparam logic [3:0] REG_GAIN_AZ = 4'h6;
  localparam logic [3:0] REG_GAIN_EL = 4'h7;
  localparam logic [3:0] REG_BIST_STATUS = 4'h8;

  typedef enum logic [2:0] {
    IDLE,
    CHANNEL,
    APPLY,
    SCENARIO,
    ANSWER
  } state_t;

  state_t state;
  logic   granted;

  // ADDRESS DECODE
  logic       select_top;
  logic       select_scenario;
  logic       select_channel;
  logic       unaligned;
  logic       strobe_error;
  logic [3:0] offset;
  logic [11:0] channel_offset;
  logic       channel_register;
  logic       channel_table;
  logic       channel_high;
  logic       channel_read_only;
  logic       scenario_refused;

  assign select_top = request_address[15:6] == 10'd0;
  assign select_scenario = request_address[15:12] == 4'h1;
  assign select_channel = request_address[15:14] == 2'b01;
  assign unaligned = request_address[1:0] != 2'b00;
  assign strobe_error = request_write && !request_full_strobe;
  assign offset = request_address[5:2];
  assign channel_offset = request_address[11:0];
  assign channel_register = channel_offset[11:5] == 7'd0 && channel_offset[4:2] != 3'd7;
  assign channel_table = channel_offset[11:10] == 2'b01 || channel_offset[11:10] == 2'b10;
  assign channel_high = channel_offset[11:10] != 2'b00;
  assign channel_read_only = channel_offset[4:2] == 3'd6;

  // The active bank and the BIST state are checked again in the cycle of the grant,
  // because an update can swap the banks while a host write waits for the SRAM.
  assign scenario_refused = bist_busy || (request_write && seq_running && request_address[11] == active_bank);

  // REGISTER READ
  logic [31:0] status;
  logic [31:0] register_rdata;

  assign status = {16'd0, 2'b00, step, 2'b00, |bist_fail, bist_done, bist_busy, swap_pending, active_bank, seq_running};

  always_comb begin
    case (offset)
      REG_ID:            register_rdata = BLOCK_ID;
      REG_CONTROL:       register_rdata = {31'd0, seq_run};
      REG_STATUS:        register_rdata = status;
      REG_UPDATE_PERIOD: register_rdata = {8'd0, update_period};
      REG_SEQ_LENGTH:    register_rdata = {25'd0, seq_length};
      REG_GAIN_AZ:       register_rdata = gain_az;
      REG_GAIN_EL:       register_rdata = gain_el;
      REG_BIST_STATUS:   register_rdata = {14'd0, bist_busy, bist_done, 2'b00, bist_fail};
      default:           register_rdata = 32'd0;
    endcase
  end

  // REGISTER WRITE
  logic top_write;
  logic writable;
  logic command_apply;
  logic command_refused;
  logic control_refused;

  assign top_write = state == IDLE && request && !core_in_reset && select_top && !unaligned && !strobe_error && request_write;
  assign writable = offset == REG_CONTROL || offset == REG_COMMAND || offset == REG_UPDATE_PERIOD
                 || offset == REG_SEQ_LENGTH || offset == REG_GAIN_AZ || offset == REG_GAIN_EL;
  assign command_apply = request_wdata[0];
  assign command_refused = command_apply && seq_running;

  // BIST leaves garbage in the banks, so the sequencer must not be started until the
  // host has reloaded them. A CONTROL write is refused for the whole test.
  assign control_refused = offset == REG_CONTROL && bist_busy;

  assign control_write = top_write && offset == REG_CONTROL && !control_refused;
  assign control_run = request_wdata[0];
  assign swap_request = top_write && offset == REG_COMMAND && !command_refused && request_wdata[2];

  logic setting_clk;

  mgi_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (top_write),
    .flush       (!early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      update_period <= 24'h000100;
      seq_length <= 7'd1;
      gain_az <= 32'h00004000;
      gain_el <= 32'h00004000;
    end else begin
      if (offset == REG_UPDATE_PERIOD)
        update_period <= request_wdata[23:0];
      if (offset == REG_SEQ_LENGTH)
        seq_length <= request_wdata[6:0];
      if (offset == REG_GAIN_AZ)
        gain_az <= request_wdata;
      if (offset == REG_GAIN_EL)
        gain_el <= request_wdata;
    end
  end

  // REQUEST FIELDS
  assign cfg_channel = request_address[13:12];
  assign cfg_write = request_write;
  assign cfg_address = channel_offset;
  assign cfg_wdata = request_wdata;
  assign cfg_restart = request_wdata[1];
  assign cfg_request = state == CHANNEL && !granted && !(channel_table && bist_busy) && !core_in_reset;
  assign cfg_apply = state == APPLY && !core_in_reset;

  assign scen_write = request_write;
  assign scen_bank = request_address[11];
  assign scen_word = request_address[10:3];
  assign scen_half = request_address[2];
  assign scen_wdata = request_wdata;
  assign scen_request = state == SCENARIO && !granted && !scenario_refused && !core_in_reset;

  // CHANNEL CUT
  // From the cycle in which core_in_reset rises nothing new starts, and the AXI slave
  // answers SLVERR for a request not yet taken up. A channel access already issued
  // may still take effect: a channel registers rst_n at its pin, so its registers
  // are cleared at the second edge after rst_n falls there and can complete an access
  // at that edge, whose acknowledge reaches cfg_done one cycle later. rst_n here falls
  // with the pin, so cfg_done has come by the third cycle after it or never. Until
  // then the access and its answer are held through the reset.
  logic [2:0] reset_history;
  logic       channel_cut;
  logic       hold;

  always_ff @(posedge clk)
    reset_history <= {reset_history[1:0], rst_n};

  assign channel_cut = !reset_history[2];
  assign hold = request && ((state == CHANNEL && granted) || state == ANSWER);

  // TRANSFER
  logic       finish;
  logic [1:0] finish_resp;
  logic [31:0] finish_rdata;

  always_comb begin
    finish = 1'b0;
    finish_resp = OKAY;
    finish_rdata = 32'd0;
    case (state)
      IDLE: begin
        if (request && !core_in_reset) begin
          if (!select_top && !select_scenario && !select_channel) begin
            finish = 1'b1;
            finish_resp = DECERR;
          end else if (unaligned || strobe_error) begin
            finish = 1'b1;
            finish_resp = SLVERR;
          end else if (select_top) begin
            if (!request_write) begin
              finish = 1'b1;
              finish_rdata = register_rdata;
            end else if (!writable || (offset == REG_COMMAND && command_refused) || control_refused) begin
              finish = 1'b1;
              finish_resp = SLVERR;
            end else if (!(offset == REG_COMMAND && command_apply)) begin
              finish = 1'b1;
            end
          end else if (select_scenario) begin
            if (scenario_refused) begin
              finish = 1'b1;
              finish_resp = SLVERR;
            end
          end else if (channel_high && bist_busy) begin
            finish = 1'b1;
            finish_resp = SLVERR;
          end else if (!channel_register && !channel_table) begin
            finish = 1'b1;
            finish_resp = request_write ? SLVERR : OKAY;
          end else if (request_write && channel_read_only && channel_register) begin
            finish = 1'b1;
            finish_resp = SLVERR;
          end
        end
      end

      CHANNEL: begin
        if (!granted && channel_table && bist_busy) begin
          finish = 1'b1;
          finish_resp = SLVERR;
        end else if (granted && cfg_done) begin
          finish = 1'b1;
          finish_rdata = request_write ? 32'd0 : cfg_rdata;
        end else if (granted && channel_cut) begin
          finish = 1'b1;
          finish_resp = SLVERR;
        end
      end

      APPLY: begin
        finish = cfg_grant;
      end

      SCENARIO: begin
        if (!granted && scenario_refused) begin
          finish = 1'b1;
          finish_resp = SLVERR;
        end else if (scen_grant && request_write) begin
          finish = 1'b1;
        end else if (granted && scen_read_valid) begin
          finish = 1'b1;
          finish_rdata = request_address[2] ? scen_rdata[63:32] : scen_rdata[31:0];
        end
      end

      default: ;
    endcase
  end

  // An access that finishes after the request has fallen, which only an AXI reset causes,
  // goes back to idle without an answer. The core reset clears everything but a held
  // access and its answer.
  always_ff @(posedge clk) begin
    if (!rst_n && !hold) begin
      state <= IDLE;
      granted <= 1'b0;
    end else begin
      if (cfg_grant || scen_grant)
        granted <= 1'b1;

      if (finish) begin
        if (request)
          state <= ANSWER;
        else
          state <= IDLE;
        granted <= 1'b0;
      end else if (state == IDLE && request && !core_in_reset) begin
        if (select_top)
          state <= APPLY;
        else if (select_scenario)
          state <= SCENARIO;
        else
          state <= CHANNEL;
      end else if (state == ANSWER && !request) begin
        state <= IDLE;
      end
    end
  end

  logic answer_clk;

  mgi_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (finish),
    .flush       (!early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (finish) begin
      answer_resp <= finish_resp;
      answer_rdata <= finish_rdata;
    end else if (!rst_n && !hold) begin
      answer_resp <= OKAY;
      answer_rdata <= 32'd0;
    end
  end

  assign busy = state != IDLE;
  assign answer = state == ANSWER;

endmodule
