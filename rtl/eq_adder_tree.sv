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
  output logic             tree_valid,
  output logic             tree_beat,
  output logic             tree_energy
);

  logic [1:0][239:0] pair_data;

  // first stage, columns 0 and 1, 2 and 3
  for (genvar k = 0; k < 2; k++) begin : g_pair
    always_ff @(posedge clk) begin
      if (column_valid[0]) begin
        if (column_energy[0]) begin
          pair_data[k] <= {203'd0, 37'(column_data[2*k][35:0]) + 37'(column_data[2*k+1][35:0])};
        end else begin
          for (int i = 0; i < 8; i++) begin
            pair_data[k][30*i +: 30] <= 30'(signed'(column_data[2*k][29*i +: 29])) + 30'(signed'(column_data[2*k+1][29*i +: 29]));
          end
        end
      end
    end
  end

  // second stage, the whole sum
  always_ff @(posedge clk) begin
    if (early_valid) begin
      if (early_energy) begin
        tree_data <= {210'd0, 38'(pair_data[0][36:0]) + 38'(pair_data[1][36:0])};
      end else begin
        for (int i = 0; i < 8; i++) begin
          tree_data[31*i +: 31] <= 31'(signed'(pair_data[0][30*i +: 30])) + 31'(signed'(pair_data[1][30*i +: 30]));
        end
      end
    end
  end

  // 2V + sigma2 p + 128 of layer 0 for q, from the first beat. The product
  // input holds that layer's entry of the recursion's product bank while the
  // beat is in the first stage, so q of layer 0 needs no adder after the tree.
  always_ff @(posedge clk) begin
    if (early_valid && !early_energy && !early_beat) begin
      for (int i = 0; i < 2; i++) begin
        tree_entry[34*i +: 34] <= 34'(signed'({pair_data[0][30*i +: 30], 1'b0})) + 34'(signed'({pair_data[1][30*i +: 30], 1'b0})) + 34'(signed'(layer_product[32*i +: 32]));
      end
    end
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
