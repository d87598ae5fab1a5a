// BIST result collection with bank 3's fail bits written as the mutant writes them, read through the TAP.
module bist_fail_write
  import gpf_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst,
  input  logic                         tick,              // a tck rising edge falls on this core edge
  input  logic                         trst_n,
  input  logic                         tms,
  input  logic                         tdi,
  input  logic                         engine_idle,
  input  logic [BANKS-1:0]             bank_bist_done,
  input  logic [BANKS*BANK_MACROS-1:0] bank_bist_fail,
  input  logic [63:0]                  log_rdata,
  input  logic [511:0]                 stage_rdata
);

  localparam int TICK_SPACING = 24;       // core cycles between tck edges at least, 34 at 850 MHz and 25 MHz
  localparam int FIRST = 3 * BANK_MACROS;
  localparam int LAST = FIRST + BANK_MACROS - 1;

  // CLOCKS
  // tck is the core clock gated to one edge in TICK_SPACING or more, so every tck flop
  // becomes a core flop with an enable and the synchronizers sample on common edges.
  logic tck;

  gpf_clock_gate u_tck_gate (
    .clk         (core_clk),
    .enable      (tick),
    .test_enable (1'b0),
    .gated_clk   (tck)
  );

  // DESIGN
  logic        start_level;
  logic [63:0] status;
  logic        tdo;

  gpf_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .bist_start_level (start_level),
    .bist_status      (status)
  );

  gpf_bist_top u_bist (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .tck                (tck),
    .trst_n             (trst_n),
    .start_level_tck    (start_level),
    .status_tck         (status),
    .engine_idle        (engine_idle),
    .bist_running       (),
    .bank_bist_start    (),
    .bank_bist_done     (bank_bist_done),
    .bank_bist_fail     (bank_bist_fail),
    .log_bist_sel       (),
    .log_bist_ce        (),
    .log_bist_we        (),
    .log_bist_addr      (),
    .log_bist_pattern   (),
    .log_rdata          (log_rdata),
    .stage_bist_sel     (),
    .stage_bist_ce      (),
    .stage_bist_we      (),
    .stage_bist_addr    (),
    .stage_bist_pattern (),
    .stage_rdata        (stage_rdata)
  );

  // MUTANT FAIL BITS
  // The mutation reaches only bank 3's fail bits, so the rest of the mutant is the RTL itself.
  logic [LAST:FIRST] mutant_fail;
  logic [LAST:FIRST] fail_differs;

  always_ff @(posedge core_clk) begin
    for (int macro = FIRST; macro <= LAST; macro++) begin
      if (u_bist.run_state == 2'd2 && !u_bist.start_pulse && !u_bist.macro_done[macro] && !u_bist.bank_finished[3]) begin
        mutant_fail[macro] <= u_bist.macro_fail_now[macro];
      end
    end
  end

  assign fail_differs = mutant_fail ^ u_bist.macro_fail[LAST:FIRST];

  // ENVIRONMENT
  // A bank changes its fail bits only while its done is low, and never at the edge that
  // raises done, because each engine's fail is settled a cycle before its own done.
  logic                started = 1'b0;
  logic [5:0]          since_tick;
  logic                done_before;
  logic [BANK_MACROS-1:0] fail_before;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    since_tick <= tick ? 6'd0 : (since_tick == 6'd63 ? 6'd63 : since_tick + 6'd1);
    done_before <= bank_bist_done[3];
    fail_before <= bank_bist_fail[LAST:FIRST];
  end

  always_comb begin
    if (!started) assume (core_rst && !trst_n);
    if (tick) assume (since_tick >= 6'(TICK_SPACING - 1));
    if (started && bank_bist_done[3] && !done_before) assume (bank_bist_fail[LAST:FIRST] == fail_before);
  end

  // HISTORY
  // level_1 to level_3 are the start level one to three core edges ago. cycles_since_rise
  // and ticks_since_rise count from the tck edge that raised it, and ticks_done_low counts
  // tck edges since bank 3's done was last seen high in the core.
  logic       level_1;
  logic       level_2;
  logic       level_3;
  logic       rise_now;
  logic [5:0] cycles_reg;
  logic [5:0] cycles_since_rise;
  logic [3:0] ticks_reg;
  logic [3:0] ticks_since_rise;
  logic [1:0] ticks_done_low;

  assign rise_now = start_level && !level_1;
  assign cycles_since_rise = rise_now ? 6'd0 : cycles_reg;
  assign ticks_since_rise = rise_now ? 4'd0 : ticks_reg;

  always_ff @(posedge core_clk) begin
    level_1 <= start_level;
    level_2 <= level_1;
    level_3 <= level_2;
    cycles_reg <= cycles_since_rise == 6'd63 ? 6'd63 : cycles_since_rise + 6'd1;
    if (tick) ticks_reg <= ticks_since_rise == 4'd15 ? 4'd15 : ticks_since_rise + 4'd1;
    else ticks_reg <= ticks_since_rise;
    if (u_bist.macro_done[FIRST]) ticks_done_low <= 2'd0;
    else if (tick && ticks_done_low != 2'd3) ticks_done_low <= ticks_done_low + 2'd1;
  end

  // TAP DISTANCE
  // Fewest tck edges before the TAP sits in Capture-DR with MBIST_STATUS selected. Without
  // that instruction it must first pass Update-IR, then Select-DR and Capture-DR. States are
  // numbered as in gpf_tap, from 0 for Test-Logic-Reset to 15 for Update-IR. The tables are
  // written as comparisons, because a case table is read as a ROM whose contents the
  // induction leaves free.
  logic [3:0] state;
  logic [3:0] to_capture;
  logic [3:0] to_update_ir;
  logic [3:0] distance;

  assign state = u_tap.state;

  always_comb begin
    to_capture = 4'd4;
    if (state == 4'd0 || state == 4'd5 || state == 4'd7 || state == 4'd12 || state == 4'd14) to_capture = 4'd3;
    if (state == 4'd1 || state == 4'd8 || state == 4'd15) to_capture = 4'd2;
    if (state == 4'd2) to_capture = 4'd1;
    if (state == 4'd3) to_capture = 4'd0;

    to_update_ir = 4'd7;
    if (state == 4'd0 || state == 4'd5 || state == 4'd7) to_update_ir = 4'd6;
    if (state == 4'd1 || state == 4'd8) to_update_ir = 4'd5;
    if (state == 4'd2) to_update_ir = 4'd4;
    if (state == 4'd9) to_update_ir = 4'd3;
    if (state == 4'd10 || state == 4'd11 || state == 4'd13) to_update_ir = 4'd2;
    if (state == 4'd12 || state == 4'd14) to_update_ir = 4'd1;
    if (state == 4'd15) to_update_ir = 4'd0;

    distance = u_tap.instruction == 4'b1001 ? to_capture : to_update_ir + 4'd2;
  end

  // PROPERTIES
  logic capture_status;

  assign capture_status = u_tap.state == 4'd3 && u_tap.instruction == 4'b1001;

  always_comb begin
    if (started) begin

      // start level in the core
      assert (u_bist.u_start_sync.stage1 == level_1);
      assert (u_bist.u_start_sync.stage2 == level_2);
      assert (u_bist.start_reference == level_3);
      if (start_level != level_1) assert (since_tick == 6'd0 || !trst_n);
      if (rise_now) assert (since_tick == 6'd0 && !level_2 && !level_3);
      if (level_1 && !level_2) assert (cycles_since_rise == 6'd1);
      if (level_2 && !level_3) assert (cycles_since_rise == 6'd2);
      if (ticks_since_rise == 4'd0) assert (cycles_since_rise == since_tick);
      if (ticks_since_rise != 4'd0) assert (cycles_since_rise >= 6'(TICK_SPACING));

      // a run starts a fixed number of core cycles after the rise, before the next tck edge
      if (u_bist.run_state == 2'd1) assert (u_bist.settle_count <= 5'd15 && cycles_since_rise == 6'(u_bist.settle_count) + 6'd3 && ticks_since_rise == 4'd0);
      if (u_bist.start_pulse) assert (cycles_since_rise == 6'd19 && ticks_since_rise == 4'd0);
      if (u_bist.run_state == 2'd2 && !u_bist.macro_done[FIRST] && ticks_done_low < 2'd2) assert (ticks_since_rise <= 4'(ticks_done_low) + 4'd1);

      // bank 3's bits move together
      assert (u_bist.macro_done[LAST:FIRST] == '0 || u_bist.macro_done[LAST:FIRST] == '1);
      assert (u_bist.u_status_sync.stage1[LAST:FIRST] == '0 || u_bist.u_status_sync.stage1[LAST:FIRST] == '1);
      assert (u_bist.u_status_sync.stage2[LAST:FIRST] == '0 || u_bist.u_status_sync.stage2[LAST:FIRST] == '1);
      if (ticks_done_low >= 2'd1) assert (!u_bist.u_status_sync.stage1[FIRST]);
      if (ticks_done_low >= 2'd2) assert (!u_bist.u_status_sync.stage2[FIRST]);

      // the fail bits differ only while done is low, and soon after a start only
      if (fail_differs != '0) assert (!u_bist.macro_done[FIRST]);
      if (fail_differs != '0 && ticks_done_low < 2'd2) assert (ticks_since_rise <= 4'(ticks_done_low) + 4'd1);

      // the TAP passes Update-IR between the rise and a capture of MBIST_STATUS
      if (rise_now) assert (u_tap.instruction == 4'b1000 && (u_tap.state == 4'd1 || u_tap.state == 4'd2));
      assert (ticks_since_rise >= 4'd3 || ticks_since_rise + distance >= 4'd3);

      // what the TAP captures is the same in both
      if (capture_status) assert ((fail_differs & status[LAST:FIRST]) == '0);
    end
  end

endmodule
