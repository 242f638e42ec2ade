`timescale 1ns/1ps

module fusion_loop_probe;

  localparam int TILES = 8;
  localparam logic [1:0] PHASE_MF = 2'd0;
  localparam logic [1:0] PHASE_P2 = 2'd2;

  // the top testbench drives the design
  sugarbird_eq_tb bench ();

  int limit;
  int end_delay;
  bit trace;

  initial begin
    limit = 32;
    void'($value$plusargs("fusion_limit=%d", limit));
    end_delay = 0;
    void'($value$plusargs("fusion_end_delay=%d", end_delay));
    trace = $test$plusargs("fusion_trace");
  end

  wire clk = bench.dut.clk;
  wire core_reset = bench.dut.core_reset;

  longint cycle;

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // per tile: the phase and thread of the last beat on sum_*, and the
  // direction entries that the register file writes at this edge
  logic [TILES-1:0]       last_beat;
  logic [TILES-1:0][1:0]  last_phase;
  logic [TILES-1:0]       last_thread;
  logic [TILES-1:0][15:0] direction_write;

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    // the thread travels beside the tile's step pipeline, which keeps only
    // the phase
    logic       thread_stage [1:4];
    logic [1:0] beat_phase;
    logic       beat_thread;

    always @(posedge clk) begin
      thread_stage[1] <= bench.dut.g_tile[k].u_tile.u_ctrl.current_thread;
      for (int s = 2; s <= 4; s++) begin
        thread_stage[s] <= thread_stage[s - 1];
      end
      if (bench.dut.g_tile[k].u_tile.u_ctrl.beat1_load) begin
        beat_phase <= bench.dut.g_tile[k].u_tile.u_ctrl.stage_phase[4];
        beat_thread <= thread_stage[4];
      end
    end

    assign last_beat[k] = bench.dut.g_tile[k].u_tile.sum_valid && bench.dut.g_tile[k].u_tile.sum_beat && !bench.dut.g_tile[k].u_tile.sum_energy;
    assign last_phase[k] = beat_phase;
    assign last_thread[k] = beat_thread;
    assign direction_write[k] = bench.dut.g_tile[k].u_tile.u_regfile.enable_q[15:0];
  end

  // A loop runs from the edge that takes a tile's last P2 beat off sum_* to
  // the edge that writes the last new direction entry of its thread in the
  // eighth register file. One a thread can be in flight.
  bit                      pending [2];
  longint                  start [2];
  longint                  last_write [2];
  bit [TILES*8-1:0]        written [2];
  int                      iteration [2];
  int                      element [2];
  bit                      active [2];
  int                      element_loops [2];

  // results
  int     loops;
  int     cut;
  int     elements;
  int     cut_elements;
  int     worst;
  int     best;
  int     worst_iteration [1:2];
  int     count_iteration [1:2];
  longint worst_cycle;
  int     worst_element;
  int     worst_thread;
  string  problems [$];

  initial begin
    loops = 0;
    cut = 0;
    elements = 0;
    cut_elements = 0;
    worst = -1;
    best = 1 << 30;
    worst_iteration = '{-1, -1};
    count_iteration = '{0, 0};
    for (int t = 0; t < 2; t++) begin
      pending[t] = 0;
      iteration[t] = 0;
      element[t] = -1;
      active[t] = 0;
      element_loops[t] = 0;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      for (int t = 0; t < 2; t++) begin
        if (pending[t]) begin
          cut++;
        end
        if (active[t]) begin
          cut_elements++;
        end
        pending[t] = 0;
        active[t] = 0;
        iteration[t] = 0;
      end
    end else begin

      // starts: the last beat of an MF or a P2 on a tile's port
      for (int k = 0; k < TILES; k++) begin
        if (last_beat[k]) begin
          automatic int t = int'(last_thread[k]);
          if (last_phase[k] == PHASE_MF) begin
            if (k == 0) begin
              if (active[t]) begin
                problems.push_back($sformatf("cycle %0d: element %0d of thread %0d had %0d loops when the next MF ended", cycle, element[t], t, element_loops[t]));
              end
              active[t] = 1;
              element_loops[t] = 0;
              iteration[t] = 0;
              element[t] = elements;
              elements++;
            end
          end else if (last_phase[k] == PHASE_P2) begin
            if (!pending[t]) begin
              if (k != 0) begin
                problems.push_back($sformatf("cycle %0d: tile %0d ends a P2 of thread %0d before tile 0", cycle, k, t));
              end
              pending[t] = 1;
              start[t] = cycle;
              written[t] = '0;
              iteration[t]++;
            end else if (start[t] != cycle) begin
              problems.push_back($sformatf("cycle %0d: a P2 of thread %0d ends while the loop from cycle %0d still waits for its direction", cycle, t, start[t]));
              start[t] = cycle;
              written[t] = '0;
            end
          end
        end
      end

      // ends: direction entries written, thread t in entries 8t to 8t + 7
      for (int k = 0; k < TILES; k++) begin
        for (int e = 0; e < 16; e++) begin
          if (direction_write[k][e] && pending[e / 8]) begin
            written[e / 8][8 * k + e % 8] = 1'b1;
            last_write[e / 8] = cycle + longint'(end_delay);
          end
        end
      end

      for (int t = 0; t < 2; t++) begin
        if (pending[t] && &written[t]) begin
          automatic int latency = int'(last_write[t] - start[t]);
          automatic int i = iteration[t] > 2 ? 2 : iteration[t];
          pending[t] = 0;
          loops++;
          element_loops[t]++;
          if (element_loops[t] == 2) begin
            active[t] = 0;
          end
          if (iteration[t] < 1 || iteration[t] > 2) begin
            problems.push_back($sformatf("cycle %0d: thread %0d wrote a direction after P2 number %0d of its element", cycle, t, iteration[t]));
            i = 1;
          end
          count_iteration[i]++;
          if (latency > worst_iteration[i]) begin
            worst_iteration[i] = latency;
          end
          if (latency < best) begin
            best = latency;
          end
          if (latency > worst) begin
            worst = latency;
            worst_cycle = start[t];
            worst_element = element[t];
            worst_thread = t;
          end
          if (trace) begin
            $display("fusion loop: element %0d thread %0d iteration %0d, P2 ends at cycle %0d, %0d cycles", element[t], t, iteration[t], start[t], latency);
          end
          if (latency > limit) begin
            $display("FUSION LOOP FAIL: %0d cycles, above the limit of %0d (element %0d, thread %0d, iteration %0d, P2 ending at cycle %0d)",
                     latency, limit, element[t], t, iteration[t], start[t]);
            $fatal(1, "fusion loop over its limit");
          end
        end
      end
    end
  end

  final begin
    for (int t = 0; t < 2; t++) begin
      if (pending[t]) begin
        problems.push_back($sformatf("the P2 of thread %0d that ended at cycle %0d got no complete direction", t, start[t]));
      end
      if (active[t]) begin
        problems.push_back($sformatf("element %0d of thread %0d ended the run with %0d loops", element[t], t, element_loops[t]));
      end
    end
    foreach (problems[n]) begin
      $display("fusion loop: %s", problems[n]);
    end
    $display("fusion loop: %0d loops in %0d elements (%0d after iteration 1, %0d after iteration 2), %0d elements and %0d loops cut by a reset, shortest %0d cycles",
             loops, elements, count_iteration[1], count_iteration[2], cut_elements, cut, loops > 0 ? best : 0);
    if (loops == 0) begin
      $display("FUSION LOOP FAIL: no loop measured");
    end else if (problems.size() != 0) begin
      $display("FUSION LOOP FAIL: worst %0d cycles, with %0d faults in the loop order", worst, problems.size());
    end else if (worst > limit) begin
      $display("FUSION LOOP FAIL: worst %0d cycles, above the limit of %0d (element %0d, thread %0d, P2 ending at cycle %0d)",
               worst, limit, worst_element, worst_thread, worst_cycle);
    end else begin
      $display("FUSION LOOP PASS: worst %0d cycles, limit %0d (iteration 1: %0d, iteration 2: %0d)",
               worst, limit, worst_iteration[1], worst_iteration[2]);
    end
  end

endmodule
