// Crossbar from the four host ports to the four bank partitions, one grant per line.
module gpf_xbar
  import gpf_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,

  // HOST PORTS
  input  logic [HOSTS-1:0]                            line_req,
  input  logic [HOSTS-1:0][$clog2(BANKS)-1:0]         line_bank,
  output logic [HOSTS-1:0]                            line_grant,
  input  logic [HOSTS-1:0][ADDR_W-1:0]                line_addr,
  input  logic [HOSTS-1:0][SET_W-1:0]                 line_set,
  input  logic [HOSTS-1:0][CTX_W-1:0]                 line_ctx,
  input  logic [HOSTS-1:0][EPOCH_W-1:0]               line_epoch,
  input  logic [HOSTS-1:0][BEAT_W-1:0]                beat_data,
  input  logic [HOSTS-1:0][STRB_W-1:0]                beat_strb,
  output logic [HOSTS-1:0]                            line_landed,

  // BANK PARTITIONS
  output logic [BANKS-1:0]                            xbar_valid,
  output logic [BANKS-1:0]                            xbar_beat,
  output logic [BANKS-1:0][BEAT_W-1:0]                xbar_data,
  output logic [BANKS-1:0][STRB_W-1:0]                xbar_strb,
  output logic [BANKS-1:0][ADDR_W-1:0]                xbar_addr,
  output logic [BANKS-1:0][SET_W-1:0]                 xbar_set,
  output logic [BANKS-1:0][CTX_W-1:0]                 xbar_ctx,
  output logic [BANKS-1:0][EPOCH_W-1:0]               xbar_epoch,
  input  logic [BANKS-1:0]                            xbar_credit,

  // WAKE
  input  logic [BANKS-1:0]                            wake_other,     // another unit drives this bank's pins in two cycles
  output logic [BANKS-1:0]                            wake,

  output logic                                        idle
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int CREDIT_W = $clog2(BANK_CREDITS + 1);

  logic [BANKS-1:0][HOSTS-1:0]   request;
  logic [BANKS-1:0][HOSTS-1:0]   grant;
  logic [BANKS-1:0][HOSTS-1:0]   grant_first;    // first beat crosses this cycle
  logic [BANKS-1:0][HOSTS-1:0]   grant_second;   // second beat crosses this cycle
  logic [BANKS-1:0][HOSTS-1:0]   beat_select;    // either beat crosses this cycle
  logic [BANKS-1:0]              bank_busy;      // granted in the last cycle
  logic [BANKS-1:0][HOST_W-1:0]  priority_host;
  logic [BANKS-1:0][CREDIT_W-1:0] credits;
  logic [BANKS-1:0]              bank_open;
  logic [BANKS-1:0]              bank_granted;
  logic [BANKS-1:0]              credits_full;

  // ARBITRATION
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int h = 0; h < HOSTS; h++) begin
        request[b][h] = line_req[h] & (line_bank[h] == BANK_W'(b));
      end
    end
  end

  // A bank takes a new line every second cycle, and only with a credit left.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = ~bank_busy[b] & (credits[b] != '0);
    end
  end

  // Round robin from the host after the last one granted.
  always_comb begin
    logic              found;
    logic [HOST_W-1:0] candidate;
    for (int b = 0; b < BANKS; b++) begin
      grant[b] = '0;
      found = 1'b0;
      candidate = '0;
      for (int offset = 0; offset < HOSTS; offset++) begin
        candidate = priority_host[b] + HOST_W'(offset);
        if (!found && request[b][candidate]) begin
          grant[b][candidate] = bank_open[b];
          found = 1'b1;
        end
      end
      bank_granted[b] = |grant[b];
    end
  end

  always_comb begin
    for (int h = 0; h < HOSTS; h++) begin
      line_grant[h] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        line_grant[h] = line_grant[h] | grant[b][h];
      end
    end
  end

  // GRANT STAGE, CREDITS AND WAKE

  // The beat select and the busy flag are kept apart from grant_first, so that the wide
  // output multiplexer does not load the arbitration path.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        grant_first[b] <= '0;
        grant_second[b] <= '0;
        beat_select[b] <= '0;
        bank_busy[b] <= 1'b0;
        priority_host[b] <= '0;
        credits[b] <= CREDIT_W'(BANK_CREDITS);
        wake[b] <= 1'b0;
      end else begin
        grant_first[b] <= grant[b];
        grant_second[b] <= grant_first[b];
        beat_select[b] <= grant[b] | grant_first[b];
        bank_busy[b] <= bank_granted[b];
        for (int h = 0; h < HOSTS; h++) begin
          if (grant[b][h]) begin
            priority_host[b] <= HOST_W'(h + 1);
          end
        end
        credits[b] <= credits[b] - CREDIT_W'(bank_granted[b]) + CREDIT_W'(xbar_credit[b]);
        wake[b] <= bank_granted[b] | (|grant_first[b]) | (|grant_second[b]) | wake_other[b];
      end
    end
  end

  // OUTPUT RANK AT THE PARTITION SIDE
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                 beat_clk;
    logic                 head_clk;
    logic [BEAT_W-1:0]    data_mux;
    logic [STRB_W-1:0]    strb_mux;
    logic [ADDR_W-1:0]    addr_mux;
    logic [SET_W-1:0]     set_mux;
    logic [CTX_W-1:0]     ctx_mux;
    logic [EPOCH_W-1:0]   epoch_mux;
    logic [BEAT_W-1:0]    data_q;
    logic [STRB_W-1:0]    strb_q;
    logic [ADDR_W-1:0]    addr_q;
    logic [SET_W-1:0]     set_q;
    logic [CTX_W-1:0]     ctx_q;
    logic [EPOCH_W-1:0]   epoch_q;

    always_comb begin
      data_mux = '0;
      strb_mux = '0;
      addr_mux = '0;
      set_mux = '0;
      ctx_mux = '0;
      epoch_mux = '0;
      for (int h = 0; h < HOSTS; h++) begin
        data_mux = data_mux | ({BEAT_W{beat_select[b][h]}} & beat_data[h]);
        strb_mux = strb_mux | ({STRB_W{beat_select[b][h]}} & beat_strb[h]);
        addr_mux = addr_mux | ({ADDR_W{grant_first[b][h]}} & line_addr[h]);
        set_mux = set_mux | ({SET_W{grant_first[b][h]}} & line_set[h]);
        ctx_mux = ctx_mux | ({CTX_W{grant_first[b][h]}} & line_ctx[h]);
        epoch_mux = epoch_mux | ({EPOCH_W{grant_first[b][h]}} & line_epoch[h]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        xbar_valid[b] <= 1'b0;
        xbar_beat[b] <= 1'b0;
      end else begin
        xbar_valid[b] <= |beat_select[b];
        xbar_beat[b] <= |grant_second[b];
      end
    end

    gpf_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      ((|beat_select[b]) | rst),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data_q <= data_mux;
      strb_q <= strb_mux;
    end

    gpf_clock_gate u_head_gate (
      .clk         (clk),
      .enable      ((|grant_first[b]) | rst),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      addr_q <= addr_mux;
      set_q <= set_mux;
      ctx_q <= ctx_mux;
      epoch_q <= epoch_mux;
    end

    assign xbar_data[b] = data_q;
    assign xbar_strb[b] = strb_q;
    assign xbar_addr[b] = addr_q;
    assign xbar_set[b] = set_q;
    assign xbar_ctx[b] = ctx_q;
    assign xbar_epoch[b] = epoch_q;

    assign credits_full[b] = (credits[b] == CREDIT_W'(BANK_CREDITS));

    // ASSERTIONS
    a_credit_spent_only_when_held: assert property (@(posedge clk) disable iff (rst !== 1'b0) bank_granted[b] |-> (credits[b] != '0));
    a_credit_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0) credits[b] <= CREDIT_W'(BANK_CREDITS));
    a_select_matches: assert property (@(posedge clk) disable iff (rst !== 1'b0) beat_select[b] == (grant_first[b] | grant_second[b]));
    a_one_grant: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(grant[b]));
    a_second_follows_first: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (xbar_valid[b] && !xbar_beat[b]) |=> (xbar_valid[b] && xbar_beat[b] && $stable(xbar_ctx[b])));
    a_first_before_second: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (xbar_valid[b] && xbar_beat[b]) |-> $past(xbar_valid[b] && !xbar_beat[b]));
    a_wake_ahead: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      ($changed(xbar_valid[b]) || $changed(xbar_beat[b])) |-> $past(wake[b]));
  end

  // LANDING

  // The bank registers its pins one cycle after this rank, so a second beat on the
  // pins now is in the bank's input register from the next edge.
  always_comb begin
    for (int h = 0; h < HOSTS; h++) begin
      line_landed[h] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        line_landed[h] = line_landed[h] | (xbar_valid[b] & xbar_beat[b] & (xbar_ctx[b][CTX_W-1 -: HOST_W] == HOST_W'(h)));
      end
    end
  end

  assign idle = ~(|grant_first) & ~(|grant_second) & ~(|xbar_valid) & (&credits_full);

  a_grant_on_request: assert property (@(posedge clk) disable iff (rst !== 1'b0) (line_grant & ~line_req) == '0);

endmodule
