// Bank partition: a 32-set, 4-way write buffer of 64-byte lines with its drain pick and memory BIST.
module gpf_bank
  import gpf_pkg::*;
  import gpf_bank_pkg::*;
(
  // CLOCK, RESET AND WAKE
  input  logic                 core_clk,
  input  logic                 core_rst_n,      // synchronous, from the top's reset synchronizer
  input  logic                 wake,            // top has a transfer or event for this bank next cycle

  // LINE BEATS FROM THE CROSSBAR
  input  logic                 xbar_valid,
  input  logic                 xbar_beat,       // 0 first beat, 1 second beat
  input  logic [BEAT_W-1:0]    xbar_data,
  input  logic [STRB_W-1:0]    xbar_strb,
  input  logic [ADDR_W-1:0]    xbar_addr,       // first beat
  input  logic [SET_W-1:0]     xbar_set,        // first beat
  input  logic [CTX_W-1:0]     xbar_ctx,        // first beat
  input  logic [EPOCH_W-1:0]   xbar_epoch,      // first beat
  output logic                 xbar_credit,     // one input line slot freed

  // DRAIN EVENTS IN, CONTEXT FLAGS OUT
  input  logic                 drain_valid,
  input  logic [CTX_W-1:0]     drain_ctx,
  input  logic [EPOCH_W-1:0]   drain_oldest,    // oldest incomplete epoch after the event
  input  logic                 drain_closed,    // that epoch is closed
  input  logic                 drain_seq,
  input  logic [HOSTS-1:0]     drain_lost,      // hosts whose lines are drained first
  output logic [CONTEXTS-1:0]  drain_flag,      // bank holds a line of the context's oldest epoch
  output logic [CONTEXTS-1:0]  drain_flag_seq,  // sequence bit of the last event applied

  // LINES TO THE STAGING BUFFER
  output logic                 ret_req,         // a picked line waits in the return buffer
  input  logic                 ret_grant,
  output logic                 ret_valid,
  output logic                 ret_beat,
  output logic [BEAT_W-1:0]    ret_data,
  output logic [STRB_W-1:0]    ret_strb,
  output logic [ADDR_W-1:0]    ret_addr,
  output logic [CTX_W-1:0]     ret_ctx,
  output logic                 ret_evict,       // forced out early by a conflict or a full set

  // MEMORY BIST
  input  logic                 bist_start,
  output logic                 bist_done,
  output logic [BANK_MACROS-1:0] bist_fail,
  output logic                 bist_idle,       // no line held and nothing in flight

  // SCAN
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  // WAKE AND RESET, ON THE UNGATED CLOCK
  logic wake_q;
  logic rst;

  always_ff @(posedge core_clk) begin
    wake_q <= wake;
    rst <= ~core_rst_n;
  end

  // ROOT CLOCK GATE
  logic bank_clk;
  logic busy;
  logic bist_running;

  gpf_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (wake_q | busy | rst | bist_running),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // INPUT SLOTS
  logic                     arrive_valid;
  logic [CTX_W-1:0]         arrive_ctx;
  logic [EPOCH_W-1:0]       arrive_epoch;
  logic [ENTRY_W-1:0]       head_entry;
  logic [ENTRY_W-1:0]       second_entry;
  logic [HELD_W-1:0]        held;
  logic                     credit_pulse;
  logic                     release_head;
  logic [ENTRY_W-1:0]       look_entry;
  logic [ADDR_W-1:0]        look_addr;
  logic [SET_W-1:0]         look_set;
  logic [CTX_W-1:0]         look_ctx;
  logic [ENTRY_W-1:0]       alloc_entry;
  logic                     store_beat;
  logic [BEAT_W-1:0]        store_data;
  logic [2*STRB_W-1:0]      store_strb;
  logic [ADDR_W-1:0]        store_addr;
  logic [CTX_W-1:0]         store_ctx;
  logic [EPOCH_W-1:0]       store_epoch;
  logic                     input_busy;

  gpf_bank_input u_input (
    .clk          (bank_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .xbar_valid   (xbar_valid),
    .xbar_beat    (xbar_beat),
    .xbar_data    (xbar_data),
    .xbar_strb    (xbar_strb),
    .xbar_addr    (xbar_addr),
    .xbar_set     (xbar_set),
    .xbar_ctx     (xbar_ctx),
    .xbar_epoch   (xbar_epoch),
    .xbar_credit  (xbar_credit),
    .arrive_valid (arrive_valid),
    .arrive_ctx   (arrive_ctx),
    .arrive_epoch (arrive_epoch),
    .head_entry   (head_entry),
    .second_entry (second_entry),
    .held         (held),
    .credit_pulse (credit_pulse),
    .release_head (release_head),
    .look_entry   (look_entry),
    .look_addr    (look_addr),
    .look_set     (look_set),
    .look_ctx     (look_ctx),
    .store_entry  (alloc_entry),
    .store_beat   (store_beat),
    .store_data   (store_data),
    .store_strb   (store_strb),
    .store_addr   (store_addr),
    .store_ctx    (store_ctx),
    .store_epoch  (store_epoch),
    .busy         (input_busy)
  );

  // LOOKUP
  logic                     first_cycle;
  logic                     alloc_valid;
  logic                     slot_write;
  logic [SET_W-1:0]         alloc_set;
  logic [WAY_W-1:0]         alloc_way;
  logic [WAYS-1:0]          alloc_copies;
  logic [SETS-1:0]          alloc_set_onehot;
  logic [WAYS-1:0]          alloc_way_onehot;
  logic                     issue;
  logic [SET_W-1:0]         issue_set;
  logic [WAYS*ADDR_W-1:0]   tag_rdata;
  logic [SETS-1:0]          view_set_onehot;
  logic [WAYS-1:0]          view_valid;
  logic [WAYS*CTX_W-1:0]    view_ctx;
  logic [WAYS-1:0]          view_oldest;
  logic [WAYS-1:0]          view_leaving;
  logic [PAIRS-1:0]         view_order;
  logic                     decide_valid;
  logic                     decide_alloc;
  logic [ENTRY_W-1:0]       decide_entry;
  logic [SET_W-1:0]         decide_set;
  logic [WAY_W-1:0]         decide_way;
  logic [WAYS-1:0]          decide_copies;
  logic                     force_valid;
  logic [LINE_W-1:0]        force_line;
  logic                     lookup_busy;

  gpf_bank_lookup u_lookup (
    .clk             (bank_clk),
    .rst             (rst),
    .first_cycle     (first_cycle),
    .alloc_valid     (alloc_valid),
    .slot_write      (slot_write),
    .alloc_set       (alloc_set),
    .alloc_way       (alloc_way),
    .alloc_addr      (store_addr),
    .head_entry      (head_entry),
    .second_entry    (second_entry),
    .held            (held),
    .look_entry      (look_entry),
    .look_addr       (look_addr),
    .look_set        (look_set),
    .look_ctx        (look_ctx),
    .issue           (issue),
    .issue_set       (issue_set),
    .tag_rdata       (tag_rdata),
    .view_set_onehot (view_set_onehot),
    .view_valid      (view_valid),
    .view_ctx        (view_ctx),
    .view_oldest     (view_oldest),
    .view_leaving    (view_leaving),
    .view_order      (view_order),
    .decide_valid    (decide_valid),
    .decide_alloc    (decide_alloc),
    .decide_entry    (decide_entry),
    .decide_set      (decide_set),
    .decide_way      (decide_way),
    .decide_copies   (decide_copies),
    .force_valid     (force_valid),
    .force_line      (force_line),
    .busy            (lookup_busy)
  );

  // LINE SLOTS OF THE MEMORIES
  logic                     alloc_now;
  logic                     pick_valid;
  logic [LINE_W-1:0]        pick_line;
  logic                     read_ok;
  logic                     take;
  logic                     read_start;
  logic [LINE_W-1:0]        read_line;
  logic                     data_ce;
  logic                     data_we;
  logic [DATA_ADDR_W-1:0]   data_addr;
  logic [BEAT_W-1:0]        data_wdata;
  logic [BEAT_W-1:0]        data_rdata;
  logic                     strb_ce;
  logic                     strb_we;
  logic [LINE_W-1:0]        strb_addr;
  logic [2*STRB_W-1:0]      strb_wdata;
  logic [2*STRB_W-1:0]      strb_rdata;
  logic [WAYS-1:0]          tag_ce;
  logic                     tag_we;
  logic [SET_W-1:0]         tag_addr;
  logic [ADDR_W-1:0]        tag_wdata;
  logic                     slots_busy;

  gpf_bank_slots u_slots (
    .clk              (bank_clk),
    .rst              (rst),
    .first_cycle      (first_cycle),
    .decide_valid     (decide_valid),
    .decide_alloc     (decide_alloc),
    .decide_entry     (decide_entry),
    .decide_set       (decide_set),
    .decide_way       (decide_way),
    .decide_copies    (decide_copies),
    .alloc_valid      (alloc_valid),
    .slot_write       (slot_write),
    .alloc_entry      (alloc_entry),
    .alloc_set        (alloc_set),
    .alloc_way        (alloc_way),
    .alloc_copies     (alloc_copies),
    .alloc_set_onehot (alloc_set_onehot),
    .alloc_way_onehot (alloc_way_onehot),
    .alloc_now        (alloc_now),
    .credit_pulse     (credit_pulse),
    .release_head     (release_head),
    .pick_valid       (pick_valid),
    .pick_line        (pick_line),
    .read_ok          (read_ok),
    .take             (take),
    .read_start       (read_start),
    .read_line        (read_line),
    .store_data       (store_data),
    .store_strb       (store_strb),
    .store_addr       (store_addr),
    .store_beat       (store_beat),
    .issue            (issue),
    .issue_set        (issue_set),
    .data_ce          (data_ce),
    .data_we          (data_we),
    .data_addr        (data_addr),
    .data_wdata       (data_wdata),
    .strb_ce          (strb_ce),
    .strb_we          (strb_we),
    .strb_addr        (strb_addr),
    .strb_wdata       (strb_wdata),
    .tag_ce           (tag_ce),
    .tag_we           (tag_we),
    .tag_addr         (tag_addr),
    .tag_wdata        (tag_wdata),
    .busy             (slots_busy)
  );

  // LINE STATE AND CONTEXT TABLE
  logic                         pick_now;
  logic [LINE_W-1:0]            pick_index;
  logic                         depart_valid;
  logic [LINE_W-1:0]            depart_line;
  logic [SETS-1:0]              depart_set_onehot;
  logic [WAYS-1:0]              depart_way_onehot;
  logic [CTX_W-1:0]             depart_ctx;
  logic [EPOCH_W-1:0]           depart_epoch;
  logic [CTX_W-1:0]             read_ctx;
  logic [EPOCH_W-1:0]           read_epoch;
  logic                         read_early;
  logic [LINES-1:0]             eligible;
  logic [LINES-1:0]             urgent;
  logic [CONTEXTS*EPOCH_W-1:0]  table_oldest;
  logic [CONTEXTS-1:0]          table_seq;
  logic                         any_valid;
  logic                         lines_busy;

  gpf_bank_lines u_lines (
    .clk              (bank_clk),
    .rst              (rst),
    .drain_valid      (drain_valid),
    .drain_ctx        (drain_ctx),
    .drain_oldest     (drain_oldest),
    .drain_closed     (drain_closed),
    .drain_seq        (drain_seq),
    .drain_lost       (drain_lost),
    .alloc_valid      (alloc_now),
    .alloc_set        (alloc_set),
    .alloc_way        (alloc_way),
    .alloc_set_onehot (alloc_set_onehot),
    .alloc_way_onehot (alloc_way_onehot),
    .alloc_ctx        (store_ctx),
    .alloc_epoch      (store_epoch),
    .alloc_copies     (alloc_copies),
    .force_valid      (force_valid),
    .force_line       (force_line),
    .pick_valid       (pick_now),
    .pick_line        (pick_index),
    .free_valid       (depart_valid),
    .free_line        (depart_line),
    .free_set_onehot  (depart_set_onehot),
    .free_way_onehot  (depart_way_onehot),
    .view_set_onehot  (view_set_onehot),
    .view_valid       (view_valid),
    .view_ctx         (view_ctx),
    .view_oldest      (view_oldest),
    .view_leaving     (view_leaving),
    .view_order       (view_order),
    .read_line        (read_line),
    .read_ctx         (read_ctx),
    .read_epoch       (read_epoch),
    .read_early       (read_early),
    .eligible         (eligible),
    .urgent           (urgent),
    .table_oldest     (table_oldest),
    .table_seq        (table_seq),
    .any_valid        (any_valid),
    .busy             (lines_busy)
  );

  // DRAIN PICK
  logic pick_busy;

  gpf_bank_pick u_pick (
    .clk        (bank_clk),
    .rst        (rst),
    .eligible   (eligible),
    .urgent     (urgent),
    .take       (take),
    .pick_now   (pick_now),
    .pick_index (pick_index),
    .pick_valid (pick_valid),
    .pick_line  (pick_line),
    .busy       (pick_busy)
  );

  // RETURN BUFFER
  logic return_holding;
  logic return_busy;

  gpf_bank_return u_return (
    .clk               (bank_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .read_start        (read_start),
    .read_line         (read_line),
    .read_ok           (read_ok),
    .data_rdata        (data_rdata),
    .strb_rdata        (strb_rdata),
    .tag_rdata         (tag_rdata),
    .read_ctx          (read_ctx),
    .read_epoch        (read_epoch),
    .read_early        (read_early),
    .ret_req           (ret_req),
    .ret_grant         (ret_grant),
    .ret_valid         (ret_valid),
    .ret_beat          (ret_beat),
    .ret_data          (ret_data),
    .ret_strb          (ret_strb),
    .ret_addr          (ret_addr),
    .ret_ctx           (ret_ctx),
    .ret_evict         (ret_evict),
    .depart_valid      (depart_valid),
    .depart_line       (depart_line),
    .depart_set_onehot (depart_set_onehot),
    .depart_way_onehot (depart_way_onehot),
    .depart_ctx        (depart_ctx),
    .depart_epoch      (depart_epoch),
    .holding           (return_holding),
    .busy              (return_busy)
  );

  // CONTEXT FLAGS
  logic flags_busy;

  gpf_bank_flags u_flags (
    .clk            (bank_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .arrive_valid   (arrive_valid),
    .arrive_ctx     (arrive_ctx),
    .arrive_epoch   (arrive_epoch),
    .depart_valid   (depart_valid),
    .depart_ctx     (depart_ctx),
    .depart_epoch   (depart_epoch),
    .table_oldest   (table_oldest),
    .table_seq      (table_seq),
    .drain_flag     (drain_flag),
    .drain_flag_seq (drain_flag_seq),
    .busy           (flags_busy)
  );

  // MEMORIES AND BIST
  logic                   bist_start_q;
  logic [BANK_MACROS-1:0] macro_done;
  logic [BANK_MACROS-1:0] macro_fail;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
    end
  end

  gpf_bank_memories u_memories (
    .clk          (bank_clk),
    .rst          (rst),
    .data_ce      (data_ce),
    .data_we      (data_we),
    .data_addr    (data_addr),
    .data_wdata   (data_wdata),
    .data_rdata   (data_rdata),
    .strb_ce      (strb_ce),
    .strb_we      (strb_we),
    .strb_addr    (strb_addr),
    .strb_wdata   (strb_wdata),
    .strb_rdata   (strb_rdata),
    .tag_ce       (tag_ce),
    .tag_we       (tag_we),
    .tag_addr     (tag_addr),
    .tag_wdata    (tag_wdata),
    .tag_rdata    (tag_rdata),
    .bist_start   (bist_start_q),
    .bist_running (bist_running),
    .bist_done    (macro_done),
    .bist_fail    (macro_fail)
  );

  // STATUS REGISTERS
  logic idle_next;
  logic status_busy;

  assign idle_next = !(any_valid || input_busy || lookup_busy || slots_busy || pick_busy || return_holding);

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
      bist_idle <= 1'b0;
    end else begin
      bist_done <= (macro_done == '1);
      bist_fail <= macro_fail;
      bist_idle <= idle_next;
    end
  end

  assign status_busy = (bist_done != (macro_done == '1)) || (bist_fail != macro_fail) || (bist_idle != idle_next);

  // BUSY FLAG
  // Raised one cycle after wake, so that the clock keeps running in the cycle after a
  // transfer lands in the pin registers. It leaves reset set for the same reason.
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      busy <= 1'b1;
    end else begin
      busy <= wake_q || input_busy || lookup_busy || slots_busy || pick_busy || any_valid || lines_busy || return_busy || flags_busy || bist_start_q || bist_running || status_busy;
    end
  end

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
