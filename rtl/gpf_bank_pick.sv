// Drain pick: a priority encoder over registered masks, with lost hosts' and forced lines ahead of a fair batch.
module gpf_bank_pick
  import gpf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [LINES-1:0]     eligible,
  input  logic [LINES-1:0]     urgent,        // lost host or forced line
  input  logic                 take,          // the picked line got its read slot

  output logic                 pick_now,      // a line is picked in this cycle
  output logic [LINE_W-1:0]    pick_index,
  output logic                 pick_valid,    // a picked line waits for its read slot
  output logic [LINE_W-1:0]    pick_line,
  output logic                 busy
);

  localparam int GROUP = 8;
  localparam int GROUPS = LINES / GROUP;
  localparam int GROUP_W = $clog2(GROUP);
  localparam int GROUPS_W = $clog2(GROUPS);

  // MASKS
  // The batch is refilled with every eligible line only when none of it is left, so a
  // line that became eligible waits at most one batch. Urgent lines bypass the batch.
  logic [LINES-1:0] batch;
  logic [LINES-1:0] candidate;
  logic [LINES-1:0] batch_left;
  logic [LINES-1:0] batch_next;
  logic [LINES-1:0] urgent_next;

  assign batch_left = batch & eligible;
  assign batch_next = (batch_left != '0) ? batch_left : eligible;
  assign urgent_next = eligible & urgent;

  always_ff @(posedge clk) begin
    if (rst) begin
      batch <= '0;
      candidate <= '0;
    end else begin
      batch <= batch_next;
      candidate <= (urgent_next != '0) ? urgent_next : batch_next;
    end
  end

  // PRIORITY ENCODER
  // Eight-line groups first, then the lowest group with a candidate.
  logic [GROUPS-1:0]  group_any;
  logic [GROUP_W-1:0] group_low [GROUPS];
  logic [GROUPS_W-1:0] first_group;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = (candidate[group*GROUP +: GROUP] != '0);
      group_low[group] = '0;
      for (int bit_index = GROUP - 1; bit_index >= 0; bit_index--) begin
        if (candidate[group*GROUP+bit_index]) begin
          group_low[group] = GROUP_W'(bit_index);
        end
      end
    end
  end

  always_comb begin
    first_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_any[group]) begin
        first_group = GROUPS_W'(group);
      end
    end
  end

  assign pick_index = {first_group, group_low[first_group]};

  // PICKED LINE
  // Picks are at least two cycles apart, because take comes at the earliest in the
  // cycle after a pick. The masks have dropped the picked line by the next pick.
  assign pick_now = !pick_valid && (group_any != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else if (pick_now) begin
      pick_valid <= 1'b1;
    end else if (take) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_now) begin
      pick_line <= pick_index;
    end
  end

  assign busy = pick_valid | (candidate != '0) | (batch != '0);

  // CHECKS
  a_take_picked: assert property (@(posedge clk) disable iff (rst !== 1'b0) take |-> pick_valid);
  a_pick_eligible: assert property (@(posedge clk) disable iff (rst !== 1'b0) pick_now |-> eligible[pick_index]);

endmodule
