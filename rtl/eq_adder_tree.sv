module eq_adder_tree (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0][231:0] column_data,
  input  logic [3:0]       column_valid,
  input  logic [3:0]       column_beat,
  input  logic [3:0]       column_energy,
  input  logic [63:0]      layer_product,
  output logic             early_valid,
  output logic             early_beat,
  output logic             early_energy,
  output logic [247:0]     tree_data,
  output logic [67:0]      tree_entry,
  output logic [37:0]      energy_sum,
  output logic             tree_valid,
  output logic             tree_beat,
  output logic             tree_energy
);

  // one full-adder layer, the carry row shifted into place above the sum row
  function automatic logic [75:0] compress(input logic [37:0] a, input logic [37:0] b, input logic [37:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  logic [1:0][239:0] pair_data;
  logic [1:0][33:0]  entry_partial;
  logic [1:0][33:0]  entry_carry;
  logic [37:0]       energy_partial;
  logic [37:0]       energy_carry;

  // first stage, columns 0 and 1, 2 and 3
  for (genvar k = 0; k < 2; k++) begin : g_pair
    always_ff @(posedge clk) begin
      for (int i = 0; i < 8; i++) begin
        pair_data[k][30*i +: 30] <= 30'(signed'(column_data[2*k][29*i +: 29])) + 30'(signed'(column_data[2*k+1][29*i +: 29]));
      end
    end
  end

  // 2V + sigma2 p + 128 of layer 0 in carry-save form, from the first beat.
  // The product input holds that layer's entry of the recursion's product
  // bank two cycles before the beat leaves the tree, so the second stage
  // adds two rows and q of layer 0 needs no adder after the tree.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [3:0][37:0] doubled;
    logic [75:0]      first;
    logic [75:0]      second;
    // the sum is kept modulo 2^34
    /* verilator lint_off UNUSEDSIGNAL */
    logic [75:0]      third;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        doubled[k] = 38'(signed'({column_data[k][29*i +: 29], 1'b0}));
      end
      first = compress(doubled[0], doubled[1], doubled[2]);
      second = compress(first[37:0], first[75:38], doubled[3]);
      third = compress(second[37:0], second[75:38], 38'(signed'(layer_product[32*i +: 32])));
    end

    always_ff @(posedge clk) begin
      entry_partial[i] <= third[33:0];
      entry_carry[i] <= third[71:38];
    end
  end

  // the four energies in carry-save form
  logic [75:0] energy_first;
  logic [75:0] energy_second;

  always_comb begin
    energy_first = compress(38'(column_data[0][35:0]), 38'(column_data[1][35:0]), 38'(column_data[2][35:0]));
    energy_second = compress(energy_first[37:0], energy_first[75:38], 38'(column_data[3][35:0]));
  end

  always_ff @(posedge clk) begin
    energy_partial <= energy_second[37:0];
    energy_carry <= energy_second[75:38];
  end

  // second stage, the whole sums
  always_ff @(posedge clk) begin
    if (early_valid) begin
      for (int i = 0; i < 8; i++) begin
        tree_data[31*i +: 31] <= 31'(signed'(pair_data[0][30*i +: 30])) + 31'(signed'(pair_data[1][30*i +: 30]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      tree_entry[34*i +: 34] <= entry_partial[i] + entry_carry[i];
    end
    energy_sum <= energy_partial + energy_carry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      early_valid <= 1'b0;
      early_beat <= 1'b0;
      early_energy <= 1'b0;
      tree_valid <= 1'b0;
      tree_beat <= 1'b0;
      tree_energy <= 1'b0;
    end else begin
      early_valid <= column_valid[0];
      early_beat <= column_beat[0];
      early_energy <= column_energy[0];
      tree_valid <= early_valid;
      tree_beat <= early_beat;
      tree_energy <= early_energy;
    end
  end

  // the columns run in step, so column 0 carries the beat flags
  columns_in_step : assert property (@(posedge clk) disable iff (reset) (column_valid == {4{column_valid[0]}}));
  beats_in_step : assert property (@(posedge clk) disable iff (reset) (!(column_valid[0]) || (column_beat == {4{column_beat[0]}} && column_energy == {4{column_energy[0]}})));

endmodule
