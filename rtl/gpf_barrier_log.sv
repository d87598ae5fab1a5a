// Barrier log: one 256x64 SRAM holding a barrier record and a completion record for every live epoch.
module gpf_barrier_log (
  input  logic           core_clk,
  input  logic           core_rst,
  input  logic           scan_en,

  // RECORDS
  input  logic           completion_valid,       // written in the next cycle, never waits
  input  logic [7:0]     completion_index,
  input  logic [63:0]    completion_record,
  input  logic           barrier_valid,
  input  logic [7:0]     barrier_index,
  input  logic [63:0]    barrier_record,
  output logic           barrier_ready,          // a barrier record offered now is taken

  // REGISTER PORT READS
  input  logic           log_rd_req,
  input  logic [7:0]     log_rd_index,
  output logic           log_rd_valid,
  output logic [63:0]    log_rd_data,
  output logic           log_idle,

  // MEMORY BIST
  input  logic           bist_sel,
  input  logic           bist_ce,
  input  logic           bist_we,
  input  logic [7:0]     bist_addr,
  input  logic           bist_pattern,
  output logic [63:0]    sram_rdata
);

  logic                  completion_pending;
  logic [7:0]            completion_index_q;
  logic [63:0]           completion_record_q;
  logic                  completion_clk;
  logic                  barrier_pending;
  logic [7:0]            barrier_index_q;
  logic [63:0]           barrier_record_q;
  logic                  barrier_load;
  logic                  barrier_clk;
  logic                  read_pending;
  logic [7:0]            read_index;
  logic                  read_issue;
  logic                  write_barrier;
  logic                  sram_ce;
  logic                  sram_we;
  logic [7:0]            sram_addr;
  logic [63:0]           sram_wdata;

  // RECORD REGISTERS
  // Completion records come at most one a cycle and are written the cycle after, so their
  // register is always free. A barrier record waits behind a completion record, and the
  // epoch controller holds the next close until barrier_ready.
  gpf_clock_gate u_completion_gate (
    .clk         (core_clk),
    .enable      (completion_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    completion_index_q <= completion_index;
    completion_record_q <= completion_record;
  end

  assign barrier_ready = !barrier_pending || !completion_pending;
  assign barrier_load = barrier_valid && barrier_ready;
  assign write_barrier = barrier_pending && !completion_pending;

  gpf_clock_gate u_barrier_gate (
    .clk         (core_clk),
    .enable      (barrier_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (barrier_clk)
  );

  always_ff @(posedge barrier_clk) begin
    barrier_index_q <= barrier_index;
    barrier_record_q <= barrier_record;
  end

  // PORT SCHEDULE
  // Completion record first, then barrier record, then a read in a cycle that no write uses.
  assign read_issue = read_pending && !completion_pending && !barrier_pending;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      completion_pending <= 1'b0;
      barrier_pending <= 1'b0;
      read_pending <= 1'b0;
      read_index <= '0;
      log_rd_valid <= 1'b0;
      log_idle <= 1'b1;
    end else begin
      completion_pending <= completion_valid;
      barrier_pending <= barrier_load || (barrier_pending && completion_pending);
      if (log_rd_req) begin
        read_pending <= 1'b1;
        read_index <= log_rd_index;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end
      log_rd_valid <= read_issue;
      log_idle <= !completion_valid && !barrier_load && !(barrier_pending && completion_pending);
    end
  end

  assign sram_ce = completion_pending || barrier_pending || read_issue;
  assign sram_we = completion_pending || barrier_pending;
  assign sram_addr = completion_pending ? completion_index_q : write_barrier ? barrier_index_q : read_index;
  assign sram_wdata = completion_pending ? completion_record_q : barrier_record_q;

  gpf_sram_256x64 u_sram (
    .clk          (core_clk),
    .ce           (sram_ce),
    .we           (sram_we),
    .addr         (sram_addr),
    .wdata        (sram_wdata),
    .rdata        (sram_rdata),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern)
  );

  // The word is valid only in the cycle after the read, because a following write changes the macro output.
  assign log_rd_data = sram_rdata;

  // ASSERTIONS
  // Each is off while the reset is 1 or still unknown, because flops start at any value.
  one_read_at_a_time: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    log_rd_req |-> !read_pending);

  barrier_offer_taken: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
    barrier_valid |-> barrier_ready);

endmodule
