// Bank partition: a 32-set, 4-way write buffer of 64-byte lines with its drain pick and memory BIST.
module gpf_bank
  import gpf_pkg::*;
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

endmodule
