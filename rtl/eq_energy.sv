module eq_energy (
  input  logic        clk,
  input  logic        reset,
  input  logic        u_valid,
  input  logic [2:0]  u_row,
  input  logic [31:0] u_data,
  output logic        energy_valid,
  output logic [34:0] energy
);

  logic signed [15:0] u_i;
  logic signed [15:0] u_q;
  logic [30:0]        square_i;
  logic [30:0]        square_q;
  logic               square_valid;
  logic               square_first;
  logic               square_last;

  assign u_i = signed'(u_data[15:0]);
  assign u_q = signed'(u_data[31:16]);

  // squares
  always_ff @(posedge clk) begin
    square_i <= 31'(u_i * u_i);
    square_q <= 31'(u_q * u_q);
    square_first <= (u_row == 3'd0);
    square_last <= (u_row == 3'd7);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      square_valid <= u_valid;
      energy_valid <= square_valid & square_last;
    end
  end

  // accumulation over the eight rows
  always_ff @(posedge clk) begin
    if (square_valid) begin
      if (square_first) begin
        energy <= 35'(square_i) + 35'(square_q);
      end else begin
        energy <= energy + 35'(square_i) + 35'(square_q);
      end
    end
  end

endmodule
