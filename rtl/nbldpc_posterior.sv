// Posterior of one check input a cycle, and the message write that follows it.
// Each (U, C) pair is matched symbol by symbol into 20 candidates, the best
// and second are found in (cost, number) order, and the result leaves as the
// decision, the gap and the message word C / h(L, k), four cycles after the
// capture. The best check-domain symbols of a check are summed into its syndrome.
module nbldpc_posterior (
  input  logic         clk,
  input  logic         reset,
  input  logic         capture,
  input  logic [2:0]   capture_column,
  input  logic [6:0]   capture_index,
  input  logic         capture_layer,
  input  logic         capture_last,
  input  logic [119:0] capture_u,
  input  logic [119:0] capture_c,
  input  logic [5:0]   capture_decision,
  input  logic [5:0]   missing_offset,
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

  localparam int ENTRIES = nbldpc_pkg::ENTRIES;
  localparam int PAIRS = ENTRIES / 2;

  typedef struct packed {
    logic [2:0] column;
    logic       layer;
    logic       last;
    logic [5:0] decision;
  } tag_t;

  function automatic logic [5:0] symbol_of(input logic [119:0] entries, input int k);
    return entries[12*k +: 6];
  endfunction

  function automatic logic [5:0] cost_of(input logic [119:0] entries, input int k);
    return entries[12*k+6 +: 6];
  endfunction

  // Capture, with the symbol matches
  // C is a check-node output, so its live symbols are distinct and each U
  // entry matches at most one live C entry.
  logic         capture_valid;
  tag_t         capture_tag;
  logic [6:0]   capture_row;
  logic [119:0] u_list;
  logic [119:0] c_list;
  logic [ENTRIES-1:0] u_live;
  logic [ENTRIES-1:0] c_open;
  logic [ENTRIES-1:0] match [ENTRIES];
  logic [ENTRIES-1:0] u_live_in;
  logic [ENTRIES-1:0] c_live_in;
  logic [ENTRIES-1:0] c_in_u;
  logic [ENTRIES-1:0] match_in [ENTRIES];

  always_comb begin
    u_live_in[0] = 1'b1;
    c_live_in[0] = 1'b1;
    for (int k = 1; k < ENTRIES; k++) begin
      u_live_in[k] = symbol_of(capture_u, k) != symbol_of(capture_u, k - 1);
      c_live_in[k] = symbol_of(capture_c, k) != symbol_of(capture_c, k - 1);
    end
    c_in_u = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        match_in[i][j] = (symbol_of(capture_u, i) == symbol_of(capture_c, j)) && c_live_in[j];
        c_in_u[j] = c_in_u[j] | (match_in[i][j] & u_live_in[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      capture_tag.column <= capture_column;
      capture_tag.layer <= capture_layer;
      capture_tag.last <= capture_last;
      capture_tag.decision <= capture_decision;
      capture_row <= capture_index;
      u_list <= capture_u;
      c_list <= capture_c;
      u_live <= u_live_in;
      c_open <= c_live_in & ~c_in_u;
      for (int i = 0; i < ENTRIES; i++) begin
        match[i] <= match_in[i];
      end
    end
  end

  // Stage 1, candidate costs
  // A dead candidate carries key bit 8, so it sorts behind every live one.
  // The C candidates keep their list order, because C is sorted and they all
  // add the same missing cost, so the first two open ones are the best two.
  logic [ENTRIES-1:0] u_matched;
  logic [5:0] matched_cost [ENTRIES];
  logic [6:0] u_missing;
  logic [6:0] c_missing;
  logic [8:0] u_key [ENTRIES];
  logic open_one;
  logic open_many;
  logic [ENTRIES-1:0] c_first;
  logic [ENTRIES-1:0] c_second;
  logic [5:0] c_best_cost;
  logic [5:0] c_best_symbol;
  logic [5:0] c_second_cost;
  logic [8:0] c_best_key;
  logic [8:0] c_second_key;
  logic [5:0] inverse;
  logic [119:0] divided;
  logic [6:0] column_offset;
  logic [7:0] column_sum;
  logic [6:0] column_position;

  always_comb begin
    u_missing = 7'(cost_of(u_list, ENTRIES - 1)) + 7'(missing_offset);
    c_missing = 7'(cost_of(c_list, ENTRIES - 1)) + 7'(missing_offset);
    for (int i = 0; i < ENTRIES; i++) begin
      u_matched[i] = |match[i];
      matched_cost[i] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        matched_cost[i] = matched_cost[i] | (cost_of(c_list, j) & {6{match[i][j]}});
      end
      u_key[i][8] = !u_live[i];
      u_key[i][7:0] = 8'(cost_of(u_list, i)) + (u_matched[i] ? 8'(matched_cost[i]) : 8'(c_missing));
    end

    open_one = 1'b0;
    open_many = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      c_first[j] = c_open[j] && !open_one;
      c_second[j] = c_open[j] && open_one && !open_many;
      open_many = open_many | (open_one & c_open[j]);
      open_one = open_one | c_open[j];
    end
    c_best_cost = '0;
    c_best_symbol = '0;
    c_second_cost = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      c_best_cost = c_best_cost | (cost_of(c_list, j) & {6{c_first[j]}});
      c_best_symbol = c_best_symbol | (symbol_of(c_list, j) & {6{c_first[j]}});
      c_second_cost = c_second_cost | (cost_of(c_list, j) & {6{c_second[j]}});
    end
    c_best_key = {!open_one, 8'(c_best_cost) + 8'(u_missing)};
    c_second_key = {!open_many, 8'(c_second_cost) + 8'(u_missing)};

    inverse = nbldpc_code_pkg::COEFF_INV[capture_tag.layer][capture_tag.column];
    for (int m = 0; m < ENTRIES; m++) begin
      divided[12*m +: 12] = {cost_of(c_list, m), nbldpc_pkg::gf_mul(symbol_of(c_list, m), inverse)};
    end

    column_offset = nbldpc_code_pkg::SHIFT[capture_tag.layer][capture_tag.column];
    column_sum = 8'(capture_row) + 8'(column_offset);
    column_position = (column_sum >= 8'd96) ? 7'(column_sum - 8'd96) : column_sum[6:0];
  end

  logic         key_valid;
  tag_t         key_tag;
  logic [8:0]   key_u [ENTRIES];
  logic [5:0]   key_u_symbol [ENTRIES];
  logic [8:0]   key_c_best;
  logic [5:0]   key_c_symbol;
  logic [8:0]   key_c_second;
  logic [119:0] key_word;
  logic [6:0]   key_position;
  logic [5:0]   key_inverse;

  always_ff @(posedge clk) begin
    if (reset) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_tag <= capture_tag;
    for (int i = 0; i < ENTRIES; i++) begin
      key_u[i] <= u_key[i];
      key_u_symbol[i] <= symbol_of(u_list, i);
    end
    key_c_best <= c_best_key;
    key_c_symbol <= c_best_symbol;
    key_c_second <= c_second_key;
    key_word <= divided;
    key_position <= column_position;
    key_inverse <= inverse;
  end

  // Stage 2, best two of the U side
  // All ten U candidates are compared against each other, the lower number
  // winning a tie. The best has none ahead and the second exactly one.
  logic [ENTRIES-1:0] ahead_of [ENTRIES];
  logic [ENTRIES-1:0] behind_one;
  logic [ENTRIES-1:0] behind_many;
  logic [8:0] u_best_key;
  logic [5:0] u_best_symbol;
  logic [8:0] u_second_key;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ahead_of[i] = '0;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        ahead_of[j][i] = key_u[i] <= key_u[j];
        ahead_of[i][j] = !(key_u[i] <= key_u[j]);
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      behind_one[i] = 1'b0;
      behind_many[i] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        behind_many[i] = behind_many[i] | (behind_one[i] & ahead_of[i][j]);
        behind_one[i] = behind_one[i] | ahead_of[i][j];
      end
    end
    u_best_key = '0;
    u_best_symbol = '0;
    u_second_key = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      u_best_key = u_best_key | (key_u[i] & {9{!behind_one[i]}});
      u_best_symbol = u_best_symbol | (key_u_symbol[i] & {6{!behind_one[i]}});
      u_second_key = u_second_key | (key_u[i] & {9{behind_one[i] && !behind_many[i]}});
    end
  end

  logic         best_valid;
  tag_t         best_tag;
  logic [8:0]   best_u_key;
  logic [5:0]   best_u_symbol;
  logic [8:0]   second_u_key;
  logic [8:0]   best_c_key;
  logic [5:0]   best_c_symbol;
  logic [8:0]   second_c_key;
  logic [119:0] best_word;
  logic [6:0]   best_position;
  logic [5:0]   best_inverse;

  always_ff @(posedge clk) begin
    if (reset) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    best_tag <= key_tag;
    best_u_key <= u_best_key;
    best_u_symbol <= u_best_symbol;
    second_u_key <= u_second_key;
    best_c_key <= key_c_best;
    best_c_symbol <= key_c_symbol;
    second_c_key <= key_c_second;
    best_word <= key_word;
    best_position <= key_position;
    best_inverse <= key_inverse;
  end

  // Stage 3, best and second overall, gap and decision
  // U candidates number below C candidates, so U wins every tie here.
  logic       u_wins;
  logic [8:0] best_key;
  logic [5:0] best_symbol;
  logic [8:0] second_key;
  logic [7:0] gap_full;
  logic [5:0] gap;
  logic [5:0] decision;
  logic [9:0] symbol_number;

  always_comb begin
    u_wins = best_u_key <= best_c_key;
    best_key = u_wins ? best_u_key : best_c_key;
    best_symbol = u_wins ? best_u_symbol : best_c_symbol;
    if (u_wins) begin
      second_key = (second_u_key <= best_c_key) ? second_u_key : best_c_key;
    end else begin
      second_key = (best_u_key <= second_c_key) ? best_u_key : second_c_key;
    end

    // A lone candidate has no second, and its gap reads as saturated
    gap_full = second_key[7:0] - best_key[7:0];
    gap = (second_key[8] || gap_full > 8'd63) ? 6'd63 : gap_full[5:0];
    decision = nbldpc_pkg::gf_mul(best_symbol, best_inverse);
    symbol_number = 10'(best_tag.column) * 10'd96 + 10'(best_position);
  end

  // Outputs are zero outside a valid write, for the OR bus
  logic [5:0] syndrome;
  logic [5:0] syndrome_next;

  assign syndrome_next = syndrome ^ best_symbol;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_layer <= 1'b0;
      write_changed <= 1'b0;
      check_done <= 1'b0;
      check_done_layer <= 1'b0;
      check_syndrome_zero <= 1'b0;
      syndrome <= '0;
    end else begin
      write_valid <= best_valid;
      write_layer <= best_valid && best_tag.layer;
      write_changed <= best_valid && best_tag.layer && (decision != best_tag.decision);
      check_done <= best_valid && best_tag.last;
      check_done_layer <= best_valid && best_tag.last && best_tag.layer;
      check_syndrome_zero <= best_valid && best_tag.last && (syndrome_next == '0);
      if (best_valid) begin
        syndrome <= best_tag.last ? '0 : syndrome_next;
      end
    end
  end

  // The data outputs take the reset through the valid qualifier as well, so
  // they are zero from the first reset edge on, together with write_valid.
  always_ff @(posedge clk) begin
    if (best_valid && !reset) begin
      write_column <= best_tag.column;
      write_address <= {best_tag.layer, best_position};
      write_word <= {2'b00, best_tag.layer ? 6'd0 : decision, best_word};
      write_symbol <= symbol_number;
      write_decision <= decision;
      write_gap <= gap;
    end else begin
      write_column <= '0;
      write_address <= '0;
      write_word <= '0;
      write_symbol <= '0;
      write_decision <= '0;
      write_gap <= '0;
    end
  end

endmodule
