// Control outputs of the bank partition known from reset on, in four states from an unknown start.
`timescale 1ns/1ps
module gpf_bank_reset_tb;

  localparam real CORE_NS = 1.176;
  localparam int RESET_CYCLES = 32;
  localparam int AFTER_CYCLES = 256;
  localparam int SETTLE_EDGES = 4;    // one edge more than the top, for the bank's own reset register at its pin

  logic core_clk = 1'b0;
  logic core_rst_n;

  always #(CORE_NS / 2) core_clk = ~core_clk;

  wire xbar_credit;
  wire [15:0] drain_flag;
  wire [15:0] drain_flag_seq;
  wire ret_req;
  wire ret_valid;
  wire ret_beat;
  wire [255:0] ret_data;
  wire [31:0] ret_strb;
  wire [45:0] ret_addr;
  wire [3:0] ret_ctx;
  wire ret_evict;
  wire bist_done;
  wire [6:0] bist_fail;
  wire bist_idle;
  wire [3:0] scan_out;

  // IDLE INPUTS
  // The top sends nothing and keeps wake low, so only the reset opens the root clock gate.
  gpf_bank dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .wake(1'b0),
    .xbar_valid(1'b0),
    .xbar_beat(1'b0),
    .xbar_data(256'b0),
    .xbar_strb(32'b0),
    .xbar_addr(46'b0),
    .xbar_set(5'b0),
    .xbar_ctx(4'b0),
    .xbar_epoch(3'b0),
    .xbar_credit(xbar_credit),
    .drain_valid(1'b0),
    .drain_ctx(4'b0),
    .drain_oldest(3'b0),
    .drain_closed(1'b0),
    .drain_seq(1'b0),
    .drain_lost(4'b0),
    .drain_flag(drain_flag),
    .drain_flag_seq(drain_flag_seq),
    .ret_req(ret_req),
    .ret_grant(1'b0),
    .ret_valid(ret_valid),
    .ret_beat(ret_beat),
    .ret_data(ret_data),
    .ret_strb(ret_strb),
    .ret_addr(ret_addr),
    .ret_ctx(ret_ctx),
    .ret_evict(ret_evict),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_idle(bist_idle),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out)
  );

  // CHECKS
  string unknown [string];
  int edges = 0;

  function automatic void expect_known(string name, logic [15:0] value);
    if ($isunknown(value) && !unknown.exists(name)) begin
      unknown[name] = $sformatf("%0.3f ns", $realtime);
      $display("unknown: %s at %0.3f ns", name, $realtime);
    end
  endfunction

  always @(posedge core_clk) begin
    edges++;
    if (edges > SETTLE_EDGES) begin
      #(CORE_NS / 4);
      expect_known("xbar_credit", xbar_credit);
      expect_known("drain_flag", drain_flag);
      expect_known("drain_flag_seq", drain_flag_seq);
      expect_known("ret_req", ret_req);
      expect_known("ret_valid", ret_valid);
      expect_known("bist_done", bist_done);
      expect_known("bist_idle", bist_idle);
    end
  end

  // RESET SEQUENCE
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_NS / 3);
    core_rst_n = 1'b1;
    repeat (AFTER_CYCLES) @(posedge core_clk);
    $display("FIGURE reset_unknown_outputs %0d", unknown.num());
    if (unknown.num() == 0) begin
      $display("PASS  every control output known from edge %0d in reset to %0d cycles after it", SETTLE_EDGES + 1, AFTER_CYCLES);
    end else begin
      $display("FAIL  %0d control outputs unknown", unknown.num());
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
