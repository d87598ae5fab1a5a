// March C- memory test engine for one SRAM macro, run at speed on the core clock.
module gpf_mbist #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 128
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,
  output logic                     running,
  output logic                     done,
  output logic                     fail,
  output logic                     bist_sel,
  output logic                     bist_ce,
  output logic                     bist_we,
  output logic [$clog2(DEPTH)-1:0] bist_addr,
  output logic                     bist_pattern,
  input  logic [WIDTH-1:0]         rdata
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int GROUP_W = 16;
  localparam int GROUPS = (WIDTH + GROUP_W - 1) / GROUP_W;
  localparam logic [ADDR_W-1:0] LAST_ADDR = ADDR_W'(DEPTH - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // SEQUENCER STATE
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 down(r0).
  logic              issuing;
  logic [2:0]        element;
  logic [ADDR_W-1:0] address;
  logic              second_op;            // write half of a read-write pair

  // Operation of this cycle
  logic op_write;
  logic op_pattern;
  logic pair_element;
  logic down_element;
  logic last_address;
  logic next_down;

  assign pair_element = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down_element = (element >= 3'd3);
  assign next_down = (element >= 3'd2);
  assign last_address = down_element ? (address == '0) : (address == LAST_ADDR);
  assign op_write = (element == 3'd0) || second_op;

  // Writes put element[0] into the array, and reads expect the complement
  assign op_pattern = op_write ? element[0] : ~element[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (issuing) begin
      if (pair_element && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (last_address) begin
          if (element == LAST_ELEMENT) begin
            issuing <= 1'b0;
          end
          element <= element + 3'd1;
          address <= next_down ? LAST_ADDR : '0;
        end else if (down_element) begin
          address <= address - ADDR_W'(1);
        end else begin
          address <= address + ADDR_W'(1);
        end
      end
    end
  end

  // MACRO PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_pattern <= 1'b0;
    end else begin
      bist_ce <= issuing && !start;
      bist_we <= issuing && !start && op_write;
      bist_addr <= address;
      bist_pattern <= op_pattern;
    end
  end

  // READ PIPELINE
  // The macro samples the read at the end of the cycle after issue, and its word is
  // compared one cycle later in groups of 16 bits, so the 256-bit compare is split
  // over two register stages.
  logic              read_issued;
  logic              read_pending;
  logic              group_valid;
  logic              expect_issued;
  logic              expect_pending;
  logic [GROUPS-1:0] group_bad;
  logic [GROUPS-1:0] group_bad_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_pending <= 1'b0;
      group_valid <= 1'b0;
      expect_issued <= 1'b0;
      expect_pending <= 1'b0;
    end else begin
      read_issued <= issuing && !start && !op_write;
      read_pending <= read_issued && !start;
      group_valid <= read_pending && !start;
      expect_issued <= op_pattern;
      expect_pending <= expect_issued;
    end
  end

  always_comb begin
    group_bad_next = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      group_bad_next[bit_index / GROUP_W] = group_bad_next[bit_index / GROUP_W] | (rdata[bit_index] ^ expect_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_bad <= '0;
    end else if (read_pending) begin
      group_bad <= group_bad_next;
    end
  end

  // RESULT
  logic pipeline_busy;

  assign pipeline_busy = bist_ce || read_pending || group_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (running) begin
      if (group_valid && (group_bad != '0)) begin
        fail <= 1'b1;
      end
      if (!issuing && !pipeline_busy) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign bist_sel = running;

  // CHECKS
  a_no_read_after_done: assert property (@(posedge clk) disable iff (rst !== 1'b0) done |-> !bist_ce);
  a_port_owned: assert property (@(posedge clk) disable iff (rst !== 1'b0) bist_ce |-> bist_sel);

endmodule
