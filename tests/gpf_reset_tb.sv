// Control outputs of the top known from reset on, in four states from an unknown start.
`timescale 1ns/1ps
module gpf_reset_tb;

  localparam real CORE_NS = 1.176;
  localparam real REG_NS = 10.0;
  localparam real TCK_NS = 40.0;
  localparam real RESET_NS = 100.0;   // 85 core, 10 register port and 2 TAP cycles
  localparam real AFTER_NS = 400.0;   // 340 core, 40 register port and 10 TAP cycles
  localparam int SETTLE_EDGES = 3;    // outputs are specified from the third edge that samples a reset low

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;
  logic trst_n;

  always #(CORE_NS / 2) core_clk = ~core_clk;
  always #(REG_NS / 2) reg_clk = ~reg_clk;
  always #(TCK_NS / 2) tck = ~tck;

  wire [3:0] host_ready;
  wire [3:0] host_cmp_valid;
  wire [15:0] host_cmp_domain;
  wire media_valid;
  wire [255:0] media_data;
  wire [31:0] media_strb;
  wire [45:0] media_addr;
  wire media_last;
  wire [6:0] media_id;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire cfg_error;
  wire tap_tdo;
  wire [15:0] scan_out;

  // IDLE INPUTS
  // Hosts are attached and the media is ready, with no traffic, requests or test.
  gpf_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .host_valid(4'b0),
    .host_ready(host_ready),
    .host_data(1024'b0),
    .host_strb(128'b0),
    .host_addr(184'b0),
    .host_last(4'b0),
    .host_barrier(4'b0),
    .host_domain(16'b0),
    .host_link_up(4'b1111),
    .host_cmp_valid(host_cmp_valid),
    .host_cmp_domain(host_cmp_domain),
    .media_valid(media_valid),
    .media_ready(1'b1),
    .media_data(media_data),
    .media_strb(media_strb),
    .media_addr(media_addr),
    .media_last(media_last),
    .media_id(media_id),
    .media_ack_valid(1'b0),
    .media_ack_id(7'b0),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(12'b0),
    .cfg_wdata(32'b0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .tap_tms(1'b1),
    .tap_tdi(1'b0),
    .tap_tdo(tap_tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // CHECKS
  // Each output is named once, at the first time it is unknown.
  string unknown [string];
  int core_edges = 0;
  int reg_edges = 0;

  function automatic void expect_known(string name, logic [31:0] value);
    if ($isunknown(value) && !unknown.exists(name)) begin
      unknown[name] = $sformatf("%0.3f ns", $realtime);
      $display("unknown: %s at %0.3f ns", name, $realtime);
    end
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges > SETTLE_EDGES) begin
      #(CORE_NS / 4);
      expect_known("host_ready", host_ready);
      expect_known("host_cmp_valid", host_cmp_valid);
      expect_known("media_valid", media_valid);
      expect_known("media_last", media_last);
    end
  end

  always @(posedge reg_clk) begin
    reg_edges++;
    if (reg_edges > SETTLE_EDGES) begin
      #(REG_NS / 4);
      expect_known("cfg_ack", cfg_ack);
      expect_known("cfg_error", cfg_error);
    end
  end

  // TDO changes on the falling edge of tck and is read at the rising one.
  always @(posedge tck) expect_known("tap_tdo", tap_tdo);

  // RESET SEQUENCE
  // Resets start unknown and fall a little later, so that the TAP's asynchronous reset sees
  // an edge, as it does at power-up.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    #(REG_NS / 3);
    reg_rst_n = 1'b1;
    #(TCK_NS / 3);
    trst_n = 1'b1;
    #(AFTER_NS);
    $display("core edges %0d, register port edges %0d", core_edges, reg_edges);
    $display("FIGURE reset_unknown_outputs %0d", unknown.num());
    if (unknown.num() == 0) begin
      $display("PASS  every control output known from the third edge in reset to %0.1f ns after it", AFTER_NS);
    end else begin
      $display("FAIL  %0d control outputs unknown", unknown.num());
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
