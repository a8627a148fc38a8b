// March C- memory BIST controller for all SRAMs of the block.
module mgi_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_async,
  output logic        busy,
  output logic        done,
  output logic [13:0] fail,
  output logic        seq_stop,
  output logic        hold,
  output logic        en,
  output logic        men,
  output logic        wen,
  output logic        ren,
  output logic [7:0]  addr,
  output logic        data,
  output logic        checkerboard,
  output logic        clear,
  input  logic [13:0] fail_in
);

  localparam int DRAIN_CYCLES = 8;     // last read to BIST_EN low, covers compare and flag return

  // PHASES
  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    MARCH,
    DRAIN,
    LEAVE
  } phase_t;

  phase_t phase;

  // START EDGE
  logic start_level;
  logic start_history;
  logic start_edge;

  mgi_sync #(.WIDTH(1)) u_start_sync (
    .clk      (clk),
    .async_in (start_async),
    .sync_out (start_level)
  );

  // The history has no reset and samples during reset too, so a start level that is already
  // high when either reset ends is not taken as an edge.
  always_ff @(posedge clk)
    start_history <= start_level;

  assign start_edge = start_level && !start_history;

  // MARCH STEP
  logic [2:0] element;                 // 0 to 5: w0, r0w1, r1w0, down r0w1, down r1w0, r0
  logic       second;                  // second operation at this address
  logic       down;
  logic       paired;
  logic       address_done;
  logic       address_end;
  logic       element_done;
  logic       march_done;
  logic [2:0] next_element;
  logic       next_second;
  logic [7:0] next_addr;
  logic       next_checkerboard;
  logic       next_write;
  logic       next_data;

  always_comb begin
    down = element == 3'd3 || element == 3'd4;
    paired = element != 3'd0 && element != 3'd5;
    address_done = !paired || second;
    address_end = down ? addr == 8'h00 : addr == 8'hFF;
    element_done = address_done && address_end;
    march_done = element_done && element == 3'd5 && checkerboard;

    next_element = element;
    next_second = !address_done;
    next_addr = addr;
    next_checkerboard = checkerboard;
    if (element_done) begin
      next_element = element == 3'd5 ? 3'd0 : element + 3'd1;
      next_checkerboard = checkerboard ^ (element == 3'd5);
      next_addr = element == 3'd2 || element == 3'd3 ? 8'hFF : 8'h00;
    end else if (address_done) begin
      next_addr = down ? addr - 8'd1 : addr + 8'd1;
    end

    next_write = next_element == 3'd0 || next_second;
    case (next_element)
      3'd1, 3'd3: next_data = next_second;
      3'd2, 3'd4: next_data = !next_second;
      default:    next_data = 1'b0;
    endcase
  end

  // SEQUENCE
  logic [2:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      // An abort keeps the hold one cycle longer than BIST_EN, so that no functional MEN
      // rises in the cycle after BIST_EN falls.
      hold <= en;
      en <= 1'b0;
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
      data <= 1'b0;
      checkerboard <= 1'b0;
      addr <= 8'h00;
      element <= 3'd0;
      second <= 1'b0;
      drain_count <= 3'd0;
      clear <= 1'b0;
      done <= 1'b0;
      fail <= 14'd0;
    end else begin
      case (phase)
        ENTER: begin
          phase <= SETTLE;
          clear <= 1'b0;
          en <= 1'b1;
        end

        SETTLE: begin
          phase <= MARCH;
          men <= 1'b1;
          wen <= 1'b1;
        end

        // The step counters wrap to their start values on the last operation, ready for the next run.
        MARCH: begin
          if (march_done)
            phase <= DRAIN;
          men <= !march_done;
          wen <= !march_done && next_write;
          ren <= !march_done && !next_write;
          data <= next_data;
          checkerboard <= next_checkerboard;
          addr <= next_addr;
          element <= next_element;
          second <= next_second;
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
            phase <= LEAVE;
            en <= 1'b0;
          end
        end

        LEAVE: begin
          phase <= IDLE;
          hold <= 1'b0;
          done <= 1'b1;
          fail <= fail_in;
        end

        // IDLE
        default: begin
          if (start_edge) begin
            phase <= ENTER;
            hold <= 1'b1;
            clear <= 1'b1;
            done <= 1'b0;
            fail <= 14'd0;
          end
        end
      endcase
    end
  end

  // OUTPUTS
  assign busy = hold;
  assign seq_stop = clear;

endmodule
