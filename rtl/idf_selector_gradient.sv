// Gradient threshold test, gx*gx + gy*gy >= minimum, over two cycles
module idf_selector_gradient (
  input  logic        clk,
  input  logic [7:0]  magnitude_x,
  input  logic [7:0]  magnitude_y,
  input  logic [18:0] negative_minimum,
  output logic        hit
);

  // Each magnitude v is split into nibbles h and l, and v*v = 256*h*h +
  // 32*h*l + l*l. The first cycle forms the small products and adds the like
  // terms with the negated minimum, and the second adds the cross terms. The
  // minimum goes into the first cycle, which has the shallower products, so
  // that the second holds a single carry tree in front of the masks.
  function automatic logic [7:0] product(input logic [3:0] left, input logic [3:0] right);
    return 8'(left) * 8'(right);
  endfunction

  logic [18:0] outer_sum;
  logic [8:0]  cross_sum;

  always_ff @(posedge clk) begin
    outer_sum <= 19'({product(magnitude_x[7:4], magnitude_x[7:4]), product(magnitude_x[3:0], magnitude_x[3:0])})
               + 19'({product(magnitude_y[7:4], magnitude_y[7:4]), product(magnitude_y[3:0], magnitude_y[3:0])})
               + negative_minimum;
    cross_sum <= 9'(product(magnitude_x[7:4], magnitude_x[3:0])) + 9'(product(magnitude_y[7:4], magnitude_y[3:0]));
  end

  // The sum of squares is below 2^17 and the minimum below 2^18, so the sign
  // of a 19-bit margin decides. The cross terms are multiples of 32, so only
  // bits 18 to 5 of the first sum take part in the carry.
  logic [13:0] margin;

  assign margin = outer_sum[18:5] + 14'(cross_sum);
  assign hit = !margin[13];

endmodule
