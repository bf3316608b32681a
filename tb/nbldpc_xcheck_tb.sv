// Four-state check that every one-bit output is known once both resets have acted
//
// Every flop and memory starts at X. Both resets are held low together for the specification's
// minimum of 40 ns, and the block then idles for a thousand clk cycles. A one-bit output that is X
// or Z at any clk edge after the release fails the run, and unknown data buses are only counted.
`timescale 1ns / 1ps

module nbldpc_xcheck_tb;

  localparam int RESET_NS = 40;
  localparam int IDLE_CYCLES = 1000;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         det_ready;
  logic         bm_valid;
  logic [63:0]  bm_data;
  logic         bm_last;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [15:0]  scan_out;

  nbldpc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .det_valid     (1'b0),
    .det_ready     (det_ready),
    .det_list      (120'd0),
    .det_first     (1'b0),
    .det_last      (1'b0),
    .bm_valid      (bm_valid),
    .bm_ready      (1'b1),
    .bm_data       (bm_data),
    .bm_last       (bm_last),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // 1 GHz core clock; the 100 MHz ring clock is offset so that no edges meet.
  always #0.5 clk = ~clk;
  initial begin
    #0.37;
    forever #5 ring_clk = ~ring_clk;
  end

  logic [3:0] control;
  int         unknown_control;
  int         unknown_bm_data;
  int         unknown_ring_data;
  int         cycles;

  assign control = {det_ready, bm_valid, bm_last, ring_out_valid};

  initial begin
    $timeformat(-9, 1, " ns", 0);
    unknown_control = 0;
    unknown_bm_data = 0;
    unknown_ring_data = 0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    for (cycles = 0; cycles < IDLE_CYCLES; cycles++) begin
      @(posedge clk);
      #0.1;
      if ($isunknown(control)) begin
        unknown_control++;
        if (unknown_control <= 10) begin
          $display("%t: det_ready %b, bm_valid %b, bm_last %b, ring_out_valid %b",
                   $realtime, det_ready, bm_valid, bm_last, ring_out_valid);
        end
      end
      unknown_bm_data += $isunknown(bm_data);
      unknown_ring_data += $isunknown(ring_out_data);
    end

    if (unknown_bm_data != 0 || unknown_ring_data != 0) begin
      $display("note: bm_data unknown in %0d and ring_out_data in %0d of %0d cycles",
               unknown_bm_data, unknown_ring_data, IDLE_CYCLES);
    end
    if (unknown_control == 0) begin
      $display("xcheck: PASS  one-bit outputs known in all %0d cycles after a %0d ns reset", IDLE_CYCLES, RESET_NS);
    end else begin
      $display("xcheck: FAIL  a one-bit output unknown in %0d of %0d cycles", unknown_control, IDLE_CYCLES);
    end
    $finish;
  end

endmodule
