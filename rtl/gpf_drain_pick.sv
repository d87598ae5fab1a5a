// Round-robin pick of one context among requesting contexts, starting after the last one served.
module gpf_drain_pick
  import gpf_pkg::*;
(
  input  logic [CONTEXTS-1:0] request,
  input  logic [CTX_W-1:0]    pointer,            // last context served
  output logic [CONTEXTS-1:0] grant
);

  logic [CONTEXTS-1:0] upper_mask;
  logic [CONTEXTS-1:0] upper_request;
  logic [CONTEXTS-1:0] upper_grant;
  logic [CONTEXTS-1:0] lower_grant;

  // The lowest set bit of x is x & -x.
  assign upper_mask = ~((CONTEXTS'(2) << pointer) - 1'b1);
  assign upper_request = request & upper_mask;
  assign upper_grant = upper_request & (~upper_request + 1'b1);
  assign lower_grant = request & (~request + 1'b1);
  assign grant = upper_request != '0 ? upper_grant : lower_grant;

endmodule
