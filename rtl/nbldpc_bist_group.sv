// March C- controller for the macros of one floorplan region
//
// One generator walks March C- (w0; up r0 w1; up r1 w0; down r0 w1;
// down r1 w0; r0), one operation a cycle, over every large macro of the group
// in lock-step, first with a solid and then with a checkerboard background, and
// then does the same over the small macros when the group has any. Each macro
// has its own comparator on its wrapper's read register, two cycles behind the
// read, and a mismatch sets that macro's sticky fail bit.
module nbldpc_bist_group #(
  parameter int NUM_LARGE = 4,
  parameter int NUM_SMALL = 0
) (
  input  logic                                           clk,
  input  logic                                           reset,
  input  logic                                           start,
  output logic                                           done,
  output logic [NUM_LARGE+NUM_SMALL-1:0]                 fail,

  output logic                                           large_active,
  output logic                                           large_ce,
  output logic                                           large_we,
  output logic [7:0]                                     large_addr,
  output logic [127:0]                                   large_wdata,
  input  logic [NUM_LARGE-1:0][127:0]                    large_rdata,

  output logic                                           small_active,
  output logic                                           small_we,
  output logic                                           small_re,
  output logic [6:0]                                     small_waddr,
  output logic [6:0]                                     small_raddr,
  output logic [63:0]                                    small_wdata,
  input  logic [(NUM_SMALL > 0 ? NUM_SMALL - 1 : 0):0][63:0] small_rdata
);

  localparam int ELEMENTS = 6;

  // Generator state: the next operation to issue
  logic       running;
  logic       small_phase;
  logic       checkerboard;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;

  logic       descending;
  logic       last_operation;
  logic       last_address;
  logic [7:0] top_address;
  logic       operation_write;
  logic       operation_value;

  // Issue registers, which drive the wrappers
  logic       active;
  logic [7:0] address_issue;
  logic       even_value;
  logic       odd_value;

  // Compare pipeline, stage 1 lines up with the macro output and stage 2 with
  // the wrapper's read register
  logic       large_read_issue;
  logic       small_read_issue;
  logic [2:1] large_read;
  logic [2:1] small_read;
  logic [2:1] even_expected;
  logic [2:1] odd_expected;
  logic [127:0] large_expected;
  logic [63:0]  small_expected;
  logic       finish;

  // Element table
  always_comb begin
    descending = element == 3'd3 || element == 3'd4;
    last_operation = element == 3'd0 || element == 3'd5 || second;
    operation_write = second || element == 3'd0;
    case (element)
      3'd0: operation_value = 1'b0;
      3'd1: operation_value = second;
      3'd2: operation_value = !second;
      3'd3: operation_value = second;
      3'd4: operation_value = !second;
      default: operation_value = 1'b0;
    endcase
  end

  assign top_address = small_phase ? 8'd127 : 8'd255;
  assign last_address = descending ? address == 8'd0 : address == top_address;

  // Generator
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      small_phase <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
      small_phase <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      if (!last_operation) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element != 3'(ELEMENTS - 1)) begin
          element <= element + 3'd1;
          address <= element == 3'd2 || element == 3'd3 ? top_address : 8'd0;
        end else begin
          element <= 3'd0;
          address <= 8'd0;
          if (!checkerboard) begin
            checkerboard <= 1'b1;
          end else if (NUM_SMALL > 0 && !small_phase) begin
            checkerboard <= 1'b0;
            small_phase <= 1'b1;
          end else begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  // Issue. The checkerboard flips from bit to bit and from word to word, so a
  // word only ever holds two bit values and two flops carry all its data.
  always_ff @(posedge clk) begin
    if (reset) begin
      large_ce <= 1'b0;
      large_we <= 1'b0;
      small_we <= 1'b0;
      small_re <= 1'b0;
    end else begin
      large_ce <= running && !small_phase;
      large_we <= running && !small_phase && operation_write;
      small_we <= running && small_phase && operation_write;
      small_re <= running && small_phase && !operation_write;
    end
  end

  always_ff @(posedge clk) begin
    address_issue <= address;
    even_value <= operation_value ^ (checkerboard && address[0]);
    odd_value <= operation_value ^ (checkerboard && !address[0]);
  end

  assign large_active = active;
  assign large_addr = address_issue;
  assign large_wdata = {64{odd_value, even_value}};

  assign small_active = NUM_SMALL > 0 && active;
  assign small_waddr = address_issue[6:0];
  assign small_raddr = address_issue[6:0];
  assign small_wdata = {32{odd_value, even_value}};

  // Compare pipeline
  assign large_read_issue = large_ce && !large_we;
  assign small_read_issue = small_re;

  always_ff @(posedge clk) begin
    if (reset) begin
      large_read <= '0;
      small_read <= '0;
    end else begin
      large_read <= {large_read[1], large_read_issue};
      small_read <= {small_read[1], small_read_issue};
    end
  end

  always_ff @(posedge clk) begin
    even_expected <= {even_expected[1], even_value};
    odd_expected <= {odd_expected[1], odd_value};
  end

  assign large_expected = {64{odd_expected[2], even_expected[2]}};
  assign small_expected = {32{odd_expected[2], even_expected[2]}};

  // Run state. We finish in the cycle of the last compare, so done and the
  // final fail bits appear together.
  assign finish = active && !running && !large_ce && !small_re && !small_we && !large_read[1] && !small_read[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      done <= 1'b0;
    end else if (finish) begin
      active <= 1'b0;
      done <= 1'b1;
    end
  end

  // Comparators, one per macro
  always_ff @(posedge clk) begin
    if (reset || start) begin
      fail <= '0;
    end else begin
      for (int i = 0; i < NUM_LARGE; i++) begin
        if (large_read[2] && large_rdata[i] != large_expected) begin
          fail[i] <= 1'b1;
        end
      end
      for (int i = 0; i < NUM_SMALL; i++) begin
        if (small_read[2] && small_rdata[i] != small_expected) begin
          fail[NUM_LARGE + i] <= 1'b1;
        end
      end
    end
  end

endmodule
