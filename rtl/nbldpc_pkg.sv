// Shared sizes and GF(64) arithmetic
package nbldpc_pkg;

  // Sizing
  localparam int NUM_CNU = 2;
  localparam int ENTRIES = 10;
  localparam int ENTRY_BITS = 12;
  localparam int LIST_BITS = ENTRIES * ENTRY_BITS;
  localparam int COLUMNS = 8;
  localparam int COLUMN_SYMBOLS = 96;
  localparam int SYMBOLS = COLUMNS * COLUMN_SYMBOLS;
  localparam int CHECKS = 96;
  localparam int OP_CYCLES = 11;
  localparam int PERIOD = 6 * OP_CYCLES;
  localparam int READ_LATENCY = 7;
  localparam int WRITE_DELAY = 4;

  // GF(64), polynomial basis of x^6 + x + 1
  function automatic logic [5:0] gf_mul(input logic [5:0] a, input logic [5:0] b);
    logic [10:0] product;
    product = '0;
    for (int i = 0; i < 6; i++) begin
      if (b[i]) begin
        product = product ^ (11'(a) << i);
      end
    end
    for (int i = 10; i >= 6; i--) begin
      if (product[i]) begin
        product = product ^ (11'b00001000011 << (i - 6));
      end
    end
    return product[5:0];
  endfunction

  function automatic logic [5:0] gf_inv(input logic [5:0] a);
    logic [5:0] result;
    result = '0;
    for (int x = 1; x < 64; x++) begin
      if (gf_mul(a, 6'(x)) == 6'd1) begin
        result = 6'(x);
      end
    end
    return result;
  endfunction

endpackage
