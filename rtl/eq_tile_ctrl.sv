module eq_tile_ctrl #(
  parameter int LANES = 3,
  parameter int ROW_CYCLES = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  cmd_valid,
  input  logic [1:0]            cmd_phase,
  input  logic                  cmd_thread,
  output logic [LANES-1:0][4:0] read_address,
  output logic                  row_advance,
  output logic [1:0]            row_select,
  output logic [LANES-1:0]      lane_active,
  output logic                  lane_conjugate,
  output logic                  accumulate,
  output logic                  first_row,
  output logic [1:0]            accumulate_slot,
  output logic                  row_sum_enable,
  output logic                  row_sum_first,
  output logic                  row_sum_last,
  output logic [2:0]            row_sum_row,
  output logic                  beat0_load,
  output logic                  beat1_load
);

  localparam logic [1:0] PHASE_MF = 2'd0;
  localparam logic [1:0] PHASE_P1 = 2'd1;
  localparam logic [1:0] PHASE_P2 = 2'd2;
  localparam int STAGES = 4;

  logic       command_valid;
  logic [1:0] command_phase;
  logic       command_thread;
  logic       running;
  logic [1:0] phase;
  logic       thread;
  logic [2:0] row;
  logic [1:0] slot;
  logic       current_valid;
  logic [1:0] current_phase;
  logic [2:0] current_row;
  logic [1:0] current_slot;
  logic       current_thread;
  logic       last_step;
  logic [1:0] stage_phase [1:STAGES];
  logic [2:0] stage_row [1:STAGES];
  logic [1:0] stage_slot [1:STAGES];
  logic [STAGES:1] stage_valid;

  // command port flops
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid && cmd_phase != 2'd3;
    end
    command_phase <= cmd_phase;
    command_thread <= cmd_thread;
  end

  // a command restarts the sequence at row 0
  always_comb begin
    if (command_valid) begin
      current_valid = 1'b1;
      current_phase = command_phase;
      current_row = 3'd0;
      current_slot = 2'd0;
      current_thread = command_thread;
    end else begin
      current_valid = running;
      current_phase = phase;
      current_row = row;
      current_slot = slot;
      current_thread = thread;
    end
  end

  assign last_step = current_row == 3'd7 && current_slot == 2'(ROW_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else begin
      running <= current_valid && !last_step;
    end
  end

  always_ff @(posedge clk) begin
    phase <= current_phase;
    thread <= current_thread;
    if (current_slot == 2'(ROW_CYCLES - 1)) begin
      slot <= 2'd0;
      row <= current_row + 3'd1;
    end else begin
      slot <= current_slot + 2'd1;
      row <= current_row;
    end
  end

  // read addresses
  for (genvar j = 0; j < LANES; j++) begin : g_address
    always_comb begin
      case (current_phase)
        PHASE_MF: read_address[j] = {2'b11, current_row};
        PHASE_P2: read_address[j] = {2'b10, current_row};
        default:  read_address[j] = {1'b0, current_thread, 3'((LANES * current_slot + j) % 8)};
      endcase
    end
  end

  assign row_advance = current_valid && current_slot == 2'd0;

  // step pipeline beside the lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], current_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_phase[1] <= current_phase;
    stage_row[1] <= current_row;
    stage_slot[1] <= current_slot;
    for (int s = 2; s <= STAGES; s++) begin
      stage_phase[s] <= stage_phase[s - 1];
      stage_row[s] <= stage_row[s - 1];
      stage_slot[s] <= stage_slot[s - 1];
    end
  end

  // operand stage
  assign row_select = stage_slot[1];
  assign lane_conjugate = stage_phase[1] != PHASE_P1;

  for (genvar j = 0; j < LANES; j++) begin : g_active
    assign lane_active[j] = LANES * int'(stage_slot[1]) + j < 8;
  end

  // accumulation stage, a cycle ahead: the lanes and the lane sum register
  // these controls beside their accumulators to keep the fanout local
  assign accumulate = !reset && stage_valid[2] && stage_phase[2] != PHASE_P1;
  assign first_row = stage_row[2] == 3'd0;
  assign accumulate_slot = stage_slot[2];
  assign row_sum_enable = !reset && stage_valid[2] && stage_phase[2] == PHASE_P1;
  assign row_sum_first = stage_slot[2] == 2'd0;
  assign row_sum_last = stage_slot[2] == 2'(ROW_CYCLES - 1);
  assign row_sum_row = stage_row[2];

  // output beats after the last accumulation
  assign beat0_load = stage_valid[3] && stage_phase[3] != PHASE_P1 && stage_row[3] == 3'd7 && stage_slot[3] == 2'(ROW_CYCLES - 1);
  assign beat1_load = stage_valid[4] && stage_phase[4] != PHASE_P1 && stage_row[4] == 3'd7 && stage_slot[4] == 2'(ROW_CYCLES - 1);

endmodule
