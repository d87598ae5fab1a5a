// Tag lookup of the oldest waiting line and its decision: allocate a way, or stall and force a line out.
module gpf_bank_lookup
  import gpf_pkg::*;
  import gpf_bank_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    first_cycle,     // first cycle of a line slot

  // LINE BEING WRITTEN
  input  logic                    alloc_valid,
  input  logic                    slot_write,
  input  logic [SET_W-1:0]        alloc_set,
  input  logic [WAY_W-1:0]        alloc_way,
  input  logic [ADDR_W-1:0]       alloc_addr,

  // INPUT SLOTS
  input  logic [ENTRY_W-1:0]      head_entry,
  input  logic [ENTRY_W-1:0]      second_entry,
  input  logic [HELD_W-1:0]       held,
  output logic [ENTRY_W-1:0]      look_entry,
  input  logic [ADDR_W-1:0]       look_addr,
  input  logic [SET_W-1:0]        look_set,
  input  logic [CTX_W-1:0]        look_ctx,

  // TAG READ
  output logic                    issue,
  output logic [SET_W-1:0]        issue_set,
  input  logic [WAYS*ADDR_W-1:0]  tag_rdata,

  // SET VIEW
  output logic [SETS-1:0]         view_set_onehot,
  input  logic [WAYS-1:0]         view_valid,
  input  logic [WAYS*CTX_W-1:0]   view_ctx,
  input  logic [WAYS-1:0]         view_oldest,
  input  logic [WAYS-1:0]         view_leaving,
  input  logic [PAIRS-1:0]        view_order,

  // DECISION, IN THE SECOND CYCLE OF THE SLOT
  output logic                    decide_valid,
  output logic                    decide_alloc,
  output logic [ENTRY_W-1:0]      decide_entry,
  output logic [SET_W-1:0]        decide_set,
  output logic [WAY_W-1:0]        decide_way,
  output logic [WAYS-1:0]         decide_copies,

  // FORCED LINE
  output logic                    force_valid,
  output logic [LINE_W-1:0]       force_line,

  output logic                    busy
);

  // ISSUE
  // A line is looked up while no earlier line waits for its write slot, or in the
  // write slot of that earlier line, whose tag is then taken from the slot registers.
  logic use_second;

  assign use_second = slot_write;
  assign look_entry = use_second ? second_entry : head_entry;
  assign issue = first_cycle && (use_second ? (held > HELD_W'(1)) : (!alloc_valid && held != '0));
  assign issue_set = look_set;

  logic                 lookup_valid;
  logic [ENTRY_W-1:0]   lookup_entry;
  logic [ADDR_W-1:0]    lookup_addr;
  logic [SET_W-1:0]     lookup_set;
  logic [SETS-1:0]      lookup_set_onehot;
  logic [CTX_W-1:0]     lookup_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lookup_entry <= look_entry;
      lookup_addr <= look_addr;
      lookup_set <= look_set;
      lookup_ctx <= look_ctx;
      for (int set = 0; set < SETS; set++) begin
        lookup_set_onehot[set] <= (look_set == SET_W'(set));
      end
    end
  end

  // TAG COMPARE
  logic              bypass_equal;
  logic [WAYS-1:0]   tag_equal;
  logic [WAYS-1:0]   hit;
  logic [WAYS-1:0]   same_context;
  logic [WAYS-1:0]   copies;
  logic [WAYS-1:0]   others;
  logic [WAYS-1:0]   free;

  assign view_set_onehot = lookup_set_onehot;
  assign bypass_equal = (alloc_addr == lookup_addr);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (slot_write && alloc_set == lookup_set && alloc_way == WAY_W'(way)) begin
        tag_equal[way] = bypass_equal;
      end else begin
        tag_equal[way] = (tag_rdata[way*ADDR_W +: ADDR_W] == lookup_addr);
      end
      hit[way] = view_valid[way] & tag_equal[way];
      same_context[way] = (view_ctx[way*CTX_W +: CTX_W] == lookup_ctx);
      copies[way] = hit[way] & same_context[way];
      others[way] = hit[way] & ~same_context[way];
      free[way] = ~view_valid[way];
    end
  end

  // ALLOCATE
  logic [WAYS-1:0]  first_free;

  always_comb begin
    first_free = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (free[way]) begin
        first_free = '0;
        first_free[way] = 1'b1;
      end
    end
  end

  assign decide_valid = lookup_valid;
  assign decide_alloc = (others == '0) && (free != '0);
  assign decide_entry = lookup_entry;
  assign decide_set = lookup_set;
  assign decide_way = way_index(first_free);
  assign decide_copies = copies;

  // FORCE
  // A line of another context stalls the write until it has left. Its oldest copy is
  // forced out once that copy's epoch is its context's oldest. A full set forces its
  // oldest line of an oldest epoch, unless a line of the set is already leaving.
  logic [WAYS-1:0]  oldest_other;
  logic [WAYS-1:0]  oldest_candidate;
  logic [WAYS-1:0]  force_way;
  logic             force_now;

  assign oldest_other = oldest_way(others, view_order);
  assign oldest_candidate = oldest_way(view_valid & view_oldest, view_order);

  always_comb begin
    if (others != '0) begin
      force_way = oldest_other & view_oldest & ~view_leaving;
    end else if (free == '0 && (view_leaving == '0)) begin
      force_way = oldest_candidate;
    end else begin
      force_way = '0;
    end
  end

  assign force_now = lookup_valid && (force_way != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      force_valid <= 1'b0;
    end else begin
      force_valid <= force_now;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      force_line <= {lookup_set, way_index(force_way)};
    end
  end

  assign busy = lookup_valid | force_valid;

  // CHECKS
  a_one_context: assert property (@(posedge clk) disable iff (rst !== 1'b0) lookup_valid |-> !((copies != '0) && (others != '0)));
  a_force_one: assert property (@(posedge clk) disable iff (rst !== 1'b0) force_now |-> $onehot(force_way));

endmodule
