// Register access crossing between ring_clk and clk
//
// A four-phase request and acknowledge handshake, idle at 0 on both sides,
// carries one access at a time. The ring side raises the request only once the
// acknowledge of the last access has fallen, and the core side takes a request
// only after it has seen the request low since its own reset, so neither side
// acts on a level left over from a reset of the other. A core reset seen on the
// ring side ends an access at once with the core-reset status.
module nbldpc_ring_crossing (
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic       core_reset_ring,
  input  logic       start,
  input  logic       write,
  input  logic [7:0] address,
  input  logic [7:0] write_data,
  output logic       done,
  output logic [1:0] status,
  output logic [7:0] read_data,

  input  logic       clk,
  input  logic       reset,
  input  logic       ring_reset_core,
  output logic       access,
  output logic       access_write,
  output logic [7:0] access_address,
  output logic [7:0] access_data,
  input  logic [7:0] reply_data,
  input  logic [1:0] reply_status
);

  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;

  logic request;
  logic acknowledge;
  logic request_sync;
  logic acknowledge_sync;
  logic busy;
  logic abort;
  logic complete;
  logic armed;
  logic core_clear;

  // Ring side
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      busy <= 1'b0;
      request <= 1'b0;
      done <= 1'b0;
    end else if (core_reset_ring) begin
      busy <= 1'b0;
      request <= 1'b0;
      done <= abort;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && !request && !acknowledge_sync) begin
        request <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
        request <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Reply, held until the next access ends
  assign abort = core_reset_ring && (busy || start);
  assign complete = !core_reset_ring && request && acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (abort) begin
      status <= STATUS_CORE_RESET;
      read_data <= 8'd0;
    end else if (complete) begin
      status <= reply_status;
      read_data <= reply_data;
    end
  end

  // The synchronizers stay out of reset so that each side still sees the
  // other's true level when its own reset ends.
  nbldpc_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .reset(1'b0),
    .d(request),
    .q(request_sync)
  );

  nbldpc_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .reset(1'b0),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Core side
  assign core_clear = reset || ring_reset_core;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      armed <= 1'b0;
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= armed && request_sync;
      if (armed && request_sync) begin
        armed <= 1'b0;
      end else if (!armed && !access && !request_sync) begin
        armed <= 1'b1;
      end

      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Request fields, stable while the request is high
  always_ff @(posedge clk) begin
    if (armed && request_sync) begin
      access_write <= write;
      access_address <= address;
      access_data <= write_data;
    end
  end

endmodule
