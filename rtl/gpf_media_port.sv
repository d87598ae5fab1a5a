// Media port: pin registers for the outgoing beats and the incoming acknowledgements.
module gpf_media_port
  import gpf_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst,
  input  logic                       core_rst_early,    // synchronizer output, one edge ahead of core_rst
  input  logic                       scan_en,
  input  logic                       bist_running,

  // PINS
  output logic                       media_valid,
  input  logic                       media_ready,
  output logic [BEAT_W-1:0]          media_data,
  output logic [STRB_W-1:0]          media_strb,
  output logic [ADDR_W-1:0]          media_addr,
  output logic                       media_last,
  output logic [MEDIA_ID_W-1:0]      media_id,
  input  logic                       media_ack_valid,
  input  logic [MEDIA_ID_W-1:0]      media_ack_id,

  // BEATS FROM THE STAGING BUFFER
  input  logic                       beat_valid,
  input  logic [BEAT_W-1:0]          beat_data,
  input  logic [STRB_W-1:0]          beat_strb,
  input  logic [ADDR_W-1:0]          beat_addr,
  input  logic                       beat_last,
  input  logic [MEDIA_ID_W-1:0]      beat_id,
  output logic                       beat_space,        // a read issued now finds room
  output logic                       line_sent,         // second beat transferred at the last edge
  output logic [SLOT_W-1:0]          line_sent_slot,

  // ACKNOWLEDGEMENTS
  output logic                       ack_valid,
  output logic [MEDIA_ID_W-1:0]      ack_id
);

  localparam int BEAT_BITS = BEAT_W + STRB_W + ADDR_W + 1 + MEDIA_ID_W;
  localparam int SKID_DEPTH = 2;

  logic                              out_valid;
  logic [BEAT_W-1:0]                 out_data;
  logic [STRB_W-1:0]                 out_strb;
  logic [ADDR_W-1:0]                 out_addr;
  logic                              out_last;
  logic [MEDIA_ID_W-1:0]             out_id;
  logic                              out_free;
  logic                              out_load;
  logic                              skid_used;
  logic                              free_push;
  logic                              free_load;
  logic [1:0]                        free_count;
  logic [1:0]                        stall_count;
  logic                              out_clk;
  logic [BEAT_BITS-1:0]              incoming;
  logic [BEAT_BITS-1:0]              out_next;
  logic [SKID_DEPTH-1:0][BEAT_BITS-1:0] skid_entry;
  logic [1:0]                        skid_count;
  logic                              skid_read;
  logic                              skid_write;
  logic                              skid_push;
  logic                              skid_pop;
  logic [1:0]                        held_count;

  // OUTPUT REGISTER
  // The pin budget leaves little of the cycle after media_ready, so every next state is worked
  // out for both cases from registered state and media_ready only picks one at the end.
  assign incoming = {beat_data, beat_strb, beat_addr, beat_last, beat_id};
  assign skid_used = skid_count != '0;
  assign free_push = beat_valid && skid_used;
  assign free_load = beat_valid || skid_used;
  assign free_count = skid_count + 2'(free_push) - 2'(skid_used);
  assign stall_count = skid_count + 2'(beat_valid);
  assign out_free = !out_valid || media_ready;
  assign skid_pop = out_free && skid_used;
  assign skid_push = out_free ? free_push : beat_valid;
  assign out_load = out_free && free_load;
  assign out_next = skid_used ? skid_entry[skid_read] : incoming;

  gpf_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_next[BEAT_BITS-1 -: BEAT_W];
    out_strb <= out_next[BEAT_BITS-BEAT_W-1 -: STRB_W];
    if (core_rst) begin
      out_addr <= '0;
      out_last <= 1'b0;
      out_id <= '0;
    end else begin
      out_addr <= out_next[ADDR_W+MEDIA_ID_W : MEDIA_ID_W+1];
      out_last <= out_next[MEDIA_ID_W];
      out_id <= out_next[MEDIA_ID_W-1:0];
    end
  end

  // media_valid is reset from the synchronizer output, one edge ahead of the logic, so it is
  // already 0 in every cycle in which the logic behind it is in reset.
  always_ff @(posedge core_clk) begin
    if (core_rst_early || core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load || !out_free;
    end
  end

  assign media_valid = out_valid;
  assign media_data = out_data;
  assign media_strb = out_strb;
  assign media_addr = out_addr;
  assign media_last = out_last;
  assign media_id = out_id;

  // SKID ENTRIES
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic entry_clk;
    logic [BEAT_BITS-1:0] entry_q;

    gpf_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      ((skid_push && skid_write == entry[0]) || core_rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming;
    end

    assign skid_entry[entry] = entry_q;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= out_free ? free_count : stall_count;
      if (skid_push) begin
        skid_write <= !skid_write;
      end
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
    end
  end

  // ROOM FOR READS
  // A read issued now lands in the next cycle. Counting the beat already on its way and
  // assuming no transfer keeps media_ready out of this path, and three places still allow a
  // beat every cycle.
  assign held_count = 2'(out_valid) + skid_count;
  assign beat_space = 3'(held_count) + 3'(beat_valid) <= 3'(SKID_DEPTH) && !bist_running;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      line_sent <= 1'b0;
      line_sent_slot <= '0;
    end else begin
      line_sent <= out_valid && media_ready && out_last;
      line_sent_slot <= out_id[SLOT_W-1:0];
    end
  end

  // ACKNOWLEDGEMENT REGISTERS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack_valid <= 1'b0;
      ack_id <= '0;
    end else begin
      ack_valid <= media_ack_valid;
      ack_id <= media_ack_id;
    end
  end

  // ASSERTIONS
  // Each is off while the reset is 1 or still unknown, because flops start at any value.
  no_skid_overflow: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    skid_push |-> skid_count < 2'(SKID_DEPTH) || skid_pop);

  no_send_in_bist: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    bist_running |-> !media_valid);

  beat_held_until_ready: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || core_rst_early !== 1'b0)
    $past(media_valid && !media_ready) && !$past(core_rst) |-> media_valid && $stable(media_id) && $stable(media_last) && $stable(media_data));

  no_send_in_reset: assert property (@(posedge core_clk) disable iff ($isunknown(core_rst))
    core_rst |-> !media_valid);

endmodule
