// Line state with the drain event match reduced to its context compare, against the RTL.
module lines_event_match
  import gpf_pkg::*;
  import gpf_bank_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 drain_valid,
  input  logic [CTX_W-1:0]     drain_ctx,
  input  logic [EPOCH_W-1:0]   drain_oldest,
  input  logic                 drain_closed,
  input  logic                 drain_seq,
  input  logic [HOSTS-1:0]     drain_lost,
  input  logic                 alloc_valid,
  input  logic [SET_W-1:0]     alloc_set,
  input  logic [WAY_W-1:0]     alloc_way,
  input  logic [SETS-1:0]      alloc_set_onehot,
  input  logic [WAYS-1:0]      alloc_way_onehot,
  input  logic [CTX_W-1:0]     alloc_ctx,
  input  logic [EPOCH_W-1:0]   alloc_epoch,
  input  logic [WAYS-1:0]      alloc_copies,
  input  logic                 force_valid,
  input  logic [LINE_W-1:0]    force_line,
  input  logic                 pick_valid,
  input  logic [LINE_W-1:0]    pick_line,
  input  logic                 free_valid,
  input  logic [LINE_W-1:0]    free_line,
  input  logic [SETS-1:0]      free_set_onehot,
  input  logic [WAYS-1:0]      free_way_onehot,
  input  logic [SETS-1:0]      view_set_onehot,
  input  logic [LINE_W-1:0]    read_line
);

  // BOTH COPIES
  logic [WAYS-1:0]              gold_view_valid,   gate_view_valid;
  logic [WAYS*CTX_W-1:0]        gold_view_ctx,     gate_view_ctx;
  logic [WAYS-1:0]              gold_view_oldest,  gate_view_oldest;
  logic [WAYS-1:0]              gold_view_leaving, gate_view_leaving;
  logic [PAIRS-1:0]             gold_view_order,   gate_view_order;
  logic [CTX_W-1:0]             gold_read_ctx,     gate_read_ctx;
  logic [EPOCH_W-1:0]           gold_read_epoch,   gate_read_epoch;
  logic                         gold_read_early,   gate_read_early;
  logic [LINES-1:0]             gold_eligible,     gate_eligible;
  logic [LINES-1:0]             gold_urgent,       gate_urgent;
  logic [CONTEXTS*EPOCH_W-1:0]  gold_table_oldest, gate_table_oldest;
  logic [CONTEXTS-1:0]          gold_table_seq,    gate_table_seq;
  logic                         gold_any_valid,    gate_any_valid;
  logic                         gold_busy,         gate_busy;

  gpf_bank_lines gold (
    .clk(clk), .rst(rst),
    .drain_valid(drain_valid), .drain_ctx(drain_ctx), .drain_oldest(drain_oldest), .drain_closed(drain_closed),
    .drain_seq(drain_seq), .drain_lost(drain_lost),
    .alloc_valid(alloc_valid), .alloc_set(alloc_set), .alloc_way(alloc_way), .alloc_set_onehot(alloc_set_onehot),
    .alloc_way_onehot(alloc_way_onehot), .alloc_ctx(alloc_ctx), .alloc_epoch(alloc_epoch), .alloc_copies(alloc_copies),
    .force_valid(force_valid), .force_line(force_line), .pick_valid(pick_valid), .pick_line(pick_line),
    .free_valid(free_valid), .free_line(free_line), .free_set_onehot(free_set_onehot), .free_way_onehot(free_way_onehot),
    .view_set_onehot(view_set_onehot), .view_valid(gold_view_valid), .view_ctx(gold_view_ctx),
    .view_oldest(gold_view_oldest), .view_leaving(gold_view_leaving), .view_order(gold_view_order),
    .read_line(read_line), .read_ctx(gold_read_ctx), .read_epoch(gold_read_epoch), .read_early(gold_read_early),
    .eligible(gold_eligible), .urgent(gold_urgent), .table_oldest(gold_table_oldest), .table_seq(gold_table_seq),
    .any_valid(gold_any_valid), .busy(gold_busy)
  );

  gpf_bank_lines_mutant gate (
    .clk(clk), .rst(rst),
    .drain_valid(drain_valid), .drain_ctx(drain_ctx), .drain_oldest(drain_oldest), .drain_closed(drain_closed),
    .drain_seq(drain_seq), .drain_lost(drain_lost),
    .alloc_valid(alloc_valid), .alloc_set(alloc_set), .alloc_way(alloc_way), .alloc_set_onehot(alloc_set_onehot),
    .alloc_way_onehot(alloc_way_onehot), .alloc_ctx(alloc_ctx), .alloc_epoch(alloc_epoch), .alloc_copies(alloc_copies),
    .force_valid(force_valid), .force_line(force_line), .pick_valid(pick_valid), .pick_line(pick_line),
    .free_valid(free_valid), .free_line(free_line), .free_set_onehot(free_set_onehot), .free_way_onehot(free_way_onehot),
    .view_set_onehot(view_set_onehot), .view_valid(gate_view_valid), .view_ctx(gate_view_ctx),
    .view_oldest(gate_view_oldest), .view_leaving(gate_view_leaving), .view_order(gate_view_order),
    .read_line(read_line), .read_ctx(gate_read_ctx), .read_epoch(gate_read_epoch), .read_early(gate_read_early),
    .eligible(gate_eligible), .urgent(gate_urgent), .table_oldest(gate_table_oldest), .table_seq(gate_table_seq),
    .any_valid(gate_any_valid), .busy(gate_busy)
  );

  // ENVIRONMENT
  // The epoch controller loads the event fields only with an event and clears them in
  // reset, which the bank enters no earlier than the top. The lookup selects one set, and
  // the bank reads view_oldest and view_leaving only for valid ways and read_early only for
  // a picked line.
  logic [CTX_W-1:0]   pins_ctx;
  logic [EPOCH_W-1:0] pins_oldest;
  logic               pins_closed;
  logic               pins_seq;
  logic               started = 1'b0;

  always_ff @(posedge clk) begin
    pins_ctx <= drain_ctx;
    pins_oldest <= drain_oldest;
    pins_closed <= drain_closed;
    pins_seq <= drain_seq;
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
    assume ((view_set_onehot & (view_set_onehot - 1'b1)) == '0);
    if (rst) assume (!drain_valid && drain_ctx == '0 && drain_oldest == '0 && !drain_closed && !drain_seq);
    if (started && !drain_valid) assume (drain_ctx == pins_ctx && drain_oldest == pins_oldest && drain_closed == pins_closed && drain_seq == pins_seq);
  end

  // OUTPUTS AS THE BANK USES THEM
  always_comb begin
    if (started) begin
      assert (gold_view_valid == gate_view_valid);
      assert (gold_view_ctx == gate_view_ctx);
      assert ((gold_view_oldest & gold_view_valid) == (gate_view_oldest & gate_view_valid));
      assert ((gold_view_leaving & gold_view_valid) == (gate_view_leaving & gate_view_valid));
      assert (gold_view_order == gate_view_order);
      assert (gold_read_ctx == gate_read_ctx);
      assert (gold_read_epoch == gate_read_epoch);
      assert (!gold.line_valid[read_line] || gold_read_early == gate_read_early);
      assert (gold_eligible == gate_eligible);
      assert (gold_urgent == gate_urgent);
      assert (gold_table_oldest == gate_table_oldest);
      assert (gold_table_seq == gate_table_seq);
      assert (gold_any_valid == gate_any_valid);
      assert (gold_busy == gate_busy);
    end
  end

  // STRENGTHENING
  // Both copies hold the same state but for the epoch flags of empty lines. Between events
  // the event register holds the table's entry for its context, and the valid lines of that
  // context carry the flags that the event gave them.
  always_comb begin
    if (started) begin
      assert (gold.event_valid == gate.event_valid && gold.event_ctx == gate.event_ctx && gold.event_oldest == gate.event_oldest);
      assert (gold.event_closed == gate.event_closed && gold.event_seq == gate.event_seq && gold.lost == gate.lost);
      assert (gold.event_ctx == pins_ctx && gold.event_oldest == pins_oldest && gold.event_closed == pins_closed && gold.event_seq == pins_seq);
      assert (gold.line_valid == gate.line_valid && gold.line_forced == gate.line_forced && gold.line_picked == gate.line_picked);
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        assert (gold.ctx_oldest[ctx] == gate.ctx_oldest[ctx] && gold.ctx_closed[ctx] == gate.ctx_closed[ctx] && gold.ctx_seq[ctx] == gate.ctx_seq[ctx]);
      end
      for (int set = 0; set < SETS; set++) begin
        assert (gold.set_order[set] == gate.set_order[set] && gold.set_copy[set] == gate.set_copy[set]);
      end
      for (int line = 0; line < LINES; line++) begin
        assert (gold.line_ctx[line] == gate.line_ctx[line] && gold.line_epoch[line] == gate.line_epoch[line]);
        if (gold.line_valid[line]) begin
          assert (gold.line_oldest[line] == gate.line_oldest[line] && gold.line_ready[line] == gate.line_ready[line]);
          if (!gold.event_valid && gold.line_ctx[line] == gold.event_ctx) begin
            assert (gold.line_oldest[line] == (gold.line_epoch[line] == gold.event_oldest));
            assert (gold.line_ready[line] == (gold.line_oldest[line] && gold.event_closed));
          end
        end
      end
      if (!gold.event_valid) begin
        assert (gold.ctx_oldest[gold.event_ctx] == gold.event_oldest && gold.ctx_closed[gold.event_ctx] == gold.event_closed);
      end
    end
  end

endmodule
