// Decision lanes into the output slot and the grade of each iteration
//
// Every layer-1 write on the message-write bus becomes one masked lane write
// of its decision into the decoding codeword's output slot, and its gap goes
// into the weak count and smallest gap, which restart with the first layer-1
// write of each iteration. At the end we write the header into word 0 and the
// grade into word 95, hand the slot to the output reader and report the codeword.
module nbldpc_decision_writer (
  input  logic        clk,
  input  logic        reset,

  input  logic        write_valid,
  input  logic        write_layer,
  input  logic [9:0]  write_symbol,
  input  logic [5:0]  write_decision,
  input  logic [5:0]  write_gap,

  input  logic [5:0]  weak_threshold,
  input  logic        codeword_start,
  input  logic        codeword_slot,
  input  logic [14:0] codeword_frame,
  input  logic        codeword_finish,
  input  logic        codeword_failed,
  input  logic        codeword_converged,
  input  logic [3:0]  codeword_iterations,
  input  logic [15:0] codeword_cycles,

  output logic [1:0]  slot_we,
  output logic [6:0]  slot_waddr,
  output logic [63:0] slot_wmask,
  output logic [63:0] slot_wdata,

  output logic        handover,
  output logic        handover_slot,

  output logic        done,
  output logic [3:0]  done_iterations,
  output logic        done_converged,
  output logic        done_failed,
  output logic [15:0] done_cycles
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HEADER = 2'd1;
  localparam logic [1:0] GRADE = 2'd2;
  localparam logic [1:0] REPORT = 2'd3;

  logic        slot;
  logic [14:0] frame;
  logic [5:0]  threshold;
  logic        in_layer1;

  logic        lane_valid;
  logic        lane_restart;
  logic [9:0]  lane_symbol;
  logic [5:0]  lane_decision;
  logic [5:0]  lane_gap;

  logic        grade_valid;
  logic        grade_restart;
  logic        grade_weak;
  logic [5:0]  grade_gap;
  logic [9:0]  weak_count;
  logic [5:0]  smallest_gap;

  logic [1:0]  state;

  // Codeword setup
  always_ff @(posedge clk) begin
    if (codeword_start) begin
      slot <= codeword_slot;
      frame <= codeword_frame;
      threshold <= weak_threshold;
    end
  end

  // Layer-1 writes from the bus
  always_ff @(posedge clk) begin
    if (reset) begin
      in_layer1 <= 1'b0;
      lane_valid <= 1'b0;
      lane_restart <= 1'b0;
    end else begin
      if (codeword_start) begin
        in_layer1 <= 1'b0;
      end else if (write_valid) begin
        in_layer1 <= write_layer;
      end
      lane_valid <= write_valid && write_layer;
      lane_restart <= write_valid && write_layer && !in_layer1;
    end
  end

  always_ff @(posedge clk) begin
    lane_symbol <= write_symbol;
    lane_decision <= write_decision;
    lane_gap <= write_gap;
  end

  // Slot write: lanes, then header and grade
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_we <= 2'b00;
    end else begin
      slot_we[0] <= (lane_valid || state == HEADER || state == GRADE) && !slot;
      slot_we[1] <= (lane_valid || state == HEADER || state == GRADE) && slot;
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER) begin
      slot_waddr <= 7'd0;
      slot_wmask <= {16'hFFFF, 48'd0};
      slot_wdata <= {done_failed, frame, 48'd0};
    end else if (state == GRADE) begin
      slot_waddr <= 7'd95;
      slot_wmask <= {16'hFFFF, 48'd0};
      slot_wdata <= {smallest_gap, weak_count, 48'd0};
    end else begin
      slot_waddr <= lane_symbol[9:3];
      slot_wmask <= 64'(48'h3F << (6 * lane_symbol[2:0]));
      slot_wdata <= {16'd0, {8{lane_decision}}};
    end
  end

  // Grade
  always_ff @(posedge clk) begin
    if (reset) begin
      grade_valid <= 1'b0;
      grade_restart <= 1'b0;
    end else begin
      grade_valid <= lane_valid;
      grade_restart <= lane_restart;
    end
  end

  always_ff @(posedge clk) begin
    grade_weak <= lane_gap < threshold;
    grade_gap <= lane_gap;
    if (grade_valid) begin
      if (grade_restart) begin
        weak_count <= 10'(grade_weak);
        smallest_gap <= grade_gap;
      end else begin
        weak_count <= weak_count + 10'(grade_weak);
        if (grade_gap < smallest_gap) begin
          smallest_gap <= grade_gap;
        end
      end
    end
  end

  // Finish: header, grade, then hand over and report. The sequencer's drain
  // lets the last lanes reach the grade before codeword_finish.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      handover <= 1'b0;
      done <= 1'b0;
    end else begin
      handover <= state == REPORT;
      done <= state == REPORT;
      case (state)
        IDLE: begin
          if (codeword_finish) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          state <= GRADE;
        end
        GRADE: begin
          state <= REPORT;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (codeword_finish) begin
      done_failed <= codeword_failed;
      done_converged <= codeword_converged;
      done_iterations <= codeword_iterations;
      done_cycles <= codeword_cycles;
    end
  end

  assign handover_slot = slot;

endmodule
