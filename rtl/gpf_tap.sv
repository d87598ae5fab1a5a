// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST registers.
module gpf_tap #(
  parameter logic [31:0] IDCODE = 32'h10475001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_start_level,
  input  logic [63:0] bist_status
);

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // CONTROLLER STATES
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // TAP flops are outside the scan chains, so they take trst_n asynchronously.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // DATA REGISTERS
  // IDCODE and MBIST_STATUS share one 64-bit shift register. TDI enters at bit 31
  // for IDCODE and at bit 63 for MBIST_STATUS.
  logic        select_idcode;
  logic        select_start;
  logic        select_status;
  logic        select_bypass;
  logic [63:0] dr_shift;
  logic        bypass_shift;
  logic        start_shift;

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_start = (instruction == IR_MBIST_START);
  assign select_status = (instruction == IR_MBIST_STATUS);
  assign select_bypass = !select_idcode && !select_start && !select_status;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_status) begin
        dr_shift <= bist_status;
      end else begin
        dr_shift <= {32'd0, IDCODE};
      end
    end else if (state == SHIFT_DR) begin
      if (select_status) begin
        dr_shift <= {tdi, dr_shift[63:1]};
      end else begin
        dr_shift <= {32'd0, tdi, dr_shift[31:1]};
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_shift <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      bypass_shift <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass_shift <= tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_shift <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      start_shift <= bist_start_level;
    end else if (state == SHIFT_DR) begin
      start_shift <= tdi;
    end
  end

  // The start level also clears in Test-Logic-Reset. That is a falling edge, which
  // the core never acts on.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_level <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_start_level <= 1'b0;
    end else if (state == UPDATE_DR && select_start) begin
      bist_start_level <= start_shift;
    end
  end

  // TDO ON THE FALLING EDGE
  logic dr_out;

  always_comb begin
    if (select_bypass) begin
      dr_out = bypass_shift;
    end else if (select_start) begin
      dr_out = start_shift;
    end else begin
      dr_out = dr_shift[0];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_out;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // CHECKS
  a_state_known: assert property (@(posedge tck) trst_n |-> !$isunknown(state));
  a_five_ones_reset: assert property (@(posedge tck) tms && $past(tms) && $past(tms, 2) && $past(tms, 3) && $past(tms, 4) |=> state == TEST_LOGIC_RESET);

endmodule
