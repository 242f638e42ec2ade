module eq_sample_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] smp_tdata,
  input  logic [4:0]  smp_tuser,
  input  logic        smp_tlast,
  input  logic        smp_tvalid,
  output logic        smp_tready,
  output logic        element_ready,
  output logic [4:0]  element_block,
  input  logic        element_release,
  input  logic        read_shift,
  input  logic [1:0]  read_chain,
  output logic [63:0] read_data,
  output logic        dropped
);

  localparam logic [5:0] LAST_BEAT = 6'd31;
  localparam logic [5:0] OVERFLOW = 6'd32;

  logic        accept;
  logic        complete;
  logic        held;
  logic        held_next;
  logic [5:0]  beat_index;
  logic [2:0]  turn;
  logic        write_pending;
  logic [4:0]  write_slot;
  logic [4:0]  write_address;
  logic [63:0] write_word;
  logic        reading;
  logic [4:0]  read_count;
  logic [4:0]  read_address;
  logic [63:0] word [32];

  function automatic logic [4:0] rotate(input logic [4:0] index, input logic [2:0] amount);
    case (amount)
      3'd1: return {index[3:0], index[4]};
      3'd2: return {index[2:0], index[4:3]};
      3'd3: return {index[1:0], index[4:2]};
      3'd4: return {index[0], index[4:1]};
      default: return index;
    endcase
  endfunction

  // gated by the reset itself, so that no transfer is taken in its first cycle
  logic ready_flop;
  assign smp_tready = ready_flop & ~rst;

  assign accept = smp_tvalid & smp_tready;
  assign complete = accept & smp_tlast & (beat_index == LAST_BEAT);
  assign held_next = complete | (held & ~element_release);

  // element framing
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 6'd0;
    end else if (accept) begin
      if (smp_tlast) begin
        beat_index <= 6'd0;
      end else if (beat_index != OVERFLOW) begin
        beat_index <= beat_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && beat_index == 6'd0) begin
      element_block <= smp_tuser;
    end
  end

  // a held element blocks the port until the core releases it
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      ready_flop <= 1'b0;
      dropped <= 1'b0;
    end else begin
      held <= held_next;
      ready_flop <= ~held_next;
      dropped <= accept & smp_tlast & (beat_index != LAST_BEAT);
    end
  end

  // ready while the last beat is still being written, a cycle ahead of the
  // first read that the core can make
  assign element_ready = held;

  // buffer map
  // The core reads an element in pair order, tile k of pair m at read 8m + k,
  // which is beat 4k + m, the read index turned left by two bits. Each element
  // is written where the one before it is read from, so the next element can
  // arrive while the core still reads this one, and the map turns by two more
  // bits with every element, back to the start after five.
  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 3'd0;
    end else if (complete) begin
      turn <= turn >= 3'd3 ? turn - 3'd3 : turn + 3'd2;
    end
  end

  // beats past the 32nd are not written
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= accept & ~beat_index[5];
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= beat_index[4:0];
    write_address <= rotate(beat_index[4:0], turn);
    write_word <= smp_tdata;
  end

  // element buffer
  for (genvar w = 0; w < 32; w++) begin : g_word
    logic        word_clk;
    logic [63:0] stored;

    eq_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_pending && write_address == 5'(w)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= write_word;
    end

    assign word[w] = stored;
  end

  // reads, one for each read_shift
  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= 5'd0;
      reading <= 1'b0;
    end else begin
      if (read_shift) begin
        read_count <= read_count + 5'd1;
      end
      if (complete) begin
        reading <= 1'b1;
      end else if (read_shift && read_count == 5'd31) begin
        reading <= 1'b0;
      end
    end
  end

  assign read_address = rotate(read_count, turn);

  // an AND-OR of the words maps to fewer cells than a 32-way multiplexer
  always_comb begin
    read_data = 64'd0;
    for (int w = 0; w < 32; w++) begin
      read_data = read_data | (word[w] & {64{read_address == 5'(w)}});
    end
  end

  release_when_ready : assert property (@(posedge clk) disable iff (rst) !element_release || element_ready);
  read_while_loaded : assert property (@(posedge clk) disable iff (rst) !read_shift || reading);
  read_count_in_step : assert property (@(posedge clk) disable iff (rst) !read_shift || read_chain == read_count[4:3]);
  write_after_read : assert property (@(posedge clk) disable iff (rst) !(write_pending && reading && !held) || write_slot < read_count || (write_slot == read_count && read_shift));
  read_before_next : assert property (@(posedge clk) disable iff (rst) !(complete && reading));

endmodule
