// Two-cycle line slots of the bank's memories: each slot writes one allocated line or reads one picked line.
module gpf_bank_slots
  import gpf_pkg::*;
  import gpf_bank_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  output logic                      first_cycle,

  // DECISION OF THE LOOKUP
  input  logic                      decide_valid,
  input  logic                      decide_alloc,
  input  logic [ENTRY_W-1:0]        decide_entry,
  input  logic [SET_W-1:0]          decide_set,
  input  logic [WAY_W-1:0]          decide_way,
  input  logic [WAYS-1:0]           decide_copies,

  // LINE TO WRITE
  output logic                      alloc_valid,
  output logic                      slot_write,
  output logic [ENTRY_W-1:0]        alloc_entry,
  output logic [SET_W-1:0]          alloc_set,
  output logic [WAY_W-1:0]          alloc_way,
  output logic [WAYS-1:0]           alloc_copies,
  output logic [SETS-1:0]           alloc_set_onehot,
  output logic [WAYS-1:0]           alloc_way_onehot,
  output logic                      alloc_now,       // line state is written in this cycle
  output logic                      credit_pulse,
  output logic                      release_head,

  // LINE TO READ
  input  logic                      pick_valid,
  input  logic [LINE_W-1:0]         pick_line,
  input  logic                      read_ok,
  output logic                      take,
  output logic                      read_start,
  output logic [LINE_W-1:0]         read_line,

  // STORE PORT OF THE INPUT SLOTS
  input  logic [BEAT_W-1:0]         store_data,
  input  logic [2*STRB_W-1:0]       store_strb,
  input  logic [ADDR_W-1:0]         store_addr,
  output logic                      store_beat,

  // TAG READ OF THE LOOKUP
  input  logic                      issue,
  input  logic [SET_W-1:0]          issue_set,

  // MEMORY PORTS
  output logic                      data_ce,
  output logic                      data_we,
  output logic [DATA_ADDR_W-1:0]    data_addr,
  output logic [BEAT_W-1:0]         data_wdata,
  output logic                      strb_ce,
  output logic                      strb_we,
  output logic [LINE_W-1:0]         strb_addr,
  output logic [2*STRB_W-1:0]       strb_wdata,
  output logic [WAYS-1:0]           tag_ce,
  output logic                      tag_we,
  output logic [SET_W-1:0]          tag_addr,
  output logic [ADDR_W-1:0]         tag_wdata,

  output logic                      busy
);

  // PHASE
  logic second_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_cycle <= 1'b0;
    end else begin
      second_cycle <= ~second_cycle;
    end
  end

  assign first_cycle = ~second_cycle;

  // SLOT CHOICE
  // Made in the second cycle of each slot for the next one. Write slots are counted from
  // the last read slot while a picked line waits, also while the return buffer is still
  // busy, so that the drain gets one slot in four against a stream of writes.
  logic       pending;
  logic       fresh;
  logic       write_want;
  logic       read_want;
  logic       owed;
  logic       choose_read;
  logic       choose_write;
  logic [1:0] streak;
  logic       slot_read;

  assign pending = alloc_valid & ~slot_write;
  assign fresh = decide_valid & decide_alloc;
  assign write_want = pending | fresh;
  assign read_want = pick_valid & read_ok;
  assign owed = (streak == 2'd3);
  assign choose_read = second_cycle & read_want & (owed | ~write_want);
  assign choose_write = second_cycle & write_want & ~choose_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      streak <= '0;
    end else if (second_cycle) begin
      slot_write <= choose_write;
      slot_read <= choose_read;
      if (choose_read) begin
        streak <= '0;
      end else if (choose_write && pick_valid && !owed) begin
        streak <= streak + 2'd1;
      end
    end
  end

  // ALLOCATION REGISTER
  // Holds the decided line from its decision to the end of its write slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
    end else if (second_cycle && !pending) begin
      alloc_valid <= fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (second_cycle && fresh) begin
      alloc_entry <= decide_entry;
      alloc_set <= decide_set;
      alloc_way <= decide_way;
      alloc_copies <= decide_copies;
      for (int set = 0; set < SETS; set++) begin
        alloc_set_onehot[set] <= (decide_set == SET_W'(set));
      end
      for (int way = 0; way < WAYS; way++) begin
        alloc_way_onehot[way] <= (decide_way == WAY_W'(way));
      end
    end
  end

  // The line-state strobe has a flop of its own, away from the phase flop's fanout.
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_now <= 1'b0;
    end else begin
      alloc_now <= choose_write;
    end
  end

  always_ff @(posedge clk) begin
    if (choose_read) begin
      read_line <= pick_line;
    end
  end

  assign take = choose_read;
  assign credit_pulse = choose_write;
  assign release_head = second_cycle & slot_write;
  assign read_start = first_cycle & slot_read;
  assign store_beat = second_cycle;

  // DATA AND BYTE-ENABLE PORTS
  logic [LINE_W-1:0] slot_line;

  assign slot_line = slot_write ? {alloc_set, alloc_way} : read_line;

  assign data_ce = slot_write | slot_read;
  assign data_we = slot_write;
  assign data_addr = {slot_line, second_cycle};
  assign data_wdata = store_data;

  assign strb_ce = first_cycle & (slot_write | slot_read);
  assign strb_we = slot_write;
  assign strb_addr = slot_line;
  assign strb_wdata = store_strb;

  // TAG PORTS
  // First cycle: lookup read of all four ways. Second cycle: the written line's tag, or
  // the tag of the line being read, which gives its address to the return buffer.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_ce[way] = (first_cycle & issue) | (second_cycle & (slot_write | slot_read) & (slot_line[WAY_W-1:0] == WAY_W'(way)));
    end
  end

  assign tag_we = second_cycle & slot_write;
  assign tag_addr = first_cycle ? issue_set : slot_line[LINE_W-1:WAY_W];
  assign tag_wdata = store_addr;

  assign busy = alloc_valid | slot_write | slot_read;

  // CHECKS
  a_fresh_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0) fresh |-> !pending);
  a_slot_kinds: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(slot_write && slot_read));
  a_alloc_strobe: assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_now == (first_cycle && slot_write));

endmodule
