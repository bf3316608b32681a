// List store of a check-node unit. U lists sit in two sets chosen by the check
// parity, so the loads for check n + 2 land while check n still reads its own.
// The F and B lists of two checks in a row share seven F slots and six B slots,
// each list in a fixed slot by the parity of its period. Each read port only
// reaches the lists that the period schedule lets it read.
module nbldpc_list_store (
  input  logic         clk,
  input  logic         reset,

  input  logic         u_write,
  input  logic [2:0]   u_write_column,
  input  logic         u_write_set,
  input  logic [119:0] u_write_list,
  input  logic [5:0]   u_write_decision,

  input  logic [5:0]   forward_write,
  input  logic [119:0] forward_list,
  input  logic [5:0]   backward_write,
  input  logic [119:0] backward_list,
  input  logic         write_phase,

  input  logic [5:0]   slot,
  input  logic         pass_set,
  output logic [119:0] forward_a,
  output logic [119:0] forward_b,
  output logic [119:0] backward_a,
  output logic [119:0] backward_b,
  input  logic         merge_set,
  input  logic         read_phase,
  output logic [119:0] merge_a,
  output logic [119:0] merge_b,

  input  logic [7:0]   posterior_select,
  input  logic         posterior_set,
  output logic [119:0] posterior_u,
  output logic [5:0]   posterior_decision,
  output logic [119:0] posterior_c,

  input  logic [7:0]   u_release,
  input  logic         u_release_set,
  input  logic         pass_check,
  input  logic         merge_check,
  input  logic         posterior_check
);

  localparam int COLUMNS = nbldpc_pkg::COLUMNS;
  localparam int F_SLOTS = 7;
  localparam int B_SLOTS = 6;

  // Slot of F(k) and B(k) by period parity
  // A list lives from its write in its own period to its last read in the
  // next, and two lists share a slot only where one is read before the other
  // is written. F6 and B1 give up their slots from cycle 22 of the next
  // period, which holds while their posteriors come before that.
  function automatic int f_slot_of(input logic parity, input int k);
    case (k)
      1: return parity ? 5 : 1;
      2: return parity ? 4 : 3;
      3: return parity ? 0 : 6;
      4: return 2;
      5: return parity ? 1 : 0;
      default: return parity ? 3 : 4;
    endcase
  endfunction

  function automatic int b_slot_of(input logic parity, input int k);
    case (k)
      1: return parity ? 2 : 0;
      2: return parity ? 2 : 0;
      3: return parity ? 1 : 3;
      4: return parity ? 3 : 1;
      5: return parity ? 0 : 2;
      default: return parity ? 4 : 5;
    endcase
  endfunction

  logic [119:0] u_list [2][COLUMNS];
  logic [5:0]   u_decision [2][COLUMNS];
  logic [119:0] f_slot [F_SLOTS];
  logic [119:0] b_slot [B_SLOTS];

  // U lists
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        if (u_write && u_write_set == 1'(p) && u_write_column == 3'(k)) begin
          u_list[p][k] <= u_write_list;
          u_decision[p][k] <= u_write_decision;
        end
      end
    end
  end

  // F and B lists
  // forward_write[k-1] writes F(k) and backward_write[k-1] writes B(k).
  logic [F_SLOTS-1:0] f_write;
  logic [B_SLOTS-1:0] b_write;

  always_comb begin
    f_write = '0;
    b_write = '0;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < F_SLOTS; i++) begin
        if (f_slot_of(write_phase, k + 1) == i) begin
          f_write[i] = f_write[i] | forward_write[k];
        end
      end
      for (int i = 0; i < B_SLOTS; i++) begin
        if (b_slot_of(write_phase, k + 1) == i) begin
          b_write[i] = b_write[i] | backward_write[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < F_SLOTS; i++) begin
      if (f_write[i]) begin
        f_slot[i] <= forward_list;
      end
    end
    for (int i = 0; i < B_SLOTS; i++) begin
      if (b_write[i]) begin
        b_slot[i] <= backward_list;
      end
    end
  end

  // Pass operands
  // Slot s of the period runs F(s+1) and B(6-s). The set select comes last
  // because in the first cycle of a period it arrives with the period start.
  logic [119:0] forward_b_set [2];
  logic [119:0] backward_b_set [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      forward_b_set[p] = '0;
      backward_b_set[p] = '0;
      for (int s = 0; s < 6; s++) begin
        forward_b_set[p] = forward_b_set[p] | (u_list[p][s+1] & {120{slot[s]}});
        backward_b_set[p] = backward_b_set[p] | (u_list[p][6-s] & {120{slot[s]}});
      end
    end
    forward_a = pass_set ? u_list[1][0] : u_list[0][0];
    backward_a = pass_set ? u_list[1][COLUMNS-1] : u_list[0][COLUMNS-1];
    forward_b = pass_set ? forward_b_set[1] : forward_b_set[0];
    backward_b = pass_set ? backward_b_set[1] : backward_b_set[0];
  end

  // Merge operands, C1 C6 C2 C5 C3 C4 by slot
  // Slot s of the period reads F(merge_f_list(s)) and B(merge_b_list(s)), where 0 marks
  // U0 and 7 marks U7.
  function automatic int merge_f_list(input int s);
    case (s)
      0: return 0;
      1: return 5;
      2: return 1;
      3: return 4;
      4: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int merge_b_list(input int s);
    case (s)
      0: return 2;
      1: return 7;
      2: return 3;
      3: return 6;
      4: return 4;
      default: return 5;
    endcase
  endfunction

  logic [119:0] merge_u0;
  logic [119:0] merge_u7;
  logic [F_SLOTS-1:0] merge_f_select;
  logic [B_SLOTS-1:0] merge_b_select;

  always_comb begin
    merge_f_select = '0;
    merge_b_select = '0;
    for (int s = 0; s < 6; s++) begin
      for (int i = 0; i < F_SLOTS; i++) begin
        if (merge_f_list(s) != 0 && f_slot_of(read_phase, merge_f_list(s)) == i) begin
          merge_f_select[i] = merge_f_select[i] | slot[s];
        end
      end
      for (int i = 0; i < B_SLOTS; i++) begin
        if (merge_b_list(s) != 7 && b_slot_of(read_phase, merge_b_list(s)) == i) begin
          merge_b_select[i] = merge_b_select[i] | slot[s];
        end
      end
    end

    merge_u0 = merge_set ? u_list[1][0] : u_list[0][0];
    merge_u7 = merge_set ? u_list[1][COLUMNS-1] : u_list[0][COLUMNS-1];
    merge_a = merge_u0 & {120{slot[0]}};
    for (int i = 0; i < F_SLOTS; i++) begin
      merge_a = merge_a | (f_slot[i] & {120{merge_f_select[i]}});
    end
    merge_b = merge_u7 & {120{slot[1]}};
    for (int i = 0; i < B_SLOTS; i++) begin
      merge_b = merge_b | (b_slot[i] & {120{merge_b_select[i]}});
    end
  end

  // Posterior operands
  logic [119:0] posterior_u_set [2];
  logic [5:0]   posterior_decision_set [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      posterior_u_set[p] = '0;
      posterior_decision_set[p] = '0;
      for (int k = 0; k < COLUMNS; k++) begin
        posterior_u_set[p] = posterior_u_set[p] | (u_list[p][k] & {120{posterior_select[k]}});
        posterior_decision_set[p] = posterior_decision_set[p]
                                  | (u_decision[p][k] & {6{posterior_select[k]}});
      end
    end
    posterior_u = posterior_set ? posterior_u_set[1] : posterior_u_set[0];
    posterior_decision = posterior_set ? posterior_decision_set[1] : posterior_decision_set[0];
    posterior_c = posterior_select[0] ? b_slot[b_slot_of(read_phase, 1)] : f_slot[f_slot_of(read_phase, 6)];
  end

  // U lifetime
  // A U list is pending from its write until the last read of its check. A
  // write into a pending list would corrupt a check in flight, and a read of a
  // list that is not pending would use a stale one.
  logic [COLUMNS-1:0] pending [2];
  logic [COLUMNS-1:0] released [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      released[p] = (u_release_set == 1'(p)) ? u_release : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending[0] <= '0;
      pending[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < COLUMNS; k++) begin
          if (u_write && u_write_set == 1'(p) && u_write_column == 3'(k)) begin
            pending[p][k] <= 1'b1;
          end else if (released[p][k]) begin
            pending[p][k] <= 1'b0;
          end
        end
      end
    end
  end

  logic [COLUMNS-1:0] pass_needs;
  logic [COLUMNS-1:0] merge_needs;

  always_comb begin
    pass_needs = '0;
    for (int s = 0; s < 6; s++) begin
      pass_needs[s+1] = pass_needs[s+1] | slot[s];
      pass_needs[6-s] = pass_needs[6-s] | slot[s];
    end
    pass_needs[0] = slot[0];
    pass_needs[COLUMNS-1] = slot[0];
    merge_needs = '0;
    merge_needs[0] = slot[0];
    merge_needs[COLUMNS-1] = slot[1];
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (u_write) begin
        assert (!(pending[u_write_set][u_write_column] && !released[u_write_set][u_write_column]))
          else $error("U%0d of set %0d written while a read is pending", u_write_column, u_write_set);
      end
      if (pass_check) begin
        assert ((pass_needs & ~pending[pass_set]) == '0)
          else $error("pass reads a stale U list, set %0d needs %b has %b",
                      pass_set, pass_needs, pending[pass_set]);
      end
      if (merge_check) begin
        assert ((merge_needs & ~pending[merge_set]) == '0)
          else $error("merge reads a stale U list, set %0d", merge_set);
      end
      if (posterior_check) begin
        assert ((posterior_select & ~pending[posterior_set]) == '0)
          else $error("posterior reads a stale U list, set %0d", posterior_set);
      end
    end
  end

endmodule
