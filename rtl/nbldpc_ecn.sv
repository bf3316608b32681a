// Elementary check node engine, one bubble-check pick a cycle. The start cycle
// loads both operand lists and sets the four track heads. Each of the next ten
// cycles takes the cheapest head, emits it unless its symbol is already in the
// result, and advances that track. An emitted entry is also written over the
// whole tail, so unused entries always repeat the last one.
module nbldpc_ecn (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         chain,
  input  logic [119:0] operand_a,
  input  logic [119:0] operand_b,
  output logic [119:0] result
);

  localparam int ENTRIES = nbldpc_pkg::ENTRIES;
  localparam int TRACKS = 4;

  logic [119:0] source_a;
  logic [5:0]   a_symbol [ENTRIES];
  logic [5:0]   a_cost [ENTRIES];
  logic [5:0]   b_symbol [ENTRIES];
  logic [5:0]   b_cost [ENTRIES];

  logic [5:0]   result_symbol [ENTRIES];
  logic [5:0]   result_cost [ENTRIES];
  logic [ENTRIES-1:0] fill;
  logic [3:0]   picks_left;
  logic         picking;

  logic [TRACKS-1:0] head_valid;
  logic [6:0]   head_cost [TRACKS];
  logic [5:0]   head_symbol [TRACKS];

  // Positions still ahead of each head, one-hot on the moving index
  logic [8:0]   position_0;
  logic [7:0]   position_1;
  logic [7:0]   position_2;
  logic [6:0]   position_3;

  function automatic logic [5:0] symbol_of(input logic [119:0] list, input int k);
    return list[12*k +: 6];
  endfunction

  function automatic logic [5:0] cost_of(input logic [119:0] list, input int k);
    return list[12*k+6 +: 6];
  endfunction

  assign source_a = chain ? result : operand_a;
  assign picking = picks_left != 4'd0;

  // Operands
  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < ENTRIES; k++) begin
        a_symbol[k] <= symbol_of(source_a, k);
        a_cost[k] <= cost_of(source_a, k);
        b_symbol[k] <= symbol_of(operand_b, k);
        b_cost[k] <= cost_of(operand_b, k);
      end
    end
  end

  // First head of each track, (0,0), (1,0), (1,1) and (2,1)
  logic [6:0] start_cost [TRACKS];
  logic [5:0] start_symbol [TRACKS];

  always_comb begin
    start_cost[0] = 7'(cost_of(source_a, 0)) + 7'(cost_of(operand_b, 0));
    start_cost[1] = 7'(cost_of(source_a, 1)) + 7'(cost_of(operand_b, 0));
    start_cost[2] = 7'(cost_of(source_a, 1)) + 7'(cost_of(operand_b, 1));
    start_cost[3] = 7'(cost_of(source_a, 2)) + 7'(cost_of(operand_b, 1));
    start_symbol[0] = symbol_of(source_a, 0) ^ symbol_of(operand_b, 0);
    start_symbol[1] = symbol_of(source_a, 1) ^ symbol_of(operand_b, 0);
    start_symbol[2] = symbol_of(source_a, 1) ^ symbol_of(operand_b, 1);
    start_symbol[3] = symbol_of(source_a, 2) ^ symbol_of(operand_b, 1);
  end

  // Next candidate of each track
  // These depend only on the position registers and the operands, so they
  // settle in parallel with the minimum search below.
  logic [5:0] moving_symbol [TRACKS];
  logic [5:0] moving_cost [TRACKS];
  logic [5:0] fixed_symbol [TRACKS];
  logic [5:0] fixed_cost [TRACKS];
  logic [TRACKS-1:0] next_valid;
  logic [6:0] next_cost [TRACKS];
  logic [5:0] next_symbol [TRACKS];

  always_comb begin
    for (int t = 0; t < TRACKS; t++) begin
      moving_symbol[t] = '0;
      moving_cost[t] = '0;
    end
    for (int b = 1; b < ENTRIES; b++) begin
      moving_symbol[0] = moving_symbol[0] | (b_symbol[b] & {6{position_0[b-1]}});
      moving_cost[0] = moving_cost[0] | (b_cost[b] & {6{position_0[b-1]}});
    end
    for (int a = 2; a < ENTRIES; a++) begin
      moving_symbol[1] = moving_symbol[1] | (a_symbol[a] & {6{position_1[a-2]}});
      moving_cost[1] = moving_cost[1] | (a_cost[a] & {6{position_1[a-2]}});
    end
    for (int b = 2; b < ENTRIES; b++) begin
      moving_symbol[2] = moving_symbol[2] | (b_symbol[b] & {6{position_2[b-2]}});
      moving_cost[2] = moving_cost[2] | (b_cost[b] & {6{position_2[b-2]}});
    end
    for (int a = 3; a < ENTRIES; a++) begin
      moving_symbol[3] = moving_symbol[3] | (a_symbol[a] & {6{position_3[a-3]}});
      moving_cost[3] = moving_cost[3] | (a_cost[a] & {6{position_3[a-3]}});
    end

    fixed_symbol[0] = a_symbol[0];
    fixed_cost[0] = a_cost[0];
    fixed_symbol[1] = b_symbol[0];
    fixed_cost[1] = b_cost[0];
    fixed_symbol[2] = a_symbol[1];
    fixed_cost[2] = a_cost[1];
    fixed_symbol[3] = b_symbol[1];
    fixed_cost[3] = b_cost[1];

    next_valid[0] = |position_0;
    next_valid[1] = |position_1;
    next_valid[2] = |position_2;
    next_valid[3] = |position_3;
    for (int t = 0; t < TRACKS; t++) begin
      next_cost[t] = 7'(fixed_cost[t]) + 7'(moving_cost[t]);
      next_symbol[t] = fixed_symbol[t] ^ moving_symbol[t];
    end
  end

  // Minimum of the four heads
  // An exhausted track compares as the largest key, and a tie goes to the
  // lower track number.
  logic [7:0] key [TRACKS];
  logic [TRACKS-1:0] take;
  logic le_01;
  logic le_02;
  logic le_03;
  logic le_12;
  logic le_13;
  logic le_23;

  always_comb begin
    for (int t = 0; t < TRACKS; t++) begin
      key[t] = {!head_valid[t], head_cost[t]};
    end
    le_01 = key[0] <= key[1];
    le_02 = key[0] <= key[2];
    le_03 = key[0] <= key[3];
    le_12 = key[1] <= key[2];
    le_13 = key[1] <= key[3];
    le_23 = key[2] <= key[3];
    take[0] = picking && head_valid[0] && le_01 && le_02 && le_03;
    take[1] = picking && head_valid[1] && !le_01 && le_12 && le_13;
    take[2] = picking && head_valid[2] && !le_02 && !le_12 && le_23;
    take[3] = picking && head_valid[3] && !le_03 && !le_13 && !le_23;
  end

  // Duplicate test of every head against the result so far
  logic [TRACKS-1:0] duplicate;
  logic emit;
  logic [5:0] pick_symbol;
  logic [5:0] pick_cost;

  always_comb begin
    for (int t = 0; t < TRACKS; t++) begin
      duplicate[t] = 1'b0;
      for (int k = 0; k < ENTRIES; k++) begin
        duplicate[t] = duplicate[t] | (result_symbol[k] == head_symbol[t]);
      end
      duplicate[t] = duplicate[t] & !fill[0];
    end
    emit = |(take & ~duplicate);
    pick_symbol = '0;
    pick_cost = '0;
    for (int t = 0; t < TRACKS; t++) begin
      pick_symbol = pick_symbol | (head_symbol[t] & {6{take[t]}});
      pick_cost = pick_cost | ((head_cost[t][6] ? 6'd63 : head_cost[t][5:0]) & {6{take[t]}});
    end
  end

  // Heads and positions
  always_ff @(posedge clk) begin
    if (start) begin
      head_valid <= '1;
      for (int t = 0; t < TRACKS; t++) begin
        head_cost[t] <= start_cost[t];
        head_symbol[t] <= start_symbol[t];
      end
      position_0 <= 9'd1;
      position_1 <= 8'd1;
      position_2 <= 8'd1;
      position_3 <= 7'd1;
    end else begin
      for (int t = 0; t < TRACKS; t++) begin
        if (take[t]) begin
          head_valid[t] <= next_valid[t];
          head_cost[t] <= next_cost[t];
          head_symbol[t] <= next_symbol[t];
        end
      end
      if (take[0]) begin
        position_0 <= position_0 << 1;
      end
      if (take[1]) begin
        position_1 <= position_1 << 1;
      end
      if (take[2]) begin
        position_2 <= position_2 << 1;
      end
      if (take[3]) begin
        position_3 <= position_3 << 1;
      end
    end
  end

  // Result entries
  always_ff @(posedge clk) begin
    if (start) begin
      fill <= '1;
    end else if (emit) begin
      fill <= fill << 1;
    end
    for (int k = 0; k < ENTRIES; k++) begin
      if (emit && fill[k]) begin
        result_symbol[k] <= pick_symbol;
        result_cost[k] <= pick_cost;
      end
    end
  end

  // Pick count
  always_ff @(posedge clk) begin
    if (reset) begin
      picks_left <= '0;
    end else if (start) begin
      picks_left <= 4'(ENTRIES);
    end else if (picking) begin
      picks_left <= picks_left - 4'd1;
    end
  end

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      result[12*k +: 12] = {result_cost[k], result_symbol[k]};
    end
  end

endmodule
