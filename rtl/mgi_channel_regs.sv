// Configuration slave of a channel with shadow and active parameters and table access.
module mgi_channel_regs #(
  parameter int DIFFUSE_TAPS = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          early_rst_n,
  input  logic                          test_enable,

  input  logic                          cfg_sel,
  input  logic                          cfg_write,
  input  logic [11:0]                   cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_ack,
  output logic [31:0]                   cfg_rdata,
  input  logic                          cfg_apply,

  output logic                          refl_en,
  output logic                          table_write,      // used by both tables
  output logic [7:0]                    table_addr,
  output logic [31:0]                   table_wdata,
  input  logic [31:0]                   refl_rdata,

  output logic                          fade_pending,
  input  logic                          fade_done,
  input  logic [31:0]                   fade_rdata,

  output logic [7:0]                    delay,
  output logic [15:0]                   amplitude,
  output logic [31:0]                   phase_rate,
  output logic [31:0]                   refl_coef,
  output logic [15:0]                   slope_az,
  output logic [15:0]                   slope_el_direct,
  output logic [15:0]                   slope_el_image,
  output logic [DIFFUSE_TAPS-1:0][3:0]  tap_offset,       // o_t - 1
  output logic [DIFFUSE_TAPS-1:0]       tap_enable,
  output logic [DIFFUSE_TAPS-1:0][14:0] fade_rate
);

  // Word offsets 0 to 3 are SCEN_LO, SCEN_HI, SLOPE_AZ and SLOPE_EL, then one TAP word per tap.
  localparam int         WORDS        = 4 + DIFFUSE_TAPS;
  localparam logic [9:0] WORD_SCEN_LO = 10'h000;
  localparam logic [9:0] WORD_REFL    = 10'h006;

  logic              aligned;
  logic [9:0]        word;
  logic              access;
  logic              refl_table_access;
  logic              fade_table_access;
  logic              angle_write;
  logic              register_access;
  logic [WORDS-1:0]  word_write;
  logic [31:0]       register_rdata;

  logic [31:0]       shadow[WORDS];
  logic [31:0]       refl_shadow;
  logic              refl_clk;
  logic              apply_clk;
  logic              table_clk;
  logic              table_access;
  logic              response_clk;
  logic              response;

  logic              refl_wait;
  logic              refl_ready;
  logic              refl_to_shadow;    // the read fetches the coefficient for SCEN_LO

  // ACCESS DECODE
  assign aligned           = cfg_addr[1:0] == 2'b00;
  assign word              = cfg_addr[11:2];
  assign access            = cfg_sel & rst_n;
  assign refl_table_access = access & aligned & (cfg_addr[11:10] == 2'b01);
  assign fade_table_access = access & aligned & (cfg_addr[11:10] == 2'b10);
  assign angle_write       = access & aligned & cfg_write & (word == WORD_SCEN_LO);
  assign register_access   = access & ~refl_table_access & ~fade_table_access & ~angle_write;

  // SHADOW REGISTERS
  // Each register has its own clock gate, which opens for a write to it and during reset.
  for (genvar k = 0; k < WORDS; k++) begin : g_shadow
    logic        shadow_clk;
    logic [31:0] value;

    assign word_write[k] = access & cfg_write & aligned & (word == 10'(k));

    mgi_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write[k]),
      .flush       (~early_rst_n),
      .test_enable (test_enable),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= cfg_wdata;
      end
    end

    assign shadow[k] = value;
  end

  // REGISTER READ
  always_comb begin
    register_rdata = '0;
    if (aligned && word < 10'(WORDS)) begin
      register_rdata = shadow[word[2:0]];
    end else if (aligned && word == WORD_REFL) begin
      register_rdata = refl_shadow;
    end
  end

  // TABLE REQUEST
  // Both tables share one request register, since the bus carries one access at a time.
  assign table_access = refl_table_access | angle_write | fade_table_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refl_en      <= 1'b0;
      refl_wait    <= 1'b0;
      refl_ready   <= 1'b0;
      fade_pending <= 1'b0;
    end else begin
      refl_en    <= refl_table_access | angle_write;
      refl_wait  <= refl_en;
      refl_ready <= refl_wait;
      if (fade_table_access) begin
        fade_pending <= 1'b1;
      end else if (fade_done) begin
        fade_pending <= 1'b0;
      end
    end
  end

  mgi_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_access),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      refl_to_shadow <= 1'b0;
      table_write    <= 1'b0;
      table_addr     <= '0;
      table_wdata    <= '0;
    end else begin
      table_write    <= cfg_write & ~angle_write;
      table_addr     <= angle_write ? cfg_wdata[15:8] : cfg_addr[9:2];
      table_wdata    <= cfg_wdata;
      refl_to_shadow <= angle_write;
    end
  end

  // REFLECTION COEFFICIENT
  mgi_clock_gate u_refl_gate (
    .clk         (clk),
    .enable      (refl_ready & refl_to_shadow),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (refl_clk)
  );

  always_ff @(posedge refl_clk) begin
    if (!rst_n) begin
      refl_shadow <= '0;
    end else begin
      refl_shadow <= refl_rdata;
    end
  end

  // ACKNOWLEDGE
  // A table write is acknowledged at the edge at which it reaches the SRAM, and the
  // acknowledge register has no reset of its own, since every term of the response
  // comes from reset registers. An access is therefore acknowledged exactly when it
  // takes effect, also at the edge at which the reset clears the channel, and one that
  // the reset clears first has no effect. The read data clocks in a response cycle and
  // in the next, which clears it, and its gate stands open in reset, which clears it too.
  assign response = register_access | (refl_en & table_write) | (refl_ready & ~table_write) | fade_done;

  always_ff @(posedge clk) begin
    cfg_ack <= response;
  end

  mgi_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response | cfg_ack),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (register_access && !cfg_write) begin
      cfg_rdata <= register_rdata;
    end else if (refl_ready && !table_write && !refl_to_shadow) begin
      cfg_rdata <= refl_rdata;
    end else if (fade_done && !table_write) begin
      cfg_rdata <= fade_rdata;
    end else begin
      cfg_rdata <= '0;
    end
  end

  // ACTIVE PARAMETERS
  // Loaded in the apply cycle, so they belong to the sample at the inputs in that cycle.
  mgi_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (cfg_apply),
    .flush       (~early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    if (!rst_n) begin
      delay           <= '0;
      amplitude       <= '0;
      phase_rate      <= '0;
      refl_coef       <= '0;
      slope_az        <= '0;
      slope_el_direct <= '0;
      slope_el_image  <= '0;
    end else begin
      delay           <= (shadow[0][7:0] == 8'hFF) ? 8'd254 : shadow[0][7:0];
      amplitude       <= shadow[0][31:16];
      phase_rate      <= shadow[1];
      refl_coef       <= refl_shadow;
      slope_az        <= shadow[2][15:0];
      slope_el_direct <= shadow[3][15:0];
      slope_el_image  <= shadow[3][31:16];
    end
  end

  for (genvar t = 0; t < DIFFUSE_TAPS; t++) begin : g_tap_active
    always_ff @(posedge apply_clk) begin
      if (!rst_n) begin
        tap_offset[t] <= '0;
        tap_enable[t] <= 1'b0;
        fade_rate[t]  <= '0;
      end else begin
        tap_offset[t] <= shadow[4+t][3:0];
        tap_enable[t] <= shadow[4+t][8];
        fade_rate[t]  <= (shadow[4+t][31:16] > 16'h4000) ? 15'h4000 : shadow[4+t][30:16];
      end
    end
  end

endmodule
