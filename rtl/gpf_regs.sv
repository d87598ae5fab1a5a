// Core-side register file behind the register port.
module gpf_regs
  import gpf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // REQUESTS FROM THE REGISTER PORT
  input  logic                                   core_req,
  input  logic                                   core_write,
  input  logic [11:0]                            core_addr,
  input  logic [31:0]                            core_wdata,
  output logic                                   core_rsp,
  output logic [31:0]                            core_rdata,
  output logic                                   core_error,

  // HOST PORTS
  output logic [HOSTS-1:0][DOMAINS_PER_HOST-1:0] domain_en,
  input  logic [HOSTS-1:0]                       drop_pulse,
  input  logic [HOSTS-1:0]                       proto_pulse,
  input  logic [HOSTS-1:0]                       drain_done_pulse,
  input  logic [HOSTS-1:0][3:0]                  host_status,

  // BACK END
  output logic [CTX_W-1:0]                       status_ctx,
  input  logic [31:0]                            ctx_status,
  input  logic [15:0]                            bad_ack_count,
  output logic                                   bad_ack_clear,
  input  logic [COUNT_W-1:0]                     staging_used,
  input  logic [31:0]                            cycle_count,
  output logic                                   log_rd_req,
  output logic [7:0]                             log_rd_index,
  input  logic                                   log_rd_valid,
  input  logic [63:0]                            log_rd_data
);

  localparam logic [31:0] BLOCK_ID = 32'h47504631;
  localparam logic [31:0] CONFIG = 32'((SLOTS << 10) | (EPOCHS << 5) | DOMAINS_PER_HOST);

  // ADDRESS MAP
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_DOMAIN_EN = 10'h004;      // four words, one per host
  localparam logic [9:0] ADDR_HOST_STATUS = 10'h008;
  localparam logic [9:0] ADDR_DRAIN_DONE = 10'h009;
  localparam logic [9:0] ADDR_DROP_COUNT = 10'h00C;     // four words, one per host
  localparam logic [9:0] ADDR_PROTO_ERR = 10'h010;
  localparam logic [9:0] ADDR_BAD_ACK = 10'h011;
  localparam logic [9:0] ADDR_CTX_SELECT = 10'h014;
  localparam logic [9:0] ADDR_CTX_STATUS = 10'h015;
  localparam logic [9:0] ADDR_LOG_INDEX = 10'h018;
  localparam logic [9:0] ADDR_LOG_LO = 10'h019;
  localparam logic [9:0] ADDR_LOG_HI = 10'h01A;
  localparam logic [9:0] ADDR_STAGING = 10'h01C;
  localparam logic [9:0] ADDR_CYCLES = 10'h01D;

  logic [9:0]              word;
  logic                    aligned;
  logic                    write;
  logic                    read_log;
  logic                    log_wait;
  logic                    access_q;
  logic                    access_clk;
  logic [9:0]              word_q;
  logic                    read_q;
  logic                    aligned_q;
  logic                    mapped;
  logic [31:0]             read_word;
  logic                    respond;
  logic [31:0]             response_word;
  logic                    rdata_clk;

  logic [HOSTS-1:0]        drain_done;
  logic [HOSTS-1:0][15:0]  drop_count;
  logic                    unused_write_bits;     // no register is wider than eight bits
  logic [HOSTS-1:0]        drop_event;
  logic [HOSTS-1:0]        proto_event;
  logic [HOSTS-1:0]        drain_event;
  logic [15:0]             proto_count;
  logic [7:0]              log_index;
  logic [31:0]             log_high;
  logic [2:0]              proto_events;
  logic                    domain_en_write;
  logic                    select_write;
  logic                    domain_clk;
  logic                    select_clk;
  logic                    log_high_clk;

  // DECODE
  assign unused_write_bits = ^core_wdata[31:8];
  assign word = core_addr[11:2];
  assign aligned = (core_addr[1:0] == 2'b00);
  assign write = core_req & core_write & aligned;
  assign read_log = core_req & ~core_write & aligned & (word == ADDR_LOG_LO);

  // The read side works from the registered address, so a read is answered two edges
  // after the request and the wide read multiplexer has a cycle of its own.
  gpf_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (core_req | rst),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (rst) begin
      word_q <= '0;
      read_q <= 1'b0;
      aligned_q <= 1'b0;
    end else begin
      word_q <= word;
      read_q <= ~core_write;
      aligned_q <= aligned;
    end
  end

  always_comb begin
    mapped = 1'b1;
    read_word = '0;
    case (word_q)
      ADDR_ID: begin
        read_word = BLOCK_ID;
      end
      ADDR_CONFIG: begin
        read_word = CONFIG;
      end
      ADDR_DOMAIN_EN, ADDR_DOMAIN_EN + 10'd1, ADDR_DOMAIN_EN + 10'd2, ADDR_DOMAIN_EN + 10'd3: begin
        read_word = 32'(domain_en[word_q[1:0]]);
      end
      ADDR_HOST_STATUS: begin
        read_word = 32'(host_status);
      end
      ADDR_DRAIN_DONE: begin
        read_word = 32'(drain_done);
      end
      ADDR_DROP_COUNT, ADDR_DROP_COUNT + 10'd1, ADDR_DROP_COUNT + 10'd2, ADDR_DROP_COUNT + 10'd3: begin
        read_word = 32'(drop_count[word_q[1:0]]);
      end
      ADDR_PROTO_ERR: begin
        read_word = 32'(proto_count);
      end
      ADDR_BAD_ACK: begin
        read_word = 32'(bad_ack_count);
      end
      ADDR_CTX_SELECT: begin
        read_word = 32'(status_ctx);
      end
      ADDR_CTX_STATUS: begin
        read_word = ctx_status;
      end
      ADDR_LOG_INDEX: begin
        read_word = 32'(log_index);
      end
      ADDR_LOG_HI: begin
        read_word = log_high;
      end
      ADDR_STAGING: begin
        read_word = 32'(staging_used);
      end
      ADDR_CYCLES: begin
        read_word = cycle_count;
      end
      default: begin
        mapped = (word_q == ADDR_LOG_LO);
      end
    endcase
  end

  // RESPONSE

  // A LOG_DATA_LO read waits for the barrier log.
  assign respond = access_q | (log_wait & log_rd_valid);
  assign response_word = log_wait ? log_rd_data[31:0] : ((read_q & mapped & aligned_q) ? read_word : 32'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
      core_rsp <= 1'b0;
      core_error <= 1'b0;
      log_wait <= 1'b0;
      log_rd_req <= 1'b0;
    end else begin
      access_q <= core_req & ~read_log;
      core_rsp <= respond;
      if (respond) begin
        core_error <= ~log_wait & ~(mapped & aligned_q);
      end
      log_wait <= read_log | (log_wait & ~log_rd_valid);
      log_rd_req <= read_log;
    end
  end

  gpf_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (respond | rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      core_rdata <= '0;
    end else begin
      core_rdata <= response_word;
    end
  end

  gpf_clock_gate u_log_high_gate (
    .clk         (clk),
    .enable      ((log_wait & log_rd_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (log_high_clk)
  );

  always_ff @(posedge log_high_clk) begin
    if (rst) begin
      log_high <= '0;
    end else begin
      log_high <= log_rd_data[63:32];
    end
  end

  // CONFIGURATION
  assign domain_en_write = write & (word[9:2] == ADDR_DOMAIN_EN[9:2]);
  assign select_write = write & ((word == ADDR_CTX_SELECT) | (word == ADDR_LOG_INDEX));

  gpf_clock_gate u_domain_gate (
    .clk         (clk),
    .enable      (domain_en_write | rst),
    .test_enable (scan_en),
    .gated_clk   (domain_clk)
  );

  always_ff @(posedge domain_clk) begin
    for (int h = 0; h < HOSTS; h++) begin
      if (rst) begin
        domain_en[h] <= '1;
      end else if (word[1:0] == 2'(h)) begin
        domain_en[h] <= core_wdata[DOMAINS_PER_HOST-1:0];
      end
    end
  end

  gpf_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_write | rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst) begin
      status_ctx <= '0;
      log_index <= '0;
    end else if (word == ADDR_CTX_SELECT) begin
      status_ctx <= core_wdata[CTX_W-1:0];
    end else begin
      log_index <= core_wdata[7:0];
    end
  end

  assign log_rd_index = log_index;

  // COUNTS

  // Events are registered before they are counted, to keep the host port decode and the
  // count adders in separate cycles. A clear in the same cycle as a registered event
  // leaves the count at that cycle's events.
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_event <= '0;
      proto_event <= '0;
      drain_event <= '0;
    end else begin
      drop_event <= drop_pulse;
      proto_event <= proto_pulse;
      drain_event <= drain_done_pulse;
    end
  end

  always_comb begin
    proto_events = '0;
    for (int h = 0; h < HOSTS; h++) begin
      proto_events = proto_events + 3'(proto_event[h]);
    end
  end

  for (genvar h = 0; h < HOSTS; h++) begin : g_drop
    logic        drop_clear;
    logic        drop_clk;
    logic [15:0] count;

    assign drop_clear = write & (word == ADDR_DROP_COUNT + 10'(h));

    gpf_clock_gate u_drop_gate (
      .clk         (clk),
      .enable      (drop_event[h] | drop_clear | rst),
      .test_enable (scan_en),
      .gated_clk   (drop_clk)
    );

    always_ff @(posedge drop_clk) begin
      if (rst) begin
        count <= '0;
      end else if (drop_clear) begin
        count <= 16'(drop_event[h]);
      end else if (count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign drop_count[h] = count;
  end

  logic        proto_clear;
  logic        proto_clk;
  logic        proto_overflow;

  // At most four events come in a cycle, so the count can only pass 0xFFFF from 0xFFFC
  // up. The overflow is found from the two low bits, off the adder's carry chain.
  assign proto_clear = write & (word == ADDR_PROTO_ERR);
  assign proto_overflow = (&proto_count[15:2]) & ((3'(proto_count[1:0]) + proto_events) > 3'd3);

  gpf_clock_gate u_proto_gate (
    .clk         (clk),
    .enable      ((proto_events != '0) | proto_clear | rst),
    .test_enable (scan_en),
    .gated_clk   (proto_clk)
  );

  always_ff @(posedge proto_clk) begin
    if (rst) begin
      proto_count <= '0;
    end else if (proto_clear) begin
      proto_count <= 16'(proto_events);
    end else if (proto_overflow) begin
      proto_count <= 16'hFFFF;
    end else begin
      proto_count <= proto_count + 16'(proto_events);
    end
  end

  assign bad_ack_clear = write & (word == ADDR_BAD_ACK);

  // A drain completion in the same cycle as its clear stays set.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_done <= '0;
    end else if (write && word == ADDR_DRAIN_DONE) begin
      drain_done <= (drain_done & ~core_wdata[HOSTS-1:0]) | drain_event;
    end else begin
      drain_done <= drain_done | drain_event;
    end
  end

  // ASSERTIONS
  a_one_access_at_a_time: assert property (@(posedge clk) disable iff (rst !== 1'b0) core_req |-> !(log_wait || access_q));
  a_log_answer_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0) log_rd_valid |-> log_wait);

endmodule
