// Simulation model of the 256x128 single-port SRAM macro
//
// A read takes place at every clock edge with ce_in high, and with ce_in low
// rd_out holds. In a write cycle the read returns the word's old contents,
// because the Liberty view writes and times rd_out on the same edge and has no
// path from wd_in to rd_out. The plusarg +fault=NAME[,NAME...] (C0..C7, M0..M7,
// O0, O1) plants a stuck-at-0 cell, bit 5 of word 37, in each named instance.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int FAULT_WORD = 37;
  localparam int FAULT_BIT = 5;
  localparam logic [127:0] FAULT_MASK = 128'(1) << FAULT_BIT;

  logic [127:0] memory [256];
  logic         faulty;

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
      faulty = fault_planted(names, $sformatf("%m"), ".u_sram");
    end
    if (faulty) begin
      $display("%m: fault planted, bit %0d of word %0d stuck at 0", FAULT_BIT, FAULT_WORD);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (faulty && addr_in == 8'(FAULT_WORD)) begin
        rd_out <= memory[addr_in] & ~FAULT_MASK;
      end else begin
        rd_out <= memory[addr_in];
      end
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
