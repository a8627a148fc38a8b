// Slot frame, request register and restart entries of the fading table port.
module mgi_fade_port #(
  parameter int DIFFUSE_TAPS = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         early_rst_n,
  input  logic                         test_enable,
  input  logic                         mbist_hold,
  output logic [1:0]                   frame,

  input  logic [DIFFUSE_TAPS-1:0][7:0] fetch_entry,
  output logic [DIFFUSE_TAPS-1:0]      line_load,
  output logic [7:0]                   line_entry,

  input  logic                         host_pending,
  input  logic                         host_write,
  input  logic [7:0]                   host_addr,
  input  logic [31:0]                  host_wdata,
  output logic                         host_done,
  output logic [3:0][31:0]             restart_word,

  output logic                         ram_en,
  output logic                         ram_write,
  output logic [7:0]                   ram_addr
);

  logic [1:0] next_slot;
  logic       tap_slot;
  logic       host_start;
  logic       host_issued;
  logic       fetch_access;
  logic       host_access;
  logic       access_tap;
  logic [1:0] fetch_returning;
  logic [1:0] host_returning;
  logic [1:0] return_tap;
  logic [1:0][7:0] return_entry;

  // SLOT FRAME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= '0;
    end else begin
      frame <= frame + 2'd1;
    end
  end

  // REQUEST FOR THE NEXT SLOT
  assign next_slot  = frame + 2'd1;
  assign tap_slot   = 32'(next_slot) < DIFFUSE_TAPS;
  assign host_start = next_slot[1] & host_pending & ~host_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_en       <= 1'b0;
      ram_write    <= 1'b0;
      ram_addr     <= '0;
      fetch_access <= 1'b0;
      host_access  <= 1'b0;
      access_tap   <= 1'b0;
    end else begin
      ram_en       <= tap_slot | host_start;
      ram_write    <= host_start & host_write;
      ram_addr     <= tap_slot ? fetch_entry[DIFFUSE_TAPS > 1 ? next_slot[0] : 1'b0] : host_addr;
      fetch_access <= tap_slot;
      host_access  <= host_start;
      access_tap   <= next_slot[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_issued <= 1'b0;
    end else if (host_start) begin
      host_issued <= 1'b1;
    end else if (host_done) begin
      host_issued <= 1'b0;
    end
  end

  // READ RETURN
  // A fetch read while BIST holds the SRAM returns no data and is dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_returning <= '0;
      host_returning  <= '0;
      return_tap      <= '0;
      return_entry    <= '0;
    end else begin
      fetch_returning <= {fetch_returning[0], fetch_access & ~mbist_hold};
      host_returning  <= {host_returning[0], host_access & ~ram_write};
      return_tap      <= {return_tap[0], access_tap};
      return_entry    <= {return_entry[0], ram_addr};
    end
  end

  always_comb begin
    for (int t = 0; t < DIFFUSE_TAPS; t++) begin
      line_load[t] = fetch_returning[1] & (DIFFUSE_TAPS == 1 || return_tap[1] == 1'(t));
    end
  end

  assign line_entry = return_entry[1];
  assign host_done  = (host_access & ram_write) | host_returning[1];

  // RESTART ENTRIES
  // Entries 0 to 3 are copied from every write that reaches the SRAM, so that a restart
  // needs no fetch. The copies have no reset, because reset does not set the table either.
  // Their gates open during reset like every other, and the write term keeps them unchanged.
  for (genvar k = 0; k < 4; k++) begin : g_restart
    logic        entry_write;
    logic        entry_clk;
    logic [31:0] word;

    assign entry_write = ram_en & ram_write & ~mbist_hold & (ram_addr == 8'(k));

    mgi_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .flush       (~early_rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        word <= host_wdata;
      end
    end

    assign restart_word[k] = word;
  end

endmodule
