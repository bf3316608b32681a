// Codeword, layer and iteration control with the static bank table
//
// A free 66-cycle phase counter gives every CNU its period start, and while a
// codeword decodes, a layer counter of LAYER_PERIODS periods walks the read
// table. The counters run READ_LEAD cycles ahead of the banks, so the entry
// at a phase is the read that a bank holds READ_LEAD cycles later. After
// layer 1 the next layer starts before the stop decision, and a stop cancels
// what it has not yet issued.
module nbldpc_sequencer
  import nbldpc_pkg::*;
  import nbldpc_code_pkg::*;
  import nbldpc_schedule_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  input  logic [3:0]                iteration_limit,
  input  logic [5:0]                missing_offset,
  input  logic                      bist_active,
  input  logic                      bist_finished,
  output logic                      bist_allowed,

  input  logic                      writer_idle,
  input  logic                      fill_claim,
  input  logic                      fill_drop,
  input  logic                      fill_slot,
  input  logic                      fill_done,
  input  logic                      full_slot,
  input  logic [1:0][14:0]          slot_frame,
  output logic [1:0]                channel_free,
  output logic                      backlog,

  input  logic                      output_release,
  input  logic                      output_release_slot,

  output logic                      read_valid,
  output logic                      read_message,
  output logic [2:0]                read_cnu,
  output logic [2:0]                read_column,
  output logic                      read_slot,
  output logic                      read_parity,
  output logic                      read_layer,
  output logic                      read_first,
  output logic [7:0]                read_channel_address,
  output logic [7:0]                read_message_address,

  output logic [NUM_CNU-1:0]        period_start,
  output logic [NUM_CNU-1:0]        check_valid,
  output logic [NUM_CNU-1:0][6:0]   check_index,
  output logic [NUM_CNU-1:0]        check_layer,
  output logic [NUM_CNU-1:0]        check_parity,
  output logic [5:0]                cnu_missing_offset,

  input  logic [NUM_CNU-1:0]        check_done,
  input  logic [NUM_CNU-1:0]        check_done_layer,
  input  logic [NUM_CNU-1:0]        check_syndrome_zero,
  input  logic                      write_valid,
  input  logic                      write_layer,
  input  logic                      write_changed,

  output logic                      codeword_start,
  output logic                      codeword_slot,
  output logic [14:0]               codeword_frame,
  output logic                      codeword_finish,
  output logic                      codeword_failed,
  output logic                      codeword_converged,
  output logic [3:0]                codeword_iterations,
  output logic [15:0]               codeword_cycles,
  input  logic                      codeword_done
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;
  localparam logic [1:0] SLOT_DECODING = 2'd3;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] HANDOVER = 2'd3;

  localparam int DRAIN_CYCLES = 8;
  localparam int LAYER_WRITES = SYMBOLS;

  logic [1:0]              state;
  logic [1:0][1:0]         channel_state;
  logic                    older_full;
  logic [1:0]              output_busy;
  logic                    decode_slot;

  logic [6:0]              phase;
  logic [5:0]              period;
  logic [7:0]              check_base;
  logic                    phase_end;
  logic                    layer_end;

  logic                    issue;
  logic                    layer;
  logic                    first_layer;
  logic [3:0]              iteration;
  logic [3:0]              layer1_iteration;
  logic [3:0]              limit;
  logic                    decision_pending;

  logic [1:0]              channel_full;
  logic                    any_full;
  logic                    any_output_free;
  logic                    start_slot;
  logic                    start_output;
  logic                    start;
  logic                    next_issue;

  logic [6:0]              layer0_count;
  logic                    layer0_bad;
  logic                    layer0_ok;
  logic                    layer0_complete;
  logic [6:0]              layer1_count;
  logic                    layer1_bad;
  logic [9:0]              layer1_writes;
  logic                    layer1_changed;
  logic [2:0]              layer0_add;
  logic [2:0]              layer1_add;
  logic                    layer0_fail;
  logic                    layer1_fail;
  logic [6:0]              layer0_total;
  logic [6:0]              layer1_total;
  logic [9:0]              writes_total;
  logic                    changed_total;
  logic                    decide;
  logic                    converged;
  logic                    stop;
  logic [3:0]              drain_count;
  logic [NUM_CNU-1:0]      check_start;

  logic                    read0_valid;
  logic [2:0]              read0_cnu;
  logic [2:0]              read0_column;
  logic signed [8:0]       read0_check;
  logic                    read0_parity;
  logic                    read0_layer;
  logic                    read0_first;
  logic                    read0_slot;
  logic                    read1_valid;
  logic [2:0]              read1_cnu;
  logic [2:0]              read1_column;
  logic [7:0]              read1_sum;
  logic                    read1_parity;
  logic                    read1_layer;
  logic                    read1_first;
  logic                    read1_slot;
  logic [6:0]              read2_offset;

  // Channel slots
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      channel_full[s] = channel_state[s] == SLOT_FULL;
      channel_free[s] = channel_state[s] == SLOT_FREE;
    end
  end

  assign any_full = |channel_full;
  assign any_output_free = !(&output_busy);
  assign start_slot = &channel_full ? older_full : channel_full[1];
  assign start_output = output_busy[0];
  assign start = state == IDLE && any_full && any_output_free && !bist_active && phase_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      channel_state <= {SLOT_FREE, SLOT_FREE};
      older_full <= 1'b0;
      output_busy <= 2'b00;
      backlog <= 1'b0;
    end else if (bist_finished) begin
      channel_state <= {SLOT_FREE, SLOT_FREE};
      output_busy <= 2'b00;
      backlog <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (fill_claim && fill_slot == 1'(s)) begin
          channel_state[s] <= SLOT_FILLING;
        end
        if (fill_drop && fill_slot == 1'(s)) begin
          channel_state[s] <= SLOT_FREE;
        end
        if (fill_done && full_slot == 1'(s)) begin
          channel_state[s] <= SLOT_FULL;
        end
        if (start && start_slot == 1'(s)) begin
          channel_state[s] <= SLOT_DECODING;
        end
        if (codeword_finish && decode_slot == 1'(s)) begin
          channel_state[s] <= SLOT_FREE;
        end
      end

      if (fill_done) begin
        older_full <= channel_full[!full_slot] ? !full_slot : full_slot;
      end

      // Output slots
      for (int s = 0; s < 2; s++) begin
        if (start && start_output == 1'(s)) begin
          output_busy[s] <= 1'b1;
        end
        if (output_release && output_release_slot == 1'(s)) begin
          output_busy[s] <= 1'b0;
        end
      end

      // Backlog: a full slot waits only for an output slot
      backlog <= any_full && (backlog || (state == IDLE && !any_output_free));
    end
  end

  assign bist_allowed = state == IDLE && &channel_free && output_busy == 2'b00 && writer_idle;

  // Phase and layer counters
  assign phase_end = phase == 7'(PERIOD - 1);
  assign layer_end = phase_end && period == 6'(LAYER_PERIODS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else if (phase_end) begin
      phase <= '0;
    end else begin
      phase <= phase + 7'd1;
    end
  end

  assign next_issue = issue && !(layer && iteration == limit);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      period <= '0;
      check_base <= '0;
      issue <= 1'b0;
      layer <= 1'b0;
      first_layer <= 1'b0;
      iteration <= '0;
      layer1_iteration <= '0;
      limit <= '0;
      decision_pending <= 1'b0;
      decode_slot <= 1'b0;
      cnu_missing_offset <= '0;
      drain_count <= '0;
      codeword_cycles <= '0;
      codeword_failed <= 1'b0;
      codeword_converged <= 1'b0;
      codeword_iterations <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            period <= '0;
            check_base <= '0;
            issue <= 1'b1;
            layer <= 1'b0;
            first_layer <= 1'b1;
            iteration <= 4'd1;
            limit <= iteration_limit;
            decode_slot <= start_slot;
            cnu_missing_offset <= missing_offset;
            codeword_cycles <= '0;
          end
        end

        RUN: begin
          if (layer_end) begin
            period <= '0;
            check_base <= '0;
            issue <= next_issue;
            if (next_issue) begin
              layer <= !layer;
              first_layer <= 1'b0;
              if (layer) begin
                iteration <= iteration + 4'd1;
              end else begin
                layer1_iteration <= iteration;
                decision_pending <= 1'b1;
              end
            end
          end else if (phase_end) begin
            period <= period + 6'd1;
            check_base <= check_base + 8'(NUM_CNU);
          end

          if (decide) begin
            decision_pending <= 1'b0;
            codeword_failed <= !converged && stop;
            codeword_converged <= converged;
            codeword_iterations <= layer1_iteration;
            if (stop) begin
              state <= DRAIN;
              issue <= 1'b0;
              drain_count <= 4'(DRAIN_CYCLES - 1);
            end
          end
        end

        // In-flight reads pass the channel banks before the slot is released
        DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 0) begin
            state <= HANDOVER;
          end
        end

        default: begin
          if (codeword_done) begin
            state <= IDLE;
          end
        end
      endcase

      if ((state == RUN || state == DRAIN) && codeword_cycles != 16'hFFFF) begin
        codeword_cycles <= codeword_cycles + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      codeword_start <= 1'b0;
      codeword_finish <= 1'b0;
    end else begin
      codeword_start <= start;
      codeword_finish <= state == DRAIN && drain_count == 0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      codeword_slot <= start_output;
      codeword_frame <= slot_frame[start_slot];
    end
  end

  // Check results per layer
  always_comb begin
    layer0_add = '0;
    layer1_add = '0;
    layer0_fail = 1'b0;
    layer1_fail = 1'b0;
    for (int u = 0; u < NUM_CNU; u++) begin
      if (check_done[u] && !check_done_layer[u]) begin
        layer0_add = layer0_add + 3'd1;
        layer0_fail = layer0_fail || !check_syndrome_zero[u];
      end
      if (check_done[u] && check_done_layer[u]) begin
        layer1_add = layer1_add + 3'd1;
        layer1_fail = layer1_fail || !check_syndrome_zero[u];
      end
    end
  end

  assign layer0_total = layer0_count + 7'(layer0_add);
  assign layer1_total = layer1_count + 7'(layer1_add);
  assign writes_total = layer1_writes + 10'(write_valid && write_layer);
  assign changed_total = layer1_changed || (write_valid && write_layer && write_changed);
  assign decide = state == RUN && layer1_total == 7'(CHECKS) && writes_total == 10'(LAYER_WRITES);
  assign converged = layer0_ok && !layer1_bad && !layer1_fail && !changed_total;
  assign stop = converged || layer1_iteration == limit;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      layer0_count <= '0;
      layer0_bad <= 1'b0;
      layer0_ok <= 1'b0;
      layer0_complete <= 1'b0;
      layer1_count <= '0;
      layer1_bad <= 1'b0;
      layer1_writes <= '0;
      layer1_changed <= 1'b0;
    end else begin
      if (layer0_total == 7'(CHECKS)) begin
        layer0_count <= '0;
        layer0_bad <= 1'b0;
        layer0_ok <= !layer0_bad && !layer0_fail;
        layer0_complete <= 1'b1;
      end else begin
        layer0_count <= layer0_total;
        layer0_bad <= layer0_bad || layer0_fail;
      end

      if (decide) begin
        layer0_complete <= 1'b0;
        layer1_count <= '0;
        layer1_bad <= 1'b0;
        layer1_writes <= '0;
        layer1_changed <= 1'b0;
      end else begin
        layer1_count <= layer1_total;
        layer1_bad <= layer1_bad || layer1_fail;
        layer1_writes <= writes_total;
        layer1_changed <= changed_total;
      end
    end
  end

  // Period starts, one cycle ahead of each CNU's cycle 0
  for (genvar u = 0; u < NUM_CNU; u++) begin : gen_period
    logic signed [8:0] start_check;

    assign start_check = $signed({1'b0, check_base}) + 9'(START_STEP[u]);
    assign check_start[u] = phase == 7'(START_PHASE[u]) && state == RUN && issue &&
                            start_check >= 0 && start_check < 9'sd96;

    always_ff @(posedge clk) begin
      if (reset) begin
        period_start[u] <= 1'b0;
        check_valid[u] <= 1'b0;
      end else begin
        period_start[u] <= phase == 7'(START_PHASE[u]);
        check_valid[u] <= check_start[u];
      end
    end

    always_ff @(posedge clk) begin
      check_index[u] <= start_check[6:0];
      check_layer[u] <= layer;
      check_parity[u] <= period[0] ^ START_DELTA[u][0];
    end
  end

  // Read table lookup
  always_ff @(posedge clk) begin
    if (reset) begin
      read0_valid <= 1'b0;
    end else begin
      read0_valid <= state == RUN && issue && READ_VALID[phase];
    end
  end

  always_ff @(posedge clk) begin
    read0_cnu <= 3'(READ_CNU[phase]);
    read0_column <= 3'(READ_COLUMN[phase]);
    read0_check <= $signed({1'b0, check_base}) + 9'(READ_STEP[phase]);
    read0_parity <= period[0] ^ READ_DELTA[phase][0];
    read0_layer <= layer;
    read0_first <= first_layer;
    read0_slot <= decode_slot;
  end

  // Check range and column shift
  always_ff @(posedge clk) begin
    if (reset) begin
      read1_valid <= 1'b0;
    end else begin
      read1_valid <= read0_valid && read0_check >= 0 && read0_check < 9'sd96;
    end
  end

  always_ff @(posedge clk) begin
    read1_sum <= 8'(read0_check[6:0]) + 8'(SHIFT[read0_layer][read0_column]);
    read1_cnu <= read0_cnu;
    read1_column <= read0_column;
    read1_parity <= read0_parity;
    read1_layer <= read0_layer;
    read1_first <= read0_first;
    read1_slot <= read0_slot;
  end

  // Address register
  assign read2_offset = read1_sum >= 8'd96 ? 7'(read1_sum - 8'd96) : read1_sum[6:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_message <= 1'b0;
    end else begin
      read_valid <= read1_valid;
      read_message <= read1_valid && !read1_first;
    end
  end

  always_ff @(posedge clk) begin
    read_cnu <= read1_cnu;
    read_column <= read1_column;
    read_slot <= read1_slot;
    read_parity <= read1_parity;
    read_layer <= read1_layer;
    read_first <= read1_first;
    read_channel_address <= {read1_column[0], read2_offset};
    read_message_address <= {!read1_layer, read2_offset};
  end

  // A speculative layer must not start a check before the stop decision
  always_ff @(posedge clk) begin
    if (!reset && decision_pending && !layer) begin
      assert (!(|check_start))
        else $error("sequencer: a check started before the stop decision");
    end
    if (!reset && decide) begin
      assert (layer0_complete)
        else $error("sequencer: layer 1 finished before layer 0");
    end
  end

endmodule
