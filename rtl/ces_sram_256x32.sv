// One 256x32 OpenRAM macro with registered read data on both ports.
module ces_sram_256x32 (
  input  logic        clk,
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [3:0]  p0_mask,
  input  logic [7:0]  p0_address,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_enable,
  input  logic [7:0]  p1_address,
  output logic [31:0] p1_rdata
);

  logic [31:0] p0_dout;
  logic [31:0] p1_dout;
  logic        p0_read_taken;
  logic        p1_read_taken;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!p0_enable),
    .web0   (!p0_write),
    .wmask0 (p0_mask),
    .addr0  (p0_address),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (clk),
    .csb1   (!p1_enable),
    .addr1  (p1_address),
    .dout1  (p1_dout)
  );

  // READ CAPTURE
  // The macro drives dout after the falling edge that follows the address edge, so the data is taken at the next
  // rising edge, and only after a read. Where p0_rdata is left open, synthesis drops its capture flops
  // and dout0 stays unconnected.
  always_ff @(posedge clk) begin
    p0_read_taken <= p0_enable && !p0_write;
    p1_read_taken <= p1_enable;
  end

  always_ff @(posedge clk) begin
    if (p0_read_taken) begin
      p0_rdata <= p0_dout;
    end
    if (p1_read_taken) begin
      p1_rdata <= p1_dout;
    end
  end

endmodule
