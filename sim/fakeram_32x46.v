// Simulation model of the kit macro fakeram_32x46: read-first, one word a cycle, output held while idle.
`include "sim/gpf_sram_fault.svh"
`include "sim/gpf_sram_clock.svh"

module fakeram_32x46 (
  output reg  [45:0] rd_out,
  input       [4:0] addr_in,
  input              we_in,
  input       [45:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [45:0] mem [0:31];
  int         macro;            // number in MBIST_STATUS, for fault injection and the edge count

  initial macro = gpf_sram_fault_pkg::macro_number($sformatf("%m"));

  // A write replaces the whole word. The kit's own model ORs new data into the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        // injected fault, off unless the testbench names this macro
        if (int'(addr_in) == gpf_sram_fault_pkg::AGGRESSOR_WORD && gpf_sram_fault_pkg::faulty(macro)) begin
          if (gpf_sram_fault_pkg::fault_kind == gpf_sram_fault_pkg::FAULT_COPY) begin
            mem[gpf_sram_fault_pkg::VICTIM_WORD] <= wd_in;
          end else begin
            mem[gpf_sram_fault_pkg::VICTIM_WORD][0] <= ~mem[gpf_sram_fault_pkg::VICTIM_WORD][0];
          end
        end
      end
      rd_out <= mem[addr_in];
    end
  end

  // root gate edges
  always @(posedge clk) begin
    if (macro >= 0) gpf_sram_clock_pkg::edges[macro] <= gpf_sram_clock_pkg::edges[macro] + 1;
  end

endmodule
