// Line counts of every context and epoch, and the registered per-context flags with their sequence bits.
module gpf_bank_flags
  import gpf_pkg::*;
  import gpf_bank_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // A LINE ENTERS THE INPUT REGISTER OR LEAVES THE RETURN BUFFER
  input  logic                          arrive_valid,
  input  logic [CTX_W-1:0]              arrive_ctx,
  input  logic [EPOCH_W-1:0]            arrive_epoch,
  input  logic                          depart_valid,
  input  logic [CTX_W-1:0]              depart_ctx,
  input  logic [EPOCH_W-1:0]            depart_epoch,

  // CONTEXT TABLE
  input  logic [CONTEXTS*EPOCH_W-1:0]   table_oldest,
  input  logic [CONTEXTS-1:0]           table_seq,

  output logic [CONTEXTS-1:0]           drain_flag,
  output logic [CONTEXTS-1:0]           drain_flag_seq,
  output logic                          busy
);

  localparam int COUNTERS = CONTEXTS * EPOCHS;
  localparam int COUNTER_W = $clog2(COUNTERS);

  // DELAYED UPDATES
  // Counts change one cycle after the line event so that the decode starts from flops.
  // The flag covers a line in the input register and in the delay register explicitly,
  // and a leaving line stays in its flag for one cycle more.
  logic [COUNTER_W-1:0]    arrive_index;
  logic [COUNTER_W-1:0]    depart_index;
  logic                    arrive_late;
  logic                    depart_late;
  logic [COUNTER_W-1:0]    arrive_late_index;
  logic [COUNTER_W-1:0]    depart_late_index;

  assign arrive_index = {arrive_ctx, arrive_epoch};
  assign depart_index = {depart_ctx, depart_epoch};

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_late <= 1'b0;
      depart_late <= 1'b0;
    end else begin
      arrive_late <= arrive_valid;
      depart_late <= depart_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_late_index <= arrive_index;
    depart_late_index <= depart_index;
  end

  // COUNTS
  logic [LINE_COUNT_W-1:0] count      [COUNTERS];
  logic [LINE_COUNT_W-1:0] count_up   [COUNTERS];
  logic [LINE_COUNT_W-1:0] count_down [COUNTERS];
  logic [COUNTERS-1:0]     raise;
  logic [COUNTERS-1:0]     lower;
  logic                    count_clk;

  gpf_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (arrive_late | depart_late | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      count_up[index] = count[index] + LINE_COUNT_W'(1);
      count_down[index] = count[index] - LINE_COUNT_W'(1);
      raise[index] = arrive_late && arrive_late_index == COUNTER_W'(index);
      lower[index] = depart_late && depart_late_index == COUNTER_W'(index);
    end
  end

  always_ff @(posedge count_clk) begin
    if (rst) begin
      for (int index = 0; index < COUNTERS; index++) begin
        count[index] <= '0;
      end
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (raise[index] && !lower[index]) begin
          count[index] <= count_up[index];
        end else if (lower[index] && !raise[index]) begin
          count[index] <= count_down[index];
        end
      end
    end
  end

  // FLAGS
  logic [CONTEXTS-1:0] flag_next;
  logic [EPOCH_W-1:0]  oldest;
  logic                in_register;
  logic                in_delay;

  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      oldest = table_oldest[ctx*EPOCH_W +: EPOCH_W];
      in_register = arrive_valid && arrive_index == {CTX_W'(ctx), oldest};
      in_delay = arrive_late && arrive_late_index == {CTX_W'(ctx), oldest};
      flag_next[ctx] = (count[ctx*EPOCHS + int'(oldest)] != '0) || in_register || in_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_flag <= '0;
      drain_flag_seq <= '0;
    end else begin
      drain_flag <= flag_next;
      drain_flag_seq <= table_seq;
    end
  end

  assign busy = arrive_late || depart_late || (flag_next != drain_flag) || (table_seq != drain_flag_seq);

  // CHECKS
  a_no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) depart_late && !(arrive_late && arrive_late_index == depart_late_index) |-> count[depart_late_index] != '0);
  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) arrive_late && !(depart_late && arrive_late_index == depart_late_index) |-> count[arrive_late_index] != '1);

endmodule
