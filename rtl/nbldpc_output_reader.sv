// Buffer-manager port: finished output slots, 96 beats each, in finishing order
//
// Reads are issued ahead into a small FIFO, counting the words still in the
// output slot's read pipeline, so that the four-cycle read latency does not
// throttle the port. Bits [63:48] are cleared on the way in, except on the
// header and grade beats. The slot is released once its last beat is taken.
module nbldpc_output_reader (
  input  logic              clk,
  input  logic              reset,
  input  logic              bist_active,
  input  logic              bist_finished,

  input  logic              handover,
  input  logic              handover_slot,

  output logic [1:0]        slot_re,
  output logic [6:0]        slot_raddr,
  input  logic [1:0][63:0]  slot_rdata,

  output logic              bm_valid,
  input  logic              bm_ready,
  output logic [63:0]       bm_data,
  output logic              bm_last,

  output logic              release_slot_valid,
  output logic              release_slot
);

  localparam int DEPTH = 6;
  localparam int LATENCY = 4;
  localparam int BEATS = 96;

  logic [1:0]                 queue_valid;
  logic [1:0]                 queue_slot;
  logic                       issue_entry;
  logic [6:0]                 issue_beat;
  logic                       issue;
  logic                       issue_slot;
  logic [2:0]                 credit;

  logic [LATENCY-1:0]         flight_valid;
  logic [LATENCY-1:0]         flight_slot;
  logic [LATENCY-1:0]         flight_keep;
  logic [LATENCY-1:0]         flight_last;
  logic [2:0]                 flight_count;

  logic [DEPTH-1:0][64:0]     fifo;
  logic [2:0]                 fifo_count;
  logic [2:0]                 fifo_read;
  logic [2:0]                 fifo_write;
  logic                       push;
  logic                       pop;
  logic [64:0]                incoming;

  logic                       valid_q;
  logic                       take;
  logic                       advance;

  // Issue
  assign issue_slot = queue_slot[issue_entry];
  assign credit = fifo_count + flight_count;
  assign issue = queue_valid[issue_entry] && issue_beat != 7'(BEATS) && credit < 3'(DEPTH);

  always_comb begin
    flight_count = '0;
    for (int i = 0; i < LATENCY; i++) begin
      flight_count = flight_count + 3'(flight_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_re <= 2'b00;
    end else begin
      slot_re[0] <= issue && !issue_slot;
      slot_re[1] <= issue && issue_slot;
    end
  end

  always_ff @(posedge clk) begin
    slot_raddr <= issue_beat;
  end

  // Read pipeline: request register, wrapper input, macro, wrapper read register
  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[LATENCY-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_slot <= {flight_slot[LATENCY-2:0], issue_slot};
    flight_keep <= {flight_keep[LATENCY-2:0], issue_beat == 7'd0 || issue_beat == 7'(BEATS - 1)};
    flight_last <= {flight_last[LATENCY-2:0], issue_beat == 7'(BEATS - 1)};
  end

  assign push = flight_valid[LATENCY-1];

  always_comb begin
    incoming[63:0] = slot_rdata[flight_slot[LATENCY-1]];
    if (!flight_keep[LATENCY-1]) begin
      incoming[63:48] = '0;
    end
    incoming[64] = flight_last[LATENCY-1];
  end

  // Skid FIFO
  assign take = bm_valid && bm_ready;
  assign advance = !valid_q || take;
  assign pop = fifo_count != 0 && advance;

  always_ff @(posedge clk) begin
    if (reset || bist_finished) begin
      fifo_count <= '0;
      fifo_read <= '0;
      fifo_write <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write == 3'(DEPTH - 1) ? 3'd0 : fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read == 3'(DEPTH - 1) ? 3'd0 : fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_write] <= incoming;
    end
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (reset || bist_finished) begin
      valid_q <= 1'b0;
    end else if (advance) begin
      valid_q <= fifo_count != 0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      bm_data <= fifo[fifo_read][63:0];
    end
  end

  // bm_last is a control output, so it is known from reset on even while no beat is valid
  always_ff @(posedge clk) begin
    if (reset) begin
      bm_last <= 1'b0;
    end else if (pop) begin
      bm_last <= fifo[fifo_read][64];
    end
  end

  assign bm_valid = valid_q && !reset && !bist_active;

  // Slot queue in finishing order
  always_ff @(posedge clk) begin
    if (reset || bist_finished) begin
      queue_valid <= 2'b00;
      issue_entry <= 1'b0;
      issue_beat <= '0;
      release_slot_valid <= 1'b0;
    end else begin
      release_slot_valid <= take && bm_last;
      if (issue) begin
        issue_beat <= issue_beat + 7'd1;
      end
      if (issue_beat == 7'(BEATS) && !issue_entry && queue_valid[1]) begin
        issue_entry <= 1'b1;
        issue_beat <= '0;
      end

      if (take && bm_last) begin
        queue_valid <= {1'b0, queue_valid[1]};
        queue_slot[0] <= queue_slot[1];
        issue_entry <= 1'b0;
        if (!issue_entry) begin
          issue_beat <= '0;
        end
        if (handover) begin
          queue_valid[queue_valid[1] ? 1 : 0] <= 1'b1;
          queue_slot[queue_valid[1] ? 1 : 0] <= handover_slot;
        end
      end else if (handover) begin
        queue_valid[queue_valid[0] ? 1 : 0] <= 1'b1;
        queue_slot[queue_valid[0] ? 1 : 0] <= handover_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && bm_last) begin
      release_slot <= queue_slot[0];
    end
  end

endmodule
