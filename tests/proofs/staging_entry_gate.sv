// Send-order entry 48 of the staging buffer as the mutant loads it, beside the entry of the RTL.
module staging_entry_gate
  import gpf_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst,
  input  logic                               bist_running,
  input  logic [BANKS-1:0]                   ret_req,
  input  logic [BANKS-1:0]                   ret_valid,
  input  logic [BANKS-1:0]                   ret_beat,
  input  logic [BANKS-1:0][BEAT_W-1:0]       ret_data,
  input  logic [BANKS-1:0][STRB_W-1:0]       ret_strb,
  input  logic [BANKS-1:0][ADDR_W-1:0]       ret_addr,
  input  logic [BANKS-1:0][CTX_W-1:0]        ret_ctx,
  input  logic [BANKS-1:0]                   ret_evict,
  input  logic                               beat_space,
  input  logic                               line_sent,
  input  logic [SLOT_W-1:0]                  line_sent_slot,
  input  logic                               ack_valid,
  input  logic [MEDIA_ID_W-1:0]              ack_id,
  input  logic                               bad_ack_clear,
  input  logic                               line_count_clear,
  input  logic [CTX_W-1:0]                   line_count_ctx,
  input  logic [1:0]                         bist_sel,
  input  logic [1:0]                         bist_ce,
  input  logic [1:0]                         bist_we,
  input  logic [2*SLOT_W-1:0]                bist_addr,
  input  logic [1:0]                         bist_pattern
);

  localparam int ENTRY = 48;

  gpf_staging u_stage (
    .core_clk(core_clk), .core_rst(core_rst), .scan_en(1'b0), .bist_running(bist_running),
    .ret_req(ret_req), .ret_grant(), .ret_valid(ret_valid), .ret_beat(ret_beat), .ret_data(ret_data),
    .ret_strb(ret_strb), .ret_addr(ret_addr), .ret_ctx(ret_ctx), .ret_evict(ret_evict), .ret_wake(),
    .beat_valid(), .beat_data(), .beat_strb(), .beat_addr(), .beat_last(), .beat_id(), .beat_space(beat_space),
    .line_sent(line_sent), .line_sent_slot(line_sent_slot), .ack_valid(ack_valid), .ack_id(ack_id), .ack_done(),
    .ack_done_ctx(), .bad_ack_count(), .bad_ack_clear(bad_ack_clear), .ctx_empty(), .ctx_count(),
    .lines_written(), .lines_evicted(), .line_count_clear(line_count_clear), .line_count_ctx(line_count_ctx),
    .staging_used(), .staging_idle(), .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we),
    .bist_addr(bist_addr), .bist_pattern(bist_pattern), .sram_rdata()
  );

  // MUTANT ENTRY
  // The mutation reaches nothing but this entry's load enable, which loses grant_decide,
  // so the rest of the mutant is the RTL itself and this flop holds the mutant's entry.
  logic [SLOT_W-1:0] mutant_entry;
  logic              started = 1'b0;

  always_ff @(posedge core_clk) begin
    if ((1'b1 && u_stage.order_write == SLOT_W'(ENTRY)) || core_rst) begin
      mutant_entry <= u_stage.alloc_slot;
    end
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (core_rst);
  end

  // The RTL reads an entry only where its read pointer stands and the queue is not empty,
  // and there both entries must agree. They can differ only while the write pointer rests on it.
  always_comb begin
    if (started) begin
      if (u_stage.order_pop && u_stage.order_read == SLOT_W'(ENTRY)) assert (mutant_entry == u_stage.g_order[ENTRY].entry_q);
      if (u_stage.order_write != SLOT_W'(ENTRY)) assert (mutant_entry == u_stage.g_order[ENTRY].entry_q);
    end
  end

endmodule
