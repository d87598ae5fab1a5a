// Global persistent flush engine: four host ports, four bank partitions and one media port.
module gpf_top
  import gpf_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              reg_clk,
  input  logic                              reg_rst_n,
  input  logic                              tck,
  input  logic                              trst_n,

  // HOST PORTS, PACKED BY HOST
  input  logic [HOSTS-1:0]                  host_valid,
  output logic [HOSTS-1:0]                  host_ready,
  input  logic [HOSTS*BEAT_W-1:0]           host_data,
  input  logic [HOSTS*STRB_W-1:0]           host_strb,
  input  logic [HOSTS*ADDR_W-1:0]           host_addr,
  input  logic [HOSTS-1:0]                  host_last,
  input  logic [HOSTS-1:0]                  host_barrier,
  input  logic [HOSTS*DOMAIN_FIELD_W-1:0]   host_domain,
  input  logic [HOSTS-1:0]                  host_link_up,
  output logic [HOSTS-1:0]                  host_cmp_valid,
  output logic [HOSTS*DOMAIN_FIELD_W-1:0]   host_cmp_domain,

  // MEDIA PORT
  output logic                              media_valid,
  input  logic                              media_ready,
  output logic [BEAT_W-1:0]                 media_data,
  output logic [STRB_W-1:0]                 media_strb,
  output logic [ADDR_W-1:0]                 media_addr,
  output logic                              media_last,
  output logic [MEDIA_ID_W-1:0]             media_id,
  input  logic                              media_ack_valid,
  input  logic [MEDIA_ID_W-1:0]             media_ack_id,

  // REGISTER PORT
  input  logic                              cfg_req,
  input  logic                              cfg_write,
  input  logic [11:0]                       cfg_addr,
  input  logic [31:0]                       cfg_wdata,
  output logic                              cfg_ack,
  output logic [31:0]                       cfg_rdata,
  output logic                              cfg_error,

  // TEST ACCESS PORT
  input  logic                              tap_tms,
  input  logic                              tap_tdi,
  output logic                              tap_tdo,

  // SCAN
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [15:0]                       scan_in,
  output logic [15:0]                       scan_out
);


  // RESETS

  // The logic reset is one flop after the synchronizer, so that host_ready, cleared
  // straight from the synchronizer, is already 0 in every cycle the logic is in reset.
  logic core_rst_sync;
  logic core_rst;
  logic reg_rst;

  gpf_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst <= core_rst_sync;
  end

  gpf_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .rst         (reg_rst)
  );

  // HOST PORTS
  logic [HOSTS-1:0]                             line_req;
  logic [HOSTS-1:0][$clog2(BANKS)-1:0]          line_bank;
  logic [HOSTS-1:0]                             line_grant;
  logic [HOSTS-1:0][ADDR_W-1:0]                 line_addr;
  logic [HOSTS-1:0][SET_W-1:0]                  line_set;
  logic [HOSTS-1:0][CTX_W-1:0]                  line_ctx;
  logic [HOSTS-1:0][EPOCH_W-1:0]                line_epoch;
  logic [HOSTS-1:0][BEAT_W-1:0]                 beat_data;
  logic [HOSTS-1:0][STRB_W-1:0]                 beat_strb;
  logic [HOSTS-1:0]                             line_landed;
  logic [HOSTS-1:0]                             close_valid;
  logic [HOSTS-1:0][DOMAIN_W-1:0]               close_domain;
  logic [HOSTS-1:0]                             close_cause;
  logic [HOSTS-1:0]                             close_ready;
  logic [CONTEXTS-1:0][EPOCH_W-1:0]             current_epoch;
  logic [HOSTS-1:0]                             cmp_valid;
  logic [HOSTS-1:0][DOMAIN_W-1:0]               cmp_domain;
  logic [HOSTS-1:0]                             host_lost;
  logic [HOSTS-1:0]                             host_drained;
  logic [HOSTS-1:0][DOMAINS_PER_HOST-1:0]       domain_en;
  logic [HOSTS-1:0]                             drop_pulse;
  logic [HOSTS-1:0]                             proto_pulse;
  logic [HOSTS-1:0]                             drain_done_pulse;
  logic [HOSTS-1:0][3:0]                        host_status;
  logic [HOSTS-1:0]                             port_idle;
  logic                                         bist_running;

  for (genvar h = 0; h < HOSTS; h++) begin : g_host
    gpf_host_port #(
      .HOST (h)
    ) u_host_port (
      .clk              (core_clk),
      .rst              (core_rst),
      .rst_early        (core_rst_sync),
      .scan_en          (scan_en),
      .host_valid       (host_valid[h]),
      .host_ready       (host_ready[h]),
      .host_data        (host_data[h*BEAT_W +: BEAT_W]),
      .host_strb        (host_strb[h*STRB_W +: STRB_W]),
      .host_addr        (host_addr[h*ADDR_W +: ADDR_W]),
      .host_last        (host_last[h]),
      .host_barrier     (host_barrier[h]),
      .host_domain      (host_domain[h*DOMAIN_FIELD_W +: DOMAIN_FIELD_W]),
      .host_link_up     (host_link_up[h]),
      .host_cmp_valid   (host_cmp_valid[h]),
      .host_cmp_domain  (host_cmp_domain[h*DOMAIN_FIELD_W +: DOMAIN_FIELD_W]),
      .line_req         (line_req[h]),
      .line_bank        (line_bank[h]),
      .line_grant       (line_grant[h]),
      .line_addr        (line_addr[h]),
      .line_set         (line_set[h]),
      .line_ctx         (line_ctx[h]),
      .line_epoch       (line_epoch[h]),
      .beat_data        (beat_data[h]),
      .beat_strb        (beat_strb[h]),
      .line_landed      (line_landed[h]),
      .close_valid      (close_valid[h]),
      .close_domain     (close_domain[h]),
      .close_cause      (close_cause[h]),
      .close_ready      (close_ready[h]),
      .current_epoch    (current_epoch[h*DOMAINS_PER_HOST +: DOMAINS_PER_HOST]),
      .cmp_valid        (cmp_valid[h]),
      .cmp_domain       (cmp_domain[h]),
      .host_lost        (host_lost[h]),
      .host_drained     (host_drained[h]),
      .domain_en        (domain_en[h]),
      .bist_block       (bist_running),
      .drop_pulse       (drop_pulse[h]),
      .proto_pulse      (proto_pulse[h]),
      .drain_done_pulse (drain_done_pulse[h]),
      .status           (host_status[h]),
      .idle             (port_idle[h])
    );
  end

  // CROSSBAR
  logic [BANKS-1:0]                             xbar_valid;
  logic [BANKS-1:0]                             xbar_beat;
  logic [BANKS-1:0][BEAT_W-1:0]                 xbar_data;
  logic [BANKS-1:0][STRB_W-1:0]                 xbar_strb;
  logic [BANKS-1:0][ADDR_W-1:0]                 xbar_addr;
  logic [BANKS-1:0][SET_W-1:0]                  xbar_set;
  logic [BANKS-1:0][CTX_W-1:0]                  xbar_ctx;
  logic [BANKS-1:0][EPOCH_W-1:0]                xbar_epoch;
  logic [BANKS-1:0]                             xbar_credit;
  logic [BANKS-1:0]                             wake_other;
  logic [BANKS-1:0]                             bank_wake;
  logic                                         xbar_idle;

  gpf_xbar u_xbar (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .line_req    (line_req),
    .line_bank   (line_bank),
    .line_grant  (line_grant),
    .line_addr   (line_addr),
    .line_set    (line_set),
    .line_ctx    (line_ctx),
    .line_epoch  (line_epoch),
    .beat_data   (beat_data),
    .beat_strb   (beat_strb),
    .line_landed (line_landed),
    .xbar_valid  (xbar_valid),
    .xbar_beat   (xbar_beat),
    .xbar_data   (xbar_data),
    .xbar_strb   (xbar_strb),
    .xbar_addr   (xbar_addr),
    .xbar_set    (xbar_set),
    .xbar_ctx    (xbar_ctx),
    .xbar_epoch  (xbar_epoch),
    .xbar_credit (xbar_credit),
    .wake_other  (wake_other),
    .wake        (bank_wake),
    .idle        (xbar_idle)
  );

  // DRAIN PATH: EPOCHS, BARRIER LOG, STAGING BUFFER AND MEDIA PORT
  logic                                         drain_valid;
  logic [CTX_W-1:0]                             drain_ctx;
  logic [EPOCH_W-1:0]                           drain_oldest;
  logic                                         drain_closed;
  logic                                         drain_seq;
  logic [HOSTS-1:0]                             drain_lost;
  logic [BANKS-1:0][CONTEXTS-1:0]               drain_flag;
  logic [BANKS-1:0][CONTEXTS-1:0]               drain_flag_seq;
  logic [BANKS-1:0]                             drain_wake;
  logic [BANKS-1:0]                             ret_req;
  logic [BANKS-1:0]                             ret_grant;
  logic [BANKS-1:0]                             ret_valid;
  logic [BANKS-1:0]                             ret_beat;
  logic [BANKS-1:0][BEAT_W-1:0]                 ret_data;
  logic [BANKS-1:0][STRB_W-1:0]                 ret_strb;
  logic [BANKS-1:0][ADDR_W-1:0]                 ret_addr;
  logic [BANKS-1:0][CTX_W-1:0]                  ret_ctx;
  logic [BANKS-1:0]                             ret_evict;
  logic [CTX_W-1:0]                             status_ctx;
  logic [31:0]                                  ctx_status;
  logic [15:0]                                  bad_ack_count;
  logic                                         bad_ack_clear;
  logic [COUNT_W-1:0]                           staging_used;
  logic [31:0]                                  cycle_count;
  logic                                         log_rd_req;
  logic [7:0]                                   log_rd_index;
  logic                                         log_rd_valid;
  logic [63:0]                                  log_rd_data;
  logic                                         back_idle;
  logic                                         log_bist_sel;
  logic                                         log_bist_ce;
  logic                                         log_bist_we;
  logic [7:0]                                   log_bist_addr;
  logic                                         log_bist_pattern;
  logic [63:0]                                  log_rdata;
  logic [1:0]                                   stage_bist_sel;
  logic [1:0]                                   stage_bist_ce;
  logic [1:0]                                   stage_bist_we;
  logic [2*SLOT_W-1:0]                          stage_bist_addr;
  logic [1:0]                                   stage_bist_pattern;
  logic [2*BEAT_W-1:0]                          stage_rdata;

  gpf_drain_path u_drain_path (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .core_rst_early     (core_rst_sync),
    .scan_en            (scan_en),
    .bist_running       (bist_running),
    .close_valid        (close_valid),
    .close_domain       (close_domain),
    .close_cause        (close_cause),
    .close_ready        (close_ready),
    .current_epoch      (current_epoch),
    .cmp_valid          (cmp_valid),
    .cmp_domain         (cmp_domain),
    .host_lost          (host_lost),
    .host_drained       (host_drained),
    .drain_valid        (drain_valid),
    .drain_ctx          (drain_ctx),
    .drain_oldest       (drain_oldest),
    .drain_closed       (drain_closed),
    .drain_seq          (drain_seq),
    .drain_lost         (drain_lost),
    .drain_flag         (drain_flag),
    .drain_flag_seq     (drain_flag_seq),
    .drain_wake         (drain_wake),
    .ret_req            (ret_req),
    .ret_grant          (ret_grant),
    .ret_valid          (ret_valid),
    .ret_beat           (ret_beat),
    .ret_data           (ret_data),
    .ret_strb           (ret_strb),
    .ret_addr           (ret_addr),
    .ret_ctx            (ret_ctx),
    .ret_evict          (ret_evict),
    .media_valid        (media_valid),
    .media_ready        (media_ready),
    .media_data         (media_data),
    .media_strb         (media_strb),
    .media_addr         (media_addr),
    .media_last         (media_last),
    .media_id           (media_id),
    .media_ack_valid    (media_ack_valid),
    .media_ack_id       (media_ack_id),
    .status_ctx         (status_ctx),
    .ctx_status         (ctx_status),
    .bad_ack_count      (bad_ack_count),
    .bad_ack_clear      (bad_ack_clear),
    .staging_used       (staging_used),
    .cycle_count        (cycle_count),
    .log_rd_req         (log_rd_req),
    .log_rd_index       (log_rd_index),
    .log_rd_valid       (log_rd_valid),
    .log_rd_data        (log_rd_data),
    .back_idle          (back_idle),
    .log_bist_sel       (log_bist_sel),
    .log_bist_ce        (log_bist_ce),
    .log_bist_we        (log_bist_we),
    .log_bist_addr      (log_bist_addr),
    .log_bist_pattern   (log_bist_pattern),
    .log_rdata          (log_rdata),
    .stage_bist_sel     (stage_bist_sel),
    .stage_bist_ce      (stage_bist_ce),
    .stage_bist_we      (stage_bist_we),
    .stage_bist_addr    (stage_bist_addr),
    .stage_bist_pattern (stage_bist_pattern),
    .stage_rdata        (stage_rdata)
  );

  // REGISTERS
  logic                                         core_req;
  logic                                         core_write;
  logic [11:0]                                  core_addr;
  logic [31:0]                                  core_wdata;
  logic                                         core_rsp;
  logic [31:0]                                  core_rdata;
  logic                                         core_error;

  gpf_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst    (reg_rst),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_error  (cfg_error),
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_rsp   (core_rsp),
    .core_rdata (core_rdata),
    .core_error (core_error)
  );

  gpf_regs u_regs (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .core_req         (core_req),
    .core_write       (core_write),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_rsp         (core_rsp),
    .core_rdata       (core_rdata),
    .core_error       (core_error),
    .domain_en        (domain_en),
    .drop_pulse       (drop_pulse),
    .proto_pulse      (proto_pulse),
    .drain_done_pulse (drain_done_pulse),
    .host_status      (host_status),
    .status_ctx       (status_ctx),
    .ctx_status       (ctx_status),
    .bad_ack_count    (bad_ack_count),
    .bad_ack_clear    (bad_ack_clear),
    .staging_used     (staging_used),
    .cycle_count      (cycle_count),
    .log_rd_req       (log_rd_req),
    .log_rd_index     (log_rd_index),
    .log_rd_valid     (log_rd_valid),
    .log_rd_data      (log_rd_data)
  );

  // TEST ACCESS PORT AND MEMORY BIST
  logic                                         bist_start_level;
  logic [63:0]                                  bist_status;
  logic                                         bank_bist_start;
  logic [BANKS-1:0]                             bank_bist_done;
  logic [BANKS-1:0][BANK_MACROS-1:0]            bank_bist_fail;
  logic [BANKS-1:0]                             bank_bist_idle;
  logic                                         engine_idle;

  gpf_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tap_tms),
    .tdi              (tap_tdi),
    .tdo              (tap_tdo),
    .bist_start_level (bist_start_level),
    .bist_status      (bist_status)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      engine_idle <= 1'b0;
    end else begin
      engine_idle <= (&bank_bist_idle) & back_idle & (&port_idle) & xbar_idle;
    end
  end

  gpf_bist_top u_bist_top (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .tck                (tck),
    .trst_n             (trst_n),
    .start_level_tck    (bist_start_level),
    .status_tck         (bist_status),
    .engine_idle        (engine_idle),
    .bist_running       (bist_running),
    .bank_bist_start    (bank_bist_start),
    .bank_bist_done     (bank_bist_done),
    .bank_bist_fail     (bank_bist_fail),
    .log_bist_sel       (log_bist_sel),
    .log_bist_ce        (log_bist_ce),
    .log_bist_we        (log_bist_we),
    .log_bist_addr      (log_bist_addr),
    .log_bist_pattern   (log_bist_pattern),
    .log_rdata          (log_rdata),
    .stage_bist_sel     (stage_bist_sel),
    .stage_bist_ce      (stage_bist_ce),
    .stage_bist_we      (stage_bist_we),
    .stage_bist_addr    (stage_bist_addr),
    .stage_bist_pattern (stage_bist_pattern),
    .stage_rdata        (stage_rdata)
  );

  // BANK CONTROL FLOPS

  // The BIST start takes two flops on its way to the banks, so that the first of them
  // can raise each bank's wake in the cycle before the start reaches its pins.
  logic                                         bist_start_early;
  logic [BANKS-1:0]                             bank_bist_start_q;
  logic [BANKS-1:0]                             bank_rst_n;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bist_start_early <= 1'b0;
      bank_bist_start_q <= '0;
    end else begin
      bist_start_early <= bank_bist_start;
      bank_bist_start_q <= {BANKS{bist_start_early}};
    end
  end

  always_ff @(posedge core_clk) begin
    bank_rst_n <= {BANKS{~core_rst_sync}};
  end

  assign wake_other = drain_wake | {BANKS{bank_bist_start | bist_start_early}};

  // BANK PARTITIONS
  gpf_bank u_bank0 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_rst_n[0]),
    .wake           (bank_wake[0]),
    .xbar_valid     (xbar_valid[0]),
    .xbar_beat      (xbar_beat[0]),
    .xbar_data      (xbar_data[0]),
    .xbar_strb      (xbar_strb[0]),
    .xbar_addr      (xbar_addr[0]),
    .xbar_set       (xbar_set[0]),
    .xbar_ctx       (xbar_ctx[0]),
    .xbar_epoch     (xbar_epoch[0]),
    .xbar_credit    (xbar_credit[0]),
    .drain_valid    (drain_valid),
    .drain_ctx      (drain_ctx),
    .drain_oldest   (drain_oldest),
    .drain_closed   (drain_closed),
    .drain_seq      (drain_seq),
    .drain_lost     (drain_lost),
    .drain_flag     (drain_flag[0]),
    .drain_flag_seq (drain_flag_seq[0]),
    .ret_req        (ret_req[0]),
    .ret_grant      (ret_grant[0]),
    .ret_valid      (ret_valid[0]),
    .ret_beat       (ret_beat[0]),
    .ret_data       (ret_data[0]),
    .ret_strb       (ret_strb[0]),
    .ret_addr       (ret_addr[0]),
    .ret_ctx        (ret_ctx[0]),
    .ret_evict      (ret_evict[0]),
    .bist_start     (bank_bist_start_q[0]),
    .bist_done      (bank_bist_done[0]),
    .bist_fail      (bank_bist_fail[0]),
    .bist_idle      (bank_bist_idle[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  gpf_bank u_bank1 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_rst_n[1]),
    .wake           (bank_wake[1]),
    .xbar_valid     (xbar_valid[1]),
    .xbar_beat      (xbar_beat[1]),
    .xbar_data      (xbar_data[1]),
    .xbar_strb      (xbar_strb[1]),
    .xbar_addr      (xbar_addr[1]),
    .xbar_set       (xbar_set[1]),
    .xbar_ctx       (xbar_ctx[1]),
    .xbar_epoch     (xbar_epoch[1]),
    .xbar_credit    (xbar_credit[1]),
    .drain_valid    (drain_valid),
    .drain_ctx      (drain_ctx),
    .drain_oldest   (drain_oldest),
    .drain_closed   (drain_closed),
    .drain_seq      (drain_seq),
    .drain_lost     (drain_lost),
    .drain_flag     (drain_flag[1]),
    .drain_flag_seq (drain_flag_seq[1]),
    .ret_req        (ret_req[1]),
    .ret_grant      (ret_grant[1]),
    .ret_valid      (ret_valid[1]),
    .ret_beat       (ret_beat[1]),
    .ret_data       (ret_data[1]),
    .ret_strb       (ret_strb[1]),
    .ret_addr       (ret_addr[1]),
    .ret_ctx        (ret_ctx[1]),
    .ret_evict      (ret_evict[1]),
    .bist_start     (bank_bist_start_q[1]),
    .bist_done      (bank_bist_done[1]),
    .bist_fail      (bank_bist_fail[1]),
    .bist_idle      (bank_bist_idle[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  gpf_bank u_bank2 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_rst_n[2]),
    .wake           (bank_wake[2]),
    .xbar_valid     (xbar_valid[2]),
    .xbar_beat      (xbar_beat[2]),
    .xbar_data      (xbar_data[2]),
    .xbar_strb      (xbar_strb[2]),
    .xbar_addr      (xbar_addr[2]),
    .xbar_set       (xbar_set[2]),
    .xbar_ctx       (xbar_ctx[2]),
    .xbar_epoch     (xbar_epoch[2]),
    .xbar_credit    (xbar_credit[2]),
    .drain_valid    (drain_valid),
    .drain_ctx      (drain_ctx),
    .drain_oldest   (drain_oldest),
    .drain_closed   (drain_closed),
    .drain_seq      (drain_seq),
    .drain_lost     (drain_lost),
    .drain_flag     (drain_flag[2]),
    .drain_flag_seq (drain_flag_seq[2]),
    .ret_req        (ret_req[2]),
    .ret_grant      (ret_grant[2]),
    .ret_valid      (ret_valid[2]),
    .ret_beat       (ret_beat[2]),
    .ret_data       (ret_data[2]),
    .ret_strb       (ret_strb[2]),
    .ret_addr       (ret_addr[2]),
    .ret_ctx        (ret_ctx[2]),
    .ret_evict      (ret_evict[2]),
    .bist_start     (bank_bist_start_q[2]),
    .bist_done      (bank_bist_done[2]),
    .bist_fail      (bank_bist_fail[2]),
    .bist_idle      (bank_bist_idle[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  gpf_bank u_bank3 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_rst_n[3]),
    .wake           (bank_wake[3]),
    .xbar_valid     (xbar_valid[3]),
    .xbar_beat      (xbar_beat[3]),
    .xbar_data      (xbar_data[3]),
    .xbar_strb      (xbar_strb[3]),
    .xbar_addr      (xbar_addr[3]),
    .xbar_set       (xbar_set[3]),
    .xbar_ctx       (xbar_ctx[3]),
    .xbar_epoch     (xbar_epoch[3]),
    .xbar_credit    (xbar_credit[3]),
    .drain_valid    (drain_valid),
    .drain_ctx      (drain_ctx),
    .drain_oldest   (drain_oldest),
    .drain_closed   (drain_closed),
    .drain_seq      (drain_seq),
    .drain_lost     (drain_lost),
    .drain_flag     (drain_flag[3]),
    .drain_flag_seq (drain_flag_seq[3]),
    .ret_req        (ret_req[3]),
    .ret_grant      (ret_grant[3]),
    .ret_valid      (ret_valid[3]),
    .ret_beat       (ret_beat[3]),
    .ret_data       (ret_data[3]),
    .ret_strb       (ret_strb[3]),
    .ret_addr       (ret_addr[3]),
    .ret_ctx        (ret_ctx[3]),
    .ret_evict      (ret_evict[3]),
    .bist_start     (bank_bist_start_q[3]),
    .bist_done      (bank_bist_done[3]),
    .bist_fail      (bank_bist_fail[3]),
    .bist_idle      (bank_bist_idle[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // ASSERTIONS
  logic bist_engines_on;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bist_engines_on <= 1'b0;
    end else begin
      bist_engines_on <= bist_running & (bist_engines_on | bank_bist_start);
    end
  end

  // The fall of drain_valid needs no wake of its own. The wake ahead of the rise sets the
  // partition's busy flag, which keeps its clock on for the edge that applies the event
  // and takes the fall.
  for (genvar b = 0; b < BANKS; b++) begin : g_wake_check
    a_wake_ahead_of_bank_inputs: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
      ($rose(drain_valid) || $changed(drain_lost) || $changed(ret_grant[b]) || $changed(bank_bist_start_q[b])) |-> $past(bank_wake[b]));
  end

  a_no_host_transfer_in_bist: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) bist_engines_on |-> (host_valid & host_ready) == '0);
  a_no_host_transfer_in_reset: assert property (@(posedge core_clk) core_rst |-> (host_valid & host_ready) == '0);

endmodule
