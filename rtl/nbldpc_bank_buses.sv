// Shared channel-read, message-read and message-write buses of the CNUs
//
// Each read carries its tag down a pipeline that meets the bank's read
// register, and the bus is an AND-OR of the eight read registers by that tag.
// The write bus is an OR of the CNUs' write registers, which are zero when
// idle, followed by one transport register in front of the bank wrappers.
module nbldpc_bank_buses
  import nbldpc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        read_valid,
  input  logic                        read_message,
  input  logic [2:0]                  read_cnu,
  input  logic [2:0]                  read_column,
  input  logic                        read_slot,
  input  logic                        read_parity,
  input  logic                        read_layer,
  input  logic                        read_first,
  input  logic [7:0]                  read_channel_address,
  input  logic [7:0]                  read_message_address,

  input  logic                        channel_write_valid,
  input  logic [2:0]                  channel_write_bank,
  input  logic [7:0]                  channel_write_address,
  input  logic [127:0]                channel_write_word,

  output logic [7:0]                  channel_ce,
  output logic [7:0]                  channel_we,
  output logic [7:0][7:0]             channel_address,
  output logic [127:0]                channel_wdata,
  input  logic [7:0][127:0]           channel_rdata,

  output logic [7:0]                  message_ce,
  output logic [7:0]                  message_we,
  output logic [7:0][7:0]             message_address,
  output logic [127:0]                message_wdata,
  input  logic [7:0][127:0]           message_rdata,

  output logic                        bus_valid,
  output logic [2:0]                  bus_cnu,
  output logic [2:0]                  bus_column,
  output logic                        bus_parity,
  output logic                        bus_layer,
  output logic                        bus_first,
  output logic [119:0]                bus_channel,
  output logic [127:0]                bus_message,

  input  logic [NUM_CNU-1:0]          cnu_write_valid,
  input  logic [NUM_CNU-1:0][2:0]     cnu_write_column,
  input  logic [NUM_CNU-1:0][7:0]     cnu_write_address,
  input  logic [NUM_CNU-1:0][127:0]   cnu_write_word,
  input  logic [NUM_CNU-1:0]          cnu_write_layer,
  input  logic [NUM_CNU-1:0][9:0]     cnu_write_symbol,
  input  logic [NUM_CNU-1:0][5:0]     cnu_write_decision,
  input  logic [NUM_CNU-1:0][5:0]     cnu_write_gap,
  input  logic [NUM_CNU-1:0]          cnu_write_changed,

  output logic                        write_valid,
  output logic                        write_layer,
  output logic [9:0]                  write_symbol,
  output logic [5:0]                  write_decision,
  output logic [5:0]                  write_gap,
  output logic                        write_changed
);

  logic [7:0]   channel_read_hit;
  logic [7:0]   channel_write_hit;
  logic [7:0]   message_read_hit;
  logic [7:0]   message_write_hit;
  logic [2:0]   channel_read_bank;

  logic         tag0_valid;
  logic         tag0_message;
  logic [2:0]   tag0_cnu;
  logic [2:0]   tag0_column;
  logic         tag0_slot;
  logic         tag0_parity;
  logic         tag0_layer;
  logic         tag0_first;
  logic         tag1_valid;
  logic         tag1_message;
  logic [2:0]   tag1_cnu;
  logic [2:0]   tag1_column;
  logic         tag1_slot;
  logic         tag1_parity;
  logic         tag1_layer;
  logic         tag1_first;
  logic [7:0]   channel_select;
  logic [7:0]   message_select;
  logic [2:0]   write_column;
  logic [7:0]   write_address;
  logic [127:0] write_word;

  logic         merged_valid;
  logic [2:0]   merged_column;
  logic [7:0]   merged_address;
  logic [127:0] merged_word;
  logic         merged_layer;
  logic [9:0]   merged_symbol;
  logic [5:0]   merged_decision;
  logic [5:0]   merged_gap;
  logic         merged_changed;

  // Channel bank ports: the decoding slot's reads or the filling slot's writes
  assign channel_read_bank = {read_column[2:1], read_slot};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      channel_read_hit[b] = read_valid && channel_read_bank == 3'(b);
      channel_write_hit[b] = channel_write_valid && channel_write_bank == 3'(b);
      channel_ce[b] = channel_read_hit[b] || channel_write_hit[b];
      channel_we[b] = channel_write_hit[b];
      channel_address[b] = channel_write_hit[b] ? channel_write_address : read_channel_address;
    end
  end

  assign channel_wdata = channel_write_word;

  // Message bank ports
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      message_read_hit[b] = read_message && read_column == 3'(b);
      message_write_hit[b] = write_valid && write_column == 3'(b);
      message_ce[b] = message_read_hit[b] || message_write_hit[b];
      message_we[b] = message_write_hit[b];
      message_address[b] = message_write_hit[b] ? write_address : read_message_address;
    end
  end

  assign message_wdata = write_word;

  // Read tags, lined up with the bank's read register
  always_ff @(posedge clk) begin
    if (reset) begin
      tag0_valid <= 1'b0;
      tag0_message <= 1'b0;
      tag1_valid <= 1'b0;
      tag1_message <= 1'b0;
      bus_valid <= 1'b0;
      channel_select <= '0;
      message_select <= '0;
    end else begin
      tag0_valid <= read_valid;
      tag0_message <= read_message;
      tag1_valid <= tag0_valid;
      tag1_message <= tag0_message;
      bus_valid <= tag1_valid;
      for (int b = 0; b < 8; b++) begin
        channel_select[b] <= tag1_valid && {tag1_column[2:1], tag1_slot} == 3'(b);
        message_select[b] <= tag1_message && tag1_column == 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    tag0_cnu <= read_cnu;
    tag0_column <= read_column;
    tag0_slot <= read_slot;
    tag0_parity <= read_parity;
    tag0_layer <= read_layer;
    tag0_first <= read_first;
    tag1_cnu <= tag0_cnu;
    tag1_column <= tag0_column;
    tag1_slot <= tag0_slot;
    tag1_parity <= tag0_parity;
    tag1_layer <= tag0_layer;
    tag1_first <= tag0_first;
    bus_cnu <= tag1_cnu;
    bus_column <= tag1_column;
    bus_parity <= tag1_parity;
    bus_layer <= tag1_layer;
    bus_first <= tag1_first;
  end

  // AND-OR select of the read registers
  always_comb begin
    bus_channel = '0;
    bus_message = '0;
    for (int b = 0; b < 8; b++) begin
      bus_channel = bus_channel | (channel_rdata[b][119:0] & {120{channel_select[b]}});
      bus_message = bus_message | (message_rdata[b] & {128{message_select[b]}});
    end
  end

  // Write bus: OR of the idle-zero write registers
  always_comb begin
    merged_valid = 1'b0;
    merged_column = '0;
    merged_address = '0;
    merged_word = '0;
    merged_layer = 1'b0;
    merged_symbol = '0;
    merged_decision = '0;
    merged_gap = '0;
    merged_changed = 1'b0;
    for (int u = 0; u < NUM_CNU; u++) begin
      merged_valid = merged_valid | cnu_write_valid[u];
      merged_column = merged_column | cnu_write_column[u];
      merged_address = merged_address | cnu_write_address[u];
      merged_word = merged_word | cnu_write_word[u];
      merged_layer = merged_layer | cnu_write_layer[u];
      merged_symbol = merged_symbol | cnu_write_symbol[u];
      merged_decision = merged_decision | cnu_write_decision[u];
      merged_gap = merged_gap | cnu_write_gap[u];
      merged_changed = merged_changed | cnu_write_changed[u];
    end
  end

  // Write transport register
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_column <= merged_column;
    write_address <= merged_address;
    write_word <= merged_word;
    write_layer <= merged_layer;
    write_symbol <= merged_symbol;
    write_decision <= merged_decision;
    write_gap <= merged_gap;
    write_changed <= merged_changed;
  end

  // Bus and bank conflicts, and the read latency to the CNU transport register
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((cnu_write_valid & (cnu_write_valid - 1'b1)) == '0)
        else $error("bank buses: two CNUs write in one cycle");
      assert ((channel_read_hit & channel_write_hit) == '0)
        else $error("bank buses: a channel bank gets a read and a write");
      assert ((message_read_hit & message_write_hit) == '0)
        else $error("bank buses: a message bank gets a read and a write");
      assert (bus_valid == $past(read_valid, 3))
        else $error("bank buses: read tag off the 3-cycle path to the CNUs");
    end
  end

endmodule
