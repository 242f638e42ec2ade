`timescale 1ns/1ps

module eq_tile_reset_tb;

  int reset_cycles;
  int check_from;
  int run_cycles;
  int cycle;
  int unknown;

  // data inputs are never driven, so they stay unknown
  logic         clk;
  logic         rst_n;
  logic [127:0] bus_in_data;
  logic         bus_in_valid;
  wire  [127:0] bus_out_data;
  wire          bus_out_valid;
  logic         cmd_valid;
  logic [1:0]   cmd_phase;
  logic         cmd_thread;
  logic [127:0] row_data;
  logic         row_valid;
  logic [63:0]  smp_data;
  logic         smp_valid;
  logic [1:0]   smp_pair;
  logic [31:0]  dir_data;
  logic         dir_valid;
  logic [3:0]   dir_index;
  wire  [223:0] sum_data;
  wire          sum_valid;
  wire          sum_beat;
  wire          sum_energy;
  wire  [3:0]   scan_out;

  eq_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .bus_in_data   (bus_in_data),
    .bus_in_valid  (bus_in_valid),
    .bus_out_data  (bus_out_data),
    .bus_out_valid (bus_out_valid),
    .cmd_valid     (cmd_valid),
    .cmd_phase     (cmd_phase),
    .cmd_thread    (cmd_thread),
    .row_data      (row_data),
    .row_valid     (row_valid),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_pair      (smp_pair),
    .dir_data      (dir_data),
    .dir_valid     (dir_valid),
    .dir_index     (dir_index),
    .sum_data      (sum_data),
    .sum_valid     (sum_valid),
    .sum_beat      (sum_beat),
    .sum_energy    (sum_energy)
  );

  // The tile registers rst_n once and clears its outputs at the next edge,
  // and the two bus stages flush with bus_in_valid low, so four edges are
  // enough.
  initial begin
    reset_cycles = 16;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    check_from = 4;
    void'($value$plusargs("check_from=%d", check_from));
    run_cycles = 200;
    cycle = 0;
    unknown = 0;
    clk = 1'b0;
    bus_in_valid = 1'b0;
    cmd_valid = 1'b0;
    row_valid = 1'b0;
    smp_valid = 1'b0;
    dir_valid = 1'b0;
    rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
  end

  always #0.4715 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle + 1 == reset_cycles) begin
      rst_n <= 1'b1;
    end
  end

  task automatic check(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= 10) begin
        $display("four-state: %s is %b in cycle %0d", name, value, cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= check_from) begin
      check("bus_out_valid", bus_out_valid);
      check("sum_valid", sum_valid);
      check("sum_beat", sum_beat);
      check("sum_energy", sum_energy);
    end
    if (cycle == run_cycles) begin
      if (unknown == 0) begin
        $display("FOUR-STATE PASS: eq_tile, 4 control outputs known in cycles %0d to %0d, reset released after cycle %0d", check_from, run_cycles, reset_cycles);
      end else begin
        $display("FOUR-STATE FAIL: eq_tile, %0d unknown control output samples in cycles %0d to %0d", unknown, check_from, run_cycles);
        $fatal(1, "four-state check");
      end
      $finish;
    end
  end

endmodule
