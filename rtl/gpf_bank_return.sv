// Return buffer of one picked line and the ret_ pins to the staging buffer.
module gpf_bank_return
  import gpf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // READ SLOT
  input  logic                    read_start,      // first cycle of a read slot
  input  logic [LINE_W-1:0]       read_line,
  output logic                    read_ok,         // a read slot starting next cycle may fill the buffer
  input  logic [2*128-1:0]        data_rdata,      // {high half, low half} of one beat
  input  logic [2*STRB_W-1:0]     strb_rdata,
  input  logic [WAYS*ADDR_W-1:0]  tag_rdata,
  input  logic [CTX_W-1:0]        read_ctx,
  input  logic [EPOCH_W-1:0]      read_epoch,
  input  logic                    read_early,

  // PINS
  output logic                    ret_req,
  input  logic                    ret_grant,
  output logic                    ret_valid,
  output logic                    ret_beat,
  output logic [BEAT_W-1:0]       ret_data,
  output logic [STRB_W-1:0]       ret_strb,
  output logic [ADDR_W-1:0]       ret_addr,
  output logic [CTX_W-1:0]        ret_ctx,
  output logic                    ret_evict,

  // LINE LEAVES AT THE END OF ITS SECOND BEAT
  output logic                    depart_valid,
  output logic [LINE_W-1:0]       depart_line,
  output logic [SETS-1:0]         depart_set_onehot,
  output logic [WAYS-1:0]         depart_way_onehot,
  output logic [CTX_W-1:0]        depart_ctx,
  output logic [EPOCH_W-1:0]      depart_epoch,

  output logic                    holding,
  output logic                    busy
);

  // FILL PIPELINE
  // Beat 0 and the byte enables arrive one cycle after the read slot starts, beat 1
  // and the tag one cycle later.
  logic fill_first;
  logic fill_second;
  logic grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_first <= 1'b0;
      fill_second <= 1'b0;
      grant <= 1'b0;
    end else begin
      fill_first <= read_start;
      fill_second <= fill_first;
      grant <= ret_grant;
    end
  end

  // BUFFER AND OUTPUT REGISTERS
  // ret_data holds beat 0 from the fill until the grant, and beat 1 comes from its own buffer.
  logic                 send_first;
  logic                 send_second;
  logic [BEAT_W-1:0]    second_data;
  logic [STRB_W-1:0]    second_strb;
  logic [EPOCH_W-1:0]   line_epoch;
  logic [LINE_W-1:0]    line_index;
  logic                 front_clk;
  logic                 back_clk;

  assign send_first = ret_valid & ~ret_beat;
  assign send_second = ret_valid & ret_beat;

  gpf_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (fill_first | send_first | rst),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  gpf_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (fill_second | rst),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge front_clk) begin
    if (fill_first) begin
      ret_data <= data_rdata;
      ret_strb <= strb_rdata[STRB_W-1:0];
    end else begin
      ret_data <= second_data;
      ret_strb <= second_strb;
    end
  end

  always_ff @(posedge back_clk) begin
    second_data <= data_rdata;
    second_strb <= strb_rdata[2*STRB_W-1:STRB_W];
    ret_addr <= tag_rdata[read_line[WAY_W-1:0]*ADDR_W +: ADDR_W];
    ret_ctx <= read_ctx;
    ret_evict <= read_early;
    line_epoch <= read_epoch;
    line_index <= read_line;
    for (int set = 0; set < SETS; set++) begin
      depart_set_onehot[set] <= (read_line[LINE_W-1:WAY_W] == SET_W'(set));
    end
    for (int way = 0; way < WAYS; way++) begin
      depart_way_onehot[way] <= (read_line[WAY_W-1:0] == WAY_W'(way));
    end
  end

  // REQUEST AND BEATS
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_req <= 1'b0;
      ret_valid <= 1'b0;
      ret_beat <= 1'b0;
    end else begin
      if (fill_second) begin
        ret_req <= 1'b1;
      end else if (grant) begin
        ret_req <= 1'b0;
      end
      if (grant) begin
        ret_valid <= 1'b1;
        ret_beat <= 1'b0;
      end else if (send_first) begin
        ret_beat <= 1'b1;
      end else if (send_second) begin
        ret_valid <= 1'b0;
        ret_beat <= 1'b0;
      end
    end
  end

  // The next fill may start once the grant is seen: its beat 0 is loaded at the end
  // of the cycle that sends the present line's beat 1.
  assign read_ok = !(fill_first || fill_second || (ret_req && !grant));

  assign depart_valid = send_second;
  assign depart_line = line_index;
  assign depart_ctx = ret_ctx;
  assign depart_epoch = line_epoch;

  assign holding = fill_first | fill_second | ret_req | ret_valid;
  assign busy = holding | grant;

  // CHECKS
  a_grant_requested: assert property (@(posedge clk) disable iff (rst !== 1'b0) grant |-> ret_req && !ret_valid);
  a_beat_first: assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(ret_grant, 2) |-> ret_valid && !ret_beat);
  a_beat_second: assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(ret_grant, 3) |-> ret_valid && ret_beat);
  a_beat_end: assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(ret_grant, 4) |-> !ret_valid);
  a_fill_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0) read_start |-> !ret_req && !fill_first && !fill_second);

endmodule
