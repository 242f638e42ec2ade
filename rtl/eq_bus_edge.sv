module eq_bus_edge (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic         out_valid
);

  // no reset, the bus keeps running through a core reset
  logic         stage_valid;
  logic [127:0] stage_data;
  logic         stage_clk;

  always_ff @(posedge clk) begin
    stage_valid <= in_valid;
  end

  eq_clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= in_data;
  end

  assign out_data = stage_data;
  assign out_valid = stage_valid;

endmodule
