module eq_scheduler #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        element_ready,
  input  logic [4:0]  element_block,
  output logic        element_release,
  output logic        read_shift,
  output logic [1:0]  read_chain,
  input  logic [63:0] read_data,
  input  logic        reserve_ready,
  output logic        reserve,
  output logic [4:0]  reserve_block,
  input  logic [1:0]  reserve_index,
  input  logic [31:0] block_valid,
  input  logic        update_open,
  input  logic [4:0]  open_block,
  input  logic        first_request,
  input  logic [4:0]  first_block,
  output logic        first_grant,
  input  logic [15:0] sigma2,
  input  logic [4:0]  mf_shift,
  input  logic        settings_loaded,
  output logic        cmd_valid,
  output logic [1:0]  cmd_phase,
  output logic        cmd_thread,
  output logic        read_enable,
  output logic [7:0]  read_address,
  output logic [63:0] smp_data,
  output logic [7:0]  smp_valid,
  output logic [1:0]  smp_pair,
  output logic        op_push,
  output logic [1:0]  op_kind,
  output logic        op_thread,
  output logic [1:0]  op_iteration,
  output logic [15:0] op_sigma2,
  output logic [4:0]  op_mf_shift,
  output logic [1:0]  op_index,
  input  logic        direction_done,
  input  logic        direction_thread
);

  localparam int ROW_CYCLES = (8 + LANES - 1) / LANES;
  localparam int HALF = 8 * ROW_CYCLES;
  localparam int SLOT = 16 * ROW_CYCLES;
  localparam logic [1:0] PHASE_MF = 2'd0;
  localparam logic [1:0] PHASE_P1 = 2'd1;
  localparam logic [1:0] PHASE_P2 = 2'd2;
  localparam int COMMAND_OFFSET = 4;
  localparam int READ_OFFSET = 1;

  // The MF command leaves 8R + 5 cycles after its admission edge, and the beat
  // of tile k and pair m leaves a cycle after load count 8m + k. Every beat of
  // pair m must lead the command by 4 - 2mR cycles, so the load may start no
  // later than LATEST_START cycles after the admission edge.
  localparam int LATEST_START = ROW_CYCLES >= 4 ? 8 * ROW_CYCLES - 7 : 14 * ROW_CYCLES - 31;
  localparam int LOAD_LEAD = LATEST_START < 0 ? -LATEST_START : 0;

  // The next element's load follows this one's release, which keeps it behind
  // the MF's reads only at two or three cycles a row.
  if (ROW_CYCLES != 2 && ROW_CYCLES != 3) begin : g_lanes_checked
    $error("eq_scheduler supports three or four lanes, not %0d", LANES);
  end

  // the last row read reaches the SRAM four cycles after its flop, so the
  // tail of a finished element protects its block until then
  localparam int TAIL_MARGIN = 4;

  typedef struct packed {
    logic [4:0]  block;
    logic [15:0] sigma2;
    logic [4:0]  mf_shift;
    logic [1:0]  index;
  } element_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] phase;
    logic [1:0] iteration;
    element_t   element;
  } phase_t;

  logic [6:0] slot_cycle;
  logic       slot_thread;
  logic       slot_start;
  logic [1:0]  stage [2];
  logic [4:0]  record_block [2];
  logic [15:0] record_sigma2 [2];
  logic [4:0]  record_mf_shift [2];
  logic [1:0]  record_index [2];
  element_t    current;
  phase_t      plan_first;
  phase_t      plan_second;
  logic       plan_thread;
  logic       tail_valid;
  logic [4:0] tail_block;

  assign slot_start = slot_cycle == 7'd0;

  // slots, A and B in turn
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_cycle <= 7'd0;
      slot_thread <= 1'b0;
    end else if (slot_cycle == 7'(SLOT - 1)) begin
      slot_cycle <= 7'd0;
      slot_thread <= ~slot_thread;
    end else begin
      slot_cycle <= slot_cycle + 7'd1;
    end
  end

  // admission and update arbitration, a held first beat first
  logic       pending;
  logic [4:0] pending_block;
  logic       load_in_time;
  logic       thread_free;
  logic       first_in_flight;
  logic       admit;
  element_t   admitted;

  assign thread_free = stage[slot_thread] == 2'd0 || stage[slot_thread] == 2'd3;

  always_comb begin
    first_in_flight = 1'b0;
    for (int t = 0; t < 2; t++) begin
      if (stage[t] != 2'd0 && record_block[t] == first_block) begin
        first_in_flight = 1'b1;
      end
    end
    if (tail_valid && tail_block == first_block) begin
      first_in_flight = 1'b1;
    end
  end

  assign admit = slot_start && thread_free && pending && load_in_time && reserve_ready && settings_loaded && block_valid[pending_block] && !(update_open && open_block == pending_block) && !(first_request && first_block == pending_block);
  assign first_grant = first_request && !first_in_flight && !(admit && first_block == pending_block);
  assign admitted = '{pending_block, sigma2, mf_shift, reserve_index};
  assign current = '{record_block[slot_thread], record_sigma2[slot_thread], record_mf_shift[slot_thread], record_index[slot_thread]};

  // Admission depends on the channel port at the east end, so the result
  // buffer takes its reservation from a flop. Admissions are a slot apart,
  // so reserve_ready cannot change its answer in between.
  always_ff @(posedge clk) begin
    if (reset) begin
      reserve <= 1'b0;
    end else begin
      reserve <= admit;
    end
    reserve_block <= pending_block;
  end

  // The sample buffer sits at the west end of the spine, so the release goes
  // out from a flop. The element stays ready one cycle after its admission,
  // and the release itself keeps it from loading again then.
  always_ff @(posedge clk) begin
    if (reset) begin
      element_release <= 1'b0;
    end else begin
      element_release <= admit;
    end
  end

  // slot plan, fixed at the slot start
  always_ff @(posedge clk) begin
    if (reset) begin
      stage[0] <= 2'd0;
      stage[1] <= 2'd0;
      plan_first.valid <= 1'b0;
      plan_second.valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (slot_start) begin
      plan_first.valid <= stage[slot_thread] != 2'd0;
      plan_first.phase <= PHASE_P1;
      plan_first.iteration <= stage[slot_thread];
      plan_first.element <= current;
      tail_valid <= stage[slot_thread] == 2'd3;
      tail_block <= current.block;
      if (stage[slot_thread] == 2'd1 || stage[slot_thread] == 2'd2) begin
        plan_second.valid <= 1'b1;
        plan_second.phase <= PHASE_P2;
        plan_second.iteration <= stage[slot_thread];
        plan_second.element <= current;
        stage[slot_thread] <= stage[slot_thread] + 2'd1;
      end else if (admit) begin
        plan_second.valid <= 1'b1;
        plan_second.phase <= PHASE_MF;
        plan_second.iteration <= 2'd0;
        plan_second.element <= admitted;
        stage[slot_thread] <= 2'd1;
        record_block[slot_thread] <= pending_block;
        record_sigma2[slot_thread] <= sigma2;
        record_mf_shift[slot_thread] <= mf_shift;
        record_index[slot_thread] <= reserve_index;
      end else begin
        plan_second.valid <= 1'b0;
        stage[slot_thread] <= 2'd0;
      end
    end else if (slot_cycle == 7'(READ_OFFSET + 7 * ROW_CYCLES + TAIL_MARGIN)) begin
      tail_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      plan_thread <= slot_thread;
    end
  end

  // tile commands and SRAM reads of the running half
  logic       second_half;
  logic [6:0] offset;
  phase_t     running;
  logic       read_now;
  logic [2:0] read_row;

  assign second_half = slot_cycle >= 7'(HALF);
  assign offset = second_half ? slot_cycle - 7'(HALF) : slot_cycle;
  assign running = second_half ? plan_second : plan_first;

  always_comb begin
    read_now = 1'b0;
    read_row = 3'd0;
    for (int a = 0; a < 8; a++) begin
      if (offset == 7'(READ_OFFSET + ROW_CYCLES * a)) begin
        read_now = running.valid;
        read_row = 3'(a);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
      read_enable <= 1'b0;
      op_push <= 1'b0;
    end else begin
      cmd_valid <= running.valid && offset == 7'(COMMAND_OFFSET);
      read_enable <= read_now;
      op_push <= running.valid && offset == 7'(COMMAND_OFFSET);
    end
    cmd_phase <= running.phase;
    cmd_thread <= plan_thread;
    read_address <= {running.element.block, read_row};
    op_kind <= running.phase;
    op_thread <= plan_thread;
    op_iteration <= running.iteration;
    op_sigma2 <= running.element.sigma2;
    op_mf_shift <= running.element.mf_shift;
    op_index <= running.element.index;
  end

  // sample loading, one beat a cycle, each tile every eighth cycle
  logic       loading;
  logic [4:0] load_count;
  logic       load_start;
  logic       load_valid;
  logic [2:0] load_tile;
  logic [1:0] load_pair;

  // the sample buffer maps load count 8m + k to beat 4k + m itself
  assign read_shift = loading;
  assign read_chain = load_count[4:3];

  // A load starts as soon as its element is complete, and the element can be
  // admitted once the load has run LOAD_LEAD cycles. The next element enters
  // the sample buffer only after this one's release, so its load starts at
  // least 35 cycles after this admission, when this MF has read the first
  // pair (10R + 4 cycles at two or three cycles a row).
  assign load_start = element_ready && !pending && !element_release && !loading;
  assign load_in_time = !loading || int'(load_count) >= LOAD_LEAD;

  always_ff @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
      load_count <= 5'd0;
      pending <= 1'b0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
        load_count <= 5'd0;
      end else if (loading) begin
        load_count <= load_count + 5'd1;
        if (load_count == 5'd31) begin
          loading <= 1'b0;
        end
      end
      if (load_start) begin
        pending <= 1'b1;
      end else if (admit) begin
        pending <= 1'b0;
      end
    end
  end

  // the held element's block is stable from its first beat to its release
  always_ff @(posedge clk) begin
    if (load_start) begin
      pending_block <= element_block;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= loading;
    end
    load_tile <= load_count[2:0];
    load_pair <= load_count[4:3];
    smp_data <= read_data;
  end

  assign smp_pair = load_pair;

  for (genvar k = 0; k < 8; k++) begin : g_sample_valid
    assign smp_valid[k] = load_valid && load_tile == 3'(k);
  end

  // directions of a thread in time for its next P1. The tile command follows
  // op_push by a cycle and reads layer l from its first read plus l/LANES,
  // and the recursion sends the layers in order, one a cycle, so the last
  // one (direction_done) may come up to 7/LANES cycles after op_push.
  localparam int DIRECTION_SLACK = 7 / LANES;

  logic [1:0]      direction_fresh;
  logic [1:0]      direction_wait;
  logic [1:0][2:0] direction_late;
  logic [1:0]      direction_now;

  for (genvar t = 0; t < 2; t++) begin : g_direction
    assign direction_now[t] = direction_done && direction_thread == t;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      direction_fresh <= 2'd0;
      direction_wait <= 2'd0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (op_push && op_kind == PHASE_P1 && op_thread == t[0]) begin
          direction_fresh[t] <= 1'b0;
          direction_wait[t] <= !direction_fresh[t] && !direction_now[t];
        end else if (direction_wait[t]) begin
          direction_wait[t] <= !direction_now[t];
        end else if (direction_now[t]) begin
          direction_fresh[t] <= 1'b1;
        end
      end
    end
    for (int t = 0; t < 2; t++) begin
      if (op_push && op_kind == PHASE_P1 && op_thread == t[0]) begin
        direction_late[t] <= 3'd0;
      end else if (direction_wait[t]) begin
        direction_late[t] <= direction_late[t] + 3'd1;
      end
    end
  end

  // sample rules of the tiles against the MF commands, which follow the
  // loads in order
  logic       mf_now;
  logic [1:0] mf_tag;
  logic [1:0] mf_tag_now;
  logic [6:0] mf_age;
  logic [6:0] mf_age_now;
  logic [1:0] load_tag;
  logic [1:0] beat_tag;
  logic [1:0] first_pair_tag;
  logic [2:0] first_pair_age;

  assign mf_now = cmd_valid && cmd_phase == PHASE_MF;
  assign mf_tag_now = mf_tag + 2'(mf_now);
  assign mf_age_now = mf_now ? 7'd0 : mf_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      mf_tag <= 2'd0;
      mf_age <= 7'd127;
      load_tag <= 2'd0;
      first_pair_age <= 3'd7;
    end else begin
      mf_tag <= mf_tag_now;
      mf_age <= mf_age_now == 7'd127 ? 7'd127 : mf_age_now + 7'd1;
      if (load_start) begin
        load_tag <= load_tag + 2'd1;
      end
      if (load_valid && load_pair == 2'd0) begin
        first_pair_age <= 3'd1;
      end else if (first_pair_age != 3'd7) begin
        first_pair_age <= first_pair_age + 3'd1;
      end
    end
    beat_tag <= load_tag;
    if (load_valid && load_pair == 2'd0) begin
      first_pair_tag <= beat_tag;
    end
  end

  direction_for_p1 : assert property (@(posedge clk) disable iff (reset) (!(op_push && op_kind == PHASE_P1) || (direction_fresh[op_thread] || direction_now[op_thread] || !direction_wait[op_thread])));
  direction_in_time_0 : assert property (@(posedge clk) disable iff (reset) (!(direction_wait[0] && !direction_now[0]) || (32'(direction_late[0]) + 32'd1 < 32'(DIRECTION_SLACK))));
  direction_in_time_1 : assert property (@(posedge clk) disable iff (reset) (!(direction_wait[1] && !direction_now[1]) || (32'(direction_late[1]) + 32'd1 < 32'(DIRECTION_SLACK))));
  admit_after_load_start : assert property (@(posedge clk) disable iff (reset) (!(admit) || (pending && element_ready && pending_block == element_block)));
  no_grant_in_flight : assert property (@(posedge clk) disable iff (reset) (!(first_grant) || (!first_in_flight)));
  admission_not_in_update : assert property (@(posedge clk) disable iff (reset) (!(admit) || (!(update_open && open_block == pending_block))));
  sample_before_read : assert property (@(posedge clk) disable iff (reset) (!(load_valid && mf_tag_now == beat_tag) || (32'(mf_age_now) + 4 <= 2 * ROW_CYCLES * 32'(load_pair))));
  sample_lead_on_mf : assert property (@(posedge clk) disable iff (reset) (!(mf_now && first_pair_tag == mf_tag_now) || (first_pair_age >= 3'd4)));
  sample_after_read : assert property (@(posedge clk) disable iff (reset) (!(load_valid && mf_tag_now != beat_tag) || (mf_tag_now == beat_tag - 2'd1 && 32'(mf_age_now) >= 2 * ROW_CYCLES * (32'(load_pair) + 1))));
  element_block_in_flight : assert property (@(posedge clk) disable iff (reset) (!(admit) || (!(first_grant && first_block == pending_block))));

endmodule
