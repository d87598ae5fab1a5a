// The crossbar grants a host port's line only while that port requests it.
module xbar_grant_request
  import gpf_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic [HOSTS-1:0]                            line_req,
  input  logic [HOSTS-1:0][$clog2(BANKS)-1:0]         line_bank,
  input  logic [HOSTS-1:0][ADDR_W-1:0]                line_addr,
  input  logic [HOSTS-1:0][SET_W-1:0]                 line_set,
  input  logic [HOSTS-1:0][CTX_W-1:0]                 line_ctx,
  input  logic [HOSTS-1:0][EPOCH_W-1:0]               line_epoch,
  input  logic [HOSTS-1:0][BEAT_W-1:0]                beat_data,
  input  logic [HOSTS-1:0][STRB_W-1:0]                beat_strb,
  input  logic [BANKS-1:0]                            xbar_credit,
  input  logic [BANKS-1:0]                            wake_other
);

  logic [HOSTS-1:0] line_grant;

  gpf_xbar u_xbar (
    .clk(clk), .rst(rst), .scan_en(1'b0), .line_req(line_req), .line_bank(line_bank), .line_grant(line_grant),
    .line_addr(line_addr), .line_set(line_set), .line_ctx(line_ctx), .line_epoch(line_epoch),
    .beat_data(beat_data), .beat_strb(beat_strb), .line_landed(), .xbar_valid(), .xbar_beat(), .xbar_data(),
    .xbar_strb(), .xbar_addr(), .xbar_set(), .xbar_ctx(), .xbar_epoch(), .xbar_credit(xbar_credit),
    .wake_other(wake_other), .wake(), .idle()
  );

  // In every state, reachable or not.
  always_comb begin
    assert ((line_grant & ~line_req) == '0);
  end

endmodule
