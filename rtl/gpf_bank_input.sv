// Crossbar beats registered at the bank pins and held in line slots until they are written to the data store.
module gpf_bank_input
  import gpf_pkg::*;
  import gpf_bank_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // CROSSBAR PINS
  input  logic                 xbar_valid,
  input  logic                 xbar_beat,
  input  logic [BEAT_W-1:0]    xbar_data,
  input  logic [STRB_W-1:0]    xbar_strb,
  input  logic [ADDR_W-1:0]    xbar_addr,
  input  logic [SET_W-1:0]     xbar_set,
  input  logic [CTX_W-1:0]     xbar_ctx,
  input  logic [EPOCH_W-1:0]   xbar_epoch,
  output logic                 xbar_credit,

  // FIRST BEAT IN THE INPUT REGISTER
  output logic                 arrive_valid,
  output logic [CTX_W-1:0]     arrive_ctx,
  output logic [EPOCH_W-1:0]   arrive_epoch,

  // SLOT ORDER
  output logic [ENTRY_W-1:0]   head_entry,
  output logic [ENTRY_W-1:0]   second_entry,
  output logic [HELD_W-1:0]    held,            // lines whose first beat is in a slot
  input  logic                 credit_pulse,    // the head's data write starts next cycle
  input  logic                 release_head,

  // LOOKUP READ PORT
  input  logic [ENTRY_W-1:0]   look_entry,
  output logic [ADDR_W-1:0]    look_addr,
  output logic [SET_W-1:0]     look_set,
  output logic [CTX_W-1:0]     look_ctx,

  // STORE READ PORT
  input  logic [ENTRY_W-1:0]   store_entry,
  input  logic                 store_beat,
  output logic [BEAT_W-1:0]    store_data,
  output logic [2*STRB_W-1:0]  store_strb,      // both beats, for the byte-enable word
  output logic [ADDR_W-1:0]    store_addr,
  output logic [CTX_W-1:0]     store_ctx,
  output logic [EPOCH_W-1:0]   store_epoch,

  output logic                 busy
);

  // INPUT REGISTER
  logic                 in_valid;
  logic                 in_beat;
  logic [BEAT_W-1:0]    in_data;
  logic [STRB_W-1:0]    in_strb;
  logic [ADDR_W-1:0]    in_addr;
  logic [SET_W-1:0]     in_set;
  logic [CTX_W-1:0]     in_ctx;
  logic [EPOCH_W-1:0]   in_epoch;
  logic                 in_clk;

  // The valid register takes no reset, so that a beat that the top drives in the bank's
  // last reset cycle is kept. The bank leaves reset a cycle after the top's own logic.
  always_ff @(posedge clk) begin
    in_valid <= xbar_valid;
    in_beat <= xbar_beat;
  end

  gpf_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (xbar_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= xbar_data;
    in_strb <= xbar_strb;
    in_addr <= xbar_addr;
    in_set <= xbar_set;
    in_ctx <= xbar_ctx;
    in_epoch <= xbar_epoch;
  end

  assign arrive_valid = in_valid & ~in_beat;
  assign arrive_ctx = in_ctx;
  assign arrive_epoch = in_epoch;

  // SLOT POINTERS
  logic [ENTRY_W-1:0] tail;
  logic [ENTRY_W-1:0] head;
  logic [HELD_W-1:0]  held_count;
  logic               first_write;
  logic               second_write;

  assign first_write = in_valid & ~in_beat;
  assign second_write = in_valid & in_beat;

  function automatic logic [ENTRY_W-1:0] next_entry(input logic [ENTRY_W-1:0] entry);
    return (entry == ENTRY_W'(BANK_CREDITS - 1)) ? '0 : entry + ENTRY_W'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
      held_count <= '0;
    end else begin
      if (second_write) begin
        tail <= next_entry(tail);
      end
      if (release_head) begin
        head <= next_entry(head);
      end
      if (first_write && !release_head) begin
        held_count <= held_count + HELD_W'(1);
      end else if (release_head && !first_write) begin
        held_count <= held_count - HELD_W'(1);
      end
    end
  end

  assign head_entry = head;
  assign second_entry = next_entry(head);
  assign held = held_count;

  // LINE SLOTS
  // Each slot has two gated groups, one loaded by the first beat and one by the second.
  logic [ADDR_W-1:0]  slot_addr  [BANK_CREDITS];
  logic [SET_W-1:0]   slot_set   [BANK_CREDITS];
  logic [CTX_W-1:0]   slot_ctx   [BANK_CREDITS];
  logic [EPOCH_W-1:0] slot_epoch [BANK_CREDITS];
  logic [BEAT_W-1:0]  slot_data0 [BANK_CREDITS];
  logic [STRB_W-1:0]  slot_strb0 [BANK_CREDITS];
  logic [BEAT_W-1:0]  slot_data1 [BANK_CREDITS];
  logic [STRB_W-1:0]  slot_strb1 [BANK_CREDITS];

  for (genvar entry = 0; entry < BANK_CREDITS; entry++) begin : g_slot
    logic first_clk;
    logic second_clk;

    gpf_clock_gate u_first_gate (
      .clk         (clk),
      .enable      ((first_write && tail == ENTRY_W'(entry)) || rst),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    gpf_clock_gate u_second_gate (
      .clk         (clk),
      .enable      ((second_write && tail == ENTRY_W'(entry)) || rst),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    logic [ADDR_W-1:0]  addr;
    logic [SET_W-1:0]   set;
    logic [CTX_W-1:0]   ctx;
    logic [EPOCH_W-1:0] epoch;
    logic [BEAT_W-1:0]  data0;
    logic [STRB_W-1:0]  strb0;
    logic [BEAT_W-1:0]  data1;
    logic [STRB_W-1:0]  strb1;

    always_ff @(posedge first_clk) begin
      addr <= in_addr;
      set <= in_set;
      ctx <= in_ctx;
      epoch <= in_epoch;
      data0 <= in_data;
      strb0 <= in_strb;
    end

    always_ff @(posedge second_clk) begin
      data1 <= in_data;
      strb1 <= in_strb;
    end

    assign slot_addr[entry] = addr;
    assign slot_set[entry] = set;
    assign slot_ctx[entry] = ctx;
    assign slot_epoch[entry] = epoch;
    assign slot_data0[entry] = data0;
    assign slot_strb0[entry] = strb0;
    assign slot_data1[entry] = data1;
    assign slot_strb1[entry] = strb1;
  end

  // READ PORTS
  assign look_addr = slot_addr[look_entry];
  assign look_set = slot_set[look_entry];
  assign look_ctx = slot_ctx[look_entry];

  assign store_data = store_beat ? slot_data1[store_entry] : slot_data0[store_entry];
  assign store_strb = {slot_strb1[store_entry], slot_strb0[store_entry]};
  assign store_addr = slot_addr[store_entry];
  assign store_ctx = slot_ctx[store_entry];
  assign store_epoch = slot_epoch[store_entry];

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_credit <= 1'b0;
    end else begin
      xbar_credit <= credit_pulse;
    end
  end

  assign busy = in_valid | (held_count != '0) | xbar_credit;

  // CHECKS
  a_second_follows_first: assert property (@(posedge clk) disable iff (rst !== 1'b0) first_write |=> second_write);
  a_second_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0) second_write |-> $past(first_write));
  a_credit_overrun: assert property (@(posedge clk) disable iff (rst !== 1'b0) first_write |-> held_count < HELD_W'(BANK_CREDITS));
  a_release_held: assert property (@(posedge clk) disable iff (rst !== 1'b0) release_head |-> held_count != '0);

endmodule
