// Drain path of the top: epoch controller, barrier log, staging buffer and media port.
module gpf_drain_path
  import gpf_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst,
  input  logic                                 core_rst_early,   // reset synchronizer output, one edge ahead of core_rst
  input  logic                                 scan_en,
  input  logic                                 bist_running,

  // HOST PORTS
  input  logic [HOSTS-1:0]                     close_valid,
  input  logic [HOSTS-1:0][DOMAIN_W-1:0]       close_domain,
  input  logic [HOSTS-1:0]                     close_cause,
  output logic [HOSTS-1:0]                     close_ready,
  output logic [CONTEXTS-1:0][EPOCH_W-1:0]     current_epoch,
  output logic [HOSTS-1:0]                     cmp_valid,
  output logic [HOSTS-1:0][DOMAIN_W-1:0]       cmp_domain,
  input  logic [HOSTS-1:0]                     host_lost,
  output logic [HOSTS-1:0]                     host_drained,

  // BANKS
  output logic                                 drain_valid,
  output logic [CTX_W-1:0]                     drain_ctx,
  output logic [EPOCH_W-1:0]                   drain_oldest,
  output logic                                 drain_closed,
  output logic                                 drain_seq,
  output logic [HOSTS-1:0]                     drain_lost,
  input  logic [BANKS-1:0][CONTEXTS-1:0]       drain_flag,
  input  logic [BANKS-1:0][CONTEXTS-1:0]       drain_flag_seq,
  output logic [BANKS-1:0]                     drain_wake,       // into each bank's wake flop
  input  logic [BANKS-1:0]                     ret_req,
  output logic [BANKS-1:0]                     ret_grant,
  input  logic [BANKS-1:0]                     ret_valid,
  input  logic [BANKS-1:0]                     ret_beat,
  input  logic [BANKS-1:0][BEAT_W-1:0]         ret_data,
  input  logic [BANKS-1:0][STRB_W-1:0]         ret_strb,
  input  logic [BANKS-1:0][ADDR_W-1:0]         ret_addr,
  input  logic [BANKS-1:0][CTX_W-1:0]          ret_ctx,
  input  logic [BANKS-1:0]                     ret_evict,

  // MEDIA PINS
  output logic                                 media_valid,
  input  logic                                 media_ready,
  output logic [BEAT_W-1:0]                    media_data,
  output logic [STRB_W-1:0]                    media_strb,
  output logic [ADDR_W-1:0]                    media_addr,
  output logic                                 media_last,
  output logic [MEDIA_ID_W-1:0]                media_id,
  input  logic                                 media_ack_valid,
  input  logic [MEDIA_ID_W-1:0]                media_ack_id,

  // STATUS AND LOG READS
  input  logic [CTX_W-1:0]                     status_ctx,
  output logic [31:0]                          ctx_status,
  output logic [15:0]                          bad_ack_count,
  input  logic                                 bad_ack_clear,
  output logic [COUNT_W-1:0]                   staging_used,
  output logic [31:0]                          cycle_count,
  input  logic                                 log_rd_req,
  input  logic [7:0]                           log_rd_index,
  output logic                                 log_rd_valid,
  output logic [63:0]                          log_rd_data,
  output logic                                 back_idle,

  // MEMORY BIST
  input  logic                                 log_bist_sel,
  input  logic                                 log_bist_ce,
  input  logic                                 log_bist_we,
  input  logic [7:0]                           log_bist_addr,
  input  logic                                 log_bist_pattern,
  output logic [63:0]                          log_rdata,
  input  logic [1:0]                           stage_bist_sel,
  input  logic [1:0]                           stage_bist_ce,
  input  logic [1:0]                           stage_bist_we,
  input  logic [2*SLOT_W-1:0]                  stage_bist_addr,
  input  logic [1:0]                           stage_bist_pattern,
  output logic [2*BEAT_W-1:0]                  stage_rdata
);

  // STAGING TO MEDIA PORT
  logic                                        beat_valid;
  logic [BEAT_W-1:0]                           beat_data;
  logic [STRB_W-1:0]                           beat_strb;
  logic [ADDR_W-1:0]                           beat_addr;
  logic                                        beat_last;
  logic [MEDIA_ID_W-1:0]                       beat_id;
  logic                                        beat_space;
  logic                                        line_sent;
  logic [SLOT_W-1:0]                           line_sent_slot;
  logic                                        ack_valid;
  logic [MEDIA_ID_W-1:0]                       ack_id;

  // STAGING TO EPOCH CONTROLLER
  logic [BANKS-1:0]                            ret_wake;
  logic                                        ack_done;
  logic [CTX_W-1:0]                            ack_done_ctx;
  logic [CONTEXTS-1:0]                         ctx_empty;
  logic [CONTEXTS-1:0][COUNT_W-1:0]            ctx_count;
  logic [CONTEXTS-1:0][7:0]                    lines_written;
  logic [CONTEXTS-1:0][7:0]                    lines_evicted;
  logic                                        line_count_clear;
  logic [CTX_W-1:0]                            line_count_ctx;
  logic                                        staging_idle;
  logic                                        event_wake;

  // EPOCH CONTROLLER TO LOG
  logic                                        completion_valid;
  logic [7:0]                                  completion_index;
  logic [63:0]                                 completion_record;
  logic                                        barrier_valid;
  logic [7:0]                                  barrier_index;
  logic [63:0]                                 barrier_record;
  logic                                        barrier_ready;
  logic                                        log_idle;

  assign drain_wake = ret_wake | {BANKS{event_wake}};

  gpf_epoch_ctrl u_epoch_ctrl (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .close_valid       (close_valid),
    .close_domain      (close_domain),
    .close_cause       (close_cause),
    .close_ready       (close_ready),
    .current_epoch     (current_epoch),
    .cmp_valid         (cmp_valid),
    .cmp_domain        (cmp_domain),
    .host_lost         (host_lost),
    .host_drained      (host_drained),
    .drain_valid       (drain_valid),
    .drain_ctx         (drain_ctx),
    .drain_oldest      (drain_oldest),
    .drain_closed      (drain_closed),
    .drain_seq         (drain_seq),
    .drain_lost        (drain_lost),
    .drain_flag        (drain_flag),
    .drain_flag_seq    (drain_flag_seq),
    .event_wake        (event_wake),
    .ctx_empty         (ctx_empty),
    .ctx_count         (ctx_count),
    .ack_done          (ack_done),
    .ack_done_ctx      (ack_done_ctx),
    .lines_written     (lines_written),
    .lines_evicted     (lines_evicted),
    .line_count_clear  (line_count_clear),
    .line_count_ctx    (line_count_ctx),
    .staging_idle      (staging_idle),
    .completion_valid  (completion_valid),
    .completion_index  (completion_index),
    .completion_record (completion_record),
    .barrier_valid     (barrier_valid),
    .barrier_index     (barrier_index),
    .barrier_record    (barrier_record),
    .barrier_ready     (barrier_ready),
    .log_idle          (log_idle),
    .status_ctx        (status_ctx),
    .ctx_status        (ctx_status),
    .cycle_count       (cycle_count),
    .back_idle         (back_idle)
  );

  gpf_barrier_log u_barrier_log (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .completion_valid  (completion_valid),
    .completion_index  (completion_index),
    .completion_record (completion_record),
    .barrier_valid     (barrier_valid),
    .barrier_index     (barrier_index),
    .barrier_record    (barrier_record),
    .barrier_ready     (barrier_ready),
    .log_rd_req        (log_rd_req),
    .log_rd_index      (log_rd_index),
    .log_rd_valid      (log_rd_valid),
    .log_rd_data       (log_rd_data),
    .log_idle          (log_idle),
    .bist_sel          (log_bist_sel),
    .bist_ce           (log_bist_ce),
    .bist_we           (log_bist_we),
    .bist_addr         (log_bist_addr),
    .bist_pattern      (log_bist_pattern),
    .sram_rdata        (log_rdata)
  );

  gpf_staging u_staging (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .bist_running      (bist_running),
    .ret_req           (ret_req),
    .ret_grant         (ret_grant),
    .ret_valid         (ret_valid),
    .ret_beat          (ret_beat),
    .ret_data          (ret_data),
    .ret_strb          (ret_strb),
    .ret_addr          (ret_addr),
    .ret_ctx           (ret_ctx),
    .ret_evict         (ret_evict),
    .ret_wake          (ret_wake),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_strb         (beat_strb),
    .beat_addr         (beat_addr),
    .beat_last         (beat_last),
    .beat_id           (beat_id),
    .beat_space        (beat_space),
    .line_sent         (line_sent),
    .line_sent_slot    (line_sent_slot),
    .ack_valid         (ack_valid),
    .ack_id            (ack_id),
    .ack_done          (ack_done),
    .ack_done_ctx      (ack_done_ctx),
    .bad_ack_count     (bad_ack_count),
    .bad_ack_clear     (bad_ack_clear),
    .ctx_empty         (ctx_empty),
    .ctx_count         (ctx_count),
    .lines_written     (lines_written),
    .lines_evicted     (lines_evicted),
    .line_count_clear  (line_count_clear),
    .line_count_ctx    (line_count_ctx),
    .staging_used      (staging_used),
    .staging_idle      (staging_idle),
    .bist_sel          (stage_bist_sel),
    .bist_ce           (stage_bist_ce),
    .bist_we           (stage_bist_we),
    .bist_addr         (stage_bist_addr),
    .bist_pattern      (stage_bist_pattern),
    .sram_rdata        (stage_rdata)
  );

  gpf_media_port u_media_port (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .core_rst_early    (core_rst_early),
    .scan_en           (scan_en),
    .bist_running      (bist_running),
    .media_valid       (media_valid),
    .media_ready       (media_ready),
    .media_data        (media_data),
    .media_strb        (media_strb),
    .media_addr        (media_addr),
    .media_last        (media_last),
    .media_id          (media_id),
    .media_ack_valid   (media_ack_valid),
    .media_ack_id      (media_ack_id),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_strb         (beat_strb),
    .beat_addr         (beat_addr),
    .beat_last         (beat_last),
    .beat_id           (beat_id),
    .beat_space        (beat_space),
    .line_sent         (line_sent),
    .line_sent_slot    (line_sent_slot),
    .ack_valid         (ack_valid),
    .ack_id            (ack_id)
  );

endmodule
