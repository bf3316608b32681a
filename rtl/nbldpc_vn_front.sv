// Variable-node front end, from the read bus to a check-domain input list.
// A word for this unit is caught in the transport register, its channel list X
// and message list Y are combined into 20 numbered candidates, the candidates
// are ranked by cost and number, the first ten are taken and normalized, and
// the symbols are multiplied by h(L, j). Five register stages, one word a cycle.
module nbldpc_vn_front (
  input  logic         clk,
  input  logic         reset,
  input  logic         bus_take,
  input  logic [2:0]   bus_column,
  input  logic         bus_parity,
  input  logic         bus_layer,
  input  logic         bus_first,
  input  logic [119:0] bus_channel,
  input  logic [127:0] bus_message,
  input  logic [5:0]   missing_offset,
  output logic         list_valid,
  output logic [2:0]   list_column,
  output logic         list_parity,
  output logic [119:0] list,
  output logic [5:0]   list_decision
);

  localparam int ENTRIES = nbldpc_pkg::ENTRIES;
  localparam int CANDIDATES = 2 * ENTRIES;

  typedef struct packed {
    logic [2:0] column;
    logic       parity;
    logic       layer;
    logic [5:0] decision;
  } tag_t;

  function automatic logic [5:0] symbol_of(input logic [119:0] entries, input int k);
    return entries[12*k +: 6];
  endfunction

  function automatic logic [5:0] cost_of(input logic [119:0] entries, input int k);
    return entries[12*k+6 +: 6];
  endfunction

  // Transport register
  logic         transport_valid;
  tag_t         transport_tag;
  logic         transport_first;
  logic [119:0] transport_channel;
  logic [119:0] transport_message;

  always_ff @(posedge clk) begin
    if (reset) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= bus_take;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_take) begin
      transport_tag.column <= bus_column;
      transport_tag.parity <= bus_parity;
      transport_tag.layer <= bus_layer;
      transport_tag.decision <= bus_message[125:120];
      transport_first <= bus_first;
      transport_channel <= bus_channel;
      transport_message <= bus_message[119:0];
    end
  end

  // Stage 1, match and add
  // Candidate i < 10 is X[i] and candidate 10 + j is Y[j]. Message lists are
  // check-node outputs, whose live entries never repeat a symbol, so a plain
  // AND-OR finds the one matching cost of Y.
  logic [ENTRIES-1:0] x_live;
  logic [ENTRIES-1:0] y_live;
  logic [ENTRIES-1:0] x_matched;
  logic [ENTRIES-1:0] y_in_x;
  logic [5:0]  matched_cost [ENTRIES];
  logic [6:0]  x_missing;
  logic [6:0]  y_missing;
  logic [CANDIDATES-1:0] candidate_live;
  logic [7:0]  candidate_cost [CANDIDATES];
  logic [5:0]  candidate_symbol [CANDIDATES];

  always_comb begin
    x_live[0] = 1'b1;
    y_live[0] = 1'b1;
    for (int k = 1; k < ENTRIES; k++) begin
      x_live[k] = symbol_of(transport_channel, k) != symbol_of(transport_channel, k - 1);
      y_live[k] = symbol_of(transport_message, k) != symbol_of(transport_message, k - 1);
    end

    x_matched = '0;
    y_in_x = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      matched_cost[i] = '0;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (symbol_of(transport_channel, i) == symbol_of(transport_message, j)) begin
          x_matched[i] = x_matched[i] | y_live[j];
          y_in_x[j] = y_in_x[j] | x_live[i];
          matched_cost[i] = matched_cost[i] | (cost_of(transport_message, j) & {6{y_live[j]}});
        end
      end
    end

    x_missing = 7'(cost_of(transport_channel, ENTRIES - 1)) + 7'(missing_offset);
    y_missing = 7'(cost_of(transport_message, ENTRIES - 1)) + 7'(missing_offset);

    // In the first layer the result is X itself, voids included. Ranking a
    // sorted X by cost and number leaves it in place.
    for (int i = 0; i < ENTRIES; i++) begin
      candidate_symbol[i] = symbol_of(transport_channel, i);
      candidate_symbol[ENTRIES + i] = symbol_of(transport_message, i);
      if (transport_first) begin
        candidate_live[i] = 1'b1;
        candidate_cost[i] = 8'(cost_of(transport_channel, i));
        candidate_live[ENTRIES + i] = 1'b0;
      end else begin
        candidate_live[i] = x_live[i];
        candidate_cost[i] = 8'(cost_of(transport_channel, i))
                          + (x_matched[i] ? 8'(matched_cost[i]) : 8'(y_missing));
        candidate_live[ENTRIES + i] = y_live[i] && !y_in_x[i];
      end
      candidate_cost[ENTRIES + i] = 8'(cost_of(transport_message, i)) + 8'(x_missing);
    end
  end

  logic                  match_valid;
  tag_t                  match_tag;
  logic [CANDIDATES-1:0] match_live;
  logic [CANDIDATES-1:0][7:0] match_cost;
  logic [CANDIDATES-1:0][5:0] match_symbol;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= transport_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_tag <= transport_tag;
    match_live <= candidate_live;
    for (int n = 0; n < CANDIDATES; n++) begin
      match_cost[n] <= candidate_cost[n];
      match_symbol[n] <= candidate_symbol[n];
    end
  end

  // Stage 2, rank
  // Rank is the number of live candidates ahead in (cost, number) order,
  // counted here in two halves, the X candidates ahead and the Y candidates
  // ahead. The Y candidates keep their own order without a compare, because a
  // message list is sorted and they all add the same missing cost.
  logic [CANDIDATES-1:0] ahead [CANDIDATES];
  logic [3:0] x_ahead [CANDIDATES];
  logic [3:0] y_ahead [CANDIDATES];
  logic [4:0] live_count;
  logic [ENTRIES-1:0] slot_filled;

  function automatic logic [3:0] count_ones(input logic [ENTRIES-1:0] bits);
    logic [1:0] low;
    logic [1:0] middle;
    logic [1:0] high;
    low = 2'(bits[0]) + 2'(bits[1]) + 2'(bits[2]);
    middle = 2'(bits[3]) + 2'(bits[4]) + 2'(bits[5]);
    high = 2'(bits[6]) + 2'(bits[7]) + 2'(bits[8]);
    return (4'(low) + 4'(middle)) + (4'(high) + 4'(bits[9]));
  endfunction

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      ahead[i] = '0;
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = i + 1; j < CANDIDATES; j++) begin
        if (i >= ENTRIES) begin
          ahead[j][i] = match_live[i];
        end else begin
          ahead[j][i] = match_live[i] && (match_cost[i] <= match_cost[j]);
          ahead[i][j] = match_live[j] && (match_cost[j] < match_cost[i]);
        end
      end
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      x_ahead[i] = count_ones(ahead[i][ENTRIES-1:0]);
      y_ahead[i] = count_ones(ahead[i][CANDIDATES-1:ENTRIES]);
    end

    // The live count settles here, ahead of the select that needs it
    live_count = 5'(count_ones(match_live[ENTRIES-1:0])) + 5'(count_ones(match_live[CANDIDATES-1:ENTRIES]));
    for (int m = 0; m < ENTRIES; m++) begin
      slot_filled[m] = live_count > 5'(m);
    end
  end

  logic                  rank_valid;
  tag_t                  rank_tag;
  logic [CANDIDATES-1:0] rank_live;
  logic [CANDIDATES-1:0][3:0] rank_x_ahead;
  logic [CANDIDATES-1:0][3:0] rank_y_ahead;
  logic [4:0]            rank_last;
  logic [ENTRIES-1:0]    rank_filled;
  logic [CANDIDATES-1:0][7:0] rank_cost;
  logic [CANDIDATES-1:0][5:0] rank_symbol;

  always_ff @(posedge clk) begin
    if (reset) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    rank_tag <= match_tag;
    rank_live <= match_live;
    rank_last <= live_count - 5'd1;
    rank_filled <= slot_filled;
    for (int n = 0; n < CANDIDATES; n++) begin
      rank_x_ahead[n] <= x_ahead[n];
      rank_y_ahead[n] <= y_ahead[n];
      rank_cost[n] <= match_cost[n];
      rank_symbol[n] <= match_symbol[n];
    end
  end

  // Stage 3, select
  // Slots past the live count repeat the last live candidate. A dead
  // candidate gets rank 31 so that no slot selects it.
  logic [4:0] position [CANDIDATES];
  logic [CANDIDATES-1:0] is_last;
  logic [CANDIDATES-1:0] select [ENTRIES];
  logic [5:0] slot_symbol [ENTRIES];
  logic [7:0] slot_cost [ENTRIES];

  always_comb begin
    for (int n = 0; n < CANDIDATES; n++) begin
      position[n] = rank_live[n] ? 5'(rank_x_ahead[n]) + 5'(rank_y_ahead[n]) : 5'd31;
      is_last[n] = position[n] == rank_last;
    end
    for (int m = 0; m < ENTRIES; m++) begin
      for (int n = 0; n < CANDIDATES; n++) begin
        if (rank_filled[m]) begin
          select[m][n] = position[n] == 5'(m);
        end else begin
          select[m][n] = is_last[n];
        end
      end
      slot_symbol[m] = '0;
      slot_cost[m] = '0;
      for (int n = 0; n < CANDIDATES; n++) begin
        slot_symbol[m] = slot_symbol[m] | (rank_symbol[n] & {6{select[m][n]}});
        slot_cost[m] = slot_cost[m] | (rank_cost[n] & {8{select[m][n]}});
      end
    end
  end

  logic       select_valid;
  tag_t       select_tag;
  logic [ENTRIES-1:0][5:0] select_symbol;
  logic [ENTRIES-1:0][7:0] select_cost;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= rank_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_tag <= rank_tag;
    for (int m = 0; m < ENTRIES; m++) begin
      select_symbol[m] <= slot_symbol[m];
      select_cost[m] <= slot_cost[m];
    end
  end

  // Stage 4, normalization and multiplication by h(L, j)
  // We normalize here rather than with the select, where it would make that
  // stage the deepest of the unit.
  logic [5:0]   coefficient;
  logic [7:0]   slot_offset [ENTRIES];
  logic [5:0]   normal_cost [ENTRIES];
  logic [119:0] product;

  always_comb begin
    coefficient = nbldpc_code_pkg::COEFF[select_tag.layer][select_tag.column];
    for (int m = 0; m < ENTRIES; m++) begin
      slot_offset[m] = select_cost[m] - select_cost[0];
      normal_cost[m] = (slot_offset[m] > 8'd63) ? 6'd63 : slot_offset[m][5:0];
      product[12*m +: 12] = {normal_cost[m], nbldpc_pkg::gf_mul(select_symbol[m], coefficient)};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_valid <= 1'b0;
    end else begin
      list_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    list_column <= select_tag.column;
    list_parity <= select_tag.parity;
    list_decision <= select_tag.decision;
    list <= product;
  end

  // Detector lists must come sorted by cost
  always_ff @(posedge clk) begin
    if (transport_valid) begin
      for (int k = 1; k < ENTRIES; k++) begin
        assert (cost_of(transport_channel, k) >= cost_of(transport_channel, k - 1))
          else $error("channel list not sorted by cost");
      end
    end
  end

endmodule
