// Quiet behavioural model of the kit's 512x32 1RW+1R OpenRAM macro, without power pins.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 9;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter T_HOLD = 1;

  input                   clk0;
  input                   csb0;
  input                   web0;
  input  [NUM_WMASKS-1:0] wmask0;
  input  [ADDR_WIDTH-1:0] addr0;
  input  [DATA_WIDTH-1:0] din0;
  output [DATA_WIDTH-1:0] dout0;
  input                   clk1;
  input                   csb1;
  input  [ADDR_WIDTH-1:0] addr1;
  output [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];
  reg [DATA_WIDTH-1:0] dout0;
  reg [DATA_WIDTH-1:0] dout1;

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;

  wire write0 = !csb0_reg && !web0_reg;
  wire read0 = !csb0_reg && web0_reg;
  wire read1 = !csb1_reg;
  wire collision = write0 && read1 && (addr0_reg == addr1_reg);

  // INPUT REGISTERS
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // Like the kit's model, dout goes unknown shortly after each rising edge and holds data only after a read.
  always @(posedge clk0) begin
    dout0 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  always @(posedge clk1) begin
    dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // WRITE PORT 0
  always @(negedge clk0) begin
    for (int byte_index = 0; byte_index < NUM_WMASKS; byte_index++) begin
      if (write0 && wmask0_reg[byte_index]) begin
        mem[addr0_reg][8*byte_index +: 8] <= din0_reg[8*byte_index +: 8];
      end
    end
  end

  // READ PORTS
  // A port 1 read of the row that port 0 writes in the same cycle returns unknown data.
  always @(negedge clk0) begin
    if (read0) begin
      dout0 <= #(DELAY) mem[addr0_reg];
    end
  end

  always @(negedge clk1) begin
    if (read1 && collision) begin
      dout1 <= #(DELAY) {DATA_WIDTH{1'bx}};
    end else if (read1) begin
      dout1 <= #(DELAY) mem[addr1_reg];
    end
  end

endmodule
