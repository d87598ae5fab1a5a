// Staging buffer: 64 line slots that take lines from the banks and hand them to the media port in order.
module gpf_staging
  import gpf_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst,
  input  logic                               scan_en,
  input  logic                               bist_running,

  // RETURN PORTS OF THE BANKS
  input  logic [BANKS-1:0]                   ret_req,
  output logic [BANKS-1:0]                   ret_grant,
  input  logic [BANKS-1:0]                   ret_valid,
  input  logic [BANKS-1:0]                   ret_beat,
  input  logic [BANKS-1:0][BEAT_W-1:0]       ret_data,
  input  logic [BANKS-1:0][STRB_W-1:0]       ret_strb,
  input  logic [BANKS-1:0][ADDR_W-1:0]       ret_addr,
  input  logic [BANKS-1:0][CTX_W-1:0]        ret_ctx,
  input  logic [BANKS-1:0]                   ret_evict,
  output logic [BANKS-1:0]                   ret_wake,          // a grant to the bank may follow in two cycles

  // BEATS TO THE MEDIA PORT
  output logic                               beat_valid,
  output logic [BEAT_W-1:0]                  beat_data,
  output logic [STRB_W-1:0]                  beat_strb,
  output logic [ADDR_W-1:0]                  beat_addr,
  output logic                               beat_last,
  output logic [MEDIA_ID_W-1:0]              beat_id,
  input  logic                               beat_space,        // a read issued now finds room in the media port
  input  logic                               line_sent,         // second beat transferred at the pins, last edge
  input  logic [SLOT_W-1:0]                  line_sent_slot,

  // ACKNOWLEDGEMENTS
  input  logic                               ack_valid,
  input  logic [MEDIA_ID_W-1:0]              ack_id,
  output logic                               ack_done,          // a good acknowledgement was counted at the last edge
  output logic [CTX_W-1:0]                   ack_done_ctx,
  output logic [15:0]                        bad_ack_count,
  input  logic                               bad_ack_clear,

  // CONTEXT COUNTS
  output logic [CONTEXTS-1:0]                ctx_empty,
  output logic [CONTEXTS-1:0][COUNT_W-1:0]   ctx_count,
  output logic [CONTEXTS-1:0][7:0]           lines_written,
  output logic [CONTEXTS-1:0][7:0]           lines_evicted,
  input  logic                               line_count_clear,
  input  logic [CTX_W-1:0]                   line_count_ctx,
  output logic [COUNT_W-1:0]                 staging_used,
  output logic                               staging_idle,

  // MEMORY BIST, INDEX 0 EVEN SLOTS AND 1 ODD SLOTS
  input  logic [1:0]                         bist_sel,
  input  logic [1:0]                         bist_ce,
  input  logic [1:0]                         bist_we,
  input  logic [2*SLOT_W-1:0]                bist_addr,
  input  logic [1:0]                         bist_pattern,
  output logic [2*BEAT_W-1:0]                sram_rdata
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_RESERVED = 2'd1;
  localparam logic [1:0] SLOT_WRITTEN = 2'd2;
  localparam logic [1:0] SLOT_SENT = 2'd3;
  localparam int LINE_STAGES = 5;
  localparam int BANK_W = $clog2(BANKS);

  // SLOT STATE
  logic [SLOTS-1:0][1:0]          slot_state;
  logic [SLOTS-1:0]               slot_gen;
  logic [SLOTS-1:0][1:0]          slot_state_next;
  logic [SLOTS-1:0]               slot_gen_next;
  logic [SLOTS-1:0]               slot_free;
  logic                           state_change;
  logic                           state_clk;

  // GRANT AND LINE PIPELINE, STAGE 1 IS THE CYCLE THAT SHOWS ret_grant
  logic [BANKS-1:0]               request_seen;
  logic [BANKS-1:0]               grant_last;
  logic [BANKS-1:0]               bank_eligible;
  logic [BANK_W-1:0]              round_robin_last;
  logic [BANK_W-1:0]              bank_candidate;
  logic                           grant_decide;
  logic [BANK_W-1:0]              grant_bank;
  logic                           alloc_valid;
  logic [SLOT_W-1:0]              alloc_slot;
  logic                           alloc_valid_next;
  logic [SLOT_W-1:0]              alloc_slot_next;
  logic [SLOTS/2-1:0]             free_even;
  logic [SLOTS/2-1:0]             free_odd;
  logic [SLOT_W-1:0]              lowest_even;
  logic [SLOT_W-1:0]              lowest_odd;
  logic                           alloc_parity;
  logic [LINE_STAGES:1]           stage_valid;
  logic [LINE_STAGES-1:1][BANK_W-1:0] stage_bank;
  logic [LINE_STAGES:1][SLOT_W-1:0] stage_slot;

  // RETURN REGISTER
  logic [BANK_W-1:0]              capture_bank;
  logic                           capture_beat;
  logic                           capture_head;
  logic                           return_beat_clk;
  logic                           return_head_clk;
  logic [BEAT_W-1:0]              return_data;
  logic [STRB_W-1:0]              return_strb;
  logic [ADDR_W-1:0]              return_addr;
  logic [CTX_W-1:0]               return_ctx;
  logic                           return_evict;

  // SLOT METADATA
  logic [SLOTS-1:0][ADDR_W-1:0]   slot_addr;
  logic [SLOTS-1:0][CTX_W-1:0]    slot_ctx;
  logic [SLOTS-1:0]               slot_evict;
  logic [SLOTS-1:0][STRB_W-1:0]   slot_strb_low;
  logic [SLOTS-1:0][STRB_W-1:0]   slot_strb_high;

  // SEND ORDER
  logic [SLOTS-1:0][SLOT_W-1:0]   order_slot;
  logic [SLOT_W-1:0]              order_write;
  logic [SLOT_W-1:0]              order_read;
  logic                           order_pop;
  logic                           head_valid;
  logic [SLOT_W-1:0]              head_slot;
  logic                           head_beat;
  logic [COUNT_W-1:0]             lines_ready;        // written lines whose read has not started
  logic                           line_ready;

  // READ AND SRAM PORTS
  logic                           write_active;
  logic [SLOT_W-1:0]              write_slot;
  logic                           write_beat;
  logic                           read_issue;
  logic                           read_clk;
  logic                           read_parity;
  logic [1:0]                     sram_ce;
  logic [1:0]                     sram_we;
  logic [1:0][SLOT_W-1:0]         sram_addr;
  logic [1:0][BEAT_W-1:0]         sram_read_data;

  // ACKNOWLEDGEMENT LOOKUP
  logic [SLOT_W-1:0]              ack_slot;
  logic                           ack_good;
  logic                           ack_bad;
  logic [CTX_W-1:0]               ack_ctx;
  logic                           bad_count_clk;

  // COUNTS
  logic                           count_change;
  logic                           count_clk;
  logic [CONTEXTS-1:0][COUNT_W-1:0] ctx_count_next;
  logic [CONTEXTS-1:0][7:0]       written_next;
  logic [CONTEXTS-1:0][7:0]       evicted_next;
  logic [CONTEXTS-1:0]            count_up;
  logic [CONTEXTS-1:0]            count_down;
  logic [CONTEXTS-1:0]            ctx_nonempty;
  logic [CONTEXTS-1:0]            ctx_single;         // count is one
  logic [CONTEXTS-1:0]            nonempty_next;
  logic [CONTEXTS-1:0]            single_next;

  // GRANT ARBITER
  // A bank's ret_req accounts for a grant two cycles after the grant shows, so a bank is not granted
  // again until then. Requiring the request in the last cycle too lets ret_wake lead the grant by two.
  assign ret_wake = ret_req;
  assign bank_eligible = ret_req & request_seen & ~ret_grant & ~grant_last;

  always_comb begin
    grant_decide = 1'b0;
    grant_bank = '0;
    bank_candidate = round_robin_last;
    for (int offset = 1; offset <= BANKS; offset++) begin
      bank_candidate = bank_candidate + 1'b1;
      if (!grant_decide && bank_eligible[bank_candidate]) begin
        grant_decide = 1'b1;
        grant_bank = bank_candidate;
      end
    end
    if (ret_grant != '0 || !alloc_valid || bist_running || core_rst) begin
      grant_decide = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_seen <= '0;
      ret_grant <= '0;
      grant_last <= '0;
      round_robin_last <= '0;
      stage_valid <= '0;
    end else begin
      request_seen <= ret_req;
      ret_grant <= '0;
      if (grant_decide) begin
        ret_grant[grant_bank] <= 1'b1;
        round_robin_last <= grant_bank;
      end
      grant_last <= ret_grant;
      stage_valid <= {stage_valid[LINE_STAGES-1:1], grant_decide};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_bank <= {stage_bank[LINE_STAGES-2:1], grant_bank};
    stage_slot <= {stage_slot[LINE_STAGES-1:1], alloc_slot};
  end

  // SLOT ALLOCATION
  // The choice is registered a cycle ahead. Grants are at least two cycles apart, so the
  // registered slot is still free whenever a grant uses it.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_free[slot] = slot_state[slot] == SLOT_FREE;
    end
  end

  // The lowest free slot of each parity is found separately, then the parity after the last one
  // is preferred.
  always_comb begin
    for (int half = 0; half < SLOTS / 2; half++) begin
      free_even[half] = slot_free[2 * half];
      free_odd[half] = slot_free[2 * half + 1];
    end
    lowest_even = '0;
    lowest_odd = '0;
    for (int half = SLOTS / 2 - 1; half >= 0; half--) begin
      if (free_even[half]) begin
        lowest_even = SLOT_W'(2 * half);
      end
      if (free_odd[half]) begin
        lowest_odd = SLOT_W'(2 * half + 1);
      end
    end
    alloc_valid_next = free_even != '0 || free_odd != '0;
    if (alloc_parity ? free_even != '0 : free_odd == '0) begin
      alloc_slot_next = lowest_even;
    end else begin
      alloc_slot_next = lowest_odd;
    end
  end

  // Alternate the parity of new slots so that writes and reads fall on different SRAMs.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      alloc_valid <= 1'b0;
      alloc_slot <= '0;
      alloc_parity <= 1'b1;
    end else begin
      alloc_valid <= alloc_valid_next;
      alloc_slot <= alloc_slot_next;
      if (grant_decide) begin
        alloc_parity <= alloc_slot[0];
      end
    end
  end

  // RETURN REGISTER
  assign capture_beat = stage_valid[3] | stage_valid[4];
  assign capture_head = stage_valid[3];
  assign capture_bank = stage_valid[3] ? stage_bank[3] : stage_bank[4];

  gpf_clock_gate u_return_beat_gate (
    .clk         (core_clk),
    .enable      (capture_beat | core_rst),
    .test_enable (scan_en),
    .gated_clk   (return_beat_clk)
  );

  gpf_clock_gate u_return_head_gate (
    .clk         (core_clk),
    .enable      (capture_head | core_rst),
    .test_enable (scan_en),
    .gated_clk   (return_head_clk)
  );

  always_ff @(posedge return_beat_clk) begin
    return_data <= ret_data[capture_bank];
    return_strb <= ret_strb[capture_bank];
  end

  always_ff @(posedge return_head_clk) begin
    return_addr <= ret_addr[capture_bank];
    return_ctx <= ret_ctx[capture_bank];
    return_evict <= ret_evict[capture_bank];
  end

  // SLOT METADATA
  // Beat 0 loads address, context, evict flag and low strobes in stage 4, beat 1 the high strobes in stage 5.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic head_clk;
    logic tail_clk;
    logic [ADDR_W-1:0] addr_q;
    logic [CTX_W-1:0] ctx_q;
    logic evict_q;
    logic [STRB_W-1:0] strb_low_q;
    logic [STRB_W-1:0] strb_high_q;

    gpf_clock_gate u_head_gate (
      .clk         (core_clk),
      .enable      ((stage_valid[4] && stage_slot[4] == SLOT_W'(slot)) || core_rst),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    gpf_clock_gate u_tail_gate (
      .clk         (core_clk),
      .enable      ((stage_valid[5] && stage_slot[5] == SLOT_W'(slot)) || core_rst),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      addr_q <= return_addr;
      ctx_q <= return_ctx;
      evict_q <= return_evict;
      strb_low_q <= return_strb;
    end

    always_ff @(posedge tail_clk) begin
      strb_high_q <= return_strb;
    end

    assign slot_addr[slot] = addr_q;
    assign slot_ctx[slot] = ctx_q;
    assign slot_evict[slot] = evict_q;
    assign slot_strb_low[slot] = strb_low_q;
    assign slot_strb_high[slot] = strb_high_q;
  end

  // SEND ORDER
  // Slots are taken from anywhere in the free set, so the acceptance order is kept in a queue of slot numbers.
  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_order
    logic entry_clk;
    logic [SLOT_W-1:0] entry_q;

    gpf_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      ((grant_decide && order_write == SLOT_W'(entry)) || core_rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= alloc_slot;
    end

    assign order_slot[entry] = entry_q;
  end

  // The queue never holds 64 entries (a full queue would leave no slot for the head), so equal
  // pointers mean empty.
  assign order_pop = order_read != order_write && (!head_valid || (read_issue && head_beat));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      order_write <= '0;
      order_read <= '0;
      head_valid <= 1'b0;
      head_slot <= '0;
      head_beat <= 1'b0;
    end else begin
      if (grant_decide) begin
        order_write <= order_write + 1'b1;
      end
      if (order_pop) begin
        order_read <= order_read + 1'b1;
      end
      if (order_pop) begin
        head_valid <= 1'b1;
        head_slot <= order_slot[order_read];
        head_beat <= 1'b0;
      end else if (read_issue && head_beat) begin
        head_valid <= 1'b0;
      end else if (read_issue) begin
        head_beat <= 1'b1;
      end
    end
  end

  // Lines finish stage 5 in grant order, which is also the send order, so the head line is
  // written exactly when the count of written lines not yet started is above zero. That keeps
  // the slot state multiplexer out of the read issue.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lines_ready <= '0;
      line_ready <= 1'b0;
    end else begin
      lines_ready <= lines_ready + COUNT_W'(stage_valid[5]) - COUNT_W'(read_issue && !head_beat);
      line_ready <= lines_ready + COUNT_W'(stage_valid[5]) - COUNT_W'(read_issue && !head_beat) != '0;
    end
  end

  // SRAM PORTS
  // Writes come at a fixed time after the grant and always win. A read of the head line
  // waits for a cycle in which its SRAM is not being written.
  assign write_active = stage_valid[4] | stage_valid[5];
  assign write_slot = stage_valid[4] ? stage_slot[4] : stage_slot[5];
  assign write_beat = stage_valid[5];

  assign read_issue = head_valid
                      && (head_beat || line_ready)
                      && beat_space
                      && !(write_active && write_slot[0] == head_slot[0])
                      && !bist_running;

  for (genvar parity = 0; parity < 2; parity++) begin : g_sram
    assign sram_we[parity] = write_active && write_slot[0] == parity[0];
    assign sram_ce[parity] = sram_we[parity] || (read_issue && head_slot[0] == parity[0]);
    assign sram_addr[parity] = sram_we[parity] ? {write_slot[SLOT_W-1:1], write_beat} : {head_slot[SLOT_W-1:1], head_beat};

    gpf_sram_64x256 u_sram (
      .clk          (core_clk),
      .ce           (sram_ce[parity]),
      .we           (sram_we[parity]),
      .addr         (sram_addr[parity]),
      .wdata        (return_data),
      .rdata        (sram_read_data[parity]),
      .bist_sel     (bist_sel[parity]),
      .bist_ce      (bist_ce[parity]),
      .bist_we      (bist_we[parity]),
      .bist_addr    (bist_addr[parity*SLOT_W +: SLOT_W]),
      .bist_pattern (bist_pattern[parity])
    );
  end

  assign sram_rdata = {sram_read_data[1], sram_read_data[0]};

  // READ REGISTER
  // Address, strobes and id are taken from the slot flops as the read issues, so they line up with the SRAM data.
  gpf_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_issue | core_rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_parity <= head_slot[0];
    beat_addr <= slot_addr[head_slot];
    beat_strb <= head_beat ? slot_strb_high[head_slot] : slot_strb_low[head_slot];
    beat_id <= {slot_gen[head_slot], head_slot};
    beat_last <= head_beat;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_issue;
    end
  end

  assign beat_data = sram_read_data[read_parity];

  // ACKNOWLEDGEMENT LOOKUP
  assign ack_slot = ack_id[SLOT_W-1:0];
  assign ack_good = ack_valid && slot_state[ack_slot] == SLOT_SENT && slot_gen[ack_slot] == ack_id[SLOT_W];
  assign ack_bad = ack_valid && !ack_good;
  assign ack_ctx = slot_ctx[ack_slot];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack_done <= 1'b0;
      ack_done_ctx <= '0;
    end else begin
      ack_done <= ack_good;
      ack_done_ctx <= ack_ctx;
    end
  end

  gpf_clock_gate u_bad_count_gate (
    .clk         (core_clk),
    .enable      (ack_bad | bad_ack_clear | core_rst),
    .test_enable (scan_en),
    .gated_clk   (bad_count_clk)
  );

  always_ff @(posedge bad_count_clk) begin
    if (core_rst || bad_ack_clear) begin
      bad_ack_count <= 16'(ack_bad);
    end else if (ack_bad && bad_ack_count != '1) begin
      bad_ack_count <= bad_ack_count + 1'b1;
    end
  end

  // SLOT STATE
  // The generation bit toggles each time a slot is given a new line.
  always_comb begin
    slot_state_next = slot_state;
    slot_gen_next = slot_gen;
    if (grant_decide) begin
      slot_state_next[alloc_slot] = SLOT_RESERVED;
      slot_gen_next[alloc_slot] = !slot_gen[alloc_slot];
    end
    if (stage_valid[5]) begin
      slot_state_next[stage_slot[5]] = SLOT_WRITTEN;
    end
    if (line_sent) begin
      slot_state_next[line_sent_slot] = SLOT_SENT;
    end
    if (ack_good) begin
      slot_state_next[ack_slot] = SLOT_FREE;
    end
  end

  assign state_change = grant_decide | stage_valid[5] | line_sent | ack_good;

  gpf_clock_gate u_state_gate (
    .clk         (core_clk),
    .enable      (state_change | core_rst),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (core_rst) begin
      slot_state <= '0;
      slot_gen <= '0;
    end else begin
      slot_state <= slot_state_next;
      slot_gen <= slot_gen_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      staging_used <= '0;
      staging_idle <= 1'b1;
    end else begin
      staging_used <= staging_used + COUNT_W'(grant_decide) - COUNT_W'(ack_good);
      staging_idle <= staging_used + COUNT_W'(grant_decide) - COUNT_W'(ack_good) == '0;
    end
  end

  // CONTEXT COUNTS
  // A line counts as outstanding for its context from the edge that ends stage 4 (g+3) until its
  // good acknowledgement. The written and evicted counts take it at the acknowledgement.
  // ctx_empty is worked out from registered zero and one flags, not from the new count,
  // because it sits at the end of the acknowledgement lookup. The flag is kept as
  // nonempty, so that flops that start at zero agree with a zero count.
  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      count_up[ctx] = stage_valid[4] && return_ctx == CTX_W'(ctx);
      count_down[ctx] = ack_good && ack_ctx == CTX_W'(ctx);
      if (count_up[ctx] == count_down[ctx]) begin
        nonempty_next[ctx] = ctx_nonempty[ctx];
        single_next[ctx] = ctx_single[ctx];
      end else if (count_down[ctx]) begin
        nonempty_next[ctx] = !ctx_single[ctx];
        single_next[ctx] = ctx_count[ctx] == COUNT_W'(2);
      end else begin
        nonempty_next[ctx] = 1'b1;
        single_next[ctx] = !ctx_nonempty[ctx];
      end
    end
  end

  assign ctx_empty = ~ctx_nonempty;

  always_comb begin
    ctx_count_next = ctx_count;
    written_next = lines_written;
    evicted_next = lines_evicted;
    if (line_count_clear) begin
      written_next[line_count_ctx] = '0;
      evicted_next[line_count_ctx] = '0;
    end
    if (stage_valid[4]) begin
      ctx_count_next[return_ctx] = ctx_count_next[return_ctx] + 1'b1;
    end
    if (ack_good) begin
      ctx_count_next[ack_ctx] = ctx_count_next[ack_ctx] - 1'b1;
      if (written_next[ack_ctx] != '1) begin
        written_next[ack_ctx] = written_next[ack_ctx] + 1'b1;
      end
      if (slot_evict[ack_slot] && evicted_next[ack_ctx] != '1) begin
        evicted_next[ack_ctx] = evicted_next[ack_ctx] + 1'b1;
      end
    end
  end

  assign count_change = stage_valid[4] | ack_good | line_count_clear;

  gpf_clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (count_change | core_rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_rst) begin
      ctx_count <= '0;
      ctx_nonempty <= '0;
      ctx_single <= '0;
      lines_written <= '0;
      lines_evicted <= '0;
    end else begin
      ctx_count <= ctx_count_next;
      ctx_nonempty <= nonempty_next;
      ctx_single <= single_next;
      lines_written <= written_next;
      lines_evicted <= evicted_next;
    end
  end

  // ASSERTIONS
  // Each is off while the reset is 1 or still unknown, because flops start at any value.
  grant_to_requester: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    grant_decide |-> ret_req[grant_bank]);

  grant_slot_free: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    grant_decide |-> slot_state[alloc_slot] == SLOT_FREE);

  beat_zero_on_time: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    stage_valid[3] |-> ret_valid[stage_bank[3]] && !ret_beat[stage_bank[3]]);

  beat_one_on_time: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    stage_valid[4] |-> ret_valid[stage_bank[4]] && ret_beat[stage_bank[4]]);

  no_unexpected_beat: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    (ret_valid & ~({BANKS{stage_valid[3]}} & (BANKS'(1) << stage_bank[3]))
               & ~({BANKS{stage_valid[4]}} & (BANKS'(1) << stage_bank[4]))) == '0);

  write_reserved_slot: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    write_active |-> slot_state[write_slot] == SLOT_RESERVED);

  sent_from_written: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    line_sent |-> slot_state[line_sent_slot] == SLOT_WRITTEN);

  count_no_underflow: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    ack_good |-> ctx_count[ack_ctx] != '0);

  count_no_overflow: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    stage_valid[4] |-> ctx_count[return_ctx] < COUNT_W'(SLOTS));

  clear_without_ack: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    line_count_clear && ack_good |-> line_count_ctx != ack_ctx);

  used_matches_states: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    int'(staging_used) == SLOTS - $countones(slot_free));

  order_holds_waiting: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    COUNT_W'(SLOT_W'(order_write - order_read)) + COUNT_W'(head_valid) <= staging_used);

  head_read_when_written: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    read_issue |-> slot_state[head_slot] == SLOT_WRITTEN);

  for (genvar ctx = 0; ctx < CONTEXTS; ctx++) begin : g_count_check
    count_flags_match: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
      ctx_empty[ctx] == (ctx_count[ctx] == '0) && ctx_single[ctx] == (ctx_count[ctx] == COUNT_W'(1)));
  end

endmodule
