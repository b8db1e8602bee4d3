// Free-running count of core clock cycles for packet arrival times.
module ces_timebase (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] time_count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_count <= '0;
    end else begin
      time_count <= time_count + 32'd1;
    end
  end

endmodule
