// Channel partition with the direct scatterer, the specular image and the diffuse taps.
module mgi_channel #(
  parameter int DIFFUSE_TAPS = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tgt_valid,
  input  logic [11:0] tgt_i,
  input  logic [11:0] tgt_q,

  output logic        chout_valid,
  output logic [15:0] chout_sum_i,
  output logic [15:0] chout_sum_q,
  output logic [15:0] chout_az_i,
  output logic [15:0] chout_az_q,
  output logic [15:0] chout_el_i,
  output logic [15:0] chout_el_q,

  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        cfg_apply,
  input  logic        cfg_restart,

  input  logic        mbist_hold,
  input  logic        mbist_en,
  input  logic        mbist_men,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_checker,
  input  logic        mbist_clear,
  output logic [2:0]  mbist_fail,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // A suffix _k marks a value that belongs to the sample at the inputs k cycles earlier.
  logic                          test_enable;

  logic                          sample_valid;
  logic                          input_clk;
  logic                          valid_1;
  logic signed [11:0]            sample_i_1;
  logic signed [11:0]            sample_q_1;
  logic [9:1]                    apply_stage;     // apply strobe beside the sample of its cycle
  logic                          armed;
  logic                          restart;

  logic [7:0]                    delay;
  logic [15:0]                   amplitude;
  logic [31:0]                   phase_rate;
  logic [31:0]                   refl_coef;
  logic [15:0]                   slope_az;
  logic [15:0]                   slope_el_direct;
  logic [15:0]                   slope_el_image;
  logic [DIFFUSE_TAPS-1:0][3:0]  tap_offset;
  logic [DIFFUSE_TAPS-1:0]       tap_enable;
  logic [DIFFUSE_TAPS-1:0][14:0] fade_rate;

  logic                          refl_en;
  logic                          table_write;
  logic [7:0]                    table_addr;
  logic [31:0]                   table_wdata;
  logic [31:0]                   refl_rdata;
  logic                          fade_pending;
  logic                          fade_done;
  logic [31:0]                   fade_rdata;

  logic [1:0]                    frame;
  logic [DIFFUSE_TAPS-1:0][7:0]  fetch_entry;
  logic [DIFFUSE_TAPS-1:0]       line_load;
  logic [7:0]                    line_entry;
  logic                          fade_en;
  logic                          fade_write;
  logic [7:0]                    fade_addr;
  logic [3:0][31:0]              restart_word;

  logic                          delay_write_en;
  logic [7:0]                    delay_write_addr;
  logic [31:0]                   delay_write_data;
  logic                          delay_read_en;
  logic [7:0]                    delay_read_addr;
  logic [31:0]                   delay_read_data;

  logic                          image_valid_5;
  logic signed [11:0]            image_re_5;
  logic signed [11:0]            image_im_5;
  logic signed [12:0]            image_sum_5;
  logic [15:0][24:0]             chain;
  logic                          line_busy;
  logic [DIFFUSE_TAPS-1:0]       tap_busy;
  logic                          coef_enable;

  logic                          direct_valid_9;
  logic signed [15:0]            direct_re_9;
  logic signed [15:0]            direct_im_9;

  logic signed [15:0]            cos_8;
  logic signed [16:0]            sin_minus_cos_8;
  logic signed [16:0]            cos_plus_sin_8;

  logic                          image_valid_9;
  logic signed [26:0]            rot_k1_low;
  logic signed [26:0]            rot_k1_high;
  logic signed [25:0]            rot_k2_low;
  logic signed [26:0]            rot_k2_high;
  logic signed [25:0]            rot_k3_low;
  logic signed [26:0]            rot_k3_high;

  logic [DIFFUSE_TAPS-1:0]              tap_valid_9;
  logic signed [DIFFUSE_TAPS-1:0][17:0] tap_re_9;
  logic signed [DIFFUSE_TAPS-1:0][17:0] tap_im_9;

  logic                          reset_n;

  // TEST
  // The flow stitches the scan chains ahead of this gate. It holds scan_out at 0 in func mode.
  assign test_enable = test_mode | scan_en;
  assign scan_out    = scan_in & {4{test_mode}};

  // RESET REGISTER
  // The reset is registered at the pin, so that its tree to some 3,300 registers gets a whole cycle
  // instead of the port budget.
  // The clock gates register rst_n themselves, so they open and close in the cycles of reset_n.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTER
  // Samples are dropped while BIST holds the channel.
  assign sample_valid = tgt_valid & ~mbist_hold;

  mgi_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (sample_valid | valid_1),
    .flush       (~rst_n),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= sample_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    if (!reset_n || !sample_valid) begin
      sample_i_1 <= '0;
      sample_q_1 <= '0;
    end else begin
      sample_i_1 <= tgt_i;
      sample_q_1 <= tgt_q;
    end
  end

  // APPLY AND RESTART
  // Each unit copies its late parameters from the active registers of stage 1 when the
  // strobe reaches its stage. This holds while two applies are at least 9 cycles apart.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_stage <= '0;
      armed       <= 1'b1;
    end else begin
      apply_stage <= {apply_stage[8:1], cfg_apply};
      armed       <= (cfg_apply & cfg_restart) | (armed & ~valid_1);
    end
  end

  assign restart = armed & valid_1;

  // CONFIGURATION
  mgi_channel_regs #(
    .DIFFUSE_TAPS (DIFFUSE_TAPS)
  ) u_regs (
    .clk             (clk),
    .rst_n             (reset_n),
    .early_rst_n       (rst_n),
    .test_enable     (test_enable),
    .cfg_sel         (cfg_sel),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_apply       (cfg_apply),
    .refl_en         (refl_en),
    .table_write     (table_write),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .refl_rdata      (refl_rdata),
    .fade_pending    (fade_pending),
    .fade_done       (fade_done),
    .fade_rdata      (fade_rdata),
    .delay           (delay),
    .amplitude       (amplitude),
    .phase_rate      (phase_rate),
    .refl_coef       (refl_coef),
    .slope_az        (slope_az),
    .slope_el_direct (slope_el_direct),
    .slope_el_image  (slope_el_image),
    .tap_offset      (tap_offset),
    .tap_enable      (tap_enable),
    .fade_rate       (fade_rate)
  );

  // REFLECTION TABLE
  mgi_sram_1p_256x32 u_refl_ram (
    .clk           (clk),
    .rst_n           (reset_n),
    .early_rst_n     (rst_n),
    .test_enable   (test_enable),
    .en            (refl_en),
    .write         (table_write),
    .addr          (table_addr),
    .wdata         (table_wdata),
    .rdata         (refl_rdata),
    .mbist_hold    (mbist_hold),
    .mbist_en      (mbist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (mbist_fail[2])
  );

  // FADING TABLE
  mgi_fade_port #(
    .DIFFUSE_TAPS (DIFFUSE_TAPS)
  ) u_fade_port (
    .clk          (clk),
    .rst_n          (reset_n),
    .early_rst_n  (rst_n),
    .test_enable  (test_enable),
    .mbist_hold   (mbist_hold),
    .frame        (frame),
    .fetch_entry  (fetch_entry),
    .line_load    (line_load),
    .line_entry   (line_entry),
    .host_pending (fade_pending),
    .host_write   (table_write),
    .host_addr    (table_addr),
    .host_wdata   (table_wdata),
    .host_done    (fade_done),
    .restart_word (restart_word),
    .ram_en       (fade_en),
    .ram_write    (fade_write),
    .ram_addr     (fade_addr)
  );

  mgi_sram_1p_256x32 u_fade_ram (
    .clk           (clk),
    .rst_n           (reset_n),
    .early_rst_n     (rst_n),
    .test_enable   (test_enable),
    .en            (fade_en),
    .write         (fade_write),
    .addr          (fade_addr),
    .wdata         (table_wdata),
    .rdata         (fade_rdata),
    .mbist_hold    (mbist_hold),
    .mbist_en      (mbist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (mbist_fail[1])
  );

  // DELAY LINE
  mgi_delay_line u_delay_line (
    .clk           (clk),
    .rst_n           (reset_n),
    .early_rst_n     (rst_n),
    .test_enable   (test_enable),
    .mbist_hold    (mbist_hold),
    .valid_1       (valid_1),
    .sample_i_1    (sample_i_1),
    .sample_q_1    (sample_q_1),
    .delay         (delay),
    .write_en      (delay_write_en),
    .write_addr    (delay_write_addr),
    .write_data    (delay_write_data),
    .read_en       (delay_read_en),
    .read_addr     (delay_read_addr),
    .read_data     (delay_read_data),
    .image_valid_5 (image_valid_5),
    .image_re_5    (image_re_5),
    .image_im_5    (image_im_5),
    .image_sum_5   (image_sum_5),
    .chain         (chain),
    .line_busy     (line_busy)
  );

  mgi_sram_2p_256x32 u_delay_ram (
    .clk           (clk),
    .rst_n           (reset_n),
    .early_rst_n     (rst_n),
    .test_enable   (test_enable),
    .a_en          (delay_write_en),
    .a_addr        (delay_write_addr),
    .a_wdata       (delay_write_data),
    .b_en          (delay_read_en),
    .b_addr        (delay_read_addr),
    .b_rdata       (delay_read_data),
    .mbist_hold    (mbist_hold),
    .mbist_en      (mbist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (mbist_fail[0])
  );

  // COEFFICIENT PIPELINES
  // The phase and fading coefficient stages clock only while an image word may still need them.
  assign coef_enable = line_busy | (|tap_busy);

  // DIRECT SCATTERER
  mgi_direct_path u_direct_path (
    .clk            (clk),
    .rst_n            (reset_n),
    .early_rst_n      (rst_n),
    .test_enable    (test_enable),
    .valid_1        (valid_1),
    .sample_i_1     (sample_i_1),
    .sample_q_1     (sample_q_1),
    .amplitude      (amplitude),
    .direct_valid_9 (direct_valid_9),
    .direct_re_9    (direct_re_9),
    .direct_im_9    (direct_im_9)
  );

  // SPECULAR IMAGE
  mgi_phase_ramp u_phase_ramp (
    .clk             (clk),
    .rst_n             (reset_n),
    .early_rst_n       (rst_n),
    .test_enable     (test_enable),
    .restart         (restart),
    .phase_rate      (phase_rate),
    .coef_enable     (coef_enable),
    .cos_8           (cos_8),
    .sin_minus_cos_8 (sin_minus_cos_8),
    .cos_plus_sin_8  (cos_plus_sin_8)
  );

  mgi_specular_image u_image (
    .clk             (clk),
    .rst_n             (reset_n),
    .early_rst_n       (rst_n),
    .test_enable     (test_enable),
    .param_load      (apply_stage[4]),
    .refl_coef       (refl_coef),
    .image_valid_5   (image_valid_5),
    .image_re_5      (image_re_5),
    .image_im_5      (image_im_5),
    .image_sum_5     (image_sum_5),
    .cos_8           (cos_8),
    .sin_minus_cos_8 (sin_minus_cos_8),
    .cos_plus_sin_8  (cos_plus_sin_8),
    .image_valid_9   (image_valid_9),
    .rot_k1_low      (rot_k1_low),
    .rot_k1_high     (rot_k1_high),
    .rot_k2_low      (rot_k2_low),
    .rot_k2_high     (rot_k2_high),
    .rot_k3_low      (rot_k3_low),
    .rot_k3_high     (rot_k3_high)
  );

  // DIFFUSE TAPS
  for (genvar t = 0; t < DIFFUSE_TAPS; t++) begin : g_tap
    mgi_fading_tap #(
      .SLOT (t)
    ) u_tap (
      .clk         (clk),
      .rst_n         (reset_n),
      .early_rst_n   (rst_n),
      .test_enable (test_enable),
      .restart     (restart),
      .fade_rate   (fade_rate[t]),
      .frame       (frame),
      .fetch_entry (fetch_entry[t]),
      .line_load   (line_load[t]),
      .line_entry  (line_entry),
      .line_data   (fade_rdata),
      .restart_word (restart_word),
      .param_load  (apply_stage[4]),
      .tap_offset  (tap_offset[t]),
      .tap_enable  (tap_enable[t]),
      .chain       (chain),
      .coef_enable (coef_enable),
      .tap_busy    (tap_busy[t]),
      .tap_valid   (tap_valid_9[t]),
      .tap_re      (tap_re_9[t]),
      .tap_im      (tap_im_9[t])
    );
  end

  // MONOPULSE FORMER
  mgi_monopulse #(
    .DIFFUSE_TAPS (DIFFUSE_TAPS)
  ) u_monopulse (
    .clk             (clk),
    .rst_n             (reset_n),
    .early_rst_n       (rst_n),
    .test_enable     (test_enable),
    .param_load      (apply_stage[9]),
    .slope_az        (slope_az),
    .slope_el_direct (slope_el_direct),
    .slope_el_image  (slope_el_image),
    .direct_valid_9  (direct_valid_9),
    .direct_re_9     (direct_re_9),
    .direct_im_9     (direct_im_9),
    .image_valid_9   (image_valid_9),
    .rot_k1_low      (rot_k1_low),
    .rot_k1_high     (rot_k1_high),
    .rot_k2_low      (rot_k2_low),
    .rot_k2_high     (rot_k2_high),
    .rot_k3_low      (rot_k3_low),
    .rot_k3_high     (rot_k3_high),
    .tap_valid_9     (tap_valid_9),
    .tap_re_9        (tap_re_9),
    .tap_im_9        (tap_im_9),
    .chout_valid     (chout_valid),
    .chout_sum_i     (chout_sum_i),
    .chout_sum_q     (chout_sum_q),
    .chout_az_i      (chout_az_i),
    .chout_az_q      (chout_az_q),
    .chout_el_i      (chout_el_i),
    .chout_el_q      (chout_el_q)
  );

endmodule
