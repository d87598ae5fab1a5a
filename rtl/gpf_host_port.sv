// Host port: pin registers, line assembly, domain check, barriers and link loss.
module gpf_host_port
  import gpf_pkg::*;
#(
  parameter int HOST = 0
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     rst_early,      // synchronizer output, one cycle ahead of rst
  input  logic                                     scan_en,

  // PINS
  input  logic                                     host_valid,
  output logic                                     host_ready,
  input  logic [BEAT_W-1:0]                        host_data,
  input  logic [STRB_W-1:0]                        host_strb,
  input  logic [ADDR_W-1:0]                        host_addr,
  input  logic                                     host_last,
  input  logic                                     host_barrier,
  input  logic [DOMAIN_FIELD_W-1:0]                host_domain,
  input  logic                                     host_link_up,
  output logic                                     host_cmp_valid,
  output logic [DOMAIN_FIELD_W-1:0]                host_cmp_domain,

  // CROSSBAR
  output logic                                     line_req,
  output logic [$clog2(BANKS)-1:0]                 line_bank,
  input  logic                                     line_grant,
  output logic [ADDR_W-1:0]                        line_addr,
  output logic [SET_W-1:0]                         line_set,
  output logic [CTX_W-1:0]                         line_ctx,
  output logic [EPOCH_W-1:0]                       line_epoch,
  output logic [BEAT_W-1:0]                        beat_data,
  output logic [STRB_W-1:0]                        beat_strb,
  input  logic                                     line_landed,    // second beat enters its bank's input register

  // EPOCH CONTROLLER
  output logic                                     close_valid,
  output logic [DOMAIN_W-1:0]                      close_domain,
  output logic                                     close_cause,
  input  logic                                     close_ready,
  input  logic [DOMAINS_PER_HOST-1:0][EPOCH_W-1:0] current_epoch,
  input  logic                                     cmp_valid,
  input  logic [DOMAIN_W-1:0]                      cmp_domain,
  output logic                                     host_lost,
  input  logic                                     host_drained,

  // CONTROL AND STATUS
  input  logic [DOMAINS_PER_HOST-1:0]              domain_en,
  input  logic                                     bist_block,
  output logic                                     drop_pulse,
  output logic                                     proto_pulse,
  output logic                                     drain_done_pulse,
  output logic [3:0]                               status,         // idle, barrier stall, draining, link up
  output logic                                     idle
);

  localparam int BANK_W = $clog2(BANKS);

  typedef enum logic [2:0] {
    PORT_DOWN,
    PORT_RUN,
    PORT_FLUSH,
    PORT_CLOSE,
    PORT_DRAIN
  } port_state_t;

  port_state_t                state;
  port_state_t                state_next;

  // INPUT REGISTER
  logic                       link_q;
  logic                       capture;
  logic                       in_clk;
  logic                       in_valid;
  logic [BEAT_W-1:0]          in_data;
  logic [STRB_W-1:0]          in_strb;
  logic [ADDR_W-1:0]          in_addr;
  logic                       in_last;
  logic                       in_barrier;
  logic [DOMAIN_FIELD_W-1:0]  in_domain;

  // LINE BUFFER
  logic                       hold0_clk;
  logic                       hold1_clk;
  logic [BEAT_W-1:0]          hold0_data;
  logic [STRB_W-1:0]          hold0_strb;
  logic [ADDR_W-1:0]          hold0_addr;
  logic [DOMAIN_W-1:0]        hold0_domain;
  logic [BANK_W-1:0]          hold0_bank;
  logic [SET_W-1:0]           hold0_set;
  logic [BEAT_W-1:0]          hold1_data;
  logic [STRB_W-1:0]          hold1_strb;
  logic [BANK_W-1:0]          hash_bank;
  logic [SET_W-1:0]           hash_set;
  logic                       half;            // first beat held, second not yet in
  logic                       line_wait;       // whole line held, not granted
  logic                       hold1_busy;
  logic                       send0;
  logic                       send1;
  logic                       skip;            // first beat dropped, its second beat to be dropped too
  logic [1:0]                 outstanding;     // granted lines not yet in their bank's input register

  // BARRIER
  logic                       pend;
  logic [DOMAIN_W-1:0]        pend_domain;
  logic [DOMAIN_W-1:0]        close_count;
  logic                       drained_seen;

  // DECODE
  logic                       first_beat;
  logic                       second_beat;
  logic                       barrier;
  logic                       domain_ok;
  logic                       flushing;
  logic                       first_leave;
  logic                       second_leave;
  logic                       barrier_leave;
  logic                       in_leave;
  logic                       in_keep;
  logic                       hold0_write;
  logic                       hold1_write;
  logic                       hold1_free;
  logic                       barrier_take;
  logic                       barrier_close;
  logic                       close_done;
  logic                       flush_done;

  // NEXT STATE
  logic                       half_next;
  logic                       line_wait_next;
  logic                       hold1_busy_next;
  logic                       pend_next;
  logic                       skip_next;
  logic                       hold1_free_next;
  logic                       kept_leaves;
  logic                       any_leaves;
  logic                       barrier_taken;
  logic                       ready_next;

  // PIN REGISTERS

  // Transfers are ignored from the edge that samples the link down until the port is ready again.
  assign capture = host_valid & host_ready & host_link_up & link_q & (state == PORT_RUN);

  always_ff @(posedge clk) begin
    if (rst) begin
      link_q <= 1'b0;
    end else begin
      link_q <= host_link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= capture | in_keep;
    end
  end

  gpf_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= host_data;
    in_strb <= host_strb;
    in_addr <= host_addr;
    in_last <= host_last;
    in_barrier <= host_barrier;
    in_domain <= host_domain;
  end

  // TRANSFER DECODE
  assign barrier = in_valid & in_barrier;
  assign first_beat = in_valid & ~in_barrier & ~in_last;
  assign second_beat = in_valid & ~in_barrier & in_last;
  assign domain_ok = (in_domain < DOMAIN_FIELD_W'(DOMAINS_PER_HOST)) & domain_en[in_domain[DOMAIN_W-1:0]];
  assign flushing = (state == PORT_FLUSH);

  assign hold1_free = ~hold1_busy | send1;
  assign first_leave = ~line_wait | flushing | ~domain_ok;
  assign second_leave = ~half | hold1_free;
  assign barrier_leave = ~pend | ~domain_ok;
  assign in_leave = (first_beat & first_leave) | (second_beat & second_leave) | (barrier & barrier_leave);
  assign in_keep = in_valid & ~in_leave;

  assign hold0_write = first_beat & ~line_wait & ~flushing & domain_ok;
  assign hold1_write = second_beat & half & hold1_free;
  assign barrier_take = barrier & ~pend & domain_ok;

  // A line requests in the cycle its second beat sits in the input register, so that
  // a granted line frees the first-beat register one cycle later.
  assign line_req = line_wait | hold1_write;

  // COUNTED DROPS
  assign drop_pulse = (first_beat & first_leave & ~flushing & ~domain_ok) | (barrier & barrier_leave & ~domain_ok);
  assign proto_pulse = (first_beat & first_leave & ~flushing & half) | (barrier & barrier_leave & half) | (second_beat & ~half & ~skip);

  // LINE BUFFER STATE
  always_comb begin
    half_next = half;
    if (hold0_write) begin
      half_next = 1'b1;
    end else if (first_beat & first_leave) begin
      half_next = 1'b0;
    end else if (barrier & barrier_leave) begin
      half_next = 1'b0;
    end else if (hold1_write) begin
      half_next = 1'b0;
    end else if (flushing & ~second_beat) begin
      half_next = 1'b0;
    end
  end

  always_comb begin
    line_wait_next = line_wait;
    if (line_grant) begin
      line_wait_next = 1'b0;
    end else if (hold1_write) begin
      line_wait_next = 1'b1;
    end
  end

  assign hold1_busy_next = hold1_write | (hold1_busy & ~send1);

  always_comb begin
    skip_next = skip;
    if (first_beat & first_leave) begin
      skip_next = ~domain_ok & ~flushing;
    end else if (second_beat | (barrier & barrier_leave)) begin
      skip_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half <= 1'b0;
      line_wait <= 1'b0;
      hold1_busy <= 1'b0;
      send0 <= 1'b0;
      send1 <= 1'b0;
      skip <= 1'b0;
      outstanding <= '0;
    end else begin
      half <= half_next;
      line_wait <= line_wait_next;
      hold1_busy <= hold1_busy_next;
      send0 <= line_grant;
      send1 <= send0;
      skip <= skip_next;
      outstanding <= outstanding + 2'(line_grant) - 2'(line_landed);
    end
  end

  gpf_addr_hash u_hash (
    .addr (in_addr),
    .bank (hash_bank),
    .set  (hash_set)
  );

  gpf_clock_gate u_hold0_gate (
    .clk         (clk),
    .enable      (hold0_write | rst),
    .test_enable (scan_en),
    .gated_clk   (hold0_clk)
  );

  always_ff @(posedge hold0_clk) begin
    hold0_data <= in_data;
    hold0_strb <= in_strb;
    hold0_addr <= in_addr;
    hold0_domain <= in_domain[DOMAIN_W-1:0];
    hold0_bank <= hash_bank;
    hold0_set <= hash_set;
  end

  gpf_clock_gate u_hold1_gate (
    .clk         (clk),
    .enable      (hold1_write | rst),
    .test_enable (scan_en),
    .gated_clk   (hold1_clk)
  );

  always_ff @(posedge hold1_clk) begin
    hold1_data <= in_data;
    hold1_strb <= in_strb;
  end

  // TO THE CROSSBAR

  // The epoch is read while the first beat crosses, so a line held behind a barrier
  // takes the epoch that the barrier's close opened.
  assign line_bank = hold0_bank;
  assign line_addr = hold0_addr;
  assign line_set = hold0_set;
  assign line_ctx = {HOST_W'(HOST), hold0_domain};
  assign line_epoch = current_epoch[hold0_domain];
  assign beat_data = send1 ? hold1_data : hold0_data;
  assign beat_strb = send1 ? hold1_strb : hold0_strb;

  // BARRIERS AND CLOSES
  assign barrier_close = pend & ~line_wait & (outstanding == 2'd0);
  assign close_valid = barrier_close | (state == PORT_CLOSE);
  assign close_domain = (state == PORT_CLOSE) ? close_count : pend_domain;
  assign close_cause = (state == PORT_CLOSE);
  assign close_done = close_valid & close_ready;
  assign pend_next = barrier_take | (pend & ~close_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      pend <= 1'b0;
      pend_domain <= '0;
    end else begin
      pend <= pend_next;
      if (barrier_take) begin
        pend_domain <= in_domain[DOMAIN_W-1:0];
      end
    end
  end

  // LINK LOSS
  assign flush_done = ~in_valid & ~half & ~line_wait & ~pend & (outstanding == 2'd0);

  always_comb begin
    state_next = state;
    case (state)
      PORT_DOWN: begin
        if (link_q) begin
          state_next = PORT_RUN;
        end
      end
      PORT_RUN: begin
        if (~link_q) begin
          state_next = PORT_FLUSH;
        end
      end
      PORT_FLUSH: begin
        if (flush_done) begin
          state_next = PORT_CLOSE;
        end
      end
      PORT_CLOSE: begin
        if (close_done && close_count == DOMAIN_W'(DOMAINS_PER_HOST - 1)) begin
          state_next = PORT_DRAIN;
        end
      end
      PORT_DRAIN: begin
        if (host_drained & link_q) begin
          state_next = PORT_RUN;
        end
      end
      default: begin
        state_next = PORT_DOWN;
      end
    endcase
  end

  assign drain_done_pulse = (state == PORT_DRAIN) & host_drained & ~drained_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PORT_DOWN;
      close_count <= '0;
      drained_seen <= 1'b0;
    end else begin
      state <= state_next;
      if (state == PORT_CLOSE && close_done) begin
        close_count <= (close_count == DOMAIN_W'(DOMAINS_PER_HOST - 1)) ? '0 : close_count + 1'b1;
      end
      drained_seen <= (state == PORT_DRAIN) & (drained_seen | host_drained);
    end
  end

  assign host_lost = (state == PORT_FLUSH) | (state == PORT_CLOSE) | (state == PORT_DRAIN);

  // READY

  // Ready is a flop, so it is set one cycle ahead. It is 1 only if whatever the input
  // register holds in the next cycle can leave it at the end of that cycle, and the input
  // register is then the skid entry for a transfer that ready could not stop.
  assign hold1_free_next = ~hold1_busy_next | send0;
  assign any_leaves = ~line_wait_next & (~half_next | hold1_free_next);

  always_comb begin
    kept_leaves = 1'b1;
    if (first_beat) begin
      kept_leaves = ~line_wait_next;
    end else if (second_beat) begin
      kept_leaves = ~half_next | hold1_free_next;
    end
  end

  // A barrier at the pins lowers ready at once, so that nothing is taken behind it
  // while its context may already hold E live epochs.
  assign barrier_taken = host_valid & host_ready & host_barrier;
  assign ready_next = ~rst_early & ~bist_block & link_q & (state_next == PORT_RUN) & ~pend_next & ~barrier_taken
                    & (in_keep ? kept_leaves : (~host_ready | any_leaves));

  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      host_ready <= 1'b0;
    end else begin
      host_ready <= ready_next;
    end
  end

  // COMPLETIONS
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      host_cmp_valid <= 1'b0;
      host_cmp_domain <= '0;
    end else begin
      host_cmp_valid <= cmp_valid;
      if (cmp_valid) begin
        host_cmp_domain <= DOMAIN_FIELD_W'(cmp_domain);
      end
    end
  end

  // STATUS
  assign idle = ((state == PORT_RUN) | (state == PORT_DOWN)) & ~in_valid & ~half & ~line_wait & ~pend
              & (outstanding == 2'd0);
  assign status = {idle, barrier_close & ~close_ready, host_lost, link_q};

  // ASSERTIONS
  a_skid_holds: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(capture && in_keep));
  a_no_take_in_reset_or_loss: assert property (@(posedge clk) (rst || host_lost) |-> !(host_valid && host_ready));
  a_grant_only_on_request: assert property (@(posedge clk) disable iff (rst !== 1'b0) line_grant |-> line_req);
  a_outstanding_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(outstanding == 2'd3 && line_grant && !line_landed));
  a_landed_only_when_sent: assert property (@(posedge clk) disable iff (rst !== 1'b0) line_landed |-> (outstanding != 2'd0));

endmodule
