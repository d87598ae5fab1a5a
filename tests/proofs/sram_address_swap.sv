// Data SRAM wrapper against a copy whose functional path inverts address bit 1, read only where written.
module sram_address_swap (
  input  logic           clk,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [127:0]   wdata,
  input  logic           bist_sel,
  input  logic           bist_ce,
  input  logic           bist_we,
  input  logic [7:0]     bist_addr,
  input  logic           bist_pattern,
  input  logic [7:0]     watch          // any word, held for the whole trace
);

  // BOTH COPIES
  logic [127:0] gold_rdata;
  logic [127:0] gate_rdata;

  gpf_sram_256x128 gold (
    .clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(gold_rdata),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_pattern(bist_pattern)
  );

  gpf_sram_256x128_mutant gate (
    .clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(gate_rdata),
    .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_pattern(bist_pattern)
  );

  // WATCHED WORD
  logic       functional_read;
  logic       bist_read;
  logic       functional_data = 1'b0;   // written on the functional path, no BIST cycle since
  logic       bist_data = 1'b0;         // written by BIST, no functional cycle since
  logic       watch_read = 1'b0;        // both outputs hold a read of the watched word
  logic [7:0] watch_q;
  logic       started = 1'b0;

  assign functional_read = !bist_sel && ce && !we && addr == watch;
  assign bist_read = bist_sel && bist_ce && !bist_we && bist_addr == watch;

  always_ff @(posedge clk) begin
    if (bist_sel) begin
      functional_data <= 1'b0;
    end else if (ce && we && addr == watch) begin
      functional_data <= 1'b1;
    end
    if (!bist_sel) begin
      bist_data <= 1'b0;
    end else if (bist_ce && bist_we && bist_addr == watch) begin
      bist_data <= 1'b1;
    end
    if (bist_sel ? bist_ce : ce) begin
      watch_read <= functional_read || bist_read;
    end
    watch_q <= watch;
    started <= 1'b1;
  end

  // ENVIRONMENT
  // The bank reads a word on the functional path only after writing it there, and BIST
  // reads a word only after writing it in the same run.
  always_comb begin
    if (started) assume (watch == watch_q);
    if (functional_read) assume (functional_data);
    if (bist_read) assume (bist_data);
  end

  // READ DATA
  always_comb begin
    if (watch_read) assert (gold_rdata == gate_rdata);
  end

  // STRENGTHENING
  always_comb begin
    if (functional_data) assert (gold.u_macro.mem[watch] == gate.u_macro.mem[watch ^ 8'd2]);
    if (bist_data) assert (gold.u_macro.mem[watch] == gate.u_macro.mem[watch]);
  end

endmodule
