module eq_regs #(
  parameter int LANES = 3
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        core_rst,
  output logic [15:0] sigma2,
  output logic [4:0]  mf_shift,
  output logic        settings_loaded,
  input  logic        dropped
);

  localparam logic [7:0]  ADDR_ID = 8'h00;
  localparam logic [7:0]  ADDR_LANES = 8'h01;
  localparam logic [7:0]  ADDR_SIGMA2 = 8'h02;
  localparam logic [7:0]  ADDR_MF_SHIFT = 8'h03;
  localparam logic [7:0]  ADDR_DROPPED = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'h5342_4551;
  localparam logic [15:0] SIGMA2_RESET = 16'h0100;
  localparam logic [4:0]  MF_SHIFT_RESET = 5'd8;

  // configuration domain
  logic        access;
  logic        write;
  logic [31:0] read_value;
  logic [15:0] sigma2_reg;
  logic [4:0]  mf_shift_reg;
  logic [15:0] dropped_reg;
  logic        settings_dirty;
  logic        push_request;
  logic        push_launch;
  logic [15:0] push_sigma2;
  logic [4:0]  push_mf_shift;
  logic        push_ack_sync;
  logic        loaded_sync;
  logic        count_request_sync;
  logic        count_armed;
  logic        count_ack;
  logic        clear_request;

  // core domain
  logic        push_request_sync;
  logic        push_ack;
  logic        push_capture;
  logic        count_clear;
  logic [15:0] count;
  logic        count_changed;
  logic [15:0] count_held;
  logic        count_request;
  logic        count_ack_sync;
  logic        count_launch;

  // register port
  assign access = reg_req & ~reg_ack;
  assign write = access & reg_we;

  always_comb begin
    case (reg_addr)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_LANES:    read_value = 32'(LANES);
      ADDR_SIGMA2:   read_value = {16'd0, sigma2_reg};
      ADDR_MF_SHIFT: read_value = {27'd0, mf_shift_reg};
      ADDR_DROPPED:  read_value = {16'd0, dropped_reg};
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= reg_req;
      if (access) begin
        reg_rdata <= reg_we ? 32'd0 : read_value;
      end else if (!reg_req) begin
        reg_rdata <= 32'd0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      sigma2_reg <= SIGMA2_RESET;
      mf_shift_reg <= MF_SHIFT_RESET;
    end else if (write) begin
      if (reg_addr == ADDR_SIGMA2) begin
        sigma2_reg <= reg_wdata[15:0];
      end
      if (reg_addr == ADDR_MF_SHIFT) begin
        mf_shift_reg <= reg_wdata[4:0];
      end
    end
  end

  // settings push, four-phase, cfg to core
  eq_sync u_push_ack_sync (
    .clk (cfg_clk),
    .d   (push_ack),
    .q   (push_ack_sync)
  );

  // the core asks for a refresh by holding settings_loaded low
  eq_sync u_loaded_sync (
    .clk (cfg_clk),
    .d   (settings_loaded),
    .q   (loaded_sync)
  );

  assign push_launch = ~push_request & ~push_ack_sync & (settings_dirty | ~loaded_sync);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      settings_dirty <= 1'b1;
      push_request <= 1'b0;
    end else begin
      settings_dirty <= write | (settings_dirty & ~push_launch);
      if (push_launch) begin
        push_request <= 1'b1;
      end else if (push_ack_sync) begin
        push_request <= 1'b0;
      end
    end
  end

  // held from launch until the next launch, so stable while the core can capture
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst && push_launch) begin
      push_sigma2 <= sigma2_reg;
      push_mf_shift <= mf_shift_reg;
    end
  end

  eq_sync u_push_request_sync (
    .clk (clk),
    .d   (push_request),
    .q   (push_request_sync)
  );

  assign push_capture = push_request_sync & ~push_ack & ~core_rst;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      push_ack <= 1'b0;
      settings_loaded <= 1'b0;
    end else begin
      push_ack <= push_request_sync;
      if (push_capture) begin
        settings_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_capture) begin
      sigma2 <= push_sigma2;
      mf_shift <= push_mf_shift;
    end
  end

  // dropped count, core to cfg, cleared by the cfg reset and kept through a core reset
  always_ff @(posedge cfg_clk) begin
    clear_request <= cfg_rst;
  end

  eq_sync u_count_clear_sync (
    .clk (clk),
    .d   (clear_request),
    .q   (count_clear)
  );

  eq_sync u_count_ack_sync (
    .clk (clk),
    .d   (count_ack),
    .q   (count_ack_sync)
  );

  assign count_launch = ~count_request & ~count_ack_sync & count_changed;

  always_ff @(posedge clk) begin
    if (count_clear) begin
      count <= 16'd0;
      count_changed <= 1'b0;
      count_held <= 16'd0;
      count_request <= 1'b0;
    end else begin
      if (dropped && count != 16'hffff) begin
        count <= count + 16'd1;
      end
      count_changed <= (dropped && count != 16'hffff) | (count_changed & ~count_launch);
      if (count_launch) begin
        count_held <= count;
        count_request <= 1'b1;
      end else if (count_ack_sync) begin
        count_request <= 1'b0;
      end
    end
  end

  eq_sync u_count_request_sync (
    .clk (cfg_clk),
    .d   (count_request),
    .q   (count_request_sync)
  );

  // after a cfg reset a request is taken only once it has been seen low, because the
  // core withdraws it and clears count_held only when the reset has crossed over
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      count_armed <= 1'b0;
      count_ack <= 1'b0;
      dropped_reg <= 16'd0;
    end else begin
      count_armed <= count_armed | ~count_request_sync;
      count_ack <= count_armed & count_request_sync;
      if (count_armed && count_request_sync && !count_ack) begin
        dropped_reg <= count_held;
      end
    end
  end

  ack_after_request : assert property (@(posedge cfg_clk) disable iff (cfg_rst) !(reg_ack && !$past(reg_ack)) || $past(reg_req));
  rdata_zero_without_ack : assert property (@(posedge cfg_clk) disable iff (cfg_rst) reg_ack || reg_rdata == 32'd0);

endmodule
