// Register ring node
//
// We count valid bytes in runs and treat a run of exactly four, followed by an
// idle cycle, as a packet. The decision falls in that idle cycle while the four
// bytes sit in a delay line, so a forwarded packet always leaves exactly six
// ring_clk cycles after its first byte arrived. A request with hop count zero
// goes to the crossing, and its reply is sent in its place as soon as the
// output is free. The reply wins over a packet decided in the same cycle, which
// is then dropped.
module nbldpc_ring_node (
  input  logic       ring_clk,
  input  logic       reset,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic       access_start,
  output logic       access_write,
  output logic [7:0] access_address,
  output logic [7:0] access_data,
  input  logic       access_done,
  input  logic [1:0] access_status,
  input  logic [7:0] access_read_data
);

  logic       in_valid;
  logic [7:0] in_data;
  logic [7:0] delay_line [4];
  logic [2:0] run_length;

  logic       packet_end;
  logic [7:0] hop;
  logic [7:0] command;
  logic       for_node;
  logic       take;
  logic       forward;
  logic       reply_start;
  logic       forward_start;

  logic       busy;
  logic       reply_ready;
  logic [7:0] request_command;
  logic [7:0] request_address;
  logic [7:0] request_data;

  logic [2:0] output_count;
  logic       output_reply;
  logic [7:0] reply_byte;
  logic       out_valid;
  logic [7:0] out_data;

  // Input register and delay line
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    delay_line[0] <= in_data;
    delay_line[1] <= delay_line[0];
    delay_line[2] <= delay_line[1];
    delay_line[3] <= delay_line[2];
  end

  // Run length, saturating at five
  always_ff @(posedge ring_clk) begin
    if (reset || !in_valid) begin
      run_length <= 3'd0;
    end else if (run_length != 3'd5) begin
      run_length <= run_length + 3'd1;
    end
  end

  // Packet decision, made in the idle cycle after a run of four
  assign packet_end = !in_valid && run_length == 3'd4;
  assign hop = delay_line[3];
  assign command = delay_line[2];
  assign for_node = !command[7] && hop == 8'd0;
  assign take = packet_end && for_node && !busy;
  assign forward = packet_end && !for_node;

  assign reply_start = reply_ready && output_count == 3'd0;
  assign forward_start = forward && output_count == 3'd0 && !reply_start;

  // Access in flight
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      busy <= 1'b0;
      reply_ready <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= take;

      if (take) begin
        busy <= 1'b1;
      end else if (output_reply && output_count == 3'd2) begin
        busy <= 1'b0;
      end

      if (access_done) begin
        reply_ready <= 1'b1;
      end else if (reply_start) begin
        reply_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_command <= command;
      request_address <= delay_line[1];
      request_data <= delay_line[0];
    end
  end

  assign access_write = request_command[0];
  assign access_address = request_address;
  assign access_data = request_data;

  // Reply bytes after the hop count
  always_comb begin
    case (output_count)
      3'd4: reply_byte = {1'b1, request_command[6:3], access_status, request_command[0]};
      3'd3: reply_byte = request_address;
      default: reply_byte = request_command[0] ? request_data : access_read_data;
    endcase
  end

  // Output sequencer, four bytes and an idle cycle a packet
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      output_count <= 3'd0;
      output_reply <= 1'b0;
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else if (reply_start || forward_start) begin
      output_count <= 3'd4;
      output_reply <= reply_start;
      out_valid <= 1'b1;
      if (reply_start) begin
        out_data <= 8'd0;
      end else if (command[7]) begin
        out_data <= hop;
      end else begin
        out_data <= hop - 8'd1;
      end
    end else if (output_count != 3'd0) begin
      output_count <= output_count - 3'd1;
      out_valid <= output_count != 3'd1;
      if (output_count == 3'd1) begin
        out_data <= 8'd0;
      end else if (output_reply) begin
        out_data <= reply_byte;
      end else begin
        out_data <= delay_line[3];
      end
    end else begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end
  end

  assign ring_out_valid = out_valid && !reset;
  assign ring_out_data = out_data;

endmodule
