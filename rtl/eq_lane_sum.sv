module eq_lane_sum #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [LANES-1:0][24:0] product_sum_i,
  input  logic [LANES-1:0][24:0] product_carry_i,
  input  logic [LANES-1:0][24:0] product_sum_q,
  input  logic [LANES-1:0][24:0] product_carry_q,
  input  logic                   enable,
  input  logic                   first,
  input  logic                   last,
  input  logic [2:0]             row,
  output logic                   u_valid,
  output logic [2:0]             u_row,
  output logic [31:0]            u_data
);

  localparam int ROW_CYCLES = (8 + LANES - 1) / LANES;
  localparam int ROWS = 2 * LANES + 2;

  // The lanes leave PRODUCT_OFFSET out of every product, idle lanes
  // included. The row sum starts from the offsets of its LANES * ROW_CYCLES
  // products and from the rounding term 64, so the carry-propagate add gives
  // the row sum plus 64.
  localparam int PRODUCT_OFFSET = -2 * (1 + 4 + 16 + 64) * 2**16;
  localparam logic [27:0] ROW_START = 28'(LANES * ROW_CYCLES * PRODUCT_OFFSET + 64);

  logic [ROWS-1:0][27:0] rows_i;
  logic [ROWS-1:0][27:0] rows_q;
  logic [27:0]           row_sum_i;
  logic [27:0]           row_carry_i;
  logic [27:0]           row_sum_q;
  logic [27:0]           row_carry_q;
  logic                  row_enable;
  logic                  row_first;
  logic                  row_last;
  logic [2:0]            row_stage;
  logic                  row_done;
  logic [2:0]            row_index;
  logic [27:0]           total_i;
  logic [27:0]           total_q;
  logic                  total_valid;
  logic [2:0]            total_row;

  // carry-save reduction to two rows
  function automatic logic [1:0][27:0] reduce(input logic [ROWS-1:0][27:0] inputs);
    logic [ROWS-1:0][27:0] level;
    logic [27:0]           a;
    logic [27:0]           b;
    logic [27:0]           c;
    int                    count;
    level = inputs;
    count = ROWS;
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

  // rq(v, 7) from x = v + 64. A negative v rounds from v + 63 = x - 1,
  // which differs from x only when x is a multiple of 128.
  function automatic logic [15:0] round7(input logic [27:0] value);
    logic        negative;
    logic [20:0] rounded;
    negative = value[27] || value[27:6] == '0;
    rounded = value[27:7] - 21'(negative && value[6:0] == '0);
    if (!rounded[20] && rounded[19:15] != '0) begin
      return 16'h7fff;
    end else if (rounded[20] && rounded[19:15] != '1) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // sum across the lanes and over the row, in carry-save form
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      rows_i[2*j] = 28'(product_sum_i[j]);
      rows_i[2*j+1] = 28'(product_carry_i[j]);
      rows_q[2*j] = 28'(product_sum_q[j]);
      rows_q[2*j+1] = 28'(product_carry_q[j]);
    end
    rows_i[ROWS-2] = row_first ? ROW_START : row_sum_i;
    rows_i[ROWS-1] = row_first ? 28'd0 : row_carry_i;
    rows_q[ROWS-2] = row_first ? ROW_START : row_sum_q;
    rows_q[ROWS-1] = row_first ? 28'd0 : row_carry_q;
  end

  // the controls arrive a cycle ahead
  always_ff @(posedge clk) begin
    row_enable <= enable;
    row_first <= first;
    row_last <= last;
    row_stage <= row;
  end

  always_ff @(posedge clk) begin
    if (row_enable) begin
      {row_carry_i, row_sum_i} <= reduce(rows_i);
      {row_carry_q, row_sum_q} <= reduce(rows_q);
    end
    row_index <= row_stage;
  end

  // row total
  always_ff @(posedge clk) begin
    if (row_done) begin
      total_i <= row_sum_i + row_carry_i;
      total_q <= row_sum_q + row_carry_q;
    end
    total_row <= row_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_done <= 1'b0;
      total_valid <= 1'b0;
      u_valid <= 1'b0;
    end else begin
      row_done <= row_enable & row_last;
      total_valid <= row_done;
      u_valid <= total_valid;
    end
  end

  // u = rq(row sum, 7)
  always_ff @(posedge clk) begin
    u_data <= {round7(total_q), round7(total_i)};
    u_row <= total_row;
  end

endmodule
