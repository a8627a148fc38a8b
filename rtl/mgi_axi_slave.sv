// AXI4-Lite slave on axi_clk that hands each transfer to the clk domain as a level request.
module mgi_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,          // synchronized axi_aresetn
  input  logic        core_in_reset,      // clk-domain view, asserted early and released late

  input  logic        awvalid,
  output logic        awready,
  input  logic [15:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [15:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  output logic        request_full_strobe,
  input  logic        host_busy,
  input  logic        host_answer,
  input  logic [1:0]  host_resp,
  input  logic [31:0] host_rdata
);

  localparam logic [1:0] SLVERR = 2'b10;

  // ACCEPT
  // READY is registered and raised for one cycle after both valids were seen, so the
  // handshake always falls in a cycle where the master still holds them.
  logic write_ready;
  logic idle;
  logic write_offered;
  logic write_accept;
  logic read_accept;

  assign awready = write_ready;
  assign wready = write_ready;

  assign idle = !request && !bvalid && !rvalid && !write_ready && !arready && !host_busy && !core_in_reset;
  assign write_offered = awvalid && wvalid;
  assign write_accept = write_ready && awvalid && wvalid;
  assign read_accept = arready && arvalid;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      arready <= 1'b0;
    end else begin
      write_ready <= idle && write_offered;
      arready <= idle && !write_offered && arvalid;
    end
  end

  // REQUEST FIELDS
  // No reset, because an access already passed to clk keeps using them through an AXI reset.
  always_ff @(posedge axi_clk) begin
    if (write_accept) begin
      request_write <= 1'b1;
      request_address <= awaddr;
      request_wdata <= wdata;
      request_full_strobe <= wstrb == 4'hF;
    end else if (read_accept) begin
      request_write <= 1'b0;
      request_address <= araddr;
    end
  end

  // REQUEST AND RESPONSE
  // A transfer accepted at the edge where the core reset is first seen is answered here
  // with SLVERR and never reaches clk. A request outstanding in the core reset is
  // answered here with SLVERR only while the clk side has not taken it up, since the
  // clk side starts nothing from the cycle in which core_in_reset rises; one taken up
  // is answered by the clk side, which says whether it took effect.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
      rvalid <= 1'b0;
      rresp <= 2'b00;
      rdata <= 32'd0;
    end else begin
      if ((write_accept || read_accept) && !core_in_reset)
        request <= 1'b1;

      if (write_accept && core_in_reset) begin
        bvalid <= 1'b1;
        bresp <= SLVERR;
      end

      if (read_accept && core_in_reset) begin
        rvalid <= 1'b1;
        rresp <= SLVERR;
        rdata <= 32'd0;
      end

      if (request && (host_answer || (core_in_reset && !host_busy))) begin
        request <= 1'b0;
        if (request_write) begin
          bvalid <= 1'b1;
          bresp <= host_answer ? host_resp : SLVERR;
        end else begin
          rvalid <= 1'b1;
          rresp <= host_answer ? host_resp : SLVERR;
          rdata <= host_answer ? host_rdata : 32'd0;
        end
      end

      if (bvalid && bready)
        bvalid <= 1'b0;

      if (rvalid && rready)
        rvalid <= 1'b0;
    end
  end

endmodule
