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
  input  logic [4:0]  read_beat,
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
  logic        write_pending;
  logic [4:0]  write_slot;
  logic [63:0] write_word;
  logic [63:0] beat_word [32];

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
      element_ready <= 1'b0;
      ready_flop <= 1'b0;
      dropped <= 1'b0;
    end else begin
      held <= held_next;
      element_ready <= held & ~element_release;
      ready_flop <= ~held_next;
      dropped <= accept & smp_tlast & (beat_index != LAST_BEAT);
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
    write_word <= smp_tdata;
  end

  // element buffer, one clock gate a beat
  for (genvar beat = 0; beat < 32; beat++) begin : g_beat
    logic        word_clk;
    logic [63:0] word;

    eq_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_pending && write_slot == 5'(beat)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_word;
    end

    assign beat_word[beat] = word;
  end

  assign read_data = beat_word[read_beat];

  release_when_ready : assert property (@(posedge clk) disable iff (rst) !element_release || element_ready);
  no_write_while_ready : assert property (@(posedge clk) disable iff (rst) !element_ready || !write_pending);

endmodule
