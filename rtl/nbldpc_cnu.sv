// Check-node unit: variable-node front end, three ECN engines, list store and
// posterior. In each 66-cycle period the forward and backward engines run the
// passes of the current check while the merge engine and the posterior finish
// the previous one. The period counter keeps running on its own while a check
// is in flight and waits at cycle 0 once the unit is empty.
module nbldpc_cnu #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         period_start,
  input  logic         check_valid,
  input  logic [6:0]   check_index,
  input  logic         check_layer,
  input  logic         check_parity,
  input  logic [5:0]   missing_offset,

  input  logic         bus_valid,
  input  logic [2:0]   bus_cnu,
  input  logic [2:0]   bus_column,
  input  logic         bus_parity,
  input  logic         bus_layer,
  input  logic         bus_first,
  input  logic [119:0] bus_channel,
  input  logic [127:0] bus_message,

  output logic         write_valid,
  output logic [2:0]   write_column,
  output logic [7:0]   write_address,
  output logic [127:0] write_word,
  output logic         write_layer,
  output logic [9:0]   write_symbol,
  output logic [5:0]   write_decision,
  output logic [5:0]   write_gap,
  output logic         write_changed,

  output logic         check_done,
  output logic         check_done_layer,
  output logic         check_syndrome_zero
);

  localparam int PERIOD = nbldpc_pkg::PERIOD;
  localparam int OP_CYCLES = nbldpc_pkg::OP_CYCLES;
  localparam int POST_C0 = nbldpc_schedule_pkg::POST_C0_CYCLE[INDEX];
  localparam int POST_C7 = nbldpc_schedule_pkg::POST_C7_CYCLE[INDEX];

  // The merge engine reads U7 in cycle 11, so U7 stays pending until then
  // even when its posterior comes earlier.
  localparam int U7_RELEASE = (POST_C7 > OP_CYCLES) ? POST_C7 : OP_CYCLES;

  // The two store posteriors need cycles that the merge results leave free,
  // before the list store hands the slots of B1 and F6 to B5 and F2 in cycle 22
  if (POST_C0 < 1 || POST_C0 >= 2 * OP_CYCLES || POST_C0 % OP_CYCLES == 0
      || POST_C7 < 1 || POST_C7 >= 2 * OP_CYCLES || POST_C7 % OP_CYCLES == 0
      || POST_C0 == POST_C7) begin : bad_schedule
    $error("POST_C0_CYCLE %0d and POST_C7_CYCLE %0d of CNU %0d clash", POST_C0, POST_C7, INDEX);
  end

  // Period counter
  logic [6:0] cycle;
  logic [6:0] cycle_next;
  logic       at_start;

  // Check in its passes and check in its merge
  logic       pass_valid;
  logic [6:0] pass_index;
  logic       pass_layer;
  logic       pass_parity;
  logic       merge_valid;
  logic [6:0] merge_index;
  logic       merge_layer;
  logic       merge_parity;
  logic       phase;
  logic       read_phase;
  logic       merge_set;

  always_comb begin
    if (cycle == 7'(PERIOD - 1)) begin
      cycle_next = '0;
    end else if (at_start && !period_start && !pass_valid) begin
      cycle_next = '0;
    end else begin
      cycle_next = cycle + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= '0;
      at_start <= 1'b1;
      pass_valid <= 1'b0;
      merge_valid <= 1'b0;
      phase <= 1'b0;
      read_phase <= 1'b0;
    end else begin
      cycle <= cycle_next;
      at_start <= cycle_next == 7'd0;
      if (at_start) begin
        pass_valid <= period_start && check_valid;
        merge_valid <= pass_valid;
        phase <= !phase;
      end

      // Parity of the period whose lists the merge and posterior read next cycle
      if (at_start) begin
        read_phase <= (cycle_next == 7'd0) ? !phase : phase;
      end else begin
        read_phase <= (cycle_next == 7'd0) ? phase : !phase;
      end
    end
  end

  // U set of the check in its merge for the next cycle, which in cycle 0 is
  // still the check in its passes
  always_ff @(posedge clk) begin
    if (cycle_next == 7'd0) begin
      merge_set <= at_start ? check_parity : pass_parity;
    end else begin
      merge_set <= at_start ? pass_parity : merge_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (at_start) begin
      pass_index <= check_index;
      pass_layer <= check_layer;
      pass_parity <= check_parity;
      merge_index <= pass_index;
      merge_layer <= pass_layer;
      merge_parity <= pass_parity;
    end
  end

  // Decoded schedule for the next cycle
  logic [5:0] slot;
  logic       op_first;
  logic [7:0] posterior_select;
  logic [7:0] release_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 6'd1;
      op_first <= 1'b1;
      posterior_select <= '0;
      release_select <= '0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        slot[s] <= cycle_next >= 7'(OP_CYCLES * s) && cycle_next < 7'(OP_CYCLES * (s + 1));
      end
      op_first <= cycle_next % 7'(OP_CYCLES) == 7'd0;
      posterior_select <= {cycle_next == 7'(POST_C7),
                           cycle_next == 7'(2 * OP_CYCLES),
                           cycle_next == 7'(4 * OP_CYCLES),
                           cycle_next == 7'd0,
                           cycle_next == 7'(5 * OP_CYCLES),
                           cycle_next == 7'(3 * OP_CYCLES),
                           cycle_next == 7'(OP_CYCLES),
                           cycle_next == 7'(POST_C0)};
      release_select <= {cycle_next == 7'(U7_RELEASE),
                         cycle_next == 7'(2 * OP_CYCLES),
                         cycle_next == 7'(4 * OP_CYCLES),
                         cycle_next == 7'd0,
                         cycle_next == 7'(5 * OP_CYCLES),
                         cycle_next == 7'(3 * OP_CYCLES),
                         cycle_next == 7'(OP_CYCLES),
                         cycle_next == 7'(POST_C0)};
    end
  end

  // Engine control
  // The passes of a new check start with the period start itself, so their
  // operand set comes from the port in cycle 0.
  logic pass_start;
  logic pass_set;
  logic merge_start;
  logic [5:0] forward_write;
  logic [5:0] backward_write;

  always_comb begin
    pass_start = at_start ? (period_start && check_valid) : (op_first && pass_valid);
    pass_set = at_start ? check_parity : pass_parity;
    merge_start = op_first && (at_start ? pass_valid : merge_valid);

    // Slot 0 stores F6 and B1 of the check that just left its passes
    forward_write = {slot[0], slot[5:1]} & {6{op_first && pass_valid}};
    backward_write = {slot[1], slot[2], slot[3], slot[4], slot[5], slot[0]}
                   & {6{op_first && pass_valid}};
  end

  // Front end
  logic         list_valid;
  logic [2:0]   list_column;
  logic         list_parity;
  logic [119:0] list;
  logic [5:0]   list_decision;

  nbldpc_vn_front u_vn_front (
    .clk            (clk),
    .reset          (reset),
    .bus_take       (bus_valid && bus_cnu == 3'(INDEX)),
    .bus_column     (bus_column),
    .bus_parity     (bus_parity),
    .bus_layer      (bus_layer),
    .bus_first      (bus_first),
    .bus_channel    (bus_channel),
    .bus_message    (bus_message),
    .missing_offset (missing_offset),
    .list_valid     (list_valid),
    .list_column    (list_column),
    .list_parity    (list_parity),
    .list           (list),
    .list_decision  (list_decision)
  );

  // Engines
  logic [119:0] forward_a;
  logic [119:0] forward_b;
  logic [119:0] backward_a;
  logic [119:0] backward_b;
  logic [119:0] merge_a;
  logic [119:0] merge_b;
  logic [119:0] forward_result;
  logic [119:0] backward_result;
  logic [119:0] merge_result;

  nbldpc_ecn u_forward (
    .clk       (clk),
    .reset     (reset),
    .start     (pass_start),
    .chain     (!at_start),
    .operand_a (forward_a),
    .operand_b (forward_b),
    .result    (forward_result)
  );

  nbldpc_ecn u_backward (
    .clk       (clk),
    .reset     (reset),
    .start     (pass_start),
    .chain     (!at_start),
    .operand_a (backward_a),
    .operand_b (backward_b),
    .result    (backward_result)
  );

  nbldpc_ecn u_merge (
    .clk       (clk),
    .reset     (reset),
    .start     (merge_start),
    .chain     (1'b0),
    .operand_a (merge_a),
    .operand_b (merge_b),
    .result    (merge_result)
  );

  // List store
  logic         capture;
  logic [119:0] posterior_u;
  logic [5:0]   posterior_decision;
  logic [119:0] posterior_c;

  assign capture = |posterior_select && merge_valid;

  nbldpc_list_store u_list_store (
    .clk                (clk),
    .reset              (reset),
    .u_write            (list_valid),
    .u_write_column     (list_column),
    .u_write_set        (list_parity),
    .u_write_list       (list),
    .u_write_decision   (list_decision),
    .forward_write      (forward_write),
    .forward_list       (forward_result),
    .backward_write     (backward_write),
    .backward_list      (backward_result),
    .write_phase        (phase),
    .slot               (slot),
    .pass_set           (pass_set),
    .forward_a          (forward_a),
    .forward_b          (forward_b),
    .backward_a         (backward_a),
    .backward_b         (backward_b),
    .merge_set          (merge_set),
    .read_phase         (read_phase),
    .merge_a            (merge_a),
    .merge_b            (merge_b),
    .posterior_select   (posterior_select),
    .posterior_set      (merge_parity),
    .posterior_u        (posterior_u),
    .posterior_decision (posterior_decision),
    .posterior_c        (posterior_c),
    .u_release          (release_select & {8{merge_valid}}),
    .u_release_set      (merge_parity),
    .pass_check         (pass_start),
    .merge_check        (merge_start),
    .posterior_check    (capture)
  );

  // Posterior
  logic [2:0] capture_column;

  always_comb begin
    capture_column = '0;
    for (int k = 0; k < 8; k++) begin
      capture_column = capture_column | (3'(k) & {3{posterior_select[k]}});
    end
  end

  nbldpc_posterior u_posterior (
    .clk                 (clk),
    .reset               (reset),
    .capture             (capture),
    .capture_column      (capture_column),
    .capture_index       (merge_index),
    .capture_layer       (merge_layer),
    .capture_last        (posterior_select[4]),
    .capture_u           (posterior_u),
    .capture_c           ((posterior_select[0] || posterior_select[7]) ? posterior_c : merge_result),
    .capture_decision    (posterior_decision),
    .missing_offset      (missing_offset),
    .write_valid         (write_valid),
    .write_column        (write_column),
    .write_address       (write_address),
    .write_word          (write_word),
    .write_layer         (write_layer),
    .write_symbol        (write_symbol),
    .write_decision      (write_decision),
    .write_gap           (write_gap),
    .write_changed       (write_changed),
    .check_done          (check_done),
    .check_done_layer    (check_done_layer),
    .check_syndrome_zero (check_syndrome_zero)
  );

  // A period may only start where the counter expects one
  always_ff @(posedge clk) begin
    if (!reset && period_start) begin
      assert (at_start)
        else $error("period start in cycle %0d of a running period", cycle);
    end
  end

endmodule
