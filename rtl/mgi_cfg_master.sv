// Configuration bus master that serves the sequencer and the host, one access at a time.
module mgi_cfg_master (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              early_rst_n,
  input  logic              test_enable,

  // sequencer, which owns the bus for a whole update
  input  logic              seq_owner,
  input  logic              seq_request,
  input  logic              seq_apply,
  input  logic [1:0]        seq_channel,
  input  logic [11:0]       seq_address,
  input  logic [31:0]       seq_wdata,
  output logic              seq_grant,

  // host
  input  logic              host_request,
  input  logic              host_apply,
  input  logic              host_restart,
  input  logic [1:0]        host_channel,
  input  logic              host_write,
  input  logic [11:0]       host_address,
  input  logic [31:0]       host_wdata,
  output logic              host_grant,

  output logic              done,
  output logic [31:0]       rdata,
  input  logic              gain_busy,

  // channel ports
  output logic [3:0]        cfg_sel,
  output logic [3:0]        cfg_write,
  output logic [3:0][11:0]  cfg_addr,
  output logic [3:0][31:0]  cfg_wdata,
  output logic              cfg_apply,
  output logic              cfg_restart,
  input  logic [3:0]        cfg_ack,
  input  logic [3:0][31:0]  cfg_rdata
);

  // ARBITRATION
  // An apply also waits until the previous one has reached the gain correction, which
  // has room for one apply in flight.
  logic outstanding;
  logic access_free;
  logic apply_free;
  logic seq_turn;
  logic host_turn;
  logic start_access;
  logic start_apply;

  assign access_free = !outstanding;
  assign apply_free = !outstanding && !cfg_apply && !gain_busy;
  assign seq_turn = seq_request ? access_free : seq_apply && apply_free;
  assign host_turn = !seq_owner && (host_request ? access_free : host_apply && apply_free);

  assign seq_grant = seq_turn;
  assign host_grant = host_turn;
  assign start_access = (seq_turn && seq_request) || (host_turn && host_request);
  assign start_apply = (seq_turn && seq_apply) || (host_turn && host_apply);

  logic [1:0]  next_channel;
  logic        next_write;
  logic [11:0] next_address;
  logic [31:0] next_wdata;

  assign next_channel = seq_owner ? seq_channel : host_channel;
  assign next_write = seq_owner || host_write;
  assign next_address = seq_owner ? seq_address : host_address;
  assign next_wdata = seq_owner ? seq_wdata : host_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= 1'b0;
    else if (start_access)
      outstanding <= 1'b1;
    else if (done)
      outstanding <= 1'b0;
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sel <= 4'd0;
      cfg_apply <= 1'b0;
      cfg_restart <= 1'b0;
    end else begin
      for (int ch = 0; ch < 4; ch++)
        cfg_sel[ch] <= start_access && next_channel == 2'(ch);
      cfg_apply <= start_apply;
      cfg_restart <= start_apply && !seq_owner && host_restart;
    end
  end

  // ACKNOWLEDGE STAGE
  // No reset, because the host registers still wait for the acknowledge of an access
  // that a channel completes in the cycles after the core reset reaches this stage.
  // The channels' acknowledges are 0 while they are in reset.
  logic [3:0]       ack_q;
  logic [3:0][31:0] rdata_q;

  always_ff @(posedge clk)
    ack_q <= cfg_ack;

  // REQUEST
  // One request register serves all four channels, since a channel samples the
  // request only in the cycle of its select. This keeps three 45-bit copies off
  // the top's strip, which is short of east-west tracks.
  logic        request_clk;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;

  mgi_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start_access),
    .flush       (!early_rst_n),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (start_access) begin
      request_write <= next_write;
      request_address <= next_address;
      request_wdata <= next_wdata;
    end
  end

  assign cfg_write = {4{request_write}};
  assign cfg_addr = {4{request_address}};
  assign cfg_wdata = {4{request_wdata}};

  // READ DATA
  // The read data of a channel clocks in an acknowledge and while it still holds
  // data, so that it returns to zero.
  for (genvar ch = 0; ch < 4; ch++) begin : g_channel
    logic rdata_clk;

    mgi_clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      (cfg_ack[ch] || rdata_q[ch] != 32'd0),
      .flush       (!early_rst_n),
      .test_enable (test_enable),
      .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk)
      rdata_q[ch] <= cfg_ack[ch] ? cfg_rdata[ch] : 32'd0;
  end

  assign done = |ack_q;
  assign rdata = rdata_q[0] | rdata_q[1] | rdata_q[2] | rdata_q[3];

endmodule
