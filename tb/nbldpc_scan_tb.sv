// Scan shift of the placed netlist through all 16 chains at once
//
// The chain lengths and polarities come from the chain table as plusargs (+length0=2123 ...
// +inverting=FFFF). Each chain gets its own pseudo-random bit stream for twice the longest chain, so
// every flop holds both values and the whole contents are replaced and then read out, and every
// scan_out bit is compared from the cycle at which its chain is full.
`timescale 1ns / 1ps

module nbldpc_scan_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD_NS = 5.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              det_ready;
  logic              bm_valid;
  logic [63:0]       bm_data;
  logic              bm_last;
  logic              ring_out_valid;
  logic [7:0]        ring_out_data;

  // Shift mode: both clocks in phase, resets and functional inputs idle
  nbldpc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .det_valid     (1'b0),
    .det_ready     (det_ready),
    .det_list      (120'd0),
    .det_first     (1'b0),
    .det_last      (1'b0),
    .bm_valid      (bm_valid),
    .bm_ready      (1'b0),
    .bm_data       (bm_data),
    .bm_last       (bm_last),
    .ring_clk      (clk),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bit STEP of chain CHAIN's stream
  function automatic logic pattern(input int chain, input int step);
    logic [31:0] hash;
    hash = (32'(step) * 32'h9E3779B1) ^ (32'(chain + 1) * 32'h85EBCA77);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    return hash[9];
  endfunction

  int                length [CHAINS];
  logic [CHAINS-1:0] inverting;
  int                longest;
  int                checked;
  int                errors;
  logic              expected;

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1) begin
        $display("scan shift: FAIL  no length for chain %0d", i);
        $fatal(1);
      end
      longest = (length[i] > longest) ? length[i] : longest;
    end
    if (!$value$plusargs("inverting=%h", inverting)) begin
      $display("scan shift: FAIL  no +inverting mask");
      $fatal(1);
    end

    checked = 0;
    errors = 0;
    for (int step = 0; step < 2 * longest; step++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern(i, step);
      end
      #(HALF_PERIOD_NS) clk = 1'b1;
      #(HALF_PERIOD_NS) clk = 1'b0;

      // After edge STEP the last flop of chain i holds the bit that went in length[i] - 1 edges earlier.
      for (int i = 0; i < CHAINS; i++) begin
        if (step >= length[i] - 1) begin
          expected = pattern(i, step - length[i] + 1) ^ inverting[i];
          checked++;
          if (scan_out[i] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d, edge %0d: scan_out %b, expected %b", i, step, scan_out[i], expected);
            end
          end
        end
      end
    end

    if (errors == 0) begin
      $display("scan shift: PASS  %0d chains, %0d edges, %0d scan_out bits compared", CHAINS, 2 * longest, checked);
    end else begin
      $display("scan shift: FAIL  %0d of %0d scan_out bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
