// Carry-save square of a value given as ones' complement magnitude and sign.
module sca_burst_square (
  input  logic [13:0] magnitude,
  input  logic        negative,
  output logic [28:0] sum_row,
  output logic [28:0] carry_row
);

  // The value is magnitude for a positive input and -(magnitude + 1) for a
  // negative one, so its square is magnitude^2 + negative * (2 * magnitude + 1).
  // Every row and every partial sum is at most 2^28, so no carry leaves bit 28.

  function automatic logic [28:0] product_row(input logic [13:0] value, input int unsigned index);
    logic [28:0] row;
    row = '0;
    if (value[index]) begin
      row = 29'(value >> (index + 1)) << (2 * index + 2);
      row[2 * index] = 1'b1;
    end
    return row;
  endfunction

  function automatic logic [57:0] compress(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    logic [28:0] sum;
    logic [28:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [28:0] rows [0:8];
  logic [28:0] first_level [0:5];
  logic [28:0] second_level [0:3];
  logic [28:0] third_level [0:1];

  // Partial products, folded so that rows with disjoint columns share a line
  always_comb begin
    rows[0] = product_row(magnitude, 0) | product_row(magnitude, 8) | product_row(magnitude, 12);
    rows[1] = product_row(magnitude, 1) | product_row(magnitude, 9) | product_row(magnitude, 13);
    rows[2] = product_row(magnitude, 2) | product_row(magnitude, 10);
    rows[3] = product_row(magnitude, 3) | product_row(magnitude, 11);
    rows[4] = product_row(magnitude, 4);
    rows[5] = product_row(magnitude, 5);
    rows[6] = product_row(magnitude, 6);
    rows[7] = product_row(magnitude, 7);
    rows[8] = negative ? 29'({magnitude, 1'b1}) : '0;
  end

  // Four levels of 3:2 compression, nine rows down to two
  always_comb begin
    {first_level[1], first_level[0]} = compress(rows[0], rows[1], rows[2]);
    {first_level[3], first_level[2]} = compress(rows[3], rows[4], rows[5]);
    {first_level[5], first_level[4]} = compress(rows[6], rows[7], rows[8]);
    {second_level[1], second_level[0]} = compress(first_level[0], first_level[1], first_level[2]);
    {second_level[3], second_level[2]} = compress(first_level[3], first_level[4], first_level[5]);
    {third_level[1], third_level[0]} = compress(second_level[0], second_level[1], second_level[2]);
    {carry_row, sum_row} = compress(third_level[0], third_level[1], second_level[3]);
  end

endmodule
