module eq_col_hub (
  input  logic         clk,
  input  logic         reset,
  input  logic [223:0] lower_sum_data,
  input  logic         lower_sum_valid,
  input  logic         lower_sum_beat,
  input  logic         lower_sum_energy,
  input  logic [223:0] upper_sum_data,
  input  logic         upper_sum_valid,
  input  logic         upper_sum_beat,
  input  logic         upper_sum_energy,
  output logic [231:0] column_data,
  output logic         column_valid,
  output logic         column_beat,
  output logic         column_energy,
  input  logic         tile_reset,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_phase,
  input  logic         cmd_thread,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic [63:0]  smp_data,
  input  logic [1:0]   smp_valid,
  input  logic [1:0]   smp_pair,
  input  logic [31:0]  dir_data,
  input  logic         dir_valid,
  input  logic [3:0]   dir_index,
  output logic         tile_rst_n,
  output logic         tile_cmd_valid,
  output logic [1:0]   tile_cmd_phase,
  output logic         tile_cmd_thread,
  output logic         feeder_read_enable,
  output logic [7:0]   feeder_read_address,
  output logic [63:0]  tile_smp_data,
  output logic [1:0]   tile_smp_valid,
  output logic [1:0]   tile_smp_pair,
  output logic [31:0]  tile_dir_data,
  output logic         tile_dir_valid,
  output logic [3:0]   tile_dir_index
);

  logic [231:0] layer_total;

  // sum of the column's two tiles, four layers or one energy
  for (genvar i = 0; i < 4; i++) begin : g_layer
    assign layer_total[58*i +: 29] = 29'(signed'(lower_sum_data[56*i +: 28])) + 29'(signed'(upper_sum_data[56*i +: 28]));
    assign layer_total[58*i + 29 +: 29] = 29'(signed'(lower_sum_data[56*i + 28 +: 28])) + 29'(signed'(upper_sum_data[56*i + 28 +: 28]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid <= 1'b0;
      column_beat <= 1'b0;
      column_energy <= 1'b0;
    end else begin
      column_valid <= lower_sum_valid;
      column_beat <= lower_sum_beat;
      column_energy <= lower_sum_energy;
    end
  end

  always_ff @(posedge clk) begin
    if (lower_sum_valid) begin
      if (lower_sum_energy) begin
        column_data <= {196'd0, 36'(lower_sum_data[34:0]) + 36'(upper_sum_data[34:0])};
      end else begin
        column_data <= layer_total;
      end
    end
  end

  // register stage towards the tiles and the feeders
  always_ff @(posedge clk) begin
    tile_rst_n <= ~tile_reset;
    if (reset) begin
      tile_cmd_valid <= 1'b0;
      feeder_read_enable <= 1'b0;
      tile_smp_valid <= 2'd0;
      tile_dir_valid <= 1'b0;
    end else begin
      tile_cmd_valid <= cmd_valid;
      feeder_read_enable <= read_enable;
      tile_smp_valid <= smp_valid;
      tile_dir_valid <= dir_valid;
    end
    tile_cmd_phase <= cmd_phase;
    tile_cmd_thread <= cmd_thread;
    feeder_read_address <= read_address;
    tile_smp_data <= smp_data;
    tile_smp_pair <= smp_pair;
    tile_dir_data <= dir_data;
    tile_dir_index <= dir_index;
  end

  tiles_in_step : assert property (@(posedge clk) disable iff (reset) (upper_sum_valid == lower_sum_valid));
  beats_in_step : assert property (@(posedge clk) disable iff (reset) (!(lower_sum_valid) || (upper_sum_beat == lower_sum_beat && upper_sum_energy == lower_sum_energy)));

endmodule
