// Wrapper of one 256x128 macro with its input, BIST and read registers
module nbldpc_sram_bank (
  input  logic         clk,

  input  logic         func_ce,
  input  logic         func_we,
  input  logic [7:0]   func_addr,
  input  logic [127:0] func_wdata,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,

  output logic [127:0] rdata
);

  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;

  logic         ce_pin;
  logic         we_pin;
  logic [7:0]   addr_pin;
  logic [127:0] wdata_pin;
  logic [127:0] rd_out;

  // Input register
  always_ff @(posedge clk) begin
    ce <= func_ce;
    we <= func_we;
    addr <= func_addr;
    wdata <= func_wdata;
  end

  // BIST multiplexer, the only gate in front of the macro
  assign ce_pin = bist_active ? bist_ce : ce;
  assign we_pin = bist_active ? bist_we : we;
  assign addr_pin = bist_active ? bist_addr : addr;
  assign wdata_pin = bist_active ? bist_wdata : wdata;

  fakeram_256x128 u_sram (
    .clk(clk),
    .ce_in(ce_pin),
    .we_in(we_pin),
    .addr_in(addr_pin),
    .wd_in(wdata_pin),
    .rd_out(rd_out)
  );

  // Read register, straight from the macro pins
  always_ff @(posedge clk) begin
    rdata <= rd_out;
  end

endmodule
