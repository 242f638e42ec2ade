module eq_reciprocal #(
  parameter int WIDTH = 52,
  parameter int TAG = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [TAG-1:0]   in_tag,
  input  logic [WIDTH-1:0] value,
  output logic             out_valid,
  output logic [TAG-1:0]   out_tag,
  output logic [15:0]      mantissa,
  output logic [5:0]       exponent
);

  localparam int STAGES = 7;

  logic [STAGES:1]          valid;
  logic [TAG-1:0]           tag [1:STAGES];
  logic [WIDTH-1:0]         value_q;
  logic [5:0]               top;
  logic [5:0]               top_q [1:STAGES];
  logic                     zero [1:STAGES];
  logic [15:0]              divisor;
  logic [15:0]              divisor_q;
  logic [14:0]              seed;
  logic [14:0]              seed_q [4:6];
  logic [14:0]              seed_table [64];
  logic [15:0]              estimate;
  logic [16:0]              correction;
  logic [16:0]              refined;

  function automatic logic [14:0] seed_value(input int index);
    longint divisor_value;
    divisor_value = 64'd32768 + 64'd512 * 64'(index) + 64'd256;
    return 15'(((64'd1 << 31) + divisor_value) / (64'd2 * divisor_value));
  endfunction

  for (genvar i = 0; i < 64; i++) begin : g_seed
    assign seed_table[i] = seed_value(i);
  end

  // position of the leading one
  always_comb begin
    top = 6'd0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        top = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    value_q <= value;
  end

  // normalized divisor, top 16 bits
  always_ff @(posedge clk) begin
    if (top_q[1] >= 6'd15) begin
      divisor <= 16'(value_q >> (top_q[1] - 6'd15));
    end else begin
      divisor <= 16'(value_q << (6'd15 - top_q[1]));
    end
  end

  // seed, then one Newton step
  assign seed = seed_table[divisor[14:9]];

  always_ff @(posedge clk) begin
    divisor_q <= divisor;
    seed_q[4] <= seed;
  end

  always_ff @(posedge clk) begin
    estimate <= 16'((32'(divisor_q) * 32'(seed_q[4])) >> 15);
    seed_q[5] <= seed_q[4];
  end

  always_ff @(posedge clk) begin
    correction <= 17'h10000 - 17'(estimate);
    seed_q[6] <= seed_q[5];
  end

  always_ff @(posedge clk) begin
    refined <= 17'((32'(seed_q[6]) * 32'(correction)) >> 15);
  end

  always_ff @(posedge clk) begin
    if (zero[STAGES - 1]) begin
      mantissa <= 16'd0;
    end else if (refined > 17'h08000) begin
      mantissa <= 16'h8000;
    end else begin
      mantissa <= refined[15:0];
    end
  end

  assign exponent = zero[STAGES] ? 6'd0 : top_q[STAGES];

  // stage tags
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
    tag[1] <= in_tag;
    zero[1] <= value == '0;
    top_q[1] <= top;
    for (int s = 2; s <= STAGES; s++) begin
      tag[s] <= tag[s - 1];
      zero[s] <= zero[s - 1];
    end
    for (int s = 2; s <= STAGES; s++) begin
      top_q[s] <= top_q[s - 1];
    end
  end

  assign out_valid = valid[STAGES];
  assign out_tag = tag[STAGES];

endmodule
