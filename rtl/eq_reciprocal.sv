module eq_reciprocal (
  input  logic        clk,
  input  logic        load,
  input  logic [51:0] value,
  output logic [15:0] next_mantissa,
  output logic [15:0] mantissa,
  output logic [5:0]  top,
  output logic        zero,
  output logic [14:0] seed
);

  // The Newton step of recip() takes two products, which the recursion forms
  // on its scalar multiplier. This unit holds norm(value) and gives the table
  // seed of the held mantissa.

  logic [14:0] seed_table [64];
  logic [21:0] normalized;

  function automatic logic [14:0] seed_value(input int index);
    longint divisor_value;
    divisor_value = 64'd32768 + 64'd512 * 64'(index) + 64'd256;
    return 15'(((64'd1 << 31) + divisor_value) / (64'd2 * divisor_value));
  endfunction

  // leading zeros removed in halving steps until the leading one is at bit 51,
  // returning the top 16 bits and the count of zeros
  function automatic logic [21:0] normalize(input logic [51:0] word);
    logic [51:0] shifted;
    logic [5:0]  count;
    shifted = word;
    count = 6'd0;
    if (shifted[51:20] == '0) begin
      shifted = shifted << 32;
      count[5] = 1'b1;
    end
    if (shifted[51:36] == '0) begin
      shifted = shifted << 16;
      count[4] = 1'b1;
    end
    if (shifted[51:44] == '0) begin
      shifted = shifted << 8;
      count[3] = 1'b1;
    end
    if (shifted[51:48] == '0) begin
      shifted = shifted << 4;
      count[2] = 1'b1;
    end
    if (shifted[51:50] == '0) begin
      shifted = shifted << 2;
      count[1] = 1'b1;
    end
    if (!shifted[51]) begin
      shifted = shifted << 1;
      count[0] = 1'b1;
    end
    return {shifted[51:36], count};
  endfunction

  for (genvar i = 0; i < 64; i++) begin : g_seed
    assign seed_table[i] = seed_value(i);
  end

  assign normalized = normalize(value);
  assign next_mantissa = normalized[21:6];

  always_ff @(posedge clk) begin
    if (load) begin
      zero <= !normalized[21];
      mantissa <= normalized[21:6];
      top <= normalized[21] ? 6'd51 - normalized[5:0] : 6'd0;
    end
  end

  assign seed = seed_table[mantissa[14:9]];

endmodule
