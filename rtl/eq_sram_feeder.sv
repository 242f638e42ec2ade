module eq_sram_feeder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] row_data,
  output logic         row_valid,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic         write_accept
);

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;
  logic         wdata_clk;
  logic         read_issued;
  logic         read_returning;
  logic         row_clk;

  // reads take priority, writes fill the free cycles
  assign write_accept = write_valid & ~read_enable;

  // sram inputs straight from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= read_enable | write_accept;
      sram_we <= write_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      sram_addr <= read_address;
    end else if (write_valid) begin
      sram_addr <= write_address;
    end
  end

  eq_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (write_accept),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= write_data;
  end

  eq_sram u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // read data registered beside the macro, three cycles after read_enable
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_returning <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      read_issued <= read_enable;
      read_returning <= read_issued;
      row_valid <= read_returning;
    end
  end

  eq_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (read_returning),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= sram_rdata;
  end

  read_or_write : assert property (@(posedge clk) !(read_enable && write_accept));

endmodule
