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

  // Every sum leaves the first stage as two rows in carry-save form, so that
  // the first stage has no carry chain after the wires from the column hubs
  // and the second stage is one carry-propagate add from two registers.
  // The rows of the sums hold their values up to 38 bits, and the bits above
  // each sum's width are left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][75:0] field_rows;
  logic [1:0][75:0] entry_rows;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [75:0]      energy_first;
  logic [75:0]      energy_rows;
  logic [7:0][30:0] field_partial;
  logic [7:0][30:0] field_carry;
  logic [1:0][33:0] entry_partial;
  logic [1:0][33:0] entry_carry;
  logic [37:0]      energy_partial;
  logic [37:0]      energy_carry;

  // first stage, the four column sums of each field
  for (genvar i = 0; i < 8; i++) begin : g_field
    logic [3:0][37:0] term;
    logic [75:0]      first;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        term[k] = 38'(signed'(column_data[k][29*i +: 29]));
      end
      first = compress(term[0], term[1], term[2]);
      field_rows[i] = compress(first[37:0], first[75:38], term[3]);
    end

    always_ff @(posedge clk) begin
      if (column_valid[0]) begin
        field_partial[i] <= field_rows[i][30:0];
        field_carry[i] <= field_rows[i][68:38];
      end
    end
  end

  // 2V + sigma2 p + 128 of layer 0 from the first beat, its two fields
  // doubled with sigma2 p + 128 as a third row. The product input holds that
  // layer's entry of the recursion's product bank two cycles before the beat
  // leaves the tree, so q of layer 0 needs no adder after the tree.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign entry_rows[i] = compress({field_rows[i][36:0], 1'b0}, {field_rows[i][74:38], 1'b0}, 38'(signed'(layer_product[32*i +: 32])));

    always_ff @(posedge clk) begin
      entry_partial[i] <= entry_rows[i][33:0];
      entry_carry[i] <= entry_rows[i][71:38];
    end
  end

  // the four energies
  always_comb begin
    energy_first = compress(38'(column_data[0][35:0]), 38'(column_data[1][35:0]), 38'(column_data[2][35:0]));
    energy_rows = compress(energy_first[37:0], energy_first[75:38], 38'(column_data[3][35:0]));
  end

  always_ff @(posedge clk) begin
    energy_partial <= energy_rows[37:0];
    energy_carry <= energy_rows[75:38];
  end

  // second stage, the whole sums
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      tree_data[31*i +: 31] <= field_partial[i] + field_carry[i];
    end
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
