// Lowest set bit of a request vector, as a balanced tree of two-way picks

module msc_find_first #(
  parameter WIDTH = 144,
  parameter INDEX_WIDTH = 8
) (
  input  [WIDTH-1:0]       request,
  output                   found,
  output [INDEX_WIDTH-1:0] index
);

  localparam SIZE = 1 << INDEX_WIDTH;

  reg [SIZE-1:0]             found_bits;
  reg [SIZE*INDEX_WIDTH-1:0] index_bits;
  integer level;
  integer node;

  function [INDEX_WIDTH-1:0] level_bit;
    input integer position;
    integer position_bit;
    begin
      for (position_bit = 0; position_bit < INDEX_WIDTH; position_bit = position_bit + 1) begin
        level_bit[position_bit] = (position_bit == position);
      end
    end
  endfunction

  // Node n of a level is rebuilt from nodes 2n and 2n+1 of the level below, lower one first
  always @(*) begin
    found_bits = {SIZE{1'b0}};
    found_bits[WIDTH-1:0] = request;
    index_bits = {(SIZE*INDEX_WIDTH){1'b0}};
    for (level = 0; level < INDEX_WIDTH; level = level + 1) begin
      for (node = 0; node < (SIZE >> (level + 1)); node = node + 1) begin
        index_bits[node*INDEX_WIDTH +: INDEX_WIDTH] = found_bits[2*node]
                                                      ? index_bits[2*node*INDEX_WIDTH +: INDEX_WIDTH]
                                                      : (index_bits[(2*node+1)*INDEX_WIDTH +: INDEX_WIDTH] | level_bit(level));
        found_bits[node] = found_bits[2*node] | found_bits[2*node+1];
      end
    end
  end

  assign found = found_bits[0];
  assign index = index_bits[INDEX_WIDTH-1:0];

endmodule
