// Host port that counts a held second beat as leaving in every cycle, against the RTL.
module host_kept_leaves
  import gpf_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     rst_early,
  input  logic                                     host_valid,
  input  logic [BEAT_W-1:0]                        host_data,
  input  logic [STRB_W-1:0]                        host_strb,
  input  logic [ADDR_W-1:0]                        host_addr,
  input  logic                                     host_last,
  input  logic                                     host_barrier,
  input  logic [DOMAIN_FIELD_W-1:0]                host_domain,
  input  logic                                     host_link_up,
  input  logic                                     line_grant,
  input  logic                                     line_landed,
  input  logic                                     close_ready,
  input  logic [DOMAINS_PER_HOST-1:0][EPOCH_W-1:0] current_epoch,
  input  logic                                     cmp_valid,
  input  logic [DOMAIN_W-1:0]                      cmp_domain,
  input  logic                                     host_drained,
  input  logic [DOMAINS_PER_HOST-1:0]              domain_en,
  input  logic                                     bist_block
);

  localparam int OUT_W = 1 + 1 + DOMAIN_FIELD_W + 1 + $clog2(BANKS) + ADDR_W + SET_W + CTX_W + EPOCH_W + BEAT_W + STRB_W
                       + 1 + DOMAIN_W + 1 + 1 + 1 + 1 + 1 + 4 + 1;

  logic [OUT_W-1:0] gold_out;
  logic [OUT_W-1:0] gate_out;

  // BOTH COPIES
  // Outputs are packed in port order. scan_en is 0, as in every functional mode.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                       host_ready;
    logic                       host_cmp_valid;
    logic [DOMAIN_FIELD_W-1:0]  host_cmp_domain;
    logic                       line_req;
    logic [$clog2(BANKS)-1:0]   line_bank;
    logic [ADDR_W-1:0]          line_addr;
    logic [SET_W-1:0]           line_set;
    logic [CTX_W-1:0]           line_ctx;
    logic [EPOCH_W-1:0]         line_epoch;
    logic [BEAT_W-1:0]          beat_data;
    logic [STRB_W-1:0]          beat_strb;
    logic                       close_valid;
    logic [DOMAIN_W-1:0]        close_domain;
    logic                       close_cause;
    logic                       host_lost;
    logic                       drop_pulse;
    logic                       proto_pulse;
    logic                       drain_done_pulse;
    logic [3:0]                 status;
    logic                       idle;

    if (copy == 0) begin : g_gold
      gpf_host_port #(.HOST(0)) u_port (
        .clk(clk), .rst(rst), .rst_early(rst_early), .scan_en(1'b0),
        .host_valid(host_valid), .host_ready(host_ready), .host_data(host_data), .host_strb(host_strb),
        .host_addr(host_addr), .host_last(host_last), .host_barrier(host_barrier), .host_domain(host_domain),
        .host_link_up(host_link_up), .host_cmp_valid(host_cmp_valid), .host_cmp_domain(host_cmp_domain),
        .line_req(line_req), .line_bank(line_bank), .line_grant(line_grant), .line_addr(line_addr),
        .line_set(line_set), .line_ctx(line_ctx), .line_epoch(line_epoch), .beat_data(beat_data),
        .beat_strb(beat_strb), .line_landed(line_landed), .close_valid(close_valid), .close_domain(close_domain),
        .close_cause(close_cause), .close_ready(close_ready), .current_epoch(current_epoch), .cmp_valid(cmp_valid),
        .cmp_domain(cmp_domain), .host_lost(host_lost), .host_drained(host_drained), .domain_en(domain_en),
        .bist_block(bist_block), .drop_pulse(drop_pulse), .proto_pulse(proto_pulse),
        .drain_done_pulse(drain_done_pulse), .status(status), .idle(idle)
      );
    end else begin : g_gate
      gpf_host_port_mutant #(.HOST(0)) u_port (
        .clk(clk), .rst(rst), .rst_early(rst_early), .scan_en(1'b0),
        .host_valid(host_valid), .host_ready(host_ready), .host_data(host_data), .host_strb(host_strb),
        .host_addr(host_addr), .host_last(host_last), .host_barrier(host_barrier), .host_domain(host_domain),
        .host_link_up(host_link_up), .host_cmp_valid(host_cmp_valid), .host_cmp_domain(host_cmp_domain),
        .line_req(line_req), .line_bank(line_bank), .line_grant(line_grant), .line_addr(line_addr),
        .line_set(line_set), .line_ctx(line_ctx), .line_epoch(line_epoch), .beat_data(beat_data),
        .beat_strb(beat_strb), .line_landed(line_landed), .close_valid(close_valid), .close_domain(close_domain),
        .close_cause(close_cause), .close_ready(close_ready), .current_epoch(current_epoch), .cmp_valid(cmp_valid),
        .cmp_domain(cmp_domain), .host_lost(host_lost), .host_drained(host_drained), .domain_en(domain_en),
        .bist_block(bist_block), .drop_pulse(drop_pulse), .proto_pulse(proto_pulse),
        .drain_done_pulse(drain_done_pulse), .status(status), .idle(idle)
      );
    end

    logic [OUT_W-1:0] outputs;

    assign outputs = {host_ready, host_cmp_valid, host_cmp_domain, line_req, line_bank, line_addr, line_set, line_ctx,
                      line_epoch, beat_data, beat_strb, close_valid, close_domain, close_cause, host_lost, drop_pulse,
                      proto_pulse, drain_done_pulse, status, idle};
  end

  assign gold_out = g_copy[0].outputs;
  assign gate_out = g_copy[1].outputs;

  // ENVIRONMENT
  // Reset in the first cycle is the only rule. Grants are left free because a grant that the
  // port did not ask for only frees the second-beat register sooner.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
  end

  // EQUAL OUTPUTS
  always_comb begin
    if (started) assert (gold_out == gate_out);
  end

  // STRENGTHENING
  // Both copies hold the same state. While the first beat of a line is held, the second-beat
  // register is free or sends its beat in this cycle, so a second beat never stays in the input
  // register and the mutated term is never read. A granted line sends its first beat in the
  // cycle after the grant.
  always_comb begin
    if (started) begin
      assert (g_copy[0].g_gold.u_port.half == g_copy[1].g_gate.u_port.half);
      assert (g_copy[0].g_gold.u_port.line_wait == g_copy[1].g_gate.u_port.line_wait);
      assert (g_copy[0].g_gold.u_port.hold1_busy == g_copy[1].g_gate.u_port.hold1_busy);
      assert (g_copy[0].g_gold.u_port.send0 == g_copy[1].g_gate.u_port.send0);
      assert (g_copy[0].g_gold.u_port.send1 == g_copy[1].g_gate.u_port.send1);
      assert (g_copy[0].g_gold.u_port.skip == g_copy[1].g_gate.u_port.skip);
      assert (g_copy[0].g_gold.u_port.outstanding == g_copy[1].g_gate.u_port.outstanding);
      assert (g_copy[0].g_gold.u_port.pend == g_copy[1].g_gate.u_port.pend);
      assert (g_copy[0].g_gold.u_port.pend_domain == g_copy[1].g_gate.u_port.pend_domain);
      assert (g_copy[0].g_gold.u_port.state == g_copy[1].g_gate.u_port.state);
      assert (g_copy[0].g_gold.u_port.close_count == g_copy[1].g_gate.u_port.close_count);
      assert (g_copy[0].g_gold.u_port.drained_seen == g_copy[1].g_gate.u_port.drained_seen);
      assert (g_copy[0].g_gold.u_port.link_q == g_copy[1].g_gate.u_port.link_q);
      assert (g_copy[0].g_gold.u_port.in_valid == g_copy[1].g_gate.u_port.in_valid);
      assert (g_copy[0].g_gold.u_port.in_data == g_copy[1].g_gate.u_port.in_data);
      assert (g_copy[0].g_gold.u_port.in_strb == g_copy[1].g_gate.u_port.in_strb);
      assert (g_copy[0].g_gold.u_port.in_addr == g_copy[1].g_gate.u_port.in_addr);
      assert (g_copy[0].g_gold.u_port.in_last == g_copy[1].g_gate.u_port.in_last);
      assert (g_copy[0].g_gold.u_port.in_barrier == g_copy[1].g_gate.u_port.in_barrier);
      assert (g_copy[0].g_gold.u_port.in_domain == g_copy[1].g_gate.u_port.in_domain);
      assert (g_copy[0].g_gold.u_port.hold0_data == g_copy[1].g_gate.u_port.hold0_data);
      assert (g_copy[0].g_gold.u_port.hold0_strb == g_copy[1].g_gate.u_port.hold0_strb);
      assert (g_copy[0].g_gold.u_port.hold0_addr == g_copy[1].g_gate.u_port.hold0_addr);
      assert (g_copy[0].g_gold.u_port.hold0_domain == g_copy[1].g_gate.u_port.hold0_domain);
      assert (g_copy[0].g_gold.u_port.hold0_bank == g_copy[1].g_gate.u_port.hold0_bank);
      assert (g_copy[0].g_gold.u_port.hold0_set == g_copy[1].g_gate.u_port.hold0_set);
      assert (g_copy[0].g_gold.u_port.hold1_data == g_copy[1].g_gate.u_port.hold1_data);
      assert (g_copy[0].g_gold.u_port.hold1_strb == g_copy[1].g_gate.u_port.hold1_strb);
      assert (g_copy[0].g_gold.u_port.host_ready == g_copy[1].g_gate.u_port.host_ready);
      assert (g_copy[0].g_gold.u_port.host_cmp_valid == g_copy[1].g_gate.u_port.host_cmp_valid);
      assert (g_copy[0].g_gold.u_port.host_cmp_domain == g_copy[1].g_gate.u_port.host_cmp_domain);
      assert (!(g_copy[0].g_gold.u_port.half && g_copy[0].g_gold.u_port.hold1_busy) || g_copy[0].g_gold.u_port.send1);
      assert (!(g_copy[0].g_gold.u_port.hold1_busy && !g_copy[0].g_gold.u_port.send1 && !g_copy[0].g_gold.u_port.line_wait)
              || g_copy[0].g_gold.u_port.send0);
    end
  end

endmodule
