// State of every buffered line in flops, the context table, and the drain events that update both.
module gpf_bank_lines
  import gpf_pkg::*;
  import gpf_bank_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // DRAIN EVENT PINS
  input  logic                          drain_valid,
  input  logic [CTX_W-1:0]              drain_ctx,
  input  logic [EPOCH_W-1:0]            drain_oldest,
  input  logic                          drain_closed,
  input  logic                          drain_seq,
  input  logic [HOSTS-1:0]              drain_lost,

  // ALLOCATION
  input  logic                          alloc_valid,
  input  logic [SET_W-1:0]              alloc_set,
  input  logic [WAY_W-1:0]              alloc_way,
  input  logic [SETS-1:0]               alloc_set_onehot,
  input  logic [WAYS-1:0]               alloc_way_onehot,
  input  logic [CTX_W-1:0]              alloc_ctx,
  input  logic [EPOCH_W-1:0]            alloc_epoch,
  input  logic [WAYS-1:0]               alloc_copies,    // ways holding older copies of the address

  // FORCE, PICK AND RELEASE
  input  logic                          force_valid,
  input  logic [LINE_W-1:0]             force_line,
  input  logic                          pick_valid,
  input  logic [LINE_W-1:0]             pick_line,
  input  logic                          free_valid,
  input  logic [LINE_W-1:0]             free_line,
  input  logic [SETS-1:0]               free_set_onehot,
  input  logic [WAYS-1:0]               free_way_onehot,

  // SET VIEW FOR THE LOOKUP
  input  logic [SETS-1:0]               view_set_onehot,
  output logic [WAYS-1:0]               view_valid,
  output logic [WAYS*CTX_W-1:0]         view_ctx,
  output logic [WAYS-1:0]               view_oldest,
  output logic [WAYS-1:0]               view_leaving,
  output logic [PAIRS-1:0]              view_order,

  // LINE VIEW FOR THE RETURN BUFFER
  input  logic [LINE_W-1:0]             read_line,
  output logic [CTX_W-1:0]              read_ctx,
  output logic [EPOCH_W-1:0]            read_epoch,
  output logic                          read_early,      // forced out before its epoch closed

  // TO THE PICK AND THE FLAGS
  output logic [LINES-1:0]              eligible,
  output logic [LINES-1:0]              urgent,
  output logic [CONTEXTS*EPOCH_W-1:0]   table_oldest,
  output logic [CONTEXTS-1:0]           table_seq,
  output logic                          any_valid,
  output logic                          busy
);

  // EVENT REGISTER
  logic                 event_valid;
  logic [CTX_W-1:0]     event_ctx;
  logic [EPOCH_W-1:0]   event_oldest;
  logic                 event_closed;
  logic                 event_seq;
  logic [HOSTS-1:0]     lost;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      event_ctx <= '0;
      event_oldest <= '0;
      event_closed <= 1'b0;
      event_seq <= 1'b0;
      lost <= '0;
    end else begin
      event_valid <= drain_valid;
      event_ctx <= drain_ctx;
      event_oldest <= drain_oldest;
      event_closed <= drain_closed;
      event_seq <= drain_seq;
      lost <= drain_lost;
    end
  end

  // CONTEXT TABLE
  logic [EPOCH_W-1:0] ctx_oldest [CONTEXTS];
  logic               ctx_closed [CONTEXTS];
  logic               ctx_seq    [CONTEXTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        ctx_oldest[ctx] <= '0;
        ctx_closed[ctx] <= 1'b0;
        ctx_seq[ctx] <= 1'b0;
      end
    end else if (event_valid) begin
      ctx_oldest[event_ctx] <= event_oldest;
      ctx_closed[event_ctx] <= event_closed;
      ctx_seq[event_ctx] <= event_seq;
    end
  end

  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      table_oldest[ctx*EPOCH_W +: EPOCH_W] = ctx_oldest[ctx];
      table_seq[ctx] = ctx_seq[ctx];
    end
  end

  // A line allocated in the cycle that applies an event of its context takes the event's values.
  logic [EPOCH_W-1:0] alloc_table_oldest;
  logic               alloc_table_closed;
  logic               alloc_oldest;
  logic               alloc_ready;

  always_comb begin
    if (event_valid && event_ctx == alloc_ctx) begin
      alloc_table_oldest = event_oldest;
      alloc_table_closed = event_closed;
    end else begin
      alloc_table_oldest = ctx_oldest[alloc_ctx];
      alloc_table_closed = ctx_closed[alloc_ctx];
    end
  end

  assign alloc_oldest = (alloc_epoch == alloc_table_oldest);
  assign alloc_ready = alloc_oldest & alloc_table_closed;

  // LINE FLAGS
  // oldest: the line's epoch is its context's oldest incomplete one.
  // ready: that epoch is also closed, so the line may drain.
  logic [LINES-1:0]   line_valid;
  logic [LINES-1:0]   line_oldest;
  logic [LINES-1:0]   line_ready;
  logic [LINES-1:0]   line_forced;
  logic [LINES-1:0]   line_picked;
  logic [CTX_W-1:0]   line_ctx   [LINES];
  logic [EPOCH_W-1:0] line_epoch [LINES];
  logic [LINE_W-1:0]  alloc_line;
  logic [LINES-1:0]   alloc_hit;
  logic [LINES-1:0]   free_hit;

  assign alloc_line = {alloc_set, alloc_way};

  // Line selects come from one-hot set and way registers, to keep the decode off the
  // paths into the flags of all 128 lines.
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      alloc_hit[line] = alloc_valid & alloc_set_onehot[line/WAYS] & alloc_way_onehot[line%WAYS];
      free_hit[line] = free_valid & free_set_onehot[line/WAYS] & free_way_onehot[line%WAYS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
      line_oldest <= '0;
      line_ready <= '0;
      line_forced <= '0;
      line_picked <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (free_hit[line]) begin
          line_valid[line] <= 1'b0;
          line_oldest[line] <= 1'b0;
          line_ready[line] <= 1'b0;
          line_forced[line] <= 1'b0;
          line_picked[line] <= 1'b0;
        end else if (alloc_hit[line]) begin
          line_valid[line] <= 1'b1;
          line_oldest[line] <= alloc_oldest;
          line_ready[line] <= alloc_ready;
          line_forced[line] <= 1'b0;
          line_picked[line] <= 1'b0;
        end else begin
          if (event_valid && line_valid[line] && line_ctx[line] == event_ctx) begin
            line_oldest[line] <= (line_epoch[line] == event_oldest);
            line_ready[line] <= (line_epoch[line] == event_oldest) & event_closed;
          end
          if (force_valid && force_line == LINE_W'(line) && line_valid[line]) begin
            line_forced[line] <= 1'b1;
          end
          if (pick_valid && pick_line == LINE_W'(line)) begin
            line_picked[line] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (alloc_hit[line]) begin
        line_ctx[line] <= alloc_ctx;
        line_epoch[line] <= alloc_epoch;
      end
    end
  end

  // SET ORDER AND COPIES
  // order: the age order of each set. copy: the two ways of a pair hold the same
  // address in the same context, so the older one must leave first.
  logic [PAIRS-1:0] set_order [SETS];
  logic [PAIRS-1:0] set_copy  [SETS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int set = 0; set < SETS; set++) begin
        set_order[set] <= '0;
        set_copy[set] <= '0;
      end
    end else begin
      for (int set = 0; set < SETS; set++) begin
        for (int first = 0; first < WAYS; first++) begin
          for (int second = first + 1; second < WAYS; second++) begin
            if (alloc_valid && alloc_set_onehot[set] && alloc_way_onehot[second]) begin
              set_order[set][pair_index(first, second)] <= 1'b1;
              set_copy[set][pair_index(first, second)] <= alloc_copies[first];
            end else if (alloc_valid && alloc_set_onehot[set] && alloc_way_onehot[first]) begin
              set_order[set][pair_index(first, second)] <= 1'b0;
              set_copy[set][pair_index(first, second)] <= alloc_copies[second];
            end
          end
        end
      end
    end
  end

  // DRAIN ELIGIBILITY
  // A line waits while an older copy of its address in its set has not been picked.
  logic [LINES-1:0] blocked;

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        blocked[set*WAYS+way] = 1'b0;
        for (int other = 0; other < WAYS; other++) begin
          if (other != way) begin
            if (way < other) begin
              blocked[set*WAYS+way] = blocked[set*WAYS+way] | (set_copy[set][pair_index(way, other)] & ~set_order[set][pair_index(way, other)] & line_valid[set*WAYS+other] & ~line_picked[set*WAYS+other]);
            end else begin
              blocked[set*WAYS+way] = blocked[set*WAYS+way] | (set_copy[set][pair_index(other, way)] & set_order[set][pair_index(other, way)] & line_valid[set*WAYS+other] & ~line_picked[set*WAYS+other]);
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      eligible[line] = line_valid[line] & ~line_picked[line] & (line_ready[line] | line_forced[line]) & ~blocked[line];
      urgent[line] = lost[line_ctx[line][CTX_W-1 -: HOST_W]] | line_forced[line];
    end
  end

  // SET VIEW
  // An AND-OR over the sets with a one-hot select, so that no select bit fans out to
  // all 128 lines.
  always_comb begin
    view_valid = '0;
    view_ctx = '0;
    view_oldest = '0;
    view_leaving = '0;
    view_order = '0;
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        view_valid[way] = view_valid[way] | (view_set_onehot[set] & line_valid[set*WAYS+way]);
        view_ctx[way*CTX_W +: CTX_W] = view_ctx[way*CTX_W +: CTX_W] | ({CTX_W{view_set_onehot[set]}} & line_ctx[set*WAYS+way]);
        view_oldest[way] = view_oldest[way] | (view_set_onehot[set] & line_oldest[set*WAYS+way]);
        view_leaving[way] = view_leaving[way] | (view_set_onehot[set] & (line_ready[set*WAYS+way] | line_forced[set*WAYS+way] | line_picked[set*WAYS+way]));
      end
      view_order = view_order | ({PAIRS{view_set_onehot[set]}} & set_order[set]);
    end
  end

  // LINE VIEW
  assign read_ctx = line_ctx[read_line];
  assign read_epoch = line_epoch[read_line];
  assign read_early = line_forced[read_line] & ~line_ready[read_line];

  assign any_valid = (line_valid != '0);
  assign busy = event_valid;

  // CHECKS
  // Every copy of an address in a set belongs to one context, and the pick never takes
  // a line while an older copy of its address in the same epoch is still unpicked.
  logic [LINES-1:0] older_copy_waiting;

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        older_copy_waiting[set*WAYS+way] = 1'b0;
        for (int other = 0; other < WAYS; other++) begin
          if (other != way) begin
            older_copy_waiting[set*WAYS+way] = older_copy_waiting[set*WAYS+way] | (set_copy[set][(way < other) ? pair_index(way, other) : pair_index(other, way)] & is_older(set_order[set], other, way) & line_valid[set*WAYS+other] & ~line_picked[set*WAYS+other] & (line_epoch[set*WAYS+other] == line_epoch[set*WAYS+way]) & (line_ctx[set*WAYS+other] == line_ctx[set*WAYS+way]));
          end
        end
      end
    end
  end

  logic copy_mismatch;

  always_comb begin
    copy_mismatch = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      if (alloc_copies[way] && line_valid[{alloc_set, WAY_W'(way)}] && line_ctx[{alloc_set, WAY_W'(way)}] != alloc_ctx) begin
        copy_mismatch = 1'b1;
      end
    end
  end

  a_pick_valid_line: assert property (@(posedge clk) disable iff (rst !== 1'b0) pick_valid |-> line_valid[pick_line] && !line_picked[pick_line]);
  a_pick_age_order: assert property (@(posedge clk) disable iff (rst !== 1'b0) pick_valid |-> !older_copy_waiting[pick_line]);
  a_alloc_free_way: assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_valid |-> !line_valid[alloc_line]);
  a_alloc_select: assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_valid |-> alloc_hit[alloc_line] && $onehot(alloc_hit));
  a_free_select: assert property (@(posedge clk) disable iff (rst !== 1'b0) free_valid |-> free_hit[free_line] && $onehot(free_hit));
  a_copies_one_context: assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_valid |-> !copy_mismatch);
  a_free_picked_line: assert property (@(posedge clk) disable iff (rst !== 1'b0) free_valid |-> line_valid[free_line] && line_picked[free_line]);

endmodule
