// Every SRAM model includes this file, so the guard keeps one copy of the package.
`ifndef GPF_SRAM_FAULT_SVH
`define GPF_SRAM_FAULT_SVH

package gpf_sram_fault_pkg;

  // FAULT KINDS
  // March C- finds both in its first ascending read. The copy fault escapes a test that loses
  // the element order, and the flip fault one that also writes on its reads.
  localparam int FAULT_NONE = 0;
  localparam int FAULT_COPY = 1;   // a write to the aggressor word also writes the victim word
  localparam int FAULT_FLIP = 2;   // a write to the aggressor word inverts bit 0 of the victim word

  localparam int AGGRESSOR_WORD = 2;
  localparam int VICTIM_WORD = 3;

  // Set by the testbench. Bit m selects macro m, numbered as in MBIST_STATUS.
  int          fault_kind = FAULT_NONE;
  bit [31:0]   faulty_macros = '0;

  function automatic int digit_after(string path, string key);
    for (int index = 0; index + key.len() < path.len(); index++) begin
      if (path.substr(index, index + key.len() - 1) == key && path[index + key.len()] inside {["0":"9"]}) begin
        return int'(path[index + key.len()]) - int'("0");
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string path, string key);
    for (int index = 0; index + key.len() <= path.len(); index++) begin
      if (path.substr(index, index + key.len() - 1) == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Macro number from an instance path, in RTL or in a flattened netlist, where the
  // hierarchy survives in the instance names. -1 for an instance outside the numbering.
  function automatic int macro_number(string path);
    int bank;
    bank = digit_after(path, "bank");
    if (bank >= 0) begin
      if (digit_after(path, "g_data[") >= 0) return 7 * bank + digit_after(path, "g_data[");
      if (digit_after(path, "g_tag[") >= 0) return 7 * bank + 2 + digit_after(path, "g_tag[");
      if (contains(path, "strb_sram")) return 7 * bank + 6;
      return -1;
    end
    if (contains(path, "barrier_log")) return 28;
    if (contains(path, "staging") && digit_after(path, "g_sram[") >= 0) return 29 + digit_after(path, "g_sram[");
    return -1;
  endfunction

  function automatic bit faulty(int macro);
    return fault_kind != FAULT_NONE && macro >= 0 && faulty_macros[macro];
  endfunction

endpackage

`endif
