// Two-flop synchronizer that turns an asynchronous reset into a synchronous one.
module ces_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk) begin
    stage_first <= reset_in_n;
    stage_last  <= stage_first;
  end

  assign reset_out_n = stage_last;

endmodule
