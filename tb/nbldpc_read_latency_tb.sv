// Message-read latency from the message bank's address edge to the list store
module nbldpc_read_latency_tb;

  import nbldpc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int EXPECTED_CYCLES = 7;

  // One read for every U list of every CNU, each at its own word offset
  localparam int READS = NUM_CNU * 2 * COLUMNS;
  localparam int DRAIN_CYCLES = 40;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // Test words
  // Both lists of a read carry the same ten symbols in the same order, so
  // every channel entry meets its message entry and the ranked, normalized
  // result keeps that order with cost m (1 + step). Offsets differ per read,
  // so no two reads can deliver the same list.
  function automatic logic [5:0] test_symbol(int offset, int m);
    return 6'((offset * 7 + m * 5 + 1) % 64);
  endfunction

  function automatic int cost_step(int offset);
    return 1 + offset % 3;
  endfunction

  function automatic logic [5:0] test_decision(int offset);
    return 6'(offset) ^ 6'h2A;
  endfunction

  function automatic logic [127:0] channel_word(int offset);
    logic [127:0] word;
    word = '0;
    for (int m = 0; m < ENTRIES; m++) begin
      word[12*m +: 12] = {6'(m), test_symbol(offset, m)};
    end
    return word;
  endfunction

  function automatic logic [127:0] message_word(int offset);
    logic [127:0] word;
    word = '0;
    for (int m = 0; m < ENTRIES; m++) begin
      word[12*m +: 12] = {6'(m * cost_step(offset)), test_symbol(offset, m)};
    end
    word[125:120] = test_decision(offset);
    return word;
  endfunction

  function automatic logic [119:0] expected_list(int offset, logic layer, logic [2:0] column);
    logic [119:0] list;
    logic [5:0] coefficient;
    coefficient = nbldpc_code_pkg::COEFF[layer][column];
    for (int m = 0; m < ENTRIES; m++) begin
      list[12*m +: 12] = {6'(m * (1 + cost_step(offset))), gf_mul(test_symbol(offset, m), coefficient)};
    end
    return list;
  endfunction

  // Read plan
  typedef struct {
    int         cnu;
    logic [2:0] column;
    logic       parity;
    logic       slot;
    logic       layer;
    int         offset;
    int         gap;
    longint     address_edge;
    longint     list_edge;
  } read_t;

  function automatic read_t planned_read(int r);
    read_t read;
    read.cnu = r / (2 * COLUMNS);
    read.parity = 1'((r / COLUMNS) % 2);
    read.column = 3'(r % COLUMNS);
    read.slot = 1'((r / 3) % 2);
    read.layer = 1'((r / 5) % 2);
    read.offset = (r * 37) % COLUMN_SYMBOLS;
    read.gap = (r % 4 == 3) ? r % 5 : 0;
    read.address_edge = -1;
    read.list_edge = -1;
    return read;
  endfunction

  // Address register, in place of the sequencer's
  // Requests pass through a clocked register as they do in the block. Driven
  // straight from the initial process, they make the bank buses' $past
  // assertion misfire under Verilator.
  logic       next_valid = 1'b0;
  read_t      next_read;
  logic       read_valid;
  logic       read_message;
  logic [2:0] read_cnu;
  logic [2:0] read_column;
  logic       read_slot;
  logic       read_parity;
  logic       read_layer;
  logic [7:0] read_channel_address;
  logic [7:0] read_message_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_message <= 1'b0;
    end else begin
      read_valid <= next_valid;
      read_message <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_cnu <= 3'(next_read.cnu);
    read_column <= next_read.column;
    read_slot <= next_read.slot;
    read_parity <= next_read.parity;
    read_layer <= next_read.layer;
    read_channel_address <= {next_read.column[0], 7'(next_read.offset)};
    read_message_address <= {!next_read.layer, 7'(next_read.offset)};
  end

  // Bank ports
  logic [7:0]        channel_ce;
  logic [7:0]        channel_we;
  logic [7:0][7:0]   channel_address;
  logic [127:0]      channel_wdata;
  logic [7:0][127:0] channel_rdata;
  logic [7:0]        message_ce;
  logic [7:0]        message_we;
  logic [7:0][7:0]   message_address;
  logic [127:0]      message_wdata;
  logic [7:0][127:0] message_rdata;

  // Read bus
  logic         bus_valid;
  logic [2:0]   bus_cnu;
  logic [2:0]   bus_column;
  logic         bus_parity;
  logic         bus_layer;
  logic         bus_first;
  logic [119:0] bus_channel;
  logic [127:0] bus_message;

  // Write side
  logic [NUM_CNU-1:0]        cnu_write_valid;
  logic [NUM_CNU-1:0][2:0]   cnu_write_column;
  logic [NUM_CNU-1:0][7:0]   cnu_write_address;
  logic [NUM_CNU-1:0][127:0] cnu_write_word;
  logic [NUM_CNU-1:0]        cnu_write_layer;
  logic [NUM_CNU-1:0][9:0]   cnu_write_symbol;
  logic [NUM_CNU-1:0][5:0]   cnu_write_decision;
  logic [NUM_CNU-1:0][5:0]   cnu_write_gap;
  logic [NUM_CNU-1:0]        cnu_write_changed;
  logic                      write_valid;
  logic                      write_layer;
  logic [9:0]                write_symbol;
  logic [5:0]                write_decision;
  logic [5:0]                write_gap;
  logic                      write_changed;
  logic [NUM_CNU-1:0]        check_done;
  logic [NUM_CNU-1:0]        check_done_layer;
  logic [NUM_CNU-1:0]        check_syndrome_zero;

  nbldpc_bank_buses u_bank_buses (
    .clk                   (clk),
    .reset                 (reset),
    .read_valid            (read_valid),
    .read_message          (read_message),
    .read_cnu              (read_cnu),
    .read_column           (read_column),
    .read_slot             (read_slot),
    .read_parity           (read_parity),
    .read_layer            (read_layer),
    .read_first            (1'b0),
    .read_channel_address  (read_channel_address),
    .read_message_address  (read_message_address),
    .channel_write_valid   (1'b0),
    .channel_write_bank    (3'd0),
    .channel_write_address (8'd0),
    .channel_write_word    (128'd0),
    .channel_ce            (channel_ce),
    .channel_we            (channel_we),
    .channel_address       (channel_address),
    .channel_wdata         (channel_wdata),
    .channel_rdata         (channel_rdata),
    .message_ce            (message_ce),
    .message_we            (message_we),
    .message_address       (message_address),
    .message_wdata         (message_wdata),
    .message_rdata         (message_rdata),
    .bus_valid             (bus_valid),
    .bus_cnu               (bus_cnu),
    .bus_column            (bus_column),
    .bus_parity            (bus_parity),
    .bus_layer             (bus_layer),
    .bus_first             (bus_first),
    .bus_channel           (bus_channel),
    .bus_message           (bus_message),
    .cnu_write_valid       (cnu_write_valid),
    .cnu_write_column      (cnu_write_column),
    .cnu_write_address     (cnu_write_address),
    .cnu_write_word        (cnu_write_word),
    .cnu_write_layer       (cnu_write_layer),
    .cnu_write_symbol      (cnu_write_symbol),
    .cnu_write_decision    (cnu_write_decision),
    .cnu_write_gap         (cnu_write_gap),
    .cnu_write_changed     (cnu_write_changed),
    .write_valid           (write_valid),
    .write_layer           (write_layer),
    .write_symbol          (write_symbol),
    .write_decision        (write_decision),
    .write_gap             (write_gap),
    .write_changed         (write_changed)
  );

  // Banks, with BIST idle
  logic [7:0] message_pin_read;
  logic [7:0][7:0] message_pin_address;
  logic [7:0] channel_pin_read;
  logic [7:0][7:0] channel_pin_address;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    nbldpc_sram_bank u_channel_bank (
      .clk         (clk),
      .func_ce     (channel_ce[b]),
      .func_we     (channel_we[b]),
      .func_addr   (channel_address[b]),
      .func_wdata  (channel_wdata),
      .bist_active (1'b0),
      .bist_ce     (1'b0),
      .bist_we     (1'b0),
      .bist_addr   (8'd0),
      .bist_wdata  (128'd0),
      .rdata       (channel_rdata[b])
    );

    nbldpc_sram_bank u_message_bank (
      .clk         (clk),
      .func_ce     (message_ce[b]),
      .func_we     (message_we[b]),
      .func_addr   (message_address[b]),
      .func_wdata  (message_wdata),
      .bist_active (1'b0),
      .bist_ce     (1'b0),
      .bist_we     (1'b0),
      .bist_addr   (8'd0),
      .bist_wdata  (128'd0),
      .rdata       (message_rdata[b])
    );

    // Words of the reads that land in this bank
    initial begin
      for (int r = 0; r < READS; r++) begin
        read_t read;
        read = planned_read(r);
        if (read.column == 3'(b)) begin
          u_message_bank.u_sram.memory[{!read.layer, 7'(read.offset)}] = message_word(read.offset);
        end
        if ({read.column[2:1], read.slot} == 3'(b)) begin
          u_channel_bank.u_sram.memory[{read.column[0], 7'(read.offset)}] = channel_word(read.offset);
        end
      end
    end

    // Macro pins, where edge 0 is taken
    assign message_pin_read[b] = u_message_bank.u_sram.ce_in && !u_message_bank.u_sram.we_in;
    assign message_pin_address[b] = u_message_bank.u_sram.addr_in;
    assign channel_pin_read[b] = u_channel_bank.u_sram.ce_in && !u_channel_bank.u_sram.we_in;
    assign channel_pin_address[b] = u_channel_bank.u_sram.addr_in;
  end

  // Check-node units, idle apart from their front ends and list stores
  logic [NUM_CNU-1:0]              list_take;
  logic [NUM_CNU-1:0][2:0]         list_take_column;
  logic [NUM_CNU-1:0]              list_take_set;
  logic [NUM_CNU-1:0][2:0]         list_held_column;
  logic [NUM_CNU-1:0]              list_held_set;
  logic [NUM_CNU-1:0][119:0]       list_held;
  logic [NUM_CNU-1:0][5:0]         list_held_decision;

  for (genvar u = 0; u < NUM_CNU; u++) begin : gen_cnu
    nbldpc_cnu #(
      .INDEX(u)
    ) u_cnu (
      .clk                 (clk),
      .reset               (reset),
      .period_start        (1'b0),
      .check_valid         (1'b0),
      .check_index         (7'd0),
      .check_layer         (1'b0),
      .check_parity        (1'b0),
      .missing_offset      (6'd8),
      .bus_valid           (bus_valid),
      .bus_cnu             (bus_cnu),
      .bus_column          (bus_column),
      .bus_parity          (bus_parity),
      .bus_layer           (bus_layer),
      .bus_first           (bus_first),
      .bus_channel         (bus_channel),
      .bus_message         (bus_message),
      .write_valid         (cnu_write_valid[u]),
      .write_column        (cnu_write_column[u]),
      .write_address       (cnu_write_address[u]),
      .write_word          (cnu_write_word[u]),
      .write_layer         (cnu_write_layer[u]),
      .write_symbol        (cnu_write_symbol[u]),
      .write_decision      (cnu_write_decision[u]),
      .write_gap           (cnu_write_gap[u]),
      .write_changed       (cnu_write_changed[u]),
      .check_done          (check_done[u]),
      .check_done_layer    (check_done_layer[u]),
      .check_syndrome_zero (check_syndrome_zero[u])
    );

    assign list_take[u] = u_cnu.u_list_store.u_write;
    assign list_take_column[u] = u_cnu.u_list_store.u_write_column;
    assign list_take_set[u] = u_cnu.u_list_store.u_write_set;
    assign list_held[u] = u_cnu.u_list_store.u_list[list_held_set[u]][list_held_column[u]];
    assign list_held_decision[u] = u_cnu.u_list_store.u_decision[list_held_set[u]][list_held_column[u]];
  end

  read_t reads [READS];
  longint edge_count = 0;
  int failures = 0;

  function automatic void complain(string text);
    $display("read_latency: error at edge %0d: %s", edge_count, text);
    failures++;
  endfunction

  // The edge count moves at the falling edge, so every monitor sees one value at a rising edge.
  always @(negedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Edge 0, the message bank samples the address
  always @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < 8; b++) begin
        if (message_pin_read[b]) begin
          int found;
          found = -1;
          for (int r = 0; r < READS; r++) begin
            if (reads[r].address_edge < 0 && reads[r].column == 3'(b)
                && message_pin_address[b] == {!reads[r].layer, 7'(reads[r].offset)}) begin
              found = r;
            end
          end
          if (found < 0) begin
            complain($sformatf("message bank M%0d reads address %0d, which no read asked for", b, message_pin_address[b]));
          end else begin
            reads[found].address_edge = edge_count;
          end
        end
      end
      for (int b = 0; b < 8; b++) begin
        if (channel_pin_read[b]) begin
          int found;
          found = -1;
          for (int r = 0; r < READS; r++) begin
            if (reads[r].address_edge == edge_count && {reads[r].column[2:1], reads[r].slot} == 3'(b)
                && channel_pin_address[b] == {reads[r].column[0], 7'(reads[r].offset)}) begin
              found = r;
            end
          end
          if (found < 0) begin
            complain($sformatf("channel bank C%0d reads address %0d apart from its message read", b, channel_pin_address[b]));
          end
        end
      end
    end
  end

  // Last edge, the list store takes the list
  always @(posedge clk) begin
    if (!reset) begin
      for (int u = 0; u < NUM_CNU; u++) begin
        list_held_column[u] <= list_take_column[u];
        list_held_set[u] <= list_take_set[u];
        if (list_take[u]) begin
          int found;
          found = -1;
          for (int r = 0; r < READS; r++) begin
            if (reads[r].cnu == u && reads[r].column == list_take_column[u] && reads[r].parity == list_take_set[u]) begin
              found = r;
            end
          end
          if (found < 0) begin
            complain($sformatf("CNU %0d stores U%0d of set %0d, which no read asked for", u, list_take_column[u], list_take_set[u]));
          end else if (reads[found].list_edge >= 0) begin
            complain($sformatf("CNU %0d stores U%0d of set %0d twice", u, list_take_column[u], list_take_set[u]));
          end else begin
            reads[found].list_edge = edge_count;
          end
        end
      end
    end
  end

  // Contents of the list just stored
  always @(negedge clk) begin
    for (int r = 0; r < READS; r++) begin
      if (reads[r].list_edge == edge_count) begin
        int u;
        u = reads[r].cnu;
        if (list_held[u] !== expected_list(reads[r].offset, reads[r].layer, reads[r].column)
            || list_held_decision[u] !== test_decision(reads[r].offset)) begin
          complain($sformatf("CNU %0d holds U%0d of set %0d as %h, expected %h", u, reads[r].column, reads[r].parity,
                             list_held[u], expected_list(reads[r].offset, reads[r].layer, reads[r].column)));
        end
      end
    end
  end

  initial begin
    int order [READS];
    int latency;
    int measured;
    int lowest;
    int highest;

    for (int r = 0; r < READS; r++) begin
      reads[r] = planned_read(r);
    end

    // Issue order steps through the plan by 13, which shares no factor with its length, so
    // neighbours go to other banks, units and sets.
    for (int r = 0; r < READS; r++) begin
      order[r] = (r * 13) % READS;
    end

    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (4) @(posedge clk);

    // Requests change at the falling edge, clear of the address register's edge
    next_read = reads[0];
    @(negedge clk);
    for (int i = 0; i < READS; i++) begin
      next_read = reads[order[i]];
      next_valid = 1'b1;
      @(negedge clk);
      if (next_read.gap != 0) begin
        next_valid = 1'b0;
        repeat (next_read.gap) @(negedge clk);
      end
    end
    next_valid = 1'b0;

    repeat (DRAIN_CYCLES) @(negedge clk);

    // Latency of every read
    measured = 0;
    lowest = 1 << 30;
    highest = -1;
    for (int r = 0; r < READS; r++) begin
      if (reads[r].address_edge < 0) begin
        complain($sformatf("message bank M%0d never read address %0d for CNU %0d", reads[r].column,
                           {!reads[r].layer, 7'(reads[r].offset)}, reads[r].cnu));
      end else if (reads[r].list_edge < 0) begin
        complain($sformatf("CNU %0d never stored U%0d of set %0d", reads[r].cnu, reads[r].column, reads[r].parity));
      end else begin
        latency = int'(reads[r].list_edge - reads[r].address_edge);
        $display("read %2d: CNU %0d U%0d set %0d from M%0d word %3d, bank edge %0d, list store edge %0d, %0d cycles",
                 r, reads[r].cnu, reads[r].column, reads[r].parity, reads[r].column,
                 {!reads[r].layer, 7'(reads[r].offset)}, reads[r].address_edge, reads[r].list_edge, latency);
        measured++;
        lowest = (latency < lowest) ? latency : lowest;
        highest = (latency > highest) ? latency : highest;
      end
    end

    if (measured == READS && lowest == highest && lowest == EXPECTED_CYCLES && failures == 0) begin
      $display("read_latency: PASS  %0d cycles on %0d reads", lowest, measured);
    end else if (measured == 0) begin
      $display("read_latency: FAIL  no read measured of %0d, %0d errors", READS, failures);
    end else if (lowest == highest) begin
      $display("read_latency: FAIL  %0d cycles on %0d of %0d reads, expected %0d, %0d errors", lowest, measured, READS,
               EXPECTED_CYCLES, failures);
    end else begin
      $display("read_latency: FAIL  %0d to %0d cycles on %0d of %0d reads, expected %0d, %0d errors", lowest, highest,
               measured, READS, EXPECTED_CYCLES, failures);
    end
    $finish;
  end

endmodule
