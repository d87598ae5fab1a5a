// Epoch controller: epoch state of every context, the completion check and the drain event bus to the banks.
module gpf_epoch_ctrl
  import gpf_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst,
  input  logic                                 scan_en,

  // HOST PORTS
  input  logic [HOSTS-1:0]                     close_valid,
  input  logic [HOSTS-1:0][DOMAIN_W-1:0]       close_domain,
  input  logic [HOSTS-1:0]                     close_cause,        // 0 barrier, 1 link loss
  output logic [HOSTS-1:0]                     close_ready,
  output logic [CONTEXTS-1:0][EPOCH_W-1:0]     current_epoch,
  output logic [HOSTS-1:0]                     cmp_valid,
  output logic [HOSTS-1:0][DOMAIN_W-1:0]       cmp_domain,
  input  logic [HOSTS-1:0]                     host_lost,
  output logic [HOSTS-1:0]                     host_drained,

  // DRAIN EVENTS AND FLAGS OF THE BANKS
  output logic                                 drain_valid,
  output logic [CTX_W-1:0]                     drain_ctx,
  output logic [EPOCH_W-1:0]                   drain_oldest,
  output logic                                 drain_closed,
  output logic                                 drain_seq,
  output logic [HOSTS-1:0]                     drain_lost,
  input  logic [BANKS-1:0][CONTEXTS-1:0]       drain_flag,
  input  logic [BANKS-1:0][CONTEXTS-1:0]       drain_flag_seq,
  output logic                                 event_wake,         // an event or a drain_lost change can show in two cycles

  // STAGING BUFFER
  input  logic [CONTEXTS-1:0]                  ctx_empty,
  input  logic [CONTEXTS-1:0][COUNT_W-1:0]     ctx_count,
  input  logic                                 ack_done,
  input  logic [CTX_W-1:0]                     ack_done_ctx,
  input  logic [CONTEXTS-1:0][7:0]             lines_written,
  input  logic [CONTEXTS-1:0][7:0]             lines_evicted,
  output logic                                 line_count_clear,
  output logic [CTX_W-1:0]                     line_count_ctx,
  input  logic                                 staging_idle,

  // BARRIER LOG
  output logic                                 completion_valid,
  output logic [7:0]                           completion_index,
  output logic [63:0]                          completion_record,
  output logic                                 barrier_valid,
  output logic [7:0]                           barrier_index,
  output logic [63:0]                          barrier_record,
  input  logic                                 barrier_ready,
  input  logic                                 log_idle,

  // STATUS
  input  logic [CTX_W-1:0]                     status_ctx,
  output logic [31:0]                          ctx_status,
  output logic [31:0]                          cycle_count,
  output logic                                 back_idle
);

  localparam int HOST_INDEX_W = $clog2(HOSTS);

  // CONTEXT STATE
  logic [CONTEXTS-1:0][EPOCH_W-1:0]    oldest_epoch;
  logic [CONTEXTS-1:0]                 sequence_bit;
  logic [CONTEXTS-1:0]                 close_pending;       // the oldest epoch was closed and the banks have not been told
  logic [CONTEXTS-1:0][EPOCHS-1:0]     close_cause_of;      // cause of each closed epoch, by epoch number
  logic [CONTEXTS-1:0]                 oldest_closed;
  logic [CONTEXTS-1:0]                 context_full;        // E live epochs

  // COMPLETION CHECK (CYCLE 3)
  logic [CONTEXTS-1:0]                 flags_current;
  logic [CONTEXTS-1:0]                 flag_any;
  logic [CONTEXTS-1:0]                 completion_check;
  logic [CONTEXTS-1:0]                 close_check;
  logic [CONTEXTS-1:0]                 close_drop;
  logic [CONTEXTS-1:0]                 completion_ready;
  logic [CONTEXTS-1:0]                 close_ready_mask;
  logic                                ack_completion;
  logic [CTX_W-1:0]                    ack_completion_ctx;

  // EVENT SELECTION (CYCLE 4)
  logic [CONTEXTS-1:0]                 just_sent;           // context of the event now on drain_, one-hot
  logic [CONTEXTS-1:0]                 completion_candidates;
  logic [CONTEXTS-1:0]                 close_candidates;
  logic [CONTEXTS-1:0]                 completion_pick;
  logic [CONTEXTS-1:0]                 close_pick;
  logic [CONTEXTS-1:0]                 ack_pick;
  logic [CONTEXTS-1:0]                 completion_select;
  logic [CONTEXTS-1:0]                 close_select;
  logic [CONTEXTS-1:0]                 event_select;
  logic [CTX_W-1:0]                    completion_pointer;
  logic [CTX_W-1:0]                    close_pointer;
  logic                                event_send;
  logic                                event_completion;
  logic [CTX_W-1:0]                    event_ctx;
  logic [EPOCH_W-1:0]                  event_oldest;
  logic                                event_closed;
  logic                                event_seq;
  logic                                record_pending;      // a completion event went out at the last edge
  logic [EPOCH_W-1:0]                  done_epoch;
  logic                                done_cause;

  // CLOSES
  logic [HOSTS-1:0][CTX_W-1:0]         close_ctx;
  logic [HOSTS-1:0]                    close_allowed;
  logic [HOST_INDEX_W-1:0]             close_turn;
  logic [HOST_INDEX_W-1:0]             host_candidate;
  logic                                close_accept;
  logic [HOST_INDEX_W-1:0]             close_host;
  logic [HOSTS-1:0][EPOCH_W-1:0]       host_epoch;
  logic [CTX_W-1:0]                    accept_ctx;
  logic [EPOCH_W-1:0]                  accept_epoch;
  logic [CONTEXTS-1:0]                 close_apply;
  logic                                state_change;
  logic                                state_clk;

  // LOST HOSTS
  logic [HOSTS-1:0]                    lost_seen;

  // CONTEXT VIEWS
  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      oldest_closed[ctx] = oldest_epoch[ctx] != current_epoch[ctx];
      context_full[ctx] = current_epoch[ctx] - oldest_epoch[ctx] == EPOCH_W'(EPOCHS - 1);
    end
  end

  // COMPLETION CHECK
  // Flags count only when every bank echoes the context's sequence bit. A close event is sent
  // only while some bank holds a line of the oldest epoch. With every flag clear and current
  // no line of that epoch can reach a bank again, so the pending close is dropped, and the
  // completion that follows cannot be held up by the echo of a close that told the banks nothing.
  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      flags_current[ctx] = 1'b1;
      flag_any[ctx] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        flags_current[ctx] = flags_current[ctx] && drain_flag_seq[bank][ctx] == sequence_bit[ctx];
        flag_any[ctx] = flag_any[ctx] || drain_flag[bank][ctx];
      end
      completion_check[ctx] = oldest_closed[ctx] && ctx_empty[ctx] && !flag_any[ctx] && flags_current[ctx];
      close_check[ctx] = close_pending[ctx] && flags_current[ctx] && flag_any[ctx];
      close_drop[ctx] = close_pending[ctx] && flags_current[ctx] && !flag_any[ctx];
    end
  end

  assign event_wake = completion_check != '0 || close_check != '0 || host_lost != lost_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      completion_ready <= '0;
      close_ready_mask <= '0;
      ack_completion <= 1'b0;
      ack_completion_ctx <= '0;
    end else begin
      completion_ready <= completion_check;
      close_ready_mask <= close_check;
      ack_completion <= ack_done && completion_check[ack_done_ctx];
      ack_completion_ctx <= ack_done_ctx;
    end
  end

  // EVENT SELECTION
  // The completion that follows an acknowledgement goes first, then other completions, then
  // closes, each group round robin. A context whose event went out at the last edge was checked
  // against its old state, so it sits out this cycle.
  assign completion_candidates = completion_ready & ~just_sent;
  assign close_candidates = close_ready_mask & ~just_sent;
  assign ack_pick = ack_completion && !just_sent[ack_completion_ctx] ? CONTEXTS'(1) << ack_completion_ctx : '0;

  gpf_drain_pick u_completion_pick (
    .request (completion_candidates),
    .pointer (completion_pointer),
    .grant   (completion_pick)
  );

  gpf_drain_pick u_close_pick (
    .request (close_candidates),
    .pointer (close_pointer),
    .grant   (close_pick)
  );

  always_comb begin
    completion_select = '0;
    close_select = '0;
    if (ack_pick != '0) begin
      completion_select = ack_pick;
    end else if (completion_pick != '0) begin
      completion_select = completion_pick;
    end else begin
      close_select = close_pick;
    end
  end

  assign event_select = completion_select | close_select;
  assign event_send = event_select != '0;
  assign event_completion = completion_select != '0;

  always_comb begin
    event_ctx = '0;
    event_oldest = '0;
    event_closed = 1'b0;
    event_seq = 1'b0;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      if (event_select[ctx]) begin
        event_ctx = event_ctx | CTX_W'(ctx);
        event_oldest = event_oldest | (oldest_epoch[ctx] + EPOCH_W'(completion_select[ctx]));
        event_closed = event_closed | close_select[ctx] | (oldest_epoch[ctx] + 1'b1 != current_epoch[ctx]);
        event_seq = event_seq | !sequence_bit[ctx];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drain_valid <= 1'b0;
      just_sent <= '0;
      drain_ctx <= '0;
      drain_oldest <= '0;
      drain_closed <= 1'b0;
      drain_seq <= 1'b0;
      completion_pointer <= '0;
      close_pointer <= '0;
      record_pending <= 1'b0;
    end else begin
      drain_valid <= event_send;
      just_sent <= event_select;
      if (event_send) begin
        drain_ctx <= event_ctx;
        drain_oldest <= event_oldest;
        drain_closed <= event_closed;
        drain_seq <= event_seq;
      end
      if (completion_pick != '0 && ack_pick == '0) begin
        completion_pointer <= event_ctx;
      end
      if (close_select != '0) begin
        close_pointer <= event_ctx;
      end
      record_pending <= event_completion;
    end
  end

  // CLOSES
  // One close a cycle, round robin over the hosts, so that each close writes one barrier record.
  always_comb begin
    for (int host = 0; host < HOSTS; host++) begin
      close_ctx[host] = {HOST_W'(host), close_domain[host]};
      close_allowed[host] = close_valid[host] && !context_full[close_ctx[host]];
      host_epoch[host] = current_epoch[close_ctx[host]];
    end
  end

  always_comb begin
    close_accept = 1'b0;
    close_host = '0;
    host_candidate = close_turn;
    for (int offset = 1; offset <= HOSTS; offset++) begin
      host_candidate = host_candidate + 1'b1;
      if (!close_accept && close_allowed[host_candidate]) begin
        close_accept = 1'b1;
        close_host = host_candidate;
      end
    end
    if (!barrier_ready || core_rst) begin
      close_accept = 1'b0;
    end
  end

  assign close_ready = close_accept ? HOSTS'(1) << close_host : '0;
  assign accept_ctx = close_ctx[close_host];
  assign accept_epoch = host_epoch[close_host];
  assign close_apply = close_accept ? CONTEXTS'(1) << accept_ctx : '0;

  assign barrier_valid = close_accept;
  assign barrier_index = {accept_ctx, accept_epoch, 1'b0};
  assign barrier_record = {1'b1, 1'b0, close_cause[close_host], accept_ctx, accept_epoch, 22'd0, cycle_count};

  // CONTEXT STATE UPDATE
  // A close that opens a new epoch while the completion of the old oldest goes out makes the
  // new oldest closed too. The event carried the registered state, so that close is pending.
  // The gate opens on anything that may select an event, which is a wider and earlier signal than the selection.
  assign state_change = close_accept || ack_completion || completion_ready != '0 || close_ready_mask != '0 || close_drop != '0;

  gpf_clock_gate u_state_gate (
    .clk         (core_clk),
    .enable      (state_change | core_rst),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (core_rst) begin
      current_epoch <= '0;
      oldest_epoch <= '0;
      sequence_bit <= '0;
      close_pending <= '0;
      close_cause_of <= '0;
      close_turn <= '0;
    end else begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (completion_select[ctx]) begin
          oldest_epoch[ctx] <= oldest_epoch[ctx] + 1'b1;
        end
        if (event_select[ctx]) begin
          sequence_bit[ctx] <= !sequence_bit[ctx];
        end
        if (close_apply[ctx]) begin
          current_epoch[ctx] <= current_epoch[ctx] + 1'b1;
          close_cause_of[ctx][current_epoch[ctx]] <= close_cause[close_host];
        end
        if (close_apply[ctx] && current_epoch[ctx] == oldest_epoch[ctx] + EPOCH_W'(completion_select[ctx])) begin
          close_pending[ctx] <= 1'b1;
        end else if (event_select[ctx] || close_drop[ctx]) begin
          close_pending[ctx] <= 1'b0;
        end
      end
      if (close_accept) begin
        close_turn <= close_host;
      end
    end
  end

  // COMPLETION RECORD AND HOST COMPLETION
  // Both are made in the cycle after the event, from the event flops, when the staging counts
  // still hold the epoch's lines. The counts are cleared at that edge, before any line of the
  // next epoch can arrive. The completed epoch's cause cannot be overwritten yet, because its
  // number comes round again only with a close taken after the event.
  assign done_epoch = drain_oldest - 1'b1;
  assign done_cause = close_cause_of[drain_ctx][done_epoch];
  assign completion_valid = record_pending;
  assign completion_index = {drain_ctx, done_epoch, 1'b1};
  assign completion_record = {1'b1, 1'b1, done_cause, drain_ctx, done_epoch, 6'd0,
                              lines_written[drain_ctx], lines_evicted[drain_ctx], cycle_count};
  assign line_count_clear = record_pending;
  assign line_count_ctx = drain_ctx;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cmp_valid <= '0;
      cmp_domain <= '0;
    end else begin
      cmp_valid <= '0;
      for (int host = 0; host < HOSTS; host++) begin
        if (record_pending && drain_ctx[CTX_W-1 -: HOST_W] == HOST_W'(host) && !done_cause && !host_lost[host]) begin
          cmp_valid[host] <= 1'b1;
          cmp_domain[host] <= drain_ctx[DOMAIN_W-1:0];
        end
      end
    end
  end

  // LOST HOSTS AND DRAIN STATUS
  // drain_lost follows host_lost two edges later, so event_wake can announce the change.
  // host_drained is read straight from the epoch flops, so it falls in the cycle after a close.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lost_seen <= '0;
      drain_lost <= '0;
    end else begin
      lost_seen <= host_lost;
      drain_lost <= lost_seen;
    end
  end

  always_comb begin
    for (int host = 0; host < HOSTS; host++) begin
      host_drained[host] = oldest_closed[host*DOMAINS_PER_HOST +: DOMAINS_PER_HOST] == '0;
    end
  end

  // STATUS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cycle_count <= '0;
      back_idle <= 1'b1;
    end else begin
      cycle_count <= cycle_count + 1'b1;
      back_idle <= staging_idle && log_idle && !drain_valid && !record_pending
                   && oldest_closed == '0 && close_pending == '0
                   && completion_ready == '0 && close_ready_mask == '0;
    end
  end

  always_comb begin
    ctx_status = '0;
    ctx_status[2:0] = 3'(current_epoch[status_ctx]);
    ctx_status[5:3] = 3'(oldest_epoch[status_ctx]);
    ctx_status[9:6] = 4'(EPOCH_W'(current_epoch[status_ctx] - oldest_epoch[status_ctx])) + 4'd1;
    ctx_status[16:10] = ctx_count[status_ctx];
    ctx_status[17] = oldest_closed[status_ctx];
    ctx_status[18] = context_full[status_ctx];
  end

  // ASSERTIONS
  // Each is off while the reset is 1 or still unknown, because flops start at any value.
  // Release bound: a completion found in cycle 3 for the context of the acknowledgement counted
  // in cycle 2 is on the event pins after the edge that ends cycle 4, whatever else is ready.
  // With the ack register (cycle 1) and the bank's pin register and update, that is six edges.
  release_within_six: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    $past(ack_done && completion_check[ack_done_ctx], 2) && !$past(core_rst, 2)
    |-> drain_valid && drain_ctx == $past(ack_done_ctx, 2) && drain_seq != $past(sequence_bit[ack_done_ctx], 2));

  completion_only_when_empty: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    event_completion |-> (completion_select & ~(ctx_empty & ~flag_any & flags_current & oldest_closed)) == '0);

  event_only_on_echo: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    event_send |-> (event_select & ~flags_current) == '0);

  one_event_a_cycle: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    $onehot0(event_select));

  live_epochs_bounded: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    close_accept |-> !context_full[accept_ctx]);

  // Release of a forced line: an acknowledgement that leaves a closed epoch with no line in
  // the staging buffer and none flagged must find the flags current, or the check of cycle 3
  // fails and the release waits for an echo. A close event goes out only while a bank flags
  // a line, and from the last cycle that flag is seen the line needs five edges to be
  // acknowledged, one more than the close needs to be chosen and echoed.
  ack_finds_flags_current: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    ack_done && ctx_empty[ack_done_ctx] && oldest_closed[ack_done_ctx] && !flag_any[ack_done_ctx]
    |-> flags_current[ack_done_ctx]);

  // Echo count kept apart from the selection: each bank's unechoed events of a context are
  // counted from the bus and from the changes of its flag bit, and no event may go out while
  // one is unechoed.
  logic [BANKS-1:0][CONTEXTS-1:0]      seen_flag_seq;
  logic [BANKS-1:0][CONTEXTS-1:0][1:0] unechoed;

  always_ff @(posedge core_clk) begin
    seen_flag_seq <= drain_flag_seq;
    if (core_rst) begin
      unechoed <= '0;
    end else begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (event_select[ctx] && drain_flag_seq[bank][ctx] == seen_flag_seq[bank][ctx]) begin
            unechoed[bank][ctx] <= unechoed[bank][ctx] + 2'd1;
          end else if (!event_select[ctx] && drain_flag_seq[bank][ctx] != seen_flag_seq[bank][ctx] && unechoed[bank][ctx] != '0) begin
            unechoed[bank][ctx] <= unechoed[bank][ctx] - 2'd1;
          end
        end
      end
    end
  end

  for (genvar ctx = 0; ctx < CONTEXTS; ctx++) begin : g_echo_checks
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      event_after_echo: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
        event_select[ctx] |-> unechoed[bank][ctx] == '0);
    end
  end

endmodule
