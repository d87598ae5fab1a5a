// Address hash: the bank and the set of a line address.
module gpf_addr_hash
  import gpf_pkg::*;
(
  input  logic [ADDR_W-1:0]         addr,
  output logic [$clog2(BANKS)-1:0]  bank,
  output logic [SET_W-1:0]          set
);

  logic [SET_W+1:0] fold;

  assign fold = addr_fold(addr);
  assign bank = fold[1:0];
  assign set = fold[SET_W+1:2];

endmodule
