module scan_flush #(
  parameter int    CHAINS = 4,
  parameter string LEVEL = "eq_tile"
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int WINDOW = 128;
  localparam int MAX_CYCLES = 16384;

  logic [31:0] trace [CHAINS];
  bit          in_bits [CHAINS][MAX_CYCLES];
  bit          out_bits [CHAINS][MAX_CYCLES];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  int          cycles;
  int          cycle;
  int          shortest;
  int          longest;
  string       trace_file;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("SCAN SHIFT FAIL: %s, no +trace file", LEVEL);
      $fatal(1, "no trace");
    end
    // one word a chain from scripts/scan_chains.tcl, the polarity in bit 31
    // and the length below it
    for (int c = 0; c < CHAINS; c++) begin
      trace[c] = 32'hffff_ffff;
    end
    $readmemh(trace_file, trace);
    longest = 0;
    shortest = MAX_CYCLES;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = int'(trace[c][30:0]);
      inverted[c] = trace[c][31];
      if (trace[c] == 32'hffff_ffff || length[c] == 0) begin
        $display("SCAN SHIFT FAIL: %s, chain %0d has no traced length", LEVEL, c);
        $fatal(1, "no length");
      end
      longest = length[c] > longest ? length[c] : longest;
      shortest = length[c] < shortest ? length[c] : shortest;
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %s, a chain of %0d stages is longer than the bench holds", LEVEL, longest);
      $fatal(1, "too long");
    end
    // a random stream into every chain at once
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < cycles; t++) begin
        in_bits[c][t] = 1'($urandom);
      end
    end
    cycle = 0;
    scan_in = '0;
  end

  // Bits change at the falling edge and are taken at the rising one, so the
  // bit driven in cycle t is on scan_out in cycle t + length.
  always @(negedge clk) begin
    if (cycle < cycles) begin
      for (int c = 0; c < CHAINS; c++) begin
        out_bits[c][cycle] = scan_out[c];
        scan_in[c] <= in_bits[c][cycle];
      end
      cycle <= cycle + 1;
    end else begin
      report();
    end
  end

  // the delay and polarity at which the stream leaves the chain, or -1
  function automatic int found_delay(input int c, output bit polarity);
    for (int d = 0; d + WINDOW <= cycles; d++) begin
      for (int p = 0; p < 2; p++) begin
        bit same = 1;
        for (int t = d; t < cycles && same; t++) begin
          same = out_bits[c][t] == (in_bits[c][t - d] ^ 1'(p));
        end
        if (same) begin
          polarity = 1'(p);
          return d;
        end
      end
    end
    polarity = 0;
    return -1;
  endfunction

  function automatic string polarity_name(input bit value);
    return value ? "inverted" : "true";
  endfunction

  task automatic report();
    int faults = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int misses = 0;
      for (int t = length[c]; t < cycles; t++) begin
        if (out_bits[c][t] != (in_bits[c][t - length[c]] ^ inverted[c])) begin
          misses++;
        end
      end
      if (misses != 0) begin
        bit polarity;
        int delay = found_delay(c, polarity);
        faults++;
        if (delay < 0) begin
          $display("scan shift: chain %0d, %0d stages traced, the stream never left it intact (%0d of %0d bits wrong)",
                   c, length[c], misses, cycles - length[c]);
        end else begin
          $display("scan shift: chain %0d, %0d stages traced (%s), the stream left after %0d (%s)",
                   c, length[c], polarity_name(inverted[c]), delay, polarity_name(polarity));
        end
      end
    end
    if (faults == 0) begin
      $display("SCAN SHIFT PASS: %s, %0d chains of %0d to %0d stages, each stream out after exactly its traced length and polarity",
               LEVEL, CHAINS, shortest, longest);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %s, %0d of %0d chains wrong", LEVEL, faults, CHAINS);
      $fatal(1, "scan shift");
    end
  endtask

endmodule
