module eq_energy (
  input  logic        clk,
  input  logic        reset,
  input  logic        u_valid,
  input  logic [2:0]  u_row,
  input  logic [31:0] u_data,
  output logic        energy_valid,
  output logic [34:0] energy
);

  logic [1:0][34:0] square_i;
  logic [1:0][34:0] square_q;
  logic [30:0]      square_sum_i;
  logic [30:0]      square_carry_i;
  logic [30:0]      square_sum_q;
  logic [30:0]      square_carry_q;
  logic             square_valid;
  logic             square_last;
  logic [8:0][34:0] terms;
  logic [34:0]      term_sum;
  logic [34:0]      term_carry;
  logic [34:0]      accumulated;

  // x^2 of a 16-bit x as nine rows. With y = x, or ~x for a negative x,
  // x^2 = y^2 + x15 * (2y + 1). The folded rows i and i + 8 of y^2 do not
  // overlap and share a row.
  function automatic logic [8:0][34:0] square_rows(input logic [15:0] x);
    logic [8:0][34:0] rows;
    logic [14:0]      y;
    y = x[14:0] ^ {15{x[15]}};
    rows = '0;
    for (int i = 0; i < 15; i++) begin
      rows[i % 8][2*i] = y[i];
      for (int j = i + 1; j < 15; j++) begin
        rows[i % 8][i + j + 1] = y[i] & y[j];
      end
    end
    rows[8][15:0] = {16{x[15]}} & {y, 1'b1};
    return rows;
  endfunction

  // carry-save reduction of the first count rows to two
  function automatic logic [1:0][34:0] reduce(input logic [8:0][34:0] rows, input int count);
    logic [8:0][34:0] level;
    logic [34:0]      a;
    logic [34:0]      b;
    logic [34:0]      c;
    level = rows;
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

  // I^2 and Q^2 in carry-save form, each below 2^31
  assign square_i = reduce(square_rows(u_data[15:0]), 9);
  assign square_q = reduce(square_rows(u_data[31:16]), 9);

  always_ff @(posedge clk) begin
    square_sum_i <= square_i[0][30:0];
    square_carry_i <= square_i[1][30:0];
    square_sum_q <= square_q[0][30:0];
    square_carry_q <= square_q[1][30:0];
    square_last <= u_row == 3'd7;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= u_valid;
    end
  end

  // accumulation over the eight rows; the sum of the last row goes straight
  // into the tile's output register, so energy is not a flop
  assign terms[0] = 35'(square_sum_i);
  assign terms[1] = 35'(square_carry_i);
  assign terms[2] = 35'(square_sum_q);
  assign terms[3] = 35'(square_carry_q);
  assign terms[4] = accumulated;
  assign terms[8:5] = '0;
  assign {term_carry, term_sum} = reduce(terms, 5);
  assign energy = term_sum + term_carry;
  assign energy_valid = square_valid & square_last;

  // cleared while row 0 is squared, which keeps a row 0 select off the
  // adder; an update lost to the clear belongs to a finished or abandoned
  // energy
  always_ff @(posedge clk) begin
    if (u_valid && u_row == 3'd0) begin
      accumulated <= '0;
    end else if (square_valid) begin
      accumulated <= energy;
    end
  end

endmodule
