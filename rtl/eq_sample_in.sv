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
  logic        write_pending;
  logic [4:0]  write_slot;
  logic [63:0] write_word;
  logic [63:0] chain_head [4];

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

  // element buffer
  // Beat b goes to chain b mod 4, an eight-word shift register. The core reads
  // the chains one after the other, each from its oldest word, which is the
  // order in which the tiles take their beats, so no wide read mux is needed.
  // A read shifts the chain as a write does and the element is read once.
  for (genvar chain = 0; chain < 4; chain++) begin : g_chain
    logic        chain_clk;
    logic [63:0] word [8];

    eq_clock_gate u_gate (
      .clk       (clk),
      .enable    ((write_pending && write_slot[1:0] == 2'(chain)) || (read_shift && read_chain == 2'(chain))),
      .scan_en   (scan_en),
      .gated_clk (chain_clk)
    );

    // ASAP7's scan flop has an inverted output only, so every other word is
    // kept inverted, which saves an inverter a bit between the stages
    always_ff @(posedge chain_clk) begin
      word[0] <= write_word;
      for (int position = 1; position < 8; position++) begin
        word[position] <= ~word[position - 1];
      end
    end

    assign chain_head[chain] = ~word[7];
  end

  assign read_data = chain_head[read_chain];

  release_when_ready : assert property (@(posedge clk) disable iff (rst) !element_release || element_ready);
  no_write_while_ready : assert property (@(posedge clk) disable iff (rst) !element_ready || !write_pending);
  read_only_when_ready : assert property (@(posedge clk) disable iff (rst) !read_shift || element_ready);

endmodule
