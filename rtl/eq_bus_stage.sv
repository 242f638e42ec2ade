module eq_bus_stage (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic         out_valid
);

  // no reset, the bus keeps running through a core reset
  logic         first_valid;
  logic [127:0] first_data;
  logic         first_clk;
  logic         second_valid;
  logic [127:0] second_data;
  logic         second_clk;

  always_ff @(posedge clk) begin
    first_valid <= in_valid;
    second_valid <= first_valid;
  end

  // data banks load only on a valid beat
  eq_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= in_data;
  end

  eq_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (first_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= first_data;
  end

  assign out_data = second_data;
  assign out_valid = second_valid;

endmodule
