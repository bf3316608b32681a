// Wrapper of one 128x64 register file with its input, BIST and read registers
module nbldpc_output_slot (
  input  logic        clk,

  input  logic        func_we,
  input  logic [6:0]  func_waddr,
  input  logic [63:0] func_wmask,
  input  logic [63:0] func_wdata,
  input  logic        func_re,
  input  logic [6:0]  func_raddr,

  input  logic        bist_active,
  input  logic        bist_we,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_re,
  input  logic [6:0]  bist_raddr,

  output logic [63:0] rdata
);

  logic        we;
  logic [6:0]  waddr;
  logic [63:0] wmask;
  logic [63:0] wdata;
  logic        re;
  logic [6:0]  raddr;

  logic        we_pin;
  logic [6:0]  waddr_pin;
  logic [63:0] wmask_pin;
  logic [63:0] wdata_pin;
  logic        re_pin;
  logic [6:0]  raddr_pin;
  logic [63:0] rdata_out;

  // Input register
  always_ff @(posedge clk) begin
    we <= func_we;
    waddr <= func_waddr;
    wmask <= func_wmask;
    wdata <= func_wdata;
    re <= func_re;
    raddr <= func_raddr;
  end

  // BIST multiplexer, the only gate in front of the macro. BIST writes whole
  // words, so its side of the mask is all ones.
  assign we_pin = bist_active ? bist_we : we;
  assign waddr_pin = bist_active ? bist_waddr : waddr;
  assign wmask_pin = bist_active ? '1 : wmask;
  assign wdata_pin = bist_active ? bist_wdata : wdata;
  assign re_pin = bist_active ? bist_re : re;
  assign raddr_pin = bist_active ? bist_raddr : raddr;

  fakeregfile_128x64 u_regfile (
    .wclk(clk),
    .wen_in(we_pin),
    .waddr_in(waddr_pin),
    .wmask_in(wmask_pin),
    .wdata_in(wdata_pin),
    .rclk(clk),
    .ren_in(re_pin),
    .raddr_in(raddr_pin),
    .rdata_out(rdata_out)
  );

  // Read register, straight from the macro pins
  always_ff @(posedge clk) begin
    rdata <= rdata_out;
  end

endmodule
