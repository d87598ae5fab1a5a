// The bank's seven SRAM macros behind their wrappers, each with its own March C- engine.
module gpf_bank_memories
  import gpf_pkg::*;
  import gpf_bank_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // DATA STORE
  input  logic                      data_ce,
  input  logic                      data_we,
  input  logic [DATA_ADDR_W-1:0]    data_addr,
  input  logic [BEAT_W-1:0]         data_wdata,
  output logic [BEAT_W-1:0]         data_rdata,

  // BYTE ENABLES
  input  logic                      strb_ce,
  input  logic                      strb_we,
  input  logic [LINE_W-1:0]         strb_addr,
  input  logic [2*STRB_W-1:0]       strb_wdata,
  output logic [2*STRB_W-1:0]       strb_rdata,

  // TAGS, ONE MACRO A WAY
  input  logic [WAYS-1:0]           tag_ce,
  input  logic                      tag_we,
  input  logic [SET_W-1:0]          tag_addr,
  input  logic [ADDR_W-1:0]         tag_wdata,
  output logic [WAYS*ADDR_W-1:0]    tag_rdata,

  // BIST
  input  logic                      bist_start,
  output logic                      bist_running,
  output logic [BANK_MACROS-1:0]    bist_done,
  output logic [BANK_MACROS-1:0]    bist_fail
);

  localparam int HALF_W = BEAT_W / 2;

  // Macro order: 0 and 1 data halves, 2 to 5 tag ways, 6 byte enables.
  logic [BANK_MACROS-1:0] running;
  logic [BANK_MACROS-1:0] bist_sel;
  logic [BANK_MACROS-1:0] bist_ce;
  logic [BANK_MACROS-1:0] bist_we;
  logic [BANK_MACROS-1:0] bist_pattern;

  assign bist_running = (running != '0);

  // DATA STORE
  // Each beat is split across both macros at the same address {line, beat}.
  for (genvar half = 0; half < 2; half++) begin : g_data
    logic [DATA_ADDR_W-1:0] bist_addr;

    gpf_sram_256x128 u_sram (
      .clk          (clk),
      .ce           (data_ce),
      .we           (data_we),
      .addr         (data_addr),
      .wdata        (data_wdata[half*HALF_W +: HALF_W]),
      .rdata        (data_rdata[half*HALF_W +: HALF_W]),
      .bist_sel     (bist_sel[half]),
      .bist_ce      (bist_ce[half]),
      .bist_we      (bist_we[half]),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern[half])
    );

    gpf_mbist #(
      .DEPTH (256),
      .WIDTH (HALF_W)
    ) u_bist (
      .clk          (clk),
      .rst          (rst),
      .start        (bist_start),
      .running      (running[half]),
      .done         (bist_done[half]),
      .fail         (bist_fail[half]),
      .bist_sel     (bist_sel[half]),
      .bist_ce      (bist_ce[half]),
      .bist_we      (bist_we[half]),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern[half]),
      .rdata        (data_rdata[half*HALF_W +: HALF_W])
    );
  end

  // TAGS
  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    logic [SET_W-1:0] bist_addr;

    gpf_sram_32x46 u_sram (
      .clk          (clk),
      .ce           (tag_ce[way]),
      .we           (tag_we),
      .addr         (tag_addr),
      .wdata        (tag_wdata),
      .rdata        (tag_rdata[way*ADDR_W +: ADDR_W]),
      .bist_sel     (bist_sel[2+way]),
      .bist_ce      (bist_ce[2+way]),
      .bist_we      (bist_we[2+way]),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern[2+way])
    );

    gpf_mbist #(
      .DEPTH (SETS),
      .WIDTH (ADDR_W)
    ) u_bist (
      .clk          (clk),
      .rst          (rst),
      .start        (bist_start),
      .running      (running[2+way]),
      .done         (bist_done[2+way]),
      .fail         (bist_fail[2+way]),
      .bist_sel     (bist_sel[2+way]),
      .bist_ce      (bist_ce[2+way]),
      .bist_we      (bist_we[2+way]),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern[2+way]),
      .rdata        (tag_rdata[way*ADDR_W +: ADDR_W])
    );
  end

  // BYTE ENABLES
  logic [LINE_W-1:0] strb_bist_addr;

  gpf_sram_128x64 u_strb_sram (
    .clk          (clk),
    .ce           (strb_ce),
    .we           (strb_we),
    .addr         (strb_addr),
    .wdata        (strb_wdata),
    .rdata        (strb_rdata),
    .bist_sel     (bist_sel[6]),
    .bist_ce      (bist_ce[6]),
    .bist_we      (bist_we[6]),
    .bist_addr    (strb_bist_addr),
    .bist_pattern (bist_pattern[6])
  );

  gpf_mbist #(
    .DEPTH (LINES),
    .WIDTH (2 * STRB_W)
  ) u_strb_bist (
    .clk          (clk),
    .rst          (rst),
    .start        (bist_start),
    .running      (running[6]),
    .done         (bist_done[6]),
    .fail         (bist_fail[6]),
    .bist_sel     (bist_sel[6]),
    .bist_ce      (bist_ce[6]),
    .bist_we      (bist_we[6]),
    .bist_addr    (strb_bist_addr),
    .bist_pattern (bist_pattern[6]),
    .rdata        (strb_rdata)
  );

endmodule
