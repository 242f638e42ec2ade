module sugarbird_eq #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic [127:0] bus_in_lo_data,
  input  logic         bus_in_lo_valid,
  input  logic [127:0] bus_in_hi_data,
  input  logic         bus_in_hi_valid,
  output logic [127:0] bus_out_lo_data,
  output logic         bus_out_lo_valid,
  output logic [127:0] bus_out_hi_data,
  output logic         bus_out_hi_valid,
  input  logic [63:0]  smp_tdata,
  input  logic [4:0]   smp_tuser,
  input  logic         smp_tlast,
  input  logic         smp_tvalid,
  output logic         smp_tready,
  input  logic [127:0] chn_data,
  input  logic [10:0]  chn_addr,
  input  logic         chn_last,
  input  logic         chn_valid,
  output logic         chn_ready,
  output logic [63:0]  res_tdata,
  output logic [4:0]   res_tuser,
  output logic         res_tlast,
  output logic         res_tvalid,
  input  logic         res_tready,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  // the top's own chains (bits 36 to 32) are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [36:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [36:0]  scan_out
);

  localparam int CORE_HOLD = 15;

  // resets
  logic       core_rst_n;
  logic       cfg_rst_n_sync;
  logic       core_rst;
  logic       cfg_rst;
  logic [3:0] hold_count;
  logic       core_reset;

  eq_sync u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  eq_sync u_cfg_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign core_rst = ~core_rst_n;
  assign cfg_rst = ~cfg_rst_n_sync;

  // the core units stay in reset until the tiles' pipelines have drained
  always_ff @(posedge clk) begin
    if (core_rst) begin
      hold_count <= 4'(CORE_HOLD);
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
    core_reset <= core_rst || hold_count != 4'd0;
  end

  // scan chains are stitched after synthesis
  assign scan_out = 37'd0;

  // registers and settings
  logic [15:0] sigma2;
  logic [4:0]  mf_shift;
  logic        settings_loaded;
  logic        dropped;

  eq_regs #(
    .LANES (LANES)
  ) u_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .core_rst        (core_rst),
    .sigma2          (sigma2),
    .mf_shift        (mf_shift),
    .settings_loaded (settings_loaded),
    .dropped         (dropped)
  );

  // samples
  logic        element_ready;
  logic [4:0]  element_block;
  logic        element_release;
  logic        read_shift;
  logic [1:0]  read_chain;
  logic [63:0] read_data;

  eq_sample_in u_sample_in (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .smp_tdata       (smp_tdata),
    .smp_tuser       (smp_tuser),
    .smp_tlast       (smp_tlast),
    .smp_tvalid      (smp_tvalid),
    .smp_tready      (smp_tready),
    .element_ready   (element_ready),
    .element_block   (element_block),
    .element_release (element_release),
    .read_shift      (read_shift),
    .read_chain      (read_chain),
    .read_data       (read_data),
    .dropped         (dropped)
  );

  // results
  logic        reserve_ready;
  logic        reserve;
  logic [4:0]  reserve_block;
  logic [1:0]  reserve_index;
  logic        write_valid;
  logic [1:0]  write_index;
  logic [2:0]  write_layer;
  logic [31:0] write_data;

  eq_result_out u_result_out (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .res_tdata     (res_tdata),
    .res_tuser     (res_tuser),
    .res_tlast     (res_tlast),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .reserve_ready (reserve_ready),
    .reserve       (reserve),
    .reserve_block (reserve_block),
    .reserve_index (reserve_index),
    .write_valid   (write_valid),
    .write_index   (write_index),
    .write_layer   (write_layer),
    .write_data    (write_data)
  );

  // channel updates
  logic [31:0]  block_valid;
  logic         update_open;
  logic [4:0]   open_block;
  logic         first_request;
  logic [4:0]   first_block;
  logic         first_grant;
  logic         slice_write_valid;
  logic [2:0]   slice_write_cluster;
  logic [7:0]   slice_write_address;
  logic [127:0] slice_write_data;
  logic [7:0]   slice_write_accept;
  logic         slice_write_taken;
  logic         read_enable;

  eq_chan_in u_chan_in (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .chn_data      (chn_data),
    .chn_addr      (chn_addr),
    .chn_last      (chn_last),
    .chn_valid     (chn_valid),
    .chn_ready     (chn_ready),
    .block_valid   (block_valid),
    .open          (update_open),
    .open_block    (open_block),
    .first_request (first_request),
    .first_block   (first_block),
    .first_grant   (first_grant),
    .write_valid   (slice_write_valid),
    .write_cluster (slice_write_cluster),
    .write_address (slice_write_address),
    .write_data    (slice_write_data),
    .write_taken   (slice_write_taken),
    .feeder_reset  (core_reset),
    .read_enable   (read_enable)
  );

  write_taken_by_feeder : assert property (@(posedge clk) disable iff (core_reset) (slice_write_taken == (slice_write_valid && slice_write_accept[slice_write_cluster])));

  // scheduler
  logic        cmd_valid;
  logic [1:0]  cmd_phase;
  logic        cmd_thread;
  logic [7:0]  read_address;
  logic [63:0] smp_data;
  logic [7:0]  smp_valid;
  logic [1:0]  smp_pair;
  logic        op_push;
  logic [1:0]  op_kind;
  logic        op_thread;
  logic [1:0]  op_iteration;
  logic [15:0] op_sigma2;
  logic [4:0]  op_mf_shift;
  logic [1:0]  op_index;
  logic        direction_done;
  logic        direction_thread;

  eq_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk              (clk),
    .reset            (core_reset),
    .element_ready    (element_ready),
    .element_block    (element_block),
    .element_release  (element_release),
    .read_shift       (read_shift),
    .read_chain       (read_chain),
    .read_data        (read_data),
    .reserve_ready    (reserve_ready),
    .reserve          (reserve),
    .reserve_block    (reserve_block),
    .reserve_index    (reserve_index),
    .block_valid      (block_valid),
    .update_open      (update_open),
    .open_block       (open_block),
    .first_request    (first_request),
    .first_block      (first_block),
    .first_grant      (first_grant),
    .sigma2           (sigma2),
    .mf_shift         (mf_shift),
    .settings_loaded  (settings_loaded),
    .cmd_valid        (cmd_valid),
    .cmd_phase        (cmd_phase),
    .cmd_thread       (cmd_thread),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .smp_data         (smp_data),
    .smp_valid        (smp_valid),
    .smp_pair         (smp_pair),
    .op_push          (op_push),
    .op_kind          (op_kind),
    .op_thread        (op_thread),
    .op_iteration     (op_iteration),
    .op_sigma2        (op_sigma2),
    .op_mf_shift      (op_mf_shift),
    .op_index         (op_index),
    .direction_done   (direction_done),
    .direction_thread (direction_thread)
  );

  // recursion
  logic [3:0][231:0] column_data;
  logic [3:0]        column_valid;
  logic [3:0]        column_beat;
  logic [3:0]        column_energy;
  logic              early_valid;
  logic              early_beat;
  logic              early_energy;
  logic [247:0]      tree_data;
  logic [67:0]       tree_entry;
  logic [37:0]       energy_sum;
  logic [63:0]       layer_product;
  logic              tree_valid;
  logic              tree_beat;
  logic              tree_energy;
  logic              dir_valid;
  logic [3:0]        dir_index;
  logic [31:0]       dir_data;

  eq_adder_tree u_adder_tree (
    .clk           (clk),
    .reset         (core_reset),
    .column_data   (column_data),
    .column_valid  (column_valid),
    .column_beat   (column_beat),
    .column_energy (column_energy),
    .layer_product (layer_product),
    .early_valid   (early_valid),
    .early_beat    (early_beat),
    .early_energy  (early_energy),
    .tree_data     (tree_data),
    .tree_entry    (tree_entry),
    .energy_sum    (energy_sum),
    .tree_valid    (tree_valid),
    .tree_beat     (tree_beat),
    .tree_energy   (tree_energy)
  );

  eq_recursion #(
    .LANES (LANES)
  ) u_recursion (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .op_push          (op_push),
    .op_kind          (op_kind),
    .op_thread        (op_thread),
    .op_iteration     (op_iteration),
    .op_sigma2        (op_sigma2),
    .op_mf_shift      (op_mf_shift),
    .op_index         (op_index),
    .early_valid      (early_valid),
    .early_beat       (early_beat),
    .early_energy     (early_energy),
    .tree_data        (tree_data),
    .tree_entry       (tree_entry),
    .energy_sum       (energy_sum),
    .tree_valid       (tree_valid),
    .tree_beat        (tree_beat),
    .tree_energy      (tree_energy),
    .layer_product    (layer_product),
    .dir_valid        (dir_valid),
    .dir_index        (dir_index),
    .dir_data         (dir_data),
    .direction_done   (direction_done),
    .direction_thread (direction_thread),
    .write_valid      (write_valid),
    .write_index      (write_index),
    .write_layer      (write_layer),
    .write_data       (write_data)
  );

  // columns: hub, two feeders with their SRAMs, two tiles
  logic [7:0][223:0] sum_data;
  logic [7:0]        sum_valid;
  logic [7:0]        sum_beat;
  logic [7:0]        sum_energy;
  logic [7:0]        tile_rst_n;
  logic [7:0]        tile_cmd_valid;
  logic [7:0][1:0]   tile_cmd_phase;
  logic [7:0]        tile_cmd_thread;
  logic [7:0]        feeder_read_enable;
  logic [7:0][7:0]   feeder_read_address;
  logic [7:0][63:0]  tile_smp_data;
  logic [7:0]        tile_smp_valid;
  logic [7:0][1:0]   tile_smp_pair;
  logic [7:0][31:0]  tile_dir_data;
  logic [7:0]        tile_dir_valid;
  logic [7:0][3:0]   tile_dir_index;
  logic [7:0][127:0] row_data;
  logic [7:0]        row_valid;
  logic [9:0][127:0] bus_data;
  logic [9:0]        bus_valid;
  logic              tile_reset;
  // tile scan outputs join the chains after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][3:0]   tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    tile_reset <= core_reset;
  end

  for (genvar c = 0; c < 4; c++) begin : g_column
    eq_col_hub u_hub (
      .clk                 (clk),
      .reset               (core_reset),
      .lower_sum_data      (sum_data[c]),
      .lower_sum_valid     (sum_valid[c]),
      .lower_sum_beat      (sum_beat[c]),
      .lower_sum_energy    (sum_energy[c]),
      .upper_sum_data      (sum_data[c + 4]),
      .upper_sum_valid     (sum_valid[c + 4]),
      .upper_sum_beat      (sum_beat[c + 4]),
      .upper_sum_energy    (sum_energy[c + 4]),
      .column_data         (column_data[c]),
      .column_valid        (column_valid[c]),
      .column_beat         (column_beat[c]),
      .column_energy       (column_energy[c]),
      .tile_reset          (tile_reset),
      .cmd_valid           (cmd_valid),
      .cmd_phase           (cmd_phase),
      .cmd_thread          (cmd_thread),
      .read_enable         (read_enable),
      .read_address        (read_address),
      .smp_data            (smp_data),
      .smp_valid           ({smp_valid[c + 4], smp_valid[c]}),
      .smp_pair            (smp_pair),
      .dir_data            (dir_data),
      .dir_valid           (dir_valid),
      .dir_index           (dir_index),
      .tile_rst_n          (tile_rst_n[c]),
      .tile_cmd_valid      (tile_cmd_valid[c]),
      .tile_cmd_phase      (tile_cmd_phase[c]),
      .tile_cmd_thread     (tile_cmd_thread[c]),
      .feeder_read_enable  (feeder_read_enable[c]),
      .feeder_read_address (feeder_read_address[c]),
      .tile_smp_data       (tile_smp_data[c]),
      .tile_smp_valid      ({tile_smp_valid[c + 4], tile_smp_valid[c]}),
      .tile_smp_pair       (tile_smp_pair[c]),
      .tile_dir_data       (tile_dir_data[c]),
      .tile_dir_valid      (tile_dir_valid[c]),
      .tile_dir_index      (tile_dir_index[c])
    );

    assign tile_rst_n[c + 4] = tile_rst_n[c];
    assign tile_cmd_valid[c + 4] = tile_cmd_valid[c];
    assign tile_cmd_phase[c + 4] = tile_cmd_phase[c];
    assign tile_cmd_thread[c + 4] = tile_cmd_thread[c];
    assign feeder_read_enable[c + 4] = feeder_read_enable[c];
    assign feeder_read_address[c + 4] = feeder_read_address[c];
    assign tile_smp_data[c + 4] = tile_smp_data[c];
    assign tile_smp_pair[c + 4] = tile_smp_pair[c];
    assign tile_dir_data[c + 4] = tile_dir_data[c];
    assign tile_dir_valid[c + 4] = tile_dir_valid[c];
    assign tile_dir_index[c + 4] = tile_dir_index[c];
  end

  // bus chain: west edge, four tiles of a row, east edge
  eq_bus_edge u_bus_west_lo (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_data   (bus_in_lo_data),
    .in_valid  (bus_in_lo_valid),
    .out_data  (bus_data[0]),
    .out_valid (bus_valid[0])
  );

  eq_bus_edge u_bus_east_lo (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_data   (bus_data[4]),
    .in_valid  (bus_valid[4]),
    .out_data  (bus_out_lo_data),
    .out_valid (bus_out_lo_valid)
  );

  eq_bus_edge u_bus_west_hi (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_data   (bus_in_hi_data),
    .in_valid  (bus_in_hi_valid),
    .out_data  (bus_data[5]),
    .out_valid (bus_valid[5])
  );

  eq_bus_edge u_bus_east_hi (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_data   (bus_data[9]),
    .in_valid  (bus_valid[9]),
    .out_data  (bus_out_hi_data),
    .out_valid (bus_out_hi_valid)
  );

  for (genvar k = 0; k < 8; k++) begin : g_tile
    localparam int BUS_IN = k < 4 ? k : k + 1;

    eq_sram_feeder u_sram (
      .clk           (clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .read_enable   (feeder_read_enable[k]),
      .read_address  (feeder_read_address[k]),
      .row_data      (row_data[k]),
      .row_valid     (row_valid[k]),
      .write_valid   (slice_write_valid && slice_write_cluster == 3'(k)),
      .write_address (slice_write_address),
      .write_data    (slice_write_data),
      .write_accept  (slice_write_accept[k])
    );

    eq_tile #(
      .LANES (LANES)
    ) u_tile (
      .clk           (clk),
      .rst_n         (tile_rst_n[k]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[4*k +: 4]),
      .scan_out      (tile_scan_out[k]),
      .bus_in_data   (bus_data[BUS_IN]),
      .bus_in_valid  (bus_valid[BUS_IN]),
      .bus_out_data  (bus_data[BUS_IN + 1]),
      .bus_out_valid (bus_valid[BUS_IN + 1]),
      .cmd_valid     (tile_cmd_valid[k]),
      .cmd_phase     (tile_cmd_phase[k]),
      .cmd_thread    (tile_cmd_thread[k]),
      .row_data      (row_data[k]),
      .row_valid     (row_valid[k]),
      .smp_data      (tile_smp_data[k]),
      .smp_valid     (tile_smp_valid[k]),
      .smp_pair      (tile_smp_pair[k]),
      .dir_data      (tile_dir_data[k]),
      .dir_valid     (tile_dir_valid[k]),
      .dir_index     (tile_dir_index[k]),
      .sum_data      (sum_data[k]),
      .sum_valid     (sum_valid[k]),
      .sum_beat      (sum_beat[k]),
      .sum_energy    (sum_energy[k])
    );
  end

endmodule
