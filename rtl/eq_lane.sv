module eq_lane #(
  parameter int ROW_CYCLES = 2
) (
  input  logic                        clk,
  input  logic [15:0]                 channel,
  input  logic [31:0]                 vector,
  input  logic                        active,
  input  logic                        conjugate,
  input  logic                        accumulate,
  input  logic                        first_row,
  input  logic [1:0]                  slot,
  output logic [24:0]                 product_sum_i,
  output logic [24:0]                 product_carry_i,
  output logic [24:0]                 product_sum_q,
  output logic [24:0]                 product_carry_q,
  output logic [ROW_CYCLES-1:0][27:0] sum_i,
  output logic [ROW_CYCLES-1:0][27:0] sum_q
);

  // Every Booth row is kept with its sign bit inverted, which adds 2^16 at
  // the row's weight. The product leaves as a sum and a carry without these
  // eight terms, so product = sum + carry + PRODUCT_OFFSET modulo 2^28.
  localparam int PRODUCT_OFFSET = -2 * (1 + 4 + 16 + 64) * 2**16;
  localparam logic [27:0] SUM_START = 28'(8 * PRODUCT_OFFSET);

  logic [3:0]            i_one;
  logic [3:0]            i_two;
  logic [3:0]            i_negative;
  logic [3:0]            q_one;
  logic [3:0]            q_two;
  logic [3:0]            q_negative;
  logic [15:0]           w_i;
  logic [15:0]           w_q;
  logic [8:0][24:0]      rows_i;
  logic [8:0][24:0]      rows_q;
  logic [ROW_CYCLES-1:0] load;
  logic [ROW_CYCLES-1:0] start;

  // radix-4 digits of a channel part as one, two and negative flags; the
  // conjugate flips every sign
  function automatic logic [11:0] booth(input logic [7:0] value, input logic negate);
    logic [8:0] bits;
    logic [3:0] one;
    logic [3:0] two;
    logic [3:0] negative;
    bits = {value, 1'b0};
    for (int d = 0; d < 4; d++) begin
      one[d] = bits[2*d+1] ^ bits[2*d];
      two[d] = (bits[2*d+2] & ~bits[2*d+1] & ~bits[2*d]) | (~bits[2*d+2] & bits[2*d+1] & bits[2*d]);
      negative[d] = bits[2*d+2] ^ negate;
    end
    return {negative, two, one};
  endfunction

  // one digit times a vector part at weight 4^d, sign bit inverted; a
  // negative digit is the complement here and gets its 1 in the correction row
  function automatic logic [24:0] booth_row(input logic [15:0] x, input logic one, input logic two, input logic negative, input int d);
    logic [16:0] multiple;
    multiple = ({17{one}} & {x[15], x}) | ({17{two}} & {x, 1'b0});
    multiple = multiple ^ {17{negative}};
    multiple[16] = ~multiple[16];
    return 25'(multiple) << (2 * d);
  endfunction

  // a * x + b * y as eight Booth rows and the correction row
  function automatic logic [8:0][24:0] part_rows(input logic [15:0] x, input logic [3:0] a_one, input logic [3:0] a_two, input logic [3:0] a_negative, input logic [15:0] y, input logic [3:0] b_one, input logic [3:0] b_two, input logic [3:0] b_negative);
    logic [8:0][24:0] rows;
    rows = '0;
    for (int d = 0; d < 4; d++) begin
      rows[d] = booth_row(x, a_one[d], a_two[d], a_negative[d], d);
      rows[4+d] = booth_row(y, b_one[d], b_two[d], b_negative[d], d);
      rows[8][2*d] = a_negative[d] ^ b_negative[d];
      rows[8][2*d+1] = a_negative[d] & b_negative[d];
    end
    return rows;
  endfunction

  // carry-save reduction to two rows
  function automatic logic [1:0][24:0] reduce(input logic [8:0][24:0] rows);
    logic [8:0][24:0] level;
    logic [24:0]      a;
    logic [24:0]      b;
    logic [24:0]      c;
    int               count;
    level = rows;
    count = 9;
    while (count > 2) begin
      for (int g = 0; g < count / 3; g++) begin
        a = level[3*g];
        b = level[3*g+1];
        c = level[3*g+2];
        level[2*g] = a ^ b ^ c;
        level[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int k = 3 * (count / 3); k < count; k++) begin
        level[k - count / 3] = level[k];
      end
      count = count - count / 3;
    end
    return {level[1], level[0]};
  endfunction

  function automatic logic [27:0] add3(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    return (a ^ b ^ c) + (((a & b) | (a & c) | (b & c)) << 1);
  endfunction

  // operand flops, the channel as Booth digits
  always_ff @(posedge clk) begin
    if (!active) begin
      {i_negative, i_two, i_one} <= '0;
      {q_negative, q_two, q_one} <= '0;
    end else begin
      {i_negative, i_two, i_one} <= booth(channel[7:0], 1'b0);
      {q_negative, q_two, q_one} <= booth(channel[15:8], conjugate);
    end
    w_i <= vector[15:0];
    w_q <= vector[31:16];
  end

  // complex product in carry-save form, I = hI wI - hQ wQ and Q = hI wQ + hQ wI
  assign rows_i = part_rows(w_i, i_one, i_two, i_negative, w_q, q_one, q_two, ~q_negative);
  assign rows_q = part_rows(w_q, i_one, i_two, i_negative, w_i, q_one, q_two, q_negative);

  always_ff @(posedge clk) begin
    {product_carry_i, product_sum_i} <= reduce(rows_i);
    {product_carry_q, product_sum_q} <= reduce(rows_q);
  end

  // layer sums of MF and P2, each started from the offsets of its eight
  // products; the controls arrive a cycle ahead
  always_ff @(posedge clk) begin
    for (int c = 0; c < ROW_CYCLES; c++) begin
      load[c] <= accumulate && slot == 2'(c);
      start[c] <= first_row && slot == 2'(c);
    end
  end

  for (genvar c = 0; c < ROW_CYCLES; c++) begin : g_sum
    always_ff @(posedge clk) begin
      if (load[c]) begin
        sum_i[c] <= add3(start[c] ? SUM_START : sum_i[c], 28'(product_sum_i), 28'(product_carry_i));
        sum_q[c] <= add3(start[c] ? SUM_START : sum_q[c], 28'(product_sum_q), 28'(product_carry_q));
      end
    end
  end

endmodule
