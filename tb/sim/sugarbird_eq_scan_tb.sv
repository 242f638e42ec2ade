`timescale 1ns/1ps

// scan shift through the 37 chains of the sugarbird_eq netlist, with the
// tiles' netlist, at 100 MHz on both clock ports
module sugarbird_eq_scan_tb;

  logic         clk;
  logic [36:0]  scan_in;
  wire  [36:0]  scan_out;
  wire  [127:0] bus_out_lo_data;
  wire          bus_out_lo_valid;
  wire  [127:0] bus_out_hi_data;
  wire          bus_out_hi_valid;
  wire          smp_tready;
  wire          chn_ready;
  wire  [63:0]  res_tdata;
  wire  [4:0]   res_tuser;
  wire          res_tlast;
  wire          res_tvalid;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  sugarbird_eq dut (
    .clk              (clk),
    .cfg_clk          (clk),
    .rst_n            (1'b1),
    .cfg_rst_n        (1'b1),
    .bus_in_lo_data   (128'd0),
    .bus_in_lo_valid  (1'b0),
    .bus_in_hi_data   (128'd0),
    .bus_in_hi_valid  (1'b0),
    .bus_out_lo_data  (bus_out_lo_data),
    .bus_out_lo_valid (bus_out_lo_valid),
    .bus_out_hi_data  (bus_out_hi_data),
    .bus_out_hi_valid (bus_out_hi_valid),
    .smp_tdata        (64'd0),
    .smp_tuser        (5'd0),
    .smp_tlast        (1'b0),
    .smp_tvalid       (1'b0),
    .smp_tready       (smp_tready),
    .chn_data         (128'd0),
    .chn_addr         (11'd0),
    .chn_last         (1'b0),
    .chn_valid        (1'b0),
    .chn_ready        (chn_ready),
    .res_tdata        (res_tdata),
    .res_tuser        (res_tuser),
    .res_tlast        (res_tlast),
    .res_tvalid       (res_tvalid),
    .res_tready       (1'b0),
    .reg_req          (1'b0),
    .reg_we           (1'b0),
    .reg_addr         (8'd0),
    .reg_wdata        (32'd0),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_flush #(
    .CHAINS (37),
    .LEVEL  ("sugarbird_eq")
  ) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

endmodule
