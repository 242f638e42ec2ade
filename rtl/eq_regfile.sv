module eq_regfile #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [LANES-1:0][4:0] read_address,
  output logic [LANES-1:0][31:0] read_data,
  input  logic                  write0_valid,
  input  logic [4:0]            write0_address,
  input  logic [31:0]           write0_data,
  input  logic                  write1_valid,
  input  logic [4:0]            write1_address,
  input  logic [31:0]           write1_data
);

  logic [LANES-1:0][4:0] address_q;
  logic [31:0]           enable_q;
  logic [31:0]           data0_q;
  logic [31:0]           data1_q;
  logic [31:0]           entry [32];

  // read address flops
  always_ff @(posedge clk) begin
    address_q <= read_address;
  end

  // write enables decoded a cycle ahead of the entry clock gates
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 32'd0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        enable_q[e] <= (write0_valid && write0_address == 5'(e)) || (write1_valid && write1_address == 5'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    data0_q <= write0_data;
    data1_q <= write1_data;
  end

  // entries, directions from port 1 and u and samples from port 0
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic        entry_clk;
    logic [31:0] word;

    eq_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable_q[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (e < 16) begin : g_port1
      always_ff @(posedge entry_clk) begin
        word <= data1_q;
      end
    end else begin : g_port0
      always_ff @(posedge entry_clk) begin
        word <= data0_q;
      end
    end

    assign entry[e] = word;
  end

  // read mux with write bypass
  for (genvar j = 0; j < LANES; j++) begin : g_read
    always_comb begin
      if (enable_q[address_q[j]]) begin
        read_data[j] = address_q[j][4] ? data0_q : data1_q;
      end else begin
        read_data[j] = entry[address_q[j]];
      end
    end
  end

  port0_upper_half : assert property (@(posedge clk) disable iff (reset) (!(write0_valid) || (write0_address[4])));
  port1_lower_half : assert property (@(posedge clk) disable iff (reset) (!(write1_valid) || (!write1_address[4])));

endmodule
