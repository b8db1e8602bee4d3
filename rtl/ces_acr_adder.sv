// Sklansky parallel-prefix adder for the ACR datapath.
module ces_acr_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int prefix_levels(int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0] level_generate;
  logic [WIDTH-1:0] level_propagate;

  assign propagate = a ^ b;

  // PREFIX TREE
  // Bit i holds the generate and propagate of bits i down to 0, with the carry-in folded into bit 0.
  always_comb begin
    group_generate  = (a & b) | {{(WIDTH-1){1'b0}}, propagate[0] & carry_in};
    group_propagate = propagate;
    for (int level = 0; level < LEVELS; level++) begin
      level_generate  = group_generate;
      level_propagate = group_propagate;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (((bit_index >> level) & 1) == 1) begin
          level_generate[bit_index]  = group_generate[bit_index] |
                                       (group_propagate[bit_index] & group_generate[((bit_index >> level) << level) - 1]);
          level_propagate[bit_index] = group_propagate[bit_index] & group_propagate[((bit_index >> level) << level) - 1];
        end
      end
      group_generate  = level_generate;
      group_propagate = level_propagate;
    end
  end

  assign sum = propagate ^ {group_generate[WIDTH-2:0], carry_in};

endmodule
