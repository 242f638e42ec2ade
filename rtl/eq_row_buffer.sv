module eq_row_buffer #(
  parameter int LANES = 3,
  parameter int ROW_CYCLES = 2
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [127:0]           row_data,
  input  logic                   row_valid,
  input  logic                   advance,
  input  logic [1:0]             select,
  output logic [LANES-1:0][15:0] entry
);

  logic [127:0] incoming;
  logic [127:0] current;
  logic         incoming_clk;
  logic         current_clk;

  // row port register, loaded on a valid row
  eq_clock_gate u_incoming_gate (
    .clk       (clk),
    .enable    (row_valid),
    .scan_en   (scan_en),
    .gated_clk (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming <= row_data;
  end

  // row in use by the lanes
  eq_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= incoming;
  end

  // layer LANES * select + j for lane j, zero past layer 7
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    always_comb begin
      entry[j] = 16'd0;
      for (int c = 0; c < ROW_CYCLES; c++) begin
        if (select == 2'(c) && LANES * c + j < 8) begin
          entry[j] = current[16 * ((LANES * c + j) % 8) +: 16];
        end
      end
    end
  end

endmodule
