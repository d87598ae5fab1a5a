// Memory BIST start, the top's three March engines and the result collection for the TAP.
module gpf_bist_top
  import gpf_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst,
  input  logic                         tck,
  input  logic                         trst_n,
  input  logic                         start_level_tck,
  output logic [63:0]                  status_tck,
  input  logic                         engine_idle,
  output logic                         bist_running,
  output logic                         bank_bist_start,
  input  logic [BANKS-1:0]             bank_bist_done,
  input  logic [BANKS*BANK_MACROS-1:0] bank_bist_fail,
  output logic                         log_bist_sel,
  output logic                         log_bist_ce,
  output logic                         log_bist_we,
  output logic [7:0]                   log_bist_addr,
  output logic                         log_bist_pattern,
  input  logic [63:0]                  log_rdata,
  output logic [1:0]                   stage_bist_sel,
  output logic [1:0]                   stage_bist_ce,
  output logic [1:0]                   stage_bist_we,
  output logic [11:0]                  stage_bist_addr,
  output logic [1:0]                   stage_bist_pattern,
  input  logic [511:0]                 stage_rdata
);

  localparam int SETTLE_CYCLES = 16;
  localparam int LOG_MACRO = BANKS * BANK_MACROS;

  // START EDGE
  // The synchronizer and the reference flop have no reset, and the reference always
  // follows the synchronized level. A core reset alone therefore never makes an edge,
  // whatever level the TAP holds.
  logic start_sync;
  logic start_reference;
  logic start_rise;

  gpf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_start_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (start_level_tck),
    .sync_out (start_sync)
  );

  always_ff @(posedge core_clk) begin
    start_reference <= start_sync;
  end

  assign start_rise = start_sync && !start_reference;

  // RUN CONTROL
  // An accepted start first holds bist_running high for SETTLE_CYCLES, which stops the
  // host ports, before the engines start. A transfer taken in the cycle of the start
  // edge then shows in engine_idle, and the start is withdrawn and reported as refused.
  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_SETTLE,
    RUN_TEST
  } run_state_t;

  run_state_t  run_state;
  logic [4:0]  settle_count;
  logic        refused;
  logic        start_pulse;
  logic        all_done;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      run_state <= RUN_IDLE;
      settle_count <= '0;
      bist_running <= 1'b0;
      start_pulse <= 1'b0;
      refused <= 1'b0;
    end else begin
      start_pulse <= 1'b0;
      if (start_rise) begin
        refused <= (run_state != RUN_IDLE) || !engine_idle;
      end
      case (run_state)
        RUN_IDLE: begin
          if (start_rise && engine_idle) begin
            bist_running <= 1'b1;
            settle_count <= '0;
            run_state <= RUN_SETTLE;
          end
        end
        RUN_SETTLE: begin
          settle_count <= settle_count + 5'd1;
          if (!engine_idle) begin
            bist_running <= 1'b0;
            refused <= 1'b1;
            run_state <= RUN_IDLE;
          end else if (settle_count == 5'(SETTLE_CYCLES - 1)) begin
            start_pulse <= 1'b1;
            run_state <= RUN_TEST;
          end
        end
        default: begin
          if (all_done && !start_pulse) begin
            bist_running <= 1'b0;
            run_state <= RUN_IDLE;
          end
        end
      endcase
    end
  end

  assign bank_bist_start = start_pulse;

  // TOP ENGINES
  // The engines' running outputs are left open because done already says when each stopped.
  /* verilator lint_off PINCONNECTEMPTY */
  logic [TOP_MACROS-1:0] engine_done;
  logic [TOP_MACROS-1:0] engine_fail;

  gpf_mbist #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_log_mbist (
    .clk          (core_clk),
    .rst          (core_rst),
    .start        (start_pulse),
    .running      (),
    .done         (engine_done[0]),
    .fail         (engine_fail[0]),
    .bist_sel     (log_bist_sel),
    .bist_ce      (log_bist_ce),
    .bist_we      (log_bist_we),
    .bist_addr    (log_bist_addr),
    .bist_pattern (log_bist_pattern),
    .rdata        (log_rdata)
  );

  for (genvar side = 0; side < 2; side++) begin : g_stage
    gpf_mbist #(
      .DEPTH (64),
      .WIDTH (256)
    ) u_stage_mbist (
      .clk          (core_clk),
      .rst          (core_rst),
      .start        (start_pulse),
      .running      (),
      .done         (engine_done[1 + side]),
      .fail         (engine_fail[1 + side]),
      .bist_sel     (stage_bist_sel[side]),
      .bist_ce      (stage_bist_ce[side]),
      .bist_we      (stage_bist_we[side]),
      .bist_addr    (stage_bist_addr[6 * side +: 6]),
      .bist_pattern (stage_bist_pattern[side]),
      .rdata        (stage_rdata[256 * side +: 256])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // BANK RESULTS
  // A bank's done level from the previous run stays high until its own start arrives
  // through the pin registers, so it counts only after it has been seen low in this run.
  logic [BANKS-1:0] bank_cleared;
  logic [BANKS-1:0] bank_finished;

  assign bank_finished = bank_cleared & bank_bist_done;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bank_cleared <= '0;
    end else if (start_pulse) begin
      bank_cleared <= '0;
    end else begin
      bank_cleared <= bank_cleared | ~bank_bist_done;
    end
  end

  // RESULT REGISTERS
  // A fail bit is written only in the cycle its done bit sets and is read in tck only
  // behind its synchronized done bit, so it is quasi-static wherever it is read.
  logic [MACROS-1:0] macro_finished;
  logic [MACROS-1:0] macro_fail_now;
  logic [MACROS-1:0] macro_done;
  logic [MACROS-1:0] macro_fail;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_result
    assign macro_finished[bank * BANK_MACROS +: BANK_MACROS] = {BANK_MACROS{bank_finished[bank]}};
  end

  assign macro_finished[LOG_MACRO +: TOP_MACROS] = engine_done;
  assign macro_fail_now = {engine_fail, bank_bist_fail};
  assign all_done = &macro_done;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      macro_done <= '0;
    end else if (start_pulse) begin
      macro_done <= '0;
    end else if (run_state == RUN_TEST) begin
      macro_done <= macro_done | macro_finished;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (run_state == RUN_TEST && !start_pulse && !macro_done[macro] && macro_finished[macro]) begin
        macro_fail[macro] <= macro_fail_now[macro];
      end
    end
  end

  // STATUS INTO TCK
  logic [MACROS-1:0] done_tck;
  logic              running_tck;
  logic              refused_tck;

  gpf_sync #(
    .WIDTH       (MACROS + 2),
    .RESET_VALUE ('0)
  ) u_status_sync (
    .clk      (tck),
    .rst      (!trst_n),
    .async_in ({refused, bist_running, macro_done}),
    .sync_out ({refused_tck, running_tck, done_tck})
  );

  assign status_tck = {refused_tck, running_tck, macro_fail & done_tck, done_tck};

  // CHECKS
  a_start_only_idle: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) start_pulse |-> $past(engine_idle) && $past(run_state == RUN_SETTLE));
  a_run_needs_edge: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) $rose(bist_running) |-> $past(start_rise) && $past(engine_idle));

endmodule
