// Bank with free macros, which reads data SRAM 0 only where it wrote since reset and BIST.
module bank_data_reads
  import gpf_pkg::*;
  import gpf_bank_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 wake,
  input  logic                 xbar_valid,
  input  logic                 xbar_beat,
  input  logic [BEAT_W-1:0]    xbar_data,
  input  logic [STRB_W-1:0]    xbar_strb,
  input  logic [ADDR_W-1:0]    xbar_addr,
  input  logic [SET_W-1:0]     xbar_set,
  input  logic [CTX_W-1:0]     xbar_ctx,
  input  logic [EPOCH_W-1:0]   xbar_epoch,
  input  logic                 drain_valid,
  input  logic [CTX_W-1:0]     drain_ctx,
  input  logic [EPOCH_W-1:0]   drain_oldest,
  input  logic                 drain_closed,
  input  logic                 drain_seq,
  input  logic [HOSTS-1:0]     drain_lost,
  input  logic                 ret_grant,
  input  logic                 bist_start,
  input  logic [7:0]           watch          // any data word, held for the whole trace
);

  logic ret_req;
  logic ret_valid;
  logic bist_done;
  logic bist_idle;

  gpf_bank dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .wake(wake),
    .xbar_valid(xbar_valid), .xbar_beat(xbar_beat), .xbar_data(xbar_data), .xbar_strb(xbar_strb),
    .xbar_addr(xbar_addr), .xbar_set(xbar_set), .xbar_ctx(xbar_ctx), .xbar_epoch(xbar_epoch), .xbar_credit(),
    .drain_valid(drain_valid), .drain_ctx(drain_ctx), .drain_oldest(drain_oldest), .drain_closed(drain_closed),
    .drain_seq(drain_seq), .drain_lost(drain_lost), .drain_flag(), .drain_flag_seq(),
    .ret_req(ret_req), .ret_grant(ret_grant), .ret_valid(ret_valid), .ret_beat(), .ret_data(), .ret_strb(),
    .ret_addr(), .ret_ctx(), .ret_evict(),
    .bist_start(bist_start), .bist_done(bist_done), .bist_fail(), .bist_idle(bist_idle),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out()
  );

  // MACRO PORT OF DATA SRAM 0
  // Every bank flop and the macro see an edge only while the root gate is open.
  logic       tick;
  logic       rst;
  logic       bist_sel;
  logic       macro_ce;
  logic       macro_we;
  logic       functional_read;
  logic       bist_read;

  assign tick = dut.u_root_gate.enable;
  assign rst = dut.rst;
  assign bist_sel = dut.u_memories.g_data[0].u_sram.bist_sel;
  assign macro_ce = dut.u_memories.g_data[0].u_sram.macro_ce;
  assign macro_we = dut.u_memories.g_data[0].u_sram.macro_we;
  assign functional_read = tick && !bist_sel && dut.u_memories.g_data[0].u_sram.ce && !dut.u_memories.g_data[0].u_sram.we
                           && dut.u_memories.g_data[0].u_sram.addr == watch;
  assign bist_read = tick && bist_sel && dut.u_memories.g_data[0].u_sram.bist_ce && !dut.u_memories.g_data[0].u_sram.bist_we
                     && dut.u_memories.g_data[0].u_sram.bist_addr == watch;

  // WATCHED WORD AND READ DATA
  logic functional_data = 1'b0;   // written on the functional path since reset, no BIST cycle since
  logic bist_data = 1'b0;         // written by BIST, no functional cycle or reset since
  logic read_held = 1'b0;         // the macro output holds a read
  logic second_read = 1'b0;       // the return buffer's beat 1 register holds a read
  logic front_read = 1'b0;        // ret_data holds a read

  always_ff @(posedge core_clk) begin
    if (tick) begin
      if (rst || bist_sel) begin
        functional_data <= 1'b0;
      end else if (dut.u_memories.g_data[0].u_sram.ce && dut.u_memories.g_data[0].u_sram.we
                   && dut.u_memories.g_data[0].u_sram.addr == watch) begin
        functional_data <= 1'b1;
      end
      if (rst || !bist_sel) begin
        bist_data <= 1'b0;
      end else if (dut.u_memories.g_data[0].u_sram.bist_ce && dut.u_memories.g_data[0].u_sram.bist_we
                   && dut.u_memories.g_data[0].u_sram.bist_addr == watch) begin
        bist_data <= 1'b1;
      end
      if (macro_ce) begin
        read_held <= !macro_we;
      end
      if (dut.u_return.fill_second || rst) begin
        second_read <= read_held;
      end
      if (dut.u_return.fill_first || dut.u_return.send_first || rst) begin
        front_read <= dut.u_return.fill_first ? read_held : second_read;
      end
    end
  end

  // ENVIRONMENT
  // Reset first. The top wakes the bank a cycle ahead of every input and grants only a
  // waiting line, never twice running. It starts BIST only on an idle bank out of reset and
  // outside a run, and sends no line beat from the cycle before the start until bist_done
  // rises after it. The done level of an earlier run lasts up to three cycles into a run,
  // so the first three cycles never end one. A core reset ends a run.
  logic             wake_q = 1'b0;
  logic             wake_qq = 1'b0;
  logic             reset_q = 1'b0;
  logic             xbar_valid_q = 1'b0;
  logic             ret_grant_q = 1'b0;
  logic [HOSTS-1:0] drain_lost_q = '0;
  logic [2:0]       start_q = '0;          // bist_start one, two and three cycles ago
  logic             run_open = 1'b0;       // a start was taken and its done has not risen
  logic             run_window;
  logic [7:0]       watch_q;
  logic [1:0]       started = '0;

  assign run_window = run_open || (start_q != '0);

  always_ff @(posedge core_clk) begin
    wake_q <= wake;
    wake_qq <= wake_q;
    reset_q <= !core_rst_n;
    xbar_valid_q <= xbar_valid;
    ret_grant_q <= ret_grant;
    drain_lost_q <= drain_lost;
    watch_q <= watch;
    if (started != 2'd3) begin
      started <= started + 2'd1;
    end
    if (!core_rst_n) begin
      start_q <= '0;
    end else begin
      start_q <= {start_q[1:0], bist_start};
    end
    if (!core_rst_n) begin
      run_open <= 1'b0;
    end else if (bist_start) begin
      run_open <= 1'b1;
    end else if (start_q == '0 && bist_done) begin
      run_open <= 1'b0;
    end
  end

  always_comb begin
    if (started < 2'd2) assume (!core_rst_n);
    if (started != 2'd0) assume (watch == watch_q);
    if (xbar_valid || drain_valid || ret_grant || bist_start || drain_lost != drain_lost_q) assume (wake_q);
    if (ret_grant) assume (ret_req && !ret_grant_q);
    if (bist_start) assume (core_rst_n && !reset_q && bist_idle && !run_window && !xbar_valid_q);
    if (run_window || bist_start) assume (!xbar_valid);
  end

  // READS OF DATA SRAM 0
  always_comb begin
    if (started == 2'd3) begin
      if (functional_read) assert (functional_data);
      if (bist_read) assert (bist_data);
      if (ret_valid) assert (front_read);
      if (tick && !rst && dut.u_memories.g_data[0].u_bist.read_pending) assert (read_held);
    end
  end

  // TRAFFIC THAT THE ENVIRONMENT ALLOWS
  always_comb begin
    if (started == 2'd3) begin
      cover (functional_read);
      cover (ret_valid && dut.u_return.ret_beat);
    end
  end

  // STRENGTHENING
  // Activity keeps the root gate open, so a gated cycle changes nothing.
  logic [SET_W+WAY_W-1:0] watch_line;
  logic                   activity;
  logic                   quiet;
  logic                   beat_pending;

  assign watch_line = watch[7:1];
  assign quiet = !dut.u_input.in_valid && dut.u_input.held_count == '0 && !dut.u_lookup.lookup_valid
                 && !dut.u_slots.alloc_valid && !dut.u_slots.slot_write && !dut.u_slots.slot_read && !dut.u_slots.alloc_now
                 && !dut.u_pick.pick_valid && dut.u_pick.candidate == '0 && dut.u_pick.batch == '0
                 && dut.u_lines.line_valid == '0 && !dut.u_return.fill_first && !dut.u_return.fill_second
                 && !dut.u_return.ret_req && !dut.u_return.ret_valid && !dut.u_return.grant;
  assign activity = !quiet || dut.bist_start_q || dut.bist_running;
  assign beat_pending = watch[0] && dut.u_slots.slot_write && !dut.u_slots.first_cycle
                        && {dut.u_slots.alloc_set, dut.u_slots.alloc_way} == watch_line;

  always_comb begin
    if (started >= 2'd2) begin
      // clock and reset
      assert (dut.wake_q == wake_q && dut.rst == reset_q);
      assert (!wake_qq || dut.busy);
      assert (!activity || dut.busy);

      // BIST runs on a quiet bank
      assert (dut.bist_start_q == start_q[0]);
      assert (start_q == '0 || run_open);
      assert (start_q[2:1] == '0 || dut.u_memories.running == '1);
      assert (!(dut.bist_idle && !xbar_valid_q) || quiet);
      assert (!run_window || quiet);
      assert (!dut.u_memories.g_data[0].u_bist.running || quiet);
      assert (!dut.bist_running || dut.rst || run_window);
      assert ((dut.u_memories.running & dut.macro_done) == '0);
      assert (!run_open || start_q != '0 || bist_done || dut.bist_running || (dut.macro_done == '1 && dut.busy));
      assert (!(run_open && start_q == '0) || (dut.u_memories.running | dut.macro_done) == '1);
      assert (!(start_q == '0 && dut.bist_running) || !bist_done || dut.rst);

      // line slots
      assert (!(dut.u_slots.slot_write && dut.u_slots.slot_read));
      assert (dut.u_slots.alloc_now == (dut.u_slots.first_cycle && dut.u_slots.slot_write));
      assert (!dut.u_slots.slot_write || dut.u_slots.alloc_valid);
      if (dut.u_slots.alloc_valid) begin
        assert (dut.u_slots.alloc_set_onehot == SETS'(1) << dut.u_slots.alloc_set);
        assert (dut.u_slots.alloc_way_onehot == WAYS'(1) << dut.u_slots.alloc_way);
      end

      // a line is read only after both beats are written
      assert (!dut.u_lines.line_valid[watch_line] || beat_pending || functional_data);
      assert (!dut.u_pick.candidate[watch_line] || functional_data);
      assert (!(dut.u_pick.pick_valid && dut.u_pick.pick_line == watch_line) || functional_data);
      assert (!(dut.u_slots.slot_read && dut.u_slots.read_line == watch_line) || functional_data);

      // return buffer
      assert (!dut.u_return.fill_first || (read_held && dut.u_slots.slot_read && !dut.u_slots.first_cycle));
      assert (!dut.u_return.fill_second || read_held);
      assert (!dut.u_return.grant || (dut.u_return.ret_req && !dut.u_return.ret_valid));
      assert (!(dut.u_slots.slot_read && dut.u_slots.first_cycle)
              || !(dut.u_return.ret_req || dut.u_return.fill_first || dut.u_return.fill_second));
      assert (!(dut.u_slots.slot_read && !dut.u_slots.first_cycle) || dut.u_return.fill_first);
      assert (!dut.u_return.fill_first || !(dut.u_return.fill_second || dut.u_return.ret_req || dut.u_return.grant
                                            || (dut.u_return.ret_valid && !dut.u_return.ret_beat)));
      assert (!dut.u_return.fill_second || !(dut.u_return.ret_req || dut.u_return.grant || dut.u_return.ret_valid));
      assert (!dut.u_return.ret_valid || !dut.u_return.ret_req);
      assert (!dut.u_return.ret_beat || dut.u_return.ret_valid);
      assert (!(dut.u_return.fill_second || dut.u_return.ret_req || dut.u_return.ret_valid || dut.u_return.grant) || front_read);
      assert (!(dut.u_return.ret_req || dut.u_return.grant || (dut.u_return.ret_valid && !dut.u_return.ret_beat)) || second_read);

      // March engine of data SRAM 0
      assert (!dut.u_memories.g_data[0].u_bist.issuing || dut.u_memories.g_data[0].u_bist.running);
      assert (!(dut.u_memories.g_data[0].u_bist.bist_ce || dut.u_memories.g_data[0].u_bist.read_pending
                || dut.u_memories.g_data[0].u_bist.group_valid) || dut.u_memories.g_data[0].u_bist.running);
      assert (!dut.u_memories.g_data[0].u_bist.read_issued
              || (dut.u_memories.g_data[0].u_bist.bist_ce && !dut.u_memories.g_data[0].u_bist.bist_we));
      assert (!dut.u_memories.g_data[0].u_bist.read_pending || read_held);
      if (dut.u_memories.g_data[0].u_bist.issuing
          && (dut.u_memories.g_data[0].u_bist.element != 3'd0 || dut.u_memories.g_data[0].u_bist.address > watch)) begin
        assert (bist_data || (dut.u_memories.g_data[0].u_bist.bist_ce && dut.u_memories.g_data[0].u_bist.bist_we
                              && dut.u_memories.g_data[0].u_bist.bist_addr == watch));
      end
    end
  end

endmodule
