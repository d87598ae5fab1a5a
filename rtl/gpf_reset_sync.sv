// Reset synchronizer: both edges of an outside active-low reset are taken through two plain flops.
module gpf_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst                        // synchronous, active high
);

  // No asynchronous clear here. An asynchronous assertion would reach thousands of
  // synchronous reset and enable pins at unrelated times, so both edges are synchronized.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_async;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
