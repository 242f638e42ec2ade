`timescale 1ns/1ps

module sugarbird_eq_reset_tb;

  int core_reset_cycles;
  int cfg_reset_cycles;
  int check_from;
  int run_cycles;
  int cycle;
  int cfg_cycle;
  int unknown;
  int acks;
  bit requested;

  // data inputs are never driven, so they stay unknown
  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic [127:0] bus_in_lo_data;
  logic         bus_in_lo_valid;
  logic [127:0] bus_in_hi_data;
  logic         bus_in_hi_valid;
  wire  [127:0] bus_out_lo_data;
  wire          bus_out_lo_valid;
  wire  [127:0] bus_out_hi_data;
  wire          bus_out_hi_valid;
  logic [63:0]  smp_tdata;
  logic [4:0]   smp_tuser;
  logic         smp_tlast;
  logic         smp_tvalid;
  wire          smp_tready;
  logic [127:0] chn_data;
  logic [10:0]  chn_addr;
  logic         chn_last;
  logic         chn_valid;
  wire          chn_ready;
  wire  [63:0]  res_tdata;
  wire  [4:0]   res_tuser;
  wire          res_tlast;
  wire          res_tvalid;
  logic         res_tready;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [36:0]  scan_out;

  sugarbird_eq dut (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .bus_in_lo_data   (bus_in_lo_data),
    .bus_in_lo_valid  (bus_in_lo_valid),
    .bus_in_hi_data   (bus_in_hi_data),
    .bus_in_hi_valid  (bus_in_hi_valid),
    .bus_out_lo_data  (bus_out_lo_data),
    .bus_out_lo_valid (bus_out_lo_valid),
    .bus_out_hi_data  (bus_out_hi_data),
    .bus_out_hi_valid (bus_out_hi_valid),
    .smp_tdata        (smp_tdata),
    .smp_tuser        (smp_tuser),
    .smp_tlast        (smp_tlast),
    .smp_tvalid       (smp_tvalid),
    .smp_tready       (smp_tready),
    .chn_data         (chn_data),
    .chn_addr         (chn_addr),
    .chn_last         (chn_last),
    .chn_valid        (chn_valid),
    .chn_ready        (chn_ready),
    .res_tdata        (res_tdata),
    .res_tuser        (res_tuser),
    .res_tlast        (res_tlast),
    .res_tvalid       (res_tvalid),
    .res_tready       (res_tready),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (1'b0),
    .scan_in          (37'd0),
    .scan_out         (scan_out)
  );

  // A reset acts three edges after it falls (two synchronizer stages and the
  // register it clears), and the bus flushes in 10 cycles. Cycle 24 of the
  // core clock is later than both, and than the third cfg_clk edge.
  initial begin
    core_reset_cycles = 64;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    cfg_reset_cycles = 16;
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    check_from = 24;
    void'($value$plusargs("check_from=%d", check_from));
    run_cycles = 500;
    cycle = 0;
    cfg_cycle = 0;
    unknown = 0;
    acks = 0;
    requested = 0;
    clk = 1'b0;
    cfg_clk = 1'b0;
    bus_in_lo_valid = 1'b0;
    bus_in_hi_valid = 1'b0;
    smp_tvalid = 1'b0;
    chn_valid = 1'b0;
    res_tready = 1'b1;
    reg_req = 1'b0;
    rst_n = core_reset_cycles > 0 ? 1'b0 : 1'b1;
    cfg_rst_n = cfg_reset_cycles > 0 ? 1'b0 : 1'b1;
  end

  always #0.4715 clk = ~clk;

  initial begin
    #0.113;
    forever begin
      #2.5 cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle + 1 == core_reset_cycles) begin
      rst_n <= 1'b1;
    end
  end

  // register read of address 0 once both resets have ended
  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    if (cfg_cycle + 1 == cfg_reset_cycles) begin
      cfg_rst_n <= 1'b1;
    end
    if (cfg_cycle >= cfg_reset_cycles + 8 && rst_n && !requested) begin
      requested <= 1;
      reg_req <= 1'b1;
      reg_we <= 1'b0;
      reg_addr <= 8'h00;
    end
    if (reg_req && reg_ack === 1'b1) begin
      reg_req <= 1'b0;
      acks <= acks + 1;
    end
  end

  task automatic check(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= 10) begin
        $display("four-state: %s is %b in cycle %0d", name, value, cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= check_from) begin
      check("bus_out_lo_valid", bus_out_lo_valid);
      check("bus_out_hi_valid", bus_out_hi_valid);
      check("smp_tready", smp_tready);
      check("chn_ready", chn_ready);
      check("res_tvalid", res_tvalid);
      check("res_tlast", res_tlast);
      check("reg_ack", reg_ack);
    end
    if (cycle == run_cycles) begin
      if (acks != 1) begin
        $display("four-state: the register read after the resets got %0d acknowledges", acks);
      end
      if (unknown == 0 && acks == 1) begin
        $display("FOUR-STATE PASS: sugarbird_eq, 7 control outputs known in cycles %0d to %0d, core reset released after cycle %0d, a register read acknowledged", check_from, run_cycles, core_reset_cycles);
      end else begin
        $display("FOUR-STATE FAIL: sugarbird_eq, %0d unknown control output samples in cycles %0d to %0d, %0d register reads acknowledged", unknown, check_from, run_cycles, acks);
        $fatal(1, "four-state check");
      end
      $finish;
    end
  end

endmodule
