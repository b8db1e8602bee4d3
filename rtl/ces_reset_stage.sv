// One register stage of the synchronized core reset, placed beside its unit.
module ces_reset_stage (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

endmodule
