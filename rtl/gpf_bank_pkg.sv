// Sizes and set-order helpers shared by the units of the bank partition.
package gpf_bank_pkg;

  import gpf_pkg::*;

  // INPUT SLOTS
  localparam int ENTRY_W = (BANK_CREDITS > 1) ? $clog2(BANK_CREDITS) : 1;
  localparam int HELD_W = $clog2(BANK_CREDITS + 1);

  // LINE COUNTS AND STORE ADDRESSES
  localparam int LINE_COUNT_W = $clog2(LINES + BANK_CREDITS + 1);
  localparam int DATA_ADDR_W = LINE_W + 1;              // {line, beat}

  // SET ORDER
  // One bit for each pair of ways (first < second): set when the first way holds the older line.
  localparam int PAIRS = WAYS * (WAYS - 1) / 2;

  function automatic int pair_index(input int first, input int second);
    return first * (2 * WAYS - first - 1) / 2 + (second - first - 1);
  endfunction

  function automatic logic is_older(input logic [PAIRS-1:0] order, input int first, input int second);
    if (first < second) begin
      return order[pair_index(first, second)];
    end
    return ~order[pair_index(second, first)];
  endfunction

  // The way of a mask that is older than every other way of the mask.
  function automatic logic [WAYS-1:0] oldest_way(input logic [WAYS-1:0] mask, input logic [PAIRS-1:0] order);
    logic [WAYS-1:0] result;
    for (int way = 0; way < WAYS; way++) begin
      result[way] = mask[way];
      for (int other = 0; other < WAYS; other++) begin
        if (other != way) begin
          result[way] = result[way] & (~mask[other] | is_older(order, way, other));
        end
      end
    end
    return result;
  endfunction

  function automatic logic [WAY_W-1:0] way_index(input logic [WAYS-1:0] onehot);
    logic [WAY_W-1:0] result;
    result = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (onehot[way]) begin
        result = result | WAY_W'(way);
      end
    end
    return result;
  endfunction

endpackage
