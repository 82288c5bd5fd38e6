// Lowest set bit, as a tree of pairs
module pdr_lowest_one #(
  parameter int BITS = 6
) (
  input  logic [(1 << BITS)-1:0] bits,
  output logic found,
  output logic [BITS-1:0] index
);

  localparam int WIDTH = 1 << BITS;

  // Node n of level l covers bits n * 2^l to (n + 1) * 2^l - 1
  logic [BITS:0][WIDTH-1:0] level_found;
  logic [BITS:0][WIDTH-1:0][BITS-1:0] level_index;

  assign level_found[0] = bits;
  assign level_index[0] = '0;

  for (genvar l = 1; l <= BITS; l++) begin : gen_level
    for (genvar n = 0; n < WIDTH; n++) begin : gen_node
      if (n < (WIDTH >> l)) begin : gen_pair
        logic low_found;
        logic [BITS-1:0] low_index;
        logic [BITS-1:0] high_index;

        assign low_found = level_found[l-1][2*n];
        assign low_index = level_index[l-1][2*n];
        assign high_index = level_index[l-1][2*n+1] | BITS'(1 << (l - 1));
        assign level_found[l][n] = low_found | level_found[l-1][2*n+1];
        assign level_index[l][n] = low_found ? low_index : high_index;
      end else begin : gen_unused
        assign level_found[l][n] = 1'b0;
        assign level_index[l][n] = '0;
      end
    end
  end

  assign found = level_found[BITS][0];
  assign index = level_index[BITS][0];

endmodule
