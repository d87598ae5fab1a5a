// Simulation model of the kit macro fakeram_32x46: read-first, one word a cycle, output held while idle.
module fakeram_32x46 (
  output reg  [45:0] rd_out,
  input       [4:0] addr_in,
  input              we_in,
  input       [45:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [45:0] mem [0:31];

  // A write replaces the whole word. The kit's own model ORs new data into the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
