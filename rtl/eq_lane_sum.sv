module eq_lane_sum #(
  parameter int LANES = 3
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [LANES-1:0][24:0]        product_i,
  input  logic [LANES-1:0][24:0]        product_q,
  input  logic                          enable,
  input  logic                          first,
  input  logic                          last,
  input  logic [2:0]                    row,
  output logic                          u_valid,
  output logic [2:0]                    u_row,
  output logic [31:0]                   u_data
);

  logic signed [27:0] total_i;
  logic signed [27:0] total_q;
  logic signed [27:0] row_i;
  logic signed [27:0] row_q;
  logic               row_done;
  logic [2:0]         row_index;

  function automatic logic [15:0] round7(input logic signed [27:0] value);
    logic signed [27:0] rounded;
    rounded = (value + (value < 0 ? 28'sd63 : 28'sd64)) >>> 7;
    if (rounded > 28'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -28'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // sum across the lanes
  always_comb begin
    total_i = 28'd0;
    total_q = 28'd0;
    for (int j = 0; j < LANES; j++) begin
      total_i = total_i + 28'(signed'(product_i[j]));
      total_q = total_q + 28'(signed'(product_q[j]));
    end
  end

  // row sum over the cycles of the row
  always_ff @(posedge clk) begin
    if (enable) begin
      if (first) begin
        row_i <= total_i;
        row_q <= total_q;
      end else begin
        row_i <= row_i + total_i;
        row_q <= row_q + total_q;
      end
    end
    row_index <= row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_done <= 1'b0;
      u_valid <= 1'b0;
    end else begin
      row_done <= enable & last;
      u_valid <= row_done;
    end
  end

  // u = rq(row sum, 7)
  always_ff @(posedge clk) begin
    u_data <= {round7(row_q), round7(row_i)};
    u_row <= row_index;
  end

endmodule
