// Top of Newberg-MGI around the four channel partitions.
module newberg_mgi (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tgt0_valid,
  input  logic [11:0] tgt0_i,
  input  logic [11:0] tgt0_q,
  input  logic        tgt1_valid,
  input  logic [11:0] tgt1_i,
  input  logic [11:0] tgt1_q,
  input  logic        tgt2_valid,
  input  logic [11:0] tgt2_i,
  input  logic [11:0] tgt2_q,
  input  logic        tgt3_valid,
  input  logic [11:0] tgt3_i,
  input  logic [11:0] tgt3_q,

  output logic        out_valid,
  output logic [15:0] out_sum_i,
  output logic [15:0] out_sum_q,
  output logic [15:0] out_az_i,
  output logic [15:0] out_az_q,
  output logic [15:0] out_el_i,
  output logic [15:0] out_el_q,

  input  logic        axi_clk,
  input  logic        axi_aresetn,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // RESETS
  // The core reset is taken two stages after its synchronizer. The AXI slave sees the
  // synchronizer output, so it stops accepting on an axi_clk edge before the core is
  // cleared, and it sees the release only after the last stage.
  logic core_sync_n;
  logic core_stage_n;                   // drives the top clock gates' flush
  logic core_rst_n;
  logic core_in_reset;
  logic axi_rst_n;

  mgi_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
    core_rst_n <= core_stage_n;
  end

  assign core_in_reset = !(core_sync_n && core_stage_n && core_rst_n);

  mgi_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_n_in  (axi_aresetn),
    .test_mode   (test_mode),
    .reset_n_out (axi_rst_n)
  );

  logic test_enable;

  assign test_enable = test_mode || scan_en;

  // AXI SLAVE
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        request_full_strobe;
  logic        host_busy;
  logic        host_answer;
  logic [1:0]  host_resp;
  logic [31:0] host_rdata;

  mgi_axi_slave u_axi (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .core_in_reset       (core_in_reset),
    .awvalid             (axi_awvalid),
    .awready             (axi_awready),
    .awaddr              (axi_awaddr),
    .wvalid              (axi_wvalid),
    .wready              (axi_wready),
    .wdata               (axi_wdata),
    .wstrb               (axi_wstrb),
    .bvalid              (axi_bvalid),
    .bready              (axi_bready),
    .bresp               (axi_bresp),
    .arvalid             (axi_arvalid),
    .arready             (axi_arready),
    .araddr              (axi_araddr),
    .rvalid              (axi_rvalid),
    .rready              (axi_rready),
    .rdata               (axi_rdata),
    .rresp               (axi_rresp),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .request_full_strobe (request_full_strobe),
    .host_busy           (host_busy),
    .host_answer         (host_answer),
    .host_resp           (host_resp),
    .host_rdata          (host_rdata)
  );

  // HOST REGISTERS
  logic [23:0] update_period;
  logic [6:0]  seq_length;
  logic [31:0] gain_az;
  logic [31:0] gain_el;
  logic        control_write;
  logic        control_run;
  logic        swap_request;
  logic        seq_run;
  logic        seq_running;
  logic        active_bank;
  logic        swap_pending;
  logic [5:0]  step;
  logic        host_scen_request;
  logic        host_scen_write;
  logic        host_scen_bank;
  logic [7:0]  host_scen_word;
  logic        host_scen_half;
  logic [31:0] host_scen_wdata;
  logic        host_scen_grant;
  logic        host_scen_read_valid;
  logic [63:0] scen_read_data;
  logic        host_cfg_request;
  logic        host_cfg_apply;
  logic        host_cfg_restart;
  logic [1:0]  host_cfg_channel;
  logic        host_cfg_write;
  logic [11:0] host_cfg_address;
  logic [31:0] host_cfg_wdata;
  logic        host_cfg_grant;
  logic        cfg_done;
  logic [31:0] cfg_read_data;
  logic        bist_busy;
  logic        bist_done;
  logic [13:0] bist_fail;

  mgi_host_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .early_rst_n         (core_stage_n),
    .test_enable         (test_enable),
    .core_in_reset       (core_in_reset),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .request_full_strobe (request_full_strobe),
    .busy                (host_busy),
    .answer              (host_answer),
    .answer_resp         (host_resp),
    .answer_rdata        (host_rdata),
    .update_period       (update_period),
    .seq_length          (seq_length),
    .gain_az             (gain_az),
    .gain_el             (gain_el),
    .control_write       (control_write),
    .control_run         (control_run),
    .swap_request        (swap_request),
    .seq_run             (seq_run),
    .seq_running         (seq_running),
    .active_bank         (active_bank),
    .swap_pending        (swap_pending),
    .step                (step),
    .scen_request        (host_scen_request),
    .scen_write          (host_scen_write),
    .scen_bank           (host_scen_bank),
    .scen_word           (host_scen_word),
    .scen_half           (host_scen_half),
    .scen_wdata          (host_scen_wdata),
    .scen_grant          (host_scen_grant),
    .scen_read_valid     (host_scen_read_valid),
    .scen_rdata          (scen_read_data),
    .cfg_request         (host_cfg_request),
    .cfg_apply           (host_cfg_apply),
    .cfg_restart         (host_cfg_restart),
    .cfg_channel         (host_cfg_channel),
    .cfg_write           (host_cfg_write),
    .cfg_address         (host_cfg_address),
    .cfg_wdata           (host_cfg_wdata),
    .cfg_grant           (host_cfg_grant),
    .cfg_done            (cfg_done),
    .cfg_rdata           (cfg_read_data),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail)
  );

  // SEQUENCER
  logic        bist_stop;
  logic        bist_hold;
  logic        seq_bus_owner;
  logic        seq_bus_request;
  logic        seq_bus_apply;
  logic [1:0]  seq_bus_channel;
  logic [11:0] seq_bus_address;
  logic [31:0] seq_bus_wdata;
  logic        seq_bus_grant;
  logic [1:0]  ram_en;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;
  logic [63:0] ram0_rdata;
  logic [63:0] ram1_rdata;

  mgi_sequencer u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .early_rst_n     (core_stage_n),
    .test_enable     (test_enable),
    .update_period   (update_period),
    .seq_length      (seq_length),
    .control_write   (control_write),
    .control_run     (control_run),
    .swap_request    (swap_request),
    .bist_stop       (bist_stop),
    .bist_hold       (bist_hold),
    .seq_run         (seq_run),
    .running         (seq_running),
    .active_bank     (active_bank),
    .swap_pending    (swap_pending),
    .step            (step),
    .host_request    (host_scen_request),
    .host_write      (host_scen_write),
    .host_bank       (host_scen_bank),
    .host_word       (host_scen_word),
    .host_half       (host_scen_half),
    .host_wdata      (host_scen_wdata),
    .host_grant      (host_scen_grant),
    .host_read_valid (host_scen_read_valid),
    .read_data       (scen_read_data),
    .bus_owner       (seq_bus_owner),
    .bus_request     (seq_bus_request),
    .bus_apply       (seq_bus_apply),
    .bus_channel     (seq_bus_channel),
    .bus_address     (seq_bus_address),
    .bus_wdata       (seq_bus_wdata),
    .bus_grant       (seq_bus_grant),
    .bus_done        (cfg_done),
    .ram_en          (ram_en),
    .ram_write       (ram_write),
    .ram_addr        (ram_addr),
    .ram_wdata       (ram_wdata),
    .ram_wmask       (ram_wmask),
    .ram0_rdata      (ram0_rdata),
    .ram1_rdata      (ram1_rdata)
  );

  // CONFIGURATION BUS
  logic [3:0]       cfg_sel;
  logic [3:0]       cfg_write;
  logic [3:0][11:0] cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic             cfg_apply;
  logic             cfg_restart;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic             gain_busy;

  mgi_cfg_master u_cfg (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .early_rst_n  (core_stage_n),
    .test_enable  (test_enable),
    .seq_owner    (seq_bus_owner),
    .seq_request  (seq_bus_request),
    .seq_apply    (seq_bus_apply),
    .seq_channel  (seq_bus_channel),
    .seq_address  (seq_bus_address),
    .seq_wdata    (seq_bus_wdata),
    .seq_grant    (seq_bus_grant),
    .host_request (host_cfg_request),
    .host_apply   (host_cfg_apply),
    .host_restart (host_cfg_restart),
    .host_channel (host_cfg_channel),
    .host_write   (host_cfg_write),
    .host_address (host_cfg_address),
    .host_wdata   (host_cfg_wdata),
    .host_grant   (host_cfg_grant),
    .done         (cfg_done),
    .rdata        (cfg_read_data),
    .gain_busy    (gain_busy),
    .cfg_sel      (cfg_sel),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_apply    (cfg_apply),
    .cfg_restart  (cfg_restart),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata)
  );

  // MEMORY BIST
  logic        bist_start;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_checkerboard;
  logic        bist_clear;
  logic [13:0] bist_fail_in;

  mgi_tap u_tap (
    .tck        (jtag_tck),
    .trst_n     (jtag_trst_n),
    .tms        (jtag_tms),
    .tdi        (jtag_tdi),
    .tdo        (jtag_tdo),
    .tdo_en     (jtag_tdo_en),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  mgi_mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start_async  (bist_start),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .seq_stop     (bist_stop),
    .hold         (bist_hold),
    .en           (bist_en),
    .men          (bist_men),
    .wen          (bist_wen),
    .ren          (bist_ren),
    .addr         (bist_addr),
    .data         (bist_data),
    .checkerboard (bist_checkerboard),
    .clear        (bist_clear),
    .fail_in      (bist_fail_in)
  );

  // BIST BROADCAST
  // One register stage to every memory group keeps them in step with each other.
  logic       mbist_hold;
  logic       mbist_en;
  logic       mbist_men;
  logic       mbist_wen;
  logic       mbist_ren;
  logic [7:0] mbist_addr;
  logic       mbist_data;
  logic       mbist_checker;
  logic       mbist_clear;

  always_ff @(posedge clk) begin
    mbist_hold <= bist_hold;
    mbist_en <= bist_en;
    mbist_men <= bist_men;
    mbist_wen <= bist_wen;
    mbist_ren <= bist_ren;
    mbist_addr <= bist_addr;
    mbist_data <= bist_data;
    mbist_checker <= bist_checkerboard;
    mbist_clear <= bist_clear;
  end

  logic [3:0][2:0] channel_fail;
  logic            scen0_fail;
  logic            scen1_fail;

  always_ff @(posedge clk)
    bist_fail_in <= {scen1_fail, scen0_fail, channel_fail[3], channel_fail[2], channel_fail[1], channel_fail[0]};

  // SCENARIO BANKS
  mgi_sram_1p_256x64 u_scen_ram0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .early_rst_n   (core_stage_n),
    .test_enable   (test_enable),
    .en            (ram_en[0]),
    .write         (ram_write),
    .addr          (ram_addr),
    .wdata         (ram_wdata),
    .wmask         (ram_wmask),
    .rdata         (ram0_rdata),
    .mbist_hold    (mbist_hold),
    .mbist_en      (mbist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (scen0_fail)
  );

  mgi_sram_1p_256x64 u_scen_ram1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .early_rst_n   (core_stage_n),
    .test_enable   (test_enable),
    .en            (ram_en[1]),
    .write         (ram_write),
    .addr          (ram_addr),
    .wdata         (ram_wdata),
    .wmask         (ram_wmask),
    .rdata         (ram1_rdata),
    .mbist_hold    (mbist_hold),
    .mbist_en      (mbist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (scen1_fail)
  );

  // CHANNEL PARTITIONS
  logic [3:0]            chout_valid;
  logic [3:0][5:0][15:0] chout_data;     // parts: sum i, sum q, az i, az q, el i, el q
  logic [3:0][3:0]       channel_scan_in;
  logic [3:0][3:0]       channel_scan_out;

  assign channel_scan_in[0] = scan_in[3:0];
  assign channel_scan_in[1] = channel_scan_out[0];
  assign channel_scan_in[2] = channel_scan_out[1];
  assign channel_scan_in[3] = channel_scan_out[2];

  mgi_channel u_ch0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tgt_valid     (tgt0_valid),
    .tgt_i         (tgt0_i),
    .tgt_q         (tgt0_q),
    .chout_valid   (chout_valid[0]),
    .chout_sum_i   (chout_data[0][0]),
    .chout_sum_q   (chout_data[0][1]),
    .chout_az_i    (chout_data[0][2]),
    .chout_az_q    (chout_data[0][3]),
    .chout_el_i    (chout_data[0][4]),
    .chout_el_q    (chout_data[0][5]),
    .cfg_sel       (cfg_sel[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .cfg_apply     (cfg_apply),
    .cfg_restart   (cfg_restart),
    .mbist_hold    (mbist_hold),
    .mbist_en      (mbist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (channel_fail[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (channel_scan_in[0]),
    .scan_out      (channel_scan_out[0])
  );

  mgi_channel u_ch1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tgt_valid     (tgt1_valid),
    .tgt_i         (tgt1_i),
    .tgt_q         (tgt1_q),
    .chout_valid   (chout_valid[1]),
    .chout_sum_i   (chout_data[1][0]),
    .chout_sum_q   (chout_data[1][1]),
    .chout_az_i    (chout_data[1][2]),
    .chout_az_q    (chout_data[1][3]),
    .chout_el_i    (chout_data[1][4]),
    .chout_el_q    (chout_data[1][5]),
    .cfg_sel       (cfg_sel[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .cfg_apply     (cfg_apply),
    .cfg_restart   (cfg_restart),
    .mbist_hold    (mbist_hold),
    .mbist_en      (mbist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (channel_fail[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (channel_scan_in[1]),
    .scan_out      (channel_scan_out[1])
  );

  mgi_channel u_ch2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tgt_valid     (tgt2_valid),
    .tgt_i         (tgt2_i),
    .tgt_q         (tgt2_q),
    .chout_valid   (chout_valid[2]),
    .chout_sum_i   (chout_data[2][0]),
    .chout_sum_q   (chout_data[2][1]),
    .chout_az_i    (chout_data[2][2]),
    .chout_az_q    (chout_data[2][3]),
    .chout_el_i    (chout_data[2][4]),
    .chout_el_q    (chout_data[2][5]),
    .cfg_sel       (cfg_sel[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .cfg_apply     (cfg_apply),
    .cfg_restart   (cfg_restart),
    .mbist_hold    (mbist_hold),
    .mbist_en      (mbist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (channel_fail[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (channel_scan_in[2]),
    .scan_out      (channel_scan_out[2])
  );

  mgi_channel u_ch3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tgt_valid     (tgt3_valid),
    .tgt_i         (tgt3_i),
    .tgt_q         (tgt3_q),
    .chout_valid   (chout_valid[3]),
    .chout_sum_i   (chout_data[3][0]),
    .chout_sum_q   (chout_data[3][1]),
    .chout_az_i    (chout_data[3][2]),
    .chout_az_q    (chout_data[3][3]),
    .chout_el_i    (chout_data[3][4]),
    .chout_el_q    (chout_data[3][5]),
    .cfg_sel       (cfg_sel[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .cfg_apply     (cfg_apply),
    .cfg_restart   (cfg_restart),
    .mbist_hold    (mbist_hold),
    .mbist_en      (mbist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (channel_fail[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (channel_scan_in[3]),
    .scan_out      (channel_scan_out[3])
  );

  // SUM AND CORRECTION
  logic            sum_valid;
  logic [5:0][17:0] sum_data;
  logic [5:0][15:0] out_data;

  mgi_combiner u_combiner (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .early_rst_n (core_stage_n),
    .test_enable (test_enable),
    .chout_valid (chout_valid),
    .chout_data  (chout_data),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data)
  );

  mgi_correction u_correction (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .early_rst_n (core_stage_n),
    .test_enable (test_enable),
    .gain_az     (gain_az),
    .gain_el     (gain_el),
    .apply       (cfg_apply),
    .gain_busy   (gain_busy),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data),
    .out_valid   (out_valid),
    .out_data    (out_data)
  );

  assign out_sum_i = out_data[0];
  assign out_sum_q = out_data[1];
  assign out_az_i = out_data[2];
  assign out_az_q = out_data[3];
  assign out_el_i = out_data[4];
  assign out_el_q = out_data[5];

  // SCAN OUTPUTS
  // Chains 0 to 3 leave through the last partition and chain 4 is empty until the flow
  // stitches the axi_clk registers in. The gates keep the outputs constant in func.
  assign scan_out[3:0] = channel_scan_out[3] & {4{test_mode}};
  assign scan_out[4] = scan_in[4] && test_mode;

endmodule
