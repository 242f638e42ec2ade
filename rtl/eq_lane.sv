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
  output logic signed [24:0]          product_i,
  output logic signed [24:0]          product_q,
  output logic [ROW_CYCLES-1:0][27:0] sum_i,
  output logic [ROW_CYCLES-1:0][27:0] sum_q
);

  logic signed [7:0]  h_i;
  logic signed [8:0]  h_q;
  logic signed [15:0] w_i;
  logic signed [15:0] w_q;

  // operand flops, the conjugate negates the channel's Q part
  always_ff @(posedge clk) begin
    if (!active) begin
      h_i <= 8'sd0;
      h_q <= 9'sd0;
    end else if (conjugate) begin
      h_i <= signed'(channel[7:0]);
      h_q <= -9'(signed'(channel[15:8]));
    end else begin
      h_i <= signed'(channel[7:0]);
      h_q <= 9'(signed'(channel[15:8]));
    end
    w_i <= signed'(vector[15:0]);
    w_q <= signed'(vector[31:16]);
  end

  // complex product
  always_ff @(posedge clk) begin
    product_i <= 25'(h_i * w_i) - 25'(h_q * w_q);
    product_q <= 25'(h_i * w_q) + 25'(h_q * w_i);
  end

  // layer sums of MF and P2
  for (genvar c = 0; c < ROW_CYCLES; c++) begin : g_sum
    always_ff @(posedge clk) begin
      if (accumulate && slot == 2'(c)) begin
        if (first_row) begin
          sum_i[c] <= 28'(product_i);
          sum_q[c] <= 28'(product_q);
        end else begin
          sum_i[c] <= sum_i[c] + 28'(product_i);
          sum_q[c] <= sum_q[c] + 28'(product_q);
        end
      end
    end
  end

endmodule
