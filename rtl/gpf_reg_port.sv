// Register port pins on reg_clk, with a request and acknowledge level handshake into the core domain.
module gpf_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_rsp,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  // REG_CLK SIDE
  typedef enum logic [1:0] {
    REG_IDLE,
    REG_LOAD,
    REG_WAIT_ACK,
    REG_WAIT_RELEASE
  } reg_state_t;

  reg_state_t  reg_state;
  logic        cfg_req_q;
  logic        request_level;
  logic        ack_sync;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  // Crossing levels and response words
  logic        ack_level;
  logic        request_sync;
  logic [31:0] response_rdata;
  logic        response_error;

  // The acknowledge synchronizer resets to 1, so that after reg_rst no request is
  // taken until the core's real acknowledge level has been seen low.
  gpf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (reg_clk),
    .rst      (reg_rst),
    .async_in (ack_level),
    .sync_out (ack_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      cfg_req_q <= 1'b0;
    end else begin
      cfg_req_q <= cfg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_state <= REG_IDLE;
      request_level <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end else begin
      case (reg_state)
        REG_IDLE: begin
          if (cfg_req_q && !ack_sync) begin
            reg_state <= REG_LOAD;
          end
        end
        REG_LOAD: begin
          request_level <= 1'b1;
          reg_state <= REG_WAIT_ACK;
        end
        REG_WAIT_ACK: begin
          if (ack_sync) begin
            request_level <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_rdata <= response_rdata;
            cfg_error <= response_error;
            reg_state <= REG_WAIT_RELEASE;
          end
        end
        default: begin
          if (!cfg_req_q) begin
            cfg_ack <= 1'b0;
            reg_state <= REG_IDLE;
          end
        end
      endcase
    end
  end

  // The request fields are loaded one cycle before request_level rises and are held
  // while it is high. They have no reset, because a reset could change them while
  // the core samples them.
  always_ff @(posedge reg_clk) begin
    if (reg_state == REG_IDLE && cfg_req_q && !ack_sync) begin
      held_write <= cfg_write;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // CORE_CLK SIDE
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT_RSP,
    CORE_RESPOND,
    CORE_WAIT_RELEASE
  } core_state_t;

  core_state_t core_state;
  logic        abandoned;               // request level fell before the response

  gpf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state <= CORE_IDLE;
      core_req <= 1'b0;
      ack_level <= 1'b0;
      abandoned <= 1'b0;
      core_write <= 1'b0;
      core_addr <= '0;
      core_wdata <= '0;
    end else begin
      core_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            core_req <= 1'b1;
            core_write <= held_write;
            core_addr <= held_addr;
            core_wdata <= held_wdata;
            abandoned <= 1'b0;
            core_state <= CORE_WAIT_RSP;
          end
        end
        CORE_WAIT_RSP: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (core_rsp) begin
            if (abandoned || !request_sync) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_RESPOND;
            end
          end
        end
        CORE_RESPOND: begin
          ack_level <= 1'b1;
          core_state <= CORE_WAIT_RELEASE;
        end
        default: begin
          if (!request_sync) begin
            ack_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Held from the response until the next one, with no reset, so that a core reset
  // never changes them under a reg_clk capture.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_WAIT_RSP && core_rsp) begin
      response_rdata <= core_rdata;
      response_error <= core_error;
    end
  end

  // CHECKS
  a_rsp_expected: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) core_rsp |-> core_state == CORE_WAIT_RSP);
  a_ack_after_request: assert property (@(posedge reg_clk) disable iff (reg_rst !== 1'b0) $rose(cfg_ack) |-> $past(cfg_req_q));

endmodule
