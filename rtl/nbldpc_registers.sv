// Register file, counters and BIST control
//
// One ring access at a time arrives as a one-cycle strobe with its fields held,
// and we answer it into the reply registers, which keep their value until the
// next access. A BIST request is accepted only when the top reports every slot
// free and no run is going, and the run then lasts until all four groups report
// done.
module nbldpc_registers (
  input  logic        clk,
  input  logic        reset,

  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [7:0]  access_data,
  output logic [7:0]  reply_data,
  output logic [1:0]  reply_status,

  output logic [5:0]  weak_threshold,
  output logic [5:0]  missing_offset,
  output logic [3:0]  iteration_limit,

  input  logic        bist_allowed,
  output logic        bist_active,
  output logic        bist_finished,
  output logic        bist_start,
  input  logic [3:0]  bist_group_done,
  input  logic [17:0] bist_fail,

  input  logic        frame_started,
  input  logic        frame_overflow,
  input  logic        frame_malformed,
  input  logic        codeword_done,
  input  logic [3:0]  codeword_iterations,
  input  logic        codeword_converged,
  input  logic        codeword_failed,
  input  logic [15:0] codeword_cycles
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_BIST_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_WEAK_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDRESS_MISSING_OFFSET = 8'h03;
  localparam logic [7:0] ADDRESS_ITERATION_LIMIT = 8'h04;
  localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h05;
  localparam logic [7:0] ADDRESS_LAST_CODEWORD = 8'h06;
  localparam logic [7:0] ADDRESS_OVERFLOW_COUNT = 8'h07;
  localparam logic [7:0] ADDRESS_FRAMES_LOW = 8'h08;
  localparam logic [7:0] ADDRESS_FRAMES_HIGH = 8'h09;
  localparam logic [7:0] ADDRESS_DECODED_LOW = 8'h0A;
  localparam logic [7:0] ADDRESS_DECODED_HIGH = 8'h0B;
  localparam logic [7:0] ADDRESS_MALFORMED_COUNT = 8'h0C;
  localparam logic [7:0] ADDRESS_FAILED_COUNT = 8'h0D;
  localparam logic [7:0] ADDRESS_CYCLES_LOW = 8'h0E;
  localparam logic [7:0] ADDRESS_CYCLES_HIGH = 8'h0F;
  localparam logic [7:0] ADDRESS_BIST_FAIL_C = 8'h10;
  localparam logic [7:0] ADDRESS_BIST_FAIL_M = 8'h11;
  localparam logic [7:0] ADDRESS_BIST_FAIL_O = 8'h12;
  localparam logic [7:0] ADDRESS_BIST_CYCLES_LOW = 8'h13;
  localparam logic [7:0] ADDRESS_BIST_CYCLES_HIGH = 8'h14;

  localparam logic [7:0] BLOCK_ID = 8'h4E;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd2;

  logic        write_access;
  logic        bist_request;
  logic        bist_accept;
  logic        bist_end;
  logic        bist_done;
  logic        bist_refused;
  logic [15:0] bist_cycles;

  logic [3:0]  last_iterations;
  logic        last_converged;
  logic        last_failed;
  logic [7:0]  overflow_count;
  logic [15:0] frames;
  logic [15:0] decoded;
  logic [7:0]  malformed_count;
  logic [7:0]  failed_count;
  logic [15:0] last_cycles;

  logic [7:0]  read_value;
  logic        known_address;

  assign write_access = access && access_write;

  // Settings
  always_ff @(posedge clk) begin
    if (reset) begin
      weak_threshold <= 6'd8;
      missing_offset <= 6'd8;
      iteration_limit <= 4'd8;
    end else if (write_access) begin
      case (access_address)
        ADDRESS_WEAK_THRESHOLD: weak_threshold <= access_data[5:0];
        ADDRESS_MISSING_OFFSET: missing_offset <= access_data[5:0];
        ADDRESS_ITERATION_LIMIT: begin
          if (access_data[3:0] == 4'd0) begin
            iteration_limit <= 4'd1;
          end else if (access_data[3:0] > 4'd8) begin
            iteration_limit <= 4'd8;
          end else begin
            iteration_limit <= access_data[3:0];
          end
        end
        default: ;
      endcase
    end
  end

  // BIST acceptance and run
  assign bist_request = write_access && access_address == ADDRESS_BIST_CONTROL && access_data[0];
  assign bist_accept = bist_request && bist_allowed && !bist_active;

  // The groups still show done from the last run in the cycle of the start
  // pulse, so we ignore them in that cycle.
  assign bist_end = bist_active && !bist_start && &bist_group_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_active <= 1'b0;
      bist_start <= 1'b0;
      bist_finished <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
      bist_cycles <= 16'd0;
    end else begin
      bist_start <= bist_accept;
      bist_finished <= bist_end;

      if (bist_accept) begin
        bist_active <= 1'b1;
        bist_done <= 1'b0;
        bist_refused <= 1'b0;
        bist_cycles <= 16'd0;
      end else begin
        if (bist_request) begin
          bist_refused <= 1'b1;
        end

        if (bist_end) begin
          bist_active <= 1'b0;
          bist_done <= 1'b1;
        end else if (bist_active && bist_cycles != 16'hFFFF) begin
          bist_cycles <= bist_cycles + 16'd1;
        end
      end
    end
  end

  // Codeword status and counters
  always_ff @(posedge clk) begin
    if (reset) begin
      last_iterations <= 4'd0;
      last_converged <= 1'b0;
      last_failed <= 1'b0;
      last_cycles <= 16'd0;
    end else if (codeword_done) begin
      last_iterations <= codeword_iterations;
      last_converged <= codeword_converged;
      last_failed <= codeword_failed;
      last_cycles <= codeword_cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_count <= 8'd0;
      frames <= 16'd0;
      decoded <= 16'd0;
      malformed_count <= 8'd0;
      failed_count <= 8'd0;
    end else begin
      if (frame_overflow && overflow_count != 8'hFF) begin
        overflow_count <= overflow_count + 8'd1;
      end

      if (frame_started && frames != 16'hFFFF) begin
        frames <= frames + 16'd1;
      end

      if (codeword_done && decoded != 16'hFFFF) begin
        decoded <= decoded + 16'd1;
      end

      if (frame_malformed && malformed_count != 8'hFF) begin
        malformed_count <= malformed_count + 8'd1;
      end

      if (codeword_done && codeword_failed && failed_count != 8'hFF) begin
        failed_count <= failed_count + 8'd1;
      end
    end
  end

  // Read side
  always_comb begin
    known_address = 1'b1;
    read_value = 8'd0;
    case (access_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_BIST_CONTROL: read_value = 8'd0;
      ADDRESS_WEAK_THRESHOLD: read_value = {2'd0, weak_threshold};
      ADDRESS_MISSING_OFFSET: read_value = {2'd0, missing_offset};
      ADDRESS_ITERATION_LIMIT: read_value = {4'd0, iteration_limit};
      ADDRESS_BIST_STATUS: read_value = {4'd0, |bist_fail, bist_refused, bist_done, bist_active};
      ADDRESS_LAST_CODEWORD: read_value = {2'd0, last_failed, last_converged, last_iterations};
      ADDRESS_OVERFLOW_COUNT: read_value = overflow_count;
      ADDRESS_FRAMES_LOW: read_value = frames[7:0];
      ADDRESS_FRAMES_HIGH: read_value = frames[15:8];
      ADDRESS_DECODED_LOW: read_value = decoded[7:0];
      ADDRESS_DECODED_HIGH: read_value = decoded[15:8];
      ADDRESS_MALFORMED_COUNT: read_value = malformed_count;
      ADDRESS_FAILED_COUNT: read_value = failed_count;
      ADDRESS_CYCLES_LOW: read_value = last_cycles[7:0];
      ADDRESS_CYCLES_HIGH: read_value = last_cycles[15:8];
      ADDRESS_BIST_FAIL_C: read_value = bist_fail[7:0];
      ADDRESS_BIST_FAIL_M: read_value = bist_fail[15:8];
      ADDRESS_BIST_FAIL_O: read_value = {6'd0, bist_fail[17:16]};
      ADDRESS_BIST_CYCLES_LOW: read_value = bist_cycles[7:0];
      ADDRESS_BIST_CYCLES_HIGH: read_value = bist_cycles[15:8];
      default: known_address = 1'b0;
    endcase
  end

  // The reply registers have no reset, so that a reply the ring side is
  // taking never changes under it when a core reset starts.
  always_ff @(posedge clk) begin
    if (access) begin
      reply_data <= known_address && !access_write ? read_value : 8'd0;
      reply_status <= known_address ? STATUS_DONE : STATUS_UNKNOWN;
    end
  end

endmodule
