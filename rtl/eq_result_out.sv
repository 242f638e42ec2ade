module eq_result_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic [63:0] res_tdata,
  output logic [4:0]  res_tuser,
  output logic        res_tlast,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        reserve_ready,
  input  logic        reserve,
  input  logic [4:0]  reserve_block,
  output logic [1:0]  reserve_index,
  input  logic        write_valid,
  input  logic [1:0]  write_index,
  input  logic [2:0]  write_layer,
  input  logic [31:0] write_data
);

  logic        layer_pending;
  logic [1:0]  layer_index;
  logic [2:0]  layer_number;
  logic [31:0] layer_word;
  logic [31:0] place_word [4][8];
  logic [7:0]  place_written [4];
  logic [4:0]  place_block [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [1:0]  beat;
  logic        head_complete;
  logic        load;
  logic        release_place;

  // layer writes registered before the place banks
  always_ff @(posedge clk) begin
    if (rst) begin
      layer_pending <= 1'b0;
    end else begin
      layer_pending <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    layer_index <= write_index;
    layer_number <= write_layer;
    layer_word <= write_data;
  end

  // place banks, one clock gate a layer
  for (genvar place = 0; place < 4; place++) begin : g_place
    for (genvar layer = 0; layer < 8; layer++) begin : g_layer
      logic        word_clk;
      logic [31:0] word;

      eq_clock_gate u_gate (
        .clk       (clk),
        .enable    (layer_pending && layer_index == 2'(place) && layer_number == 3'(layer)),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= layer_word;
      end

      assign place_word[place][layer] = word;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        place_written[place] <= 8'd0;
      end else if (reserve && tail == 2'(place)) begin
        place_written[place] <= 8'd0;
      end else if (layer_pending && layer_index == 2'(place)) begin
        place_written[place][layer_number] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reserve && tail == 2'(place)) begin
        place_block[place] <= reserve_block;
      end
    end
  end

  // reservation in admission order
  assign head_complete = (count != 3'd0) && (place_written[head] == 8'hff);
  // gated by the reset itself, so that no transfer is taken in its first cycle
  logic valid_flop;
  assign res_tvalid = valid_flop & ~rst;

  assign load = head_complete & (~res_tvalid | res_tready);
  assign release_place = load & (beat == 2'd3);
  assign count_next = count + {2'd0, reserve} - {2'd0, release_place};

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      reserve_ready <= 1'b0;
    end else begin
      count <= count_next;
      reserve_ready <= (count_next != 3'd4);
      if (reserve) begin
        tail <= tail + 2'd1;
      end
      if (release_place) begin
        head <= head + 2'd1;
      end
    end
  end

  assign reserve_index = tail;

  // output register, held while stalled
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_flop <= 1'b0;
      res_tuser <= 5'd0;
      res_tlast <= 1'b0;
      beat <= 2'd0;
    end else if (load) begin
      valid_flop <= 1'b1;
      res_tuser <= place_block[head];
      res_tlast <= (beat == 2'd3);
      beat <= beat + 2'd1;
    end else if (res_tready) begin
      valid_flop <= 1'b0;
    end
  end

  // res_tready arrives late from the south edge, so the data register takes
  // it through clock gates and not through 64 load enables. Each gate clocks
  // one 16-bit slice and drives a single leaf, because a gate over all 64
  // bits sits at the root of a deep subtree, clocks well ahead of its
  // registers and leaves its enable too little time.
  logic [63:0] beat_data;

  assign beat_data = {place_word[head][{beat, 1'b1}], place_word[head][{beat, 1'b0}]};

  for (genvar slice = 0; slice < 4; slice++) begin : g_data_slice
    logic        data_clk;
    logic [15:0] data;

    eq_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= beat_data[16*slice +: 16];
    end

    assign res_tdata[16*slice +: 16] = data;
  end

  reserve_when_ready : assert property (@(posedge clk) disable iff (rst) !reserve || reserve_ready);
  write_reserved_place : assert property (@(posedge clk) disable iff (rst) !write_valid || 2'(write_index - head) < count[1:0] || count == 3'd4);
  output_held_while_stalled : assert property (@(posedge clk) disable iff (rst) !($past(res_tvalid) && !$past(res_tready)) || (res_tvalid && res_tdata == $past(res_tdata) && res_tuser == $past(res_tuser) && res_tlast == $past(res_tlast)));

endmodule
