module eq_tile (clk);
  input clk;
endmodule
