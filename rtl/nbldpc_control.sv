// Ring node, access crossing, registers and reset synchronizers
module nbldpc_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        reset,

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

  logic       ring_reset;
  logic       core_reset_ring;
  logic       ring_reset_core;

  logic       start;
  logic       write;
  logic [7:0] address;
  logic [7:0] write_data;
  logic       done;
  logic [1:0] status;
  logic [7:0] read_data;

  logic       access;
  logic       access_write;
  logic [7:0] access_address;
  logic [7:0] access_data;
  logic [7:0] reply_data;
  logic [1:0] reply_status;

  // Resets, each pin into each clock that must see it
  nbldpc_reset_sync u_core_reset (
    .clk(clk),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset(reset)
  );

  nbldpc_reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_pin_n(ring_rst_n),
    .test_mode(test_mode),
    .reset(ring_reset)
  );

  nbldpc_reset_sync u_core_reset_ring (
    .clk(ring_clk),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset_ring)
  );

  nbldpc_reset_sync u_ring_reset_core (
    .clk(clk),
    .reset_pin_n(ring_rst_n),
    .test_mode(test_mode),
    .reset(ring_reset_core)
  );

  // Ring domain
  nbldpc_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access_start(start),
    .access_write(write),
    .access_address(address),
    .access_data(write_data),
    .access_done(done),
    .access_status(status),
    .access_read_data(read_data)
  );

  nbldpc_ring_crossing u_ring_crossing (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_reset_ring(core_reset_ring),
    .start(start),
    .write(write),
    .address(address),
    .write_data(write_data),
    .done(done),
    .status(status),
    .read_data(read_data),
    .clk(clk),
    .reset(reset),
    .ring_reset_core(ring_reset_core),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .reply_data(reply_data),
    .reply_status(reply_status)
  );

  // Core domain
  nbldpc_registers u_registers (
    .clk(clk),
    .reset(reset),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .reply_data(reply_data),
    .reply_status(reply_status),
    .weak_threshold(weak_threshold),
    .missing_offset(missing_offset),
    .iteration_limit(iteration_limit),
    .bist_allowed(bist_allowed),
    .bist_active(bist_active),
    .bist_finished(bist_finished),
    .bist_start(bist_start),
    .bist_group_done(bist_group_done),
    .bist_fail(bist_fail),
    .frame_started(frame_started),
    .frame_overflow(frame_overflow),
    .frame_malformed(frame_malformed),
    .codeword_done(codeword_done),
    .codeword_iterations(codeword_iterations),
    .codeword_converged(codeword_converged),
    .codeword_failed(codeword_failed),
    .codeword_cycles(codeword_cycles)
  );

endmodule
