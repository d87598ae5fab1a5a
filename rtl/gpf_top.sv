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

endmodule
