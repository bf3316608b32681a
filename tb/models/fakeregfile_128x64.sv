// Simulation model of the 128x64 register file macro
//
// Writes take place on wclk with wen_in high, bit by bit under wmask_in. Reads
// take place on rclk with ren_in high, and rdata_out holds otherwise. A read and
// a write of one word on the same edge return the old contents. The plusarg
// +fault=NAME[,NAME...] (C0..C7, M0..M7, O0, O1) plants a stuck-at-0 cell, bit 5
// of word 37, in each named instance.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  localparam int FAULT_WORD = 37;
  localparam int FAULT_BIT = 5;
  localparam logic [63:0] FAULT_MASK = 64'(1) << FAULT_BIT;

  logic [63:0] memory [128];
  logic        faulty;

  // True when one of NAMES is the instance at PATH, and a malformed name stops the run
  function automatic logic fault_planted(input string names, input string path, input string macro);
    logic  found;
    int    first;
    string name;
    string target;

    found = 1'b0;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        name = names.substr(first, i - 1);
        first = i + 1;
        if (name.len() != 2 || name[1] < "0" || name[1] > "7"
            || (name[0] == "O" && name[1] > "1")) begin
          $fatal(1, "+fault: no macro is named '%s'", name);
        end
        case (name[0])
          "C": target = {"u_channel_bank_", name.substr(1, 1), macro};
          "M": target = {"u_message_bank_", name.substr(1, 1), macro};
          "O": target = {"u_output_slot_", name.substr(1, 1), macro};
          default: $fatal(1, "+fault: no macro is named '%s'", name);
        endcase
        // Some simulators add the name of a block scope after the instance, and a flattened netlist
        // joins the hierarchy into one escaped name (u_u_channel_bank_2.u_sram).
        for (int j = 0; j + target.len() <= path.len(); j++) begin
          if (path.substr(j, j + target.len() - 1) == target
              && (j == 0 || path[j - 1] == "." || path[j - 1] == "\\" || path[j - 1] == "_")
              && (j + target.len() == path.len() || path[j + target.len()] == "."
                  || path[j + target.len()] == " ")) begin
            found = 1'b1;
          end
        end
      end
    end
    return found;
  endfunction

  string names;

  initial begin
    faulty = 1'b0;
    if ($value$plusargs("fault=%s", names)) begin
      faulty = fault_planted(names, $sformatf("%m"), ".u_regfile");
    end
    if (faulty) begin
      $display("%m: fault planted, bit %0d of word %0d stuck at 0", FAULT_BIT, FAULT_WORD);
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (faulty && raddr_in == 7'(FAULT_WORD)) begin
        rdata_out <= memory[raddr_in] & ~FAULT_MASK;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
