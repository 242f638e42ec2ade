`timescale 1ns/1ps

// scan shift through the four chains of the eq_tile netlist at 100 MHz
module eq_tile_scan_tb;

  logic         clk;
  logic [3:0]   scan_in;
  wire  [3:0]   scan_out;
  wire  [127:0] bus_out_data;
  wire          bus_out_valid;
  wire  [223:0] sum_data;
  wire          sum_valid;
  wire          sum_beat;
  wire          sum_energy;

  eq_tile dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bus_in_data   (128'd0),
    .bus_in_valid  (1'b0),
    .bus_out_data  (bus_out_data),
    .bus_out_valid (bus_out_valid),
    .cmd_valid     (1'b0),
    .cmd_phase     (2'd0),
    .cmd_thread    (1'b0),
    .row_data      (128'd0),
    .row_valid     (1'b0),
    .smp_data      (64'd0),
    .smp_valid     (1'b0),
    .smp_pair      (2'd0),
    .dir_data      (32'd0),
    .dir_valid     (1'b0),
    .dir_index     (4'd0),
    .sum_data      (sum_data),
    .sum_valid     (sum_valid),
    .sum_beat      (sum_beat),
    .sum_energy    (sum_energy)
  );

  scan_flush #(
    .CHAINS (4),
    .LEVEL  ("eq_tile")
  ) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

endmodule
