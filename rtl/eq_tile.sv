module eq_tile #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // scan_in is used only once the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic [127:0] bus_in_data,
  input  logic         bus_in_valid,
  output logic [127:0] bus_out_data,
  output logic         bus_out_valid,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_phase,
  input  logic         cmd_thread,
  input  logic [127:0] row_data,
  input  logic         row_valid,
  input  logic [63:0]  smp_data,
  input  logic         smp_valid,
  input  logic [1:0]   smp_pair,
  input  logic [31:0]  dir_data,
  input  logic         dir_valid,
  input  logic [3:0]   dir_index,
  output logic [223:0] sum_data,
  output logic         sum_valid,
  output logic         sum_beat,
  output logic         sum_energy
);

  localparam int ROW_CYCLES = (8 + LANES - 1) / LANES;

  logic                                reset;
  logic [LANES-1:0][4:0]               read_address;
  logic [LANES-1:0][31:0]              read_data;
  logic                                row_advance;
  logic [1:0]                          row_select;
  logic [LANES-1:0][15:0]              channel;
  logic [LANES-1:0]                    lane_active;
  logic                                lane_conjugate;
  logic                                accumulate;
  logic                                first_row;
  logic [1:0]                          accumulate_slot;
  logic                                row_sum_enable;
  logic                                row_sum_first;
  logic                                row_sum_last;
  logic [2:0]                          row_sum_row;
  logic                                beat0_load;
  logic                                beat1_load;
  logic [LANES-1:0][24:0]              product_sum_i;
  logic [LANES-1:0][24:0]              product_carry_i;
  logic [LANES-1:0][24:0]              product_sum_q;
  logic [LANES-1:0][24:0]              product_carry_q;
  logic [LANES-1:0][ROW_CYCLES-1:0][27:0] lane_sum_i;
  logic [LANES-1:0][ROW_CYCLES-1:0][27:0] lane_sum_q;
  logic [7:0][55:0]                    layer_sum;
  logic                                u_valid;
  logic [2:0]                          u_row;
  logic [31:0]                         u_data;
  logic                                energy_valid;
  logic [34:0]                         energy;
  logic                                sample_clk;
  logic [63:0]                         sample_data;
  logic [1:0]                          sample_pair;
  logic                                sample_new;
  logic                                low_wait;
  logic                                high_wait;
  logic                                low_pending;
  logic                                write_low;
  logic                                write_high;
  logic                                write0_valid;
  logic [4:0]                          write0_address;
  logic [31:0]                         write0_data;
  logic                                direction_valid;
  logic [3:0]                          direction_index;
  logic [31:0]                         direction_data;

  // scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  eq_bus_stage u_bus (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_data   (bus_in_data),
    .in_valid  (bus_in_valid),
    .out_data  (bus_out_data),
    .out_valid (bus_out_valid)
  );

  eq_tile_ctrl #(
    .LANES      (LANES),
    .ROW_CYCLES (ROW_CYCLES)
  ) u_ctrl (
    .clk             (clk),
    .reset           (reset),
    .cmd_valid       (cmd_valid),
    .cmd_phase       (cmd_phase),
    .cmd_thread      (cmd_thread),
    .read_address    (read_address),
    .row_advance     (row_advance),
    .row_select      (row_select),
    .lane_active     (lane_active),
    .lane_conjugate  (lane_conjugate),
    .accumulate      (accumulate),
    .first_row       (first_row),
    .accumulate_slot (accumulate_slot),
    .row_sum_enable  (row_sum_enable),
    .row_sum_first   (row_sum_first),
    .row_sum_last    (row_sum_last),
    .row_sum_row     (row_sum_row),
    .beat0_load      (beat0_load),
    .beat1_load      (beat1_load)
  );

  eq_row_buffer #(
    .LANES      (LANES),
    .ROW_CYCLES (ROW_CYCLES)
  ) u_row_buffer (
    .clk       (clk),
    .scan_en   (scan_en),
    .row_data  (row_data),
    .row_valid (row_valid),
    .advance   (row_advance),
    .select    (row_select),
    .entry     (channel)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    eq_lane #(
      .ROW_CYCLES (ROW_CYCLES)
    ) u_lane (
      .clk             (clk),
      .channel         (channel[j]),
      .vector          (read_data[j]),
      .active          (lane_active[j]),
      .conjugate       (lane_conjugate),
      .accumulate      (accumulate),
      .first_row       (first_row),
      .slot            (accumulate_slot),
      .product_sum_i   (product_sum_i[j]),
      .product_carry_i (product_carry_i[j]),
      .product_sum_q   (product_sum_q[j]),
      .product_carry_q (product_carry_q[j]),
      .sum_i           (lane_sum_i[j]),
      .sum_q           (lane_sum_q[j])
    );
  end

  eq_lane_sum #(
    .LANES (LANES)
  ) u_lane_sum (
    .clk             (clk),
    .reset           (reset),
    .product_sum_i   (product_sum_i),
    .product_carry_i (product_carry_i),
    .product_sum_q   (product_sum_q),
    .product_carry_q (product_carry_q),
    .enable          (row_sum_enable),
    .first           (row_sum_first),
    .last            (row_sum_last),
    .row             (row_sum_row),
    .u_valid         (u_valid),
    .u_row           (u_row),
    .u_data          (u_data)
  );

  eq_energy u_energy (
    .clk          (clk),
    .reset        (reset),
    .u_valid      (u_valid),
    .u_row        (u_row),
    .u_data       (u_data),
    .energy_valid (energy_valid),
    .energy       (energy)
  );

  // sample beat register, written on port 0 in the cycles without a u write
  eq_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (smp_valid),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_data <= smp_data;
    sample_pair <= smp_pair;
  end

  assign low_pending = sample_new | low_wait;
  assign write_low = low_pending & ~u_valid;
  assign write_high = ~low_pending & high_wait & ~u_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_new <= 1'b0;
      low_wait <= 1'b0;
      high_wait <= 1'b0;
    end else begin
      sample_new <= smp_valid;
      low_wait <= low_pending & u_valid;
      high_wait <= write_low | (high_wait & ~write_high);
    end
  end

  always_comb begin
    write0_valid = u_valid | write_low | write_high;
    if (u_valid) begin
      write0_address = {2'b10, u_row};
      write0_data = u_data;
    end else if (write_low) begin
      write0_address = {2'b11, sample_pair, 1'b0};
      write0_data = sample_data[31:0];
    end else begin
      write0_address = {2'b11, sample_pair, 1'b1};
      write0_data = sample_data[63:32];
    end
  end

  // direction port flops
  always_ff @(posedge clk) begin
    if (reset) begin
      direction_valid <= 1'b0;
    end else begin
      direction_valid <= dir_valid;
    end
    direction_index <= dir_index;
    direction_data <= dir_data;
  end

  eq_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_address   (read_address),
    .read_data      (read_data),
    .write0_valid   (write0_valid),
    .write0_address (write0_address),
    .write0_data    (write0_data),
    .write1_valid   (direction_valid),
    .write1_address ({1'b0, direction_index}),
    .write1_data    (direction_data)
  );

  // layer l sits in lane l mod LANES, accumulator l / LANES
  for (genvar l = 0; l < 8; l++) begin : g_layer
    assign layer_sum[l] = {lane_sum_q[l % LANES][l / LANES], lane_sum_i[l % LANES][l / LANES]};
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_beat <= 1'b0;
      sum_energy <= 1'b0;
    end else begin
      sum_valid <= beat0_load | beat1_load | energy_valid;
      sum_beat <= beat1_load;
      sum_energy <= energy_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat0_load) begin
      sum_data <= {layer_sum[3], layer_sum[2], layer_sum[1], layer_sum[0]};
    end else if (beat1_load) begin
      sum_data <= {layer_sum[7], layer_sum[6], layer_sum[5], layer_sum[4]};
    end else if (energy_valid) begin
      sum_data <= {189'd0, energy};
    end
  end

  // the next beat may arrive in the cycle of the last write, which still
  // reads the held beat
  sample_beats_apart : assert property (@(posedge clk) disable iff (reset) (!(smp_valid) || (!low_pending && (!high_wait || write_high))));
  one_output_a_cycle : assert property (@(posedge clk) disable iff (reset) ($onehot0({beat0_load, beat1_load, energy_valid})));

endmodule
