`timescale 1ns/1ps

module eq_tile_tb;
  import eq_arithmetic::*;

  localparam int PLAN = 32768;
  localparam int MF = 0;
  localparam int P1 = 1;
  localparam int P2 = 2;

  string test_name;
  int seed;
  bit trace;
  real period_ns;
  int errors;
  int cycle;
  int rows_per_cycle;
  int lanes;
  int commands;
  int beats_checked;
  int bus_checked;

  logic clk;
  logic rst_n;
  logic [127:0] bus_in_data;
  logic bus_in_valid;
  wire [127:0] bus_out_data;
  wire bus_out_valid;
  logic cmd_valid;
  logic [1:0] cmd_phase;
  logic cmd_thread;
  logic [127:0] row_data;
  logic row_valid;
  logic [63:0] smp_data;
  logic smp_valid;
  logic [1:0] smp_pair;
  logic [31:0] dir_data;
  logic dir_valid;
  logic [3:0] dir_index;
  wire [223:0] sum_data;
  wire sum_valid;
  wire sum_beat;
  wire sum_energy;
  wire [3:0] scan_out;

  eq_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .bus_in_data(bus_in_data),
    .bus_in_valid(bus_in_valid),
    .bus_out_data(bus_out_data),
    .bus_out_valid(bus_out_valid),
    .cmd_valid(cmd_valid),
    .cmd_phase(cmd_phase),
    .cmd_thread(cmd_thread),
    .row_data(row_data),
    .row_valid(row_valid),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_pair(smp_pair),
    .dir_data(dir_data),
    .dir_valid(dir_valid),
    .dir_index(dir_index),
    .sum_data(sum_data),
    .sum_valid(sum_valid),
    .sum_beat(sum_beat),
    .sum_energy(sum_energy)
  );

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    if (errors >= 12) begin
      $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
      $finish;
    end
  endfunction

  initial begin
    test_name = "schedule";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
  end

  initial begin
    int period_ps;
    int high_ps;
    clk = 0;
    #0;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1;
      #(real'(high_ps) / 1000.0);
      clk = 0;
    end
  end

  initial begin
    #0;
    #(period_ns * 60000.0);
    $display("BENCH FAIL: watchdog, test=%s still running", test_name);
    $finish;
  end

  // port plan, one entry a cycle; a value planned for cycle n is on the port before edge n
  logic plan_cmd_valid[PLAN];
  logic [1:0] plan_cmd_phase[PLAN];
  logic plan_cmd_thread[PLAN];
  logic plan_row_valid[PLAN];
  logic [127:0] plan_row_data[PLAN];
  logic plan_smp_valid[PLAN];
  logic [1:0] plan_smp_pair[PLAN];
  logic [63:0] plan_smp_data[PLAN];
  logic plan_dir_valid[PLAN];
  logic [3:0] plan_dir_index[PLAN];
  logic [31:0] plan_dir_data[PLAN];
  logic plan_rst_n[PLAN];
  logic [3:0] plan_no_pair[PLAN];

  // expected outputs
  bit expect_valid[PLAN];
  bit expect_beat[PLAN];
  bit expect_energy[PLAN];
  logic [223:0] expect_data[PLAN];
  int plan_end;

  // register file as the ports see it: a write becomes visible to reads addressed from its cycle on
  int entry_visible[32][$];
  logic [31:0] entry_value[32][$];
  bit entry_known[32][$];

  initial begin
    for (int n = 0; n < PLAN; n++) begin
      plan_cmd_valid[n] = 0;
      plan_cmd_phase[n] = 0;
      plan_cmd_thread[n] = 0;
      plan_row_valid[n] = 0;
      plan_row_data[n] = 0;
      plan_smp_valid[n] = 0;
      plan_smp_pair[n] = 0;
      plan_smp_data[n] = 0;
      plan_dir_valid[n] = 0;
      plan_dir_index[n] = 0;
      plan_dir_data[n] = 0;
      plan_rst_n[n] = 1;
      plan_no_pair[n] = 0;
      expect_valid[n] = 0;
      expect_beat[n] = 0;
      expect_energy[n] = 0;
      expect_data[n] = 0;
    end
    plan_end = 0;
    commands = 0;
    beats_checked = 0;
    bus_checked = 0;
    errors = 0;
  end

  // the plan of a run, built before it starts
  class Planner;

    function automatic void entry_write(int entry, int visible, logic [31:0] value, bit known = 1);
      entry_visible[entry].push_back(visible);
      entry_value[entry].push_back(value);
      entry_known[entry].push_back(known);
    endfunction

    function automatic logic [31:0] entry_read(int entry, int read_cycle, string what);
      int found;
      found = -1;
      foreach (entry_visible[entry][i])
        if (entry_visible[entry][i] <= read_cycle)
          found = i;
      if (found < 0 || !entry_known[entry][found]) begin
        fail($sformatf("plan reads entry %0d in cycle %0d before it is known (%s)", entry, read_cycle, what));
        return 0;
      end
      return entry_value[entry][found];
    endfunction

    // planning steps
    function automatic int last_cycle(int command_cycle);
      return command_cycle + 8 * rows_per_cycle;
    endfunction

    function automatic void plan_sample_beat(int at, int pair, logic [63:0] data);
      if (plan_smp_valid[at] || plan_no_pair[at][pair])
        fail($sformatf("plan puts a sample beat of pair %0d in cycle %0d where none may go", pair, at));
      for (int n = at - 3; n <= at + 3; n++)
        if (n != at && plan_smp_valid[n])
          fail($sformatf("plan puts sample beats in cycles %0d and %0d, less than four apart", n, at));
      plan_smp_valid[at] = 1;
      plan_smp_pair[at] = 2'(pair);
      plan_smp_data[at] = data;
      entry_write(24 + 2 * pair, at + 5, data[31:0]);
      entry_write(25 + 2 * pair, at + 5, data[63:32]);
      if (at + 8 > plan_end)
        plan_end = at + 8;
    endfunction

    // four sample beats, four cycles apart, ending no later than the cycle given
    function automatic void plan_samples(int last, logic [31:0] samples[8]);
      for (int m = 0; m < 4; m++)
        plan_sample_beat(last - 4 * (3 - m), m, {samples[2 * m + 1], samples[2 * m]});
    endfunction

    function automatic void plan_direction(int at, int entry, logic [31:0] value);
      if (plan_dir_valid[at])
        fail($sformatf("plan puts two directions in cycle %0d", at));
      plan_dir_valid[at] = 1;
      plan_dir_index[at] = 4'(entry);
      plan_dir_data[at] = value;
      entry_write(entry, at + 1, value);
    endfunction

    function automatic logic [223:0] pack_sums(longint sum_i[8], longint sum_q[8], int beat);
      logic [223:0] data;
      for (int i = 0; i < 4; i++) begin
        data[56 * i +: 28] = 28'(sum_i[4 * beat + i]);
        data[56 * i + 28 +: 28] = 28'(sum_q[4 * beat + i]);
      end
      return data;
    endfunction

    function automatic void expect_beat_at(int at, bit beat, bit energy, logic [223:0] data);
      if (expect_valid[at])
        fail($sformatf("plan expects two beats in cycle %0d", at));
      expect_valid[at] = 1;
      expect_beat[at] = beat;
      expect_energy[at] = energy;
      expect_data[at] = data;
      if (at + 1 > plan_end)
        plan_end = at + 1;
    endfunction

    // a phase with its rows; the outputs are left out when a reset or the next command (cut) ends the phase
    function automatic void plan_phase(int command_cycle, int phase, int thread, slice_t rows, bit ended = 0,
                                       int cut = 0);
      int c;
      int rows_done;
      longint sum_i[8];
      longint sum_q[8];
      longint energy;
      c = command_cycle;
      if (plan_cmd_valid[c])
        fail($sformatf("plan puts two commands in cycle %0d", c));
      plan_cmd_valid[c] = 1;
      plan_cmd_phase[c] = 2'(phase);
      plan_cmd_thread[c] = thread[0];
      commands++;
      for (int a = 0; a < 8; a++) begin
        if (cut > 0 && c + rows_per_cycle * a >= cut)
          break;
        plan_row_valid[c + rows_per_cycle * a] = 1;
        plan_row_data[c + rows_per_cycle * a] = rows[a];
      end

      // a cut phase keeps the rows whose reads were all addressed before the next command took over
      rows_done = 8;
      if (cut > 0) begin
        if (cut <= c || cut >= last_cycle(c))
          fail($sformatf("plan cuts the phase of cycle %0d at cycle %0d", c, cut));
        rows_done = (cut - c) / rows_per_cycle;
        if (phase == P1 && (cut - c) % rows_per_cycle != 0)
          fail($sformatf("plan cuts the P1 of cycle %0d inside a row", c));
        if (phase != P1)
          rows_done = 0;
      end
      // pair m of the MF's element by cycle C + 2mR - 4, of the next element from C + 2R(m + 1)
      if (phase == MF)
        for (int m = 0; m < 4; m++)
          for (int n = c + 2 * m * rows_per_cycle - 3; n < c + 2 * rows_per_cycle * (m + 1); n++)
            plan_no_pair[n][m] = 1;

      for (int l = 0; l < 8; l++) begin
        sum_i[l] = 0;
        sum_q[l] = 0;
      end
      energy = 0;
      for (int a = 0; a < rows_done; a++) begin
        if (phase == P1) begin
          longint u_i;
          longint u_q;
          u_i = 0;
          u_q = 0;
          for (int l = 0; l < 8; l++) begin
            logic [31:0] p;
            p = entry_read(8 * thread + l, c + 1 + rows_per_cycle * a + l / lanes, "P1 direction");
            u_i += entry_i(rows[a], l) * part_i(p) - entry_q(rows[a], l) * part_q(p);
            u_q += entry_i(rows[a], l) * part_q(p) + entry_q(rows[a], l) * part_i(p);
          end
          u_i = rq(u_i, 7);
          u_q = rq(u_q, 7);
          energy += u_i * u_i + u_q * u_q;
          entry_write(16 + a, c + rows_per_cycle * (a + 1) + 6, word(u_i, u_q), !ended);
        end else begin
          // each cycle of the row reads the entry again, so a write landing inside the row reaches its later layers
          logic [31:0] w[3];
          for (int s = 0; s < rows_per_cycle; s++)
            w[s] = entry_read(phase == MF ? 24 + a : 16 + a, c + 1 + rows_per_cycle * a + s,
                              phase == MF ? "MF sample" : "P2 product");
          for (int l = 0; l < 8; l++) begin
            sum_i[l] += entry_i(rows[a], l) * part_i(w[l / lanes]) + entry_q(rows[a], l) * part_q(w[l / lanes]);
            sum_q[l] += entry_i(rows[a], l) * part_q(w[l / lanes]) - entry_q(rows[a], l) * part_i(w[l / lanes]);
          end
        end
      end
      if (ended || cut > 0)
        return;
      if (phase == P1)
        expect_beat_at(last_cycle(c) + 8, 0, 1, {189'd0, 35'(energy)});
      else begin
        expect_beat_at(last_cycle(c) + 4, 0, 0, pack_sums(sum_i, sum_q, 0));
        expect_beat_at(last_cycle(c) + 5, 1, 0, pack_sums(sum_i, sum_q, 1));
      end
    endfunction

    // stimulus values
    function automatic logic [127:0] random_row(int amplitude);
      logic [127:0] row;
      for (int l = 0; l < 16; l++) begin
        int value;
        value = $urandom_range(2 * amplitude, 0) - amplitude;
        row[8 * l +: 8] = 8'(value > 127 ? 127 : (value < -128 ? -128 : value));
      end
      return row;
    endfunction

    function automatic void random_rows(output slice_t rows, input int amplitude, input int kind = 0);
      for (int a = 0; a < 64; a++)
        case (kind)
          1: rows[a] = {16{8'h80}};
          2: rows[a] = {16{8'h7f}};
          3: rows[a] = a % 2 ? {8{16'h807f}} : {8{16'h7f80}};
          default: rows[a] = random_row(amplitude);
        endcase
    endfunction

    function automatic logic [31:0] random_word(int amplitude, int kind = 0);
      int i;
      int q;
      case (kind)
        1: return 32'h8000_8000;
        2: return 32'h7fff_7fff;
        3: return $urandom_range(1, 0) ? 32'h8000_7fff : 32'h7fff_8000;
        default: begin
          i = $urandom_range(2 * amplitude, 0) - amplitude;
          q = $urandom_range(2 * amplitude, 0) - amplitude;
          return word(sat16(i), sat16(q));
        end
      endcase
    endfunction

    function automatic void random_samples(output logic [31:0] samples[8], input int amplitude, input int kind = 0);
      for (int a = 0; a < 8; a++)
        samples[a] = random_word(amplitude, kind);
    endfunction

    // directions of a thread, each layer on the port at a chosen cycle
    function automatic void plan_directions(int thread, int first, int amplitude, int kind = 0);
      for (int l = 0; l < 8; l++)
        plan_direction(first + l, 8 * thread + l, random_word(amplitude, kind));
    endfunction

    // directions as late as a P1 allows; in each read cycle one layer arrives through the bypass
    function automatic void plan_directions_late(int thread, int command_cycle, int amplitude);
      int order[8];
      for (int l = 0; l < 8; l++)
        order[l] = l;
      for (int l = 7; l > 0; l--) begin
        int other;
        int held;
        other = $urandom_range(l, 0);
        held = order[l];
        order[l] = order[other];
        order[other] = held;
      end
      for (int n = 0; n < 8; n++) begin
        int at;
        at = command_cycle + order[n] / lanes;
        while (plan_dir_valid[at])
          at--;
        plan_direction(at, 8 * thread + order[n], random_word(amplitude));
      end
    endfunction

    // samples and the MF that reads them
    function automatic void plan_mf(int command_cycle, int amplitude, int kind = 0);
      slice_t rows;
      logic [31:0] samples[8];
      random_rows(rows, 60, kind);
      random_samples(samples, amplitude, kind);
      plan_samples(command_cycle - 4, samples);
      plan_phase(command_cycle, MF, $urandom_range(1, 0), rows);
    endfunction

    // one slot of each thread in turn, phases back to back, with the loads spread over the free cycles
    function automatic int plan_schedule(int start, int slots, int gap_max, bit late_directions, int kind = 0);
      slice_t rows;
      int c;
      int thread;
      logic [31:0] samples[8];
      c = start;
      for (int l = 0; l < 16; l++)
        plan_direction(c - 40 + l, l, random_word(12000, kind));
      random_samples(samples, 12000, kind);
      plan_samples(c - 4, samples);
      for (int slot = 0; slot < slots; slot++) begin
        thread = slot % 2;
        random_rows(rows, 60, kind);
        if (late_directions && slot > 0)
          plan_directions_late(thread, c, 12000);
        plan_phase(c, P1, thread, rows);
        c = last_cycle(c) + (gap_max > 0 ? $urandom_range(gap_max, 0) : 0);

        // the other thread's directions arrive while this P1's products are summed
        if (!late_directions)
          for (int l = 0; l < 8; l++)
            plan_direction(c - 8 * rows_per_cycle + l, 8 * (1 - thread) + l, random_word(12000, kind));
        if (slot % 3 == 0) begin
          random_samples(samples, 12000, kind);
          plan_samples(c - 4, samples);
          random_rows(rows, 60, kind);
          plan_phase(c, MF, thread, rows);
        end else begin
          random_rows(rows, 60, kind);
          plan_phase(c, P2, thread, rows);
          if (slot % 3 == 1) begin
            // samples for the next MF go in while the P2 runs
            random_samples(samples, 12000, kind);
            plan_samples(c + 8 * rows_per_cycle + (gap_max > 0 ? $urandom_range(gap_max, 0) : 0) + 20, samples);
          end
        end
        c = last_cycle(c) + (gap_max > 0 ? $urandom_range(gap_max, 0) : 0);
      end
      return c;
    endfunction

    // MFs whose samples come as late as allowed, with beats of the next element as early as allowed. An
    // MF follows either a P1, whose u writes delay the first sample writes, or the previous MF.
    function automatic int plan_sample_timing(int start, int count);
      slice_t rows;
      logic [31:0] samples[8];
      bit early[4];
      int late_placed[4];
      int early_placed[4];
      int c;
      int next;
      c = start;
      for (int l = 0; l < 16; l++)
        plan_direction(c - 60 + l, l, random_word(12000));
      random_samples(samples, 12000);
      for (int m = 0; m < 4; m++) begin
        early[m] = 0;
        late_placed[m] = 0;
        early_placed[m] = 0;
      end
      for (int n = 0; n < count; n++) begin
        int masks[$];
        int widest;
        int mask;

        for (int m = 0; m < 4; m++)
          if (!early[m]) begin
            plan_sample_beat(c + 2 * m * rows_per_cycle - 4, m, {samples[2 * m + 1], samples[2 * m]});
            late_placed[m]++;
          end
        if (n % 3 != 2) begin
          random_rows(rows, 60);
          plan_phase(c - 8 * rows_per_cycle, P1, n % 2, rows);
        end
        random_rows(rows, n % 5 == 0 ? 128 : 60);
        plan_phase(c, MF, $urandom_range(1, 0), rows);
        if (n == count - 1)
          break;

        // pairs of the next element placed now at their earliest cycle, the others at their latest
        next = c + (n % 3 == 1 ? 8 : 16) * rows_per_cycle;
        widest = 0;
        for (int candidate = 0; candidate < 16; candidate++) begin
          int at[4];
          bit clear;
          clear = 1;
          for (int m = 0; m < 4; m++)
            at[m] = candidate[m] ? c + 2 * rows_per_cycle * (m + 1) : next + 2 * m * rows_per_cycle - 4;
          for (int m = 0; m < 4; m++) begin
            for (int k = at[m] - 3; k <= at[m] + 3; k++)
              if (plan_smp_valid[k])
                clear = 0;
            for (int o = 0; o < m; o++)
              if (at[o] - at[m] < 4 && at[m] - at[o] < 4)
                clear = 0;
          end
          if (clear) begin
            masks.push_back(candidate);
            if ($countones(candidate) > widest)
              widest = $countones(candidate);
          end
        end
        mask = masks[$urandom_range(masks.size() - 1, 0)];
        if ($urandom_range(1, 0))
          foreach (masks[i])
            if ($countones(masks[i]) == widest)
              mask = masks[i];
        random_samples(samples, n % 4 == 0 ? 32767 : 12000);
        for (int m = 0; m < 4; m++) begin
          early[m] = mask[m];
          if (early[m]) begin
            plan_sample_beat(c + 2 * rows_per_cycle * (m + 1), m, {samples[2 * m + 1], samples[2 * m]});
            early_placed[m]++;
          end
        end
        c = next;
      end

      for (int m = 0; m < 4; m++)
        if (late_placed[m] == 0 || early_placed[m] == 0)
          fail($sformatf("plan puts pair %0d at its latest cycle %0d times and at its earliest %0d times", m, late_placed[m],
                         early_placed[m]));
      return last_cycle(c);
    endfunction

    function automatic void build(string test_name);
      int c;
      slice_t rows;
      logic [31:0] samples[8];
      c = 60;
      case (test_name)

        // matched filters with random gaps and levels
        "mf": begin
          for (int n = 0; n < 80; n++) begin
            plan_mf(c, n % 4 == 0 ? 32767 : 4000);
            c = last_cycle(c) + 16 + (n % 3 == 0 ? $urandom_range(8, 0) : 0);
          end
        end

        // P1 of both threads with energy, then P2 on its u
        "p1_p2": begin
          for (int n = 0; n < 60; n++) begin
            int thread;
            thread = n % 2;
            plan_directions(thread, c - 30, n % 5 == 0 ? 32767 : 8000);
            plan_directions(1 - thread, c - 20, 8000);
            random_rows(rows, n % 4 == 0 ? 128 : 60);
            plan_phase(c, P1, thread, rows);
            c = last_cycle(c) + (n % 2);
            plan_phase(c, P2, thread, rows);
            c = last_cycle(c) + 30 + $urandom_range(8, 0);
          end
        end

        // the top's slot pattern, back to back
        "schedule": c = plan_schedule(c, 240, 0, 0);

        // the same with random gaps between phases
        "gaps": c = plan_schedule(c, 160, 5, 0);

        // directions on the port at the last allowed cycle, samples at C - 4
        "bypass": c = plan_schedule(c, 160, 0, 1);

        // sample beats at the edges of the MF's window
        "sample_timing": c = plan_sample_timing(c + 40, 60);

        // phases ended by the next command
        "cut": begin
          plan_directions(0, c - 40, 8000);
          plan_directions(1, c - 30, 8000);
          random_rows(rows, 60);
          plan_phase(c, P1, 0, rows);
          c = last_cycle(c) + 40;
          for (int n = 0; n < 48; n++) begin
            int thread;
            int cut;
            int next;
            thread = n % 2;
            plan_directions(thread, c - 30, n % 4 == 0 ? 32767 : 8000);
            random_rows(rows, n % 4 == 0 ? 128 : 60);

            // a P2 six cycles after the P1 reads each finished u in the cycle of its write, through the bypass
            cut = c + (n % 2 == 0 ? 6 : rows_per_cycle * $urandom_range(7, 1));
            next = n % 6 == 4 ? MF : (n % 6 == 5 ? P1 : P2);
            if (next == MF) begin
              random_samples(samples, 8000);
              plan_samples(c - 10, samples);
            end
            plan_phase(c, P1, thread, rows, 0, cut);
            c = cut;

            // the following phase is sometimes cut as well, by a P2 of the same thread
            random_rows(rows, 60);
            if (n % 4 == 3) begin
              cut = c + (next == P1 ? rows_per_cycle * $urandom_range(7, 1) : $urandom_range(8 * rows_per_cycle - 1, 1));
              plan_phase(c, next, next == P1 ? 1 - thread : thread, rows, 0, cut);
              c = cut;
              random_rows(rows, 60);
              plan_phase(c, P2, thread, rows);
            end else
              plan_phase(c, next, next == P1 ? 1 - thread : thread, rows);
            c = last_cycle(c) + 40;
          end
        end

        // full-scale and most negative entries
        "extremes": begin
          for (int kind = 1; kind <= 3; kind++)
            c = plan_schedule(c + 40, 30, 0, 0, kind);
        end

        // resets in the middle of each phase
        "reset": begin
          for (int n = 0; n < 30; n++) begin
            int phase;
            int reset_at;
            int reset_length;
            phase = n % 3;
            plan_directions(0, c - 40, 8000);
            plan_directions(1, c - 30, 8000);
            random_samples(samples, 8000);
            plan_samples(c - 10, samples);
            random_rows(rows, 60);
            plan_phase(c, P1, n % 2, rows);
            if (phase == MF) begin
              random_samples(samples, 8000);
              plan_samples(last_cycle(c) + 8, samples);
            end
            c = last_cycle(c) + 12;

            // the phase that the reset ends has no output, and its u entries are unknown after it
            random_rows(rows, 60);
            reset_at = c + 2 + $urandom_range(8 * rows_per_cycle - 6, 0);
            reset_length = n % 3 == 0 ? 1 : $urandom_range(6, 1);
            plan_phase(c, phase, n % 2, rows, 1);
            for (int r = 0; r < reset_length; r++)
              plan_rst_n[reset_at + r] = 0;
            c = reset_at + reset_length + 1 + $urandom_range(3, 0);

            // register file entries written before the reset keep their values
            random_rows(rows, 60);
            plan_phase(c, MF, 0, rows);
            c = last_cycle(c) + 2;
            random_rows(rows, 60);
            plan_phase(c, P1, 1, rows);
            c = last_cycle(c);
            random_rows(rows, 60);
            plan_phase(c, P2, 1, rows);
            c = last_cycle(c) + 60;
          end
        end

        // the bus alone at several densities
        "bus": begin
          for (int n = 0; n < 8; n++) begin
            plan_mf(c, 4000);
            c = last_cycle(c) + 600;
          end
        end

        default: fail({"unknown test ", test_name});
      endcase
    endfunction

  endclass

  Planner planner;

  // driving and checking
  logic [223:0] sum_data_before;
  bit sum_data_known;

  initial begin
    rst_n = 0;
    cmd_valid = 0;
    cmd_phase = 0;
    cmd_thread = 0;
    row_valid = 0;
    row_data = 0;
    smp_valid = 0;
    smp_pair = 0;
    smp_data = 0;
    dir_valid = 0;
    dir_index = 0;
    dir_data = 0;
    bus_in_valid = 0;
    bus_in_data = 0;
    cycle = -1;
    sum_data_known = 0;
  end

  bit driving;
  initial driving = 0;

  always @(posedge clk) begin
    if (driving) begin
      if (cycle >= 0)
        check_outputs(cycle);
      cycle <= cycle + 1;
      if (cycle + 1 < PLAN) begin
        rst_n <= plan_rst_n[cycle + 1];
        cmd_valid <= plan_cmd_valid[cycle + 1];
        cmd_phase <= plan_cmd_valid[cycle + 1] ? plan_cmd_phase[cycle + 1] : 2'($urandom);
        cmd_thread <= plan_cmd_valid[cycle + 1] ? plan_cmd_thread[cycle + 1] : 1'($urandom);
        row_valid <= plan_row_valid[cycle + 1];
        row_data <= plan_row_valid[cycle + 1] ? plan_row_data[cycle + 1] : {$urandom, $urandom, $urandom, $urandom};
        smp_valid <= plan_smp_valid[cycle + 1];
        smp_pair <= plan_smp_valid[cycle + 1] ? plan_smp_pair[cycle + 1] : 2'($urandom);
        smp_data <= plan_smp_valid[cycle + 1] ? plan_smp_data[cycle + 1] : {$urandom, $urandom};
        dir_valid <= plan_dir_valid[cycle + 1];
        dir_index <= plan_dir_valid[cycle + 1] ? plan_dir_index[cycle + 1] : 4'($urandom);
        dir_data <= plan_dir_valid[cycle + 1] ? plan_dir_data[cycle + 1] : $urandom;
      end
    end
  end

  function automatic void check_outputs(int n);
    if (trace && (sum_valid || plan_cmd_valid[n] || expect_valid[n]))
      $display("cycle %0d: cmd %b phase %0d thread %b | sum_valid %b beat %b energy %b data %h | expected %b %h", n,
               plan_cmd_valid[n], plan_cmd_phase[n], plan_cmd_thread[n], sum_valid, sum_beat, sum_energy, sum_data,
               expect_valid[n], expect_data[n]);
    if (sum_valid !== expect_valid[n]) begin
      fail($sformatf("sum_valid %b, expected %b", sum_valid, expect_valid[n]));
      return;
    end
    if (!sum_valid) begin
      if (n >= 2 && !plan_rst_n[n - 2] && (sum_beat !== 1'b0 || sum_energy !== 1'b0))
        fail("sum_beat or sum_energy high during reset");
      if (sum_data_known && sum_data !== sum_data_before)
        fail("sum_data changed while sum_valid was low");
      return;
    end
    beats_checked++;
    if (sum_beat !== expect_beat[n] || sum_energy !== expect_energy[n])
      fail($sformatf("sum_beat %b sum_energy %b, expected %b %b", sum_beat, sum_energy, expect_beat[n], expect_energy[n]));
    if (sum_data !== expect_data[n])
      fail($sformatf("sum_data %h, expected %h", sum_data, expect_data[n]));
    sum_data_before = sum_data;
    sum_data_known = 1;
  endfunction

  // pass-through bus: two stages, data held while invalid, no reset
  int bus_valid_percent;
  logic bus_valid_history[4];
  logic [127:0] bus_data_history[4];
  bit bus_known_history[4];
  logic [127:0] bus_last;
  bit bus_known;
  int bus_samples;

  initial begin
    bus_valid_percent = 50;
    bus_known = 0;
    bus_samples = 0;
  end

  always @(posedge clk) begin
    int now;
    int then;
    now = bus_samples % 4;
    then = (bus_samples + 2) % 4;
    if (bus_in_valid) begin
      bus_last = bus_in_data;
      bus_known = 1;
    end
    bus_valid_history[now] = bus_in_valid;
    bus_data_history[now] = bus_last;
    bus_known_history[now] = bus_known;
    if (bus_samples >= 2) begin
      bus_checked++;
      if (bus_out_valid !== bus_valid_history[then])
        fail($sformatf("bus_out_valid %b, input two cycles earlier %b", bus_out_valid, bus_valid_history[then]));
      if (bus_known_history[then] && bus_out_data !== bus_data_history[then])
        fail($sformatf("bus_out_data %h, expected %h", bus_out_data, bus_data_history[then]));
    end
    bus_samples++;
    bus_in_valid <= ($urandom_range(99, 0) < bus_valid_percent);
    bus_in_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  // a single MF finds the row length from its output timing; inputs change at the falling edge here,
  // so the probe never races the tile at a rising edge
  task automatic find_rows_per_cycle();
    int waited;
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge clk);
    row_valid = 1;
    row_data = {$urandom, $urandom, $urandom, $urandom};
    cmd_valid = 1;
    cmd_phase = MF;
    @(negedge clk);
    cmd_valid = 0;
    waited = 1;
    while (!sum_valid && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    row_valid = 0;
    rows_per_cycle = (waited - 4) / 8;
    if (waited >= 100 || (waited - 4) % 8 != 0 || (rows_per_cycle != 2 && rows_per_cycle != 3)) begin
      fail($sformatf("MF output %0d cycles after its command, not 8R + 4 for R of 2 or 3", waited));
      rows_per_cycle = 2;
    end
    lanes = rows_per_cycle == 2 ? 4 : 3;
    @(negedge clk);
    if (!sum_valid || sum_beat !== 1'b1)
      fail("second MF beat missing in the probe");
    repeat (8) @(negedge clk);
    $display("rows take %0d cycles, LANES %0d", rows_per_cycle, lanes);
  endtask

  // running a plan

  task automatic run_plan();
    if (plan_end >= PLAN - 4) begin
      fail("plan too long");
      plan_end = PLAN - 4;
    end
    @(negedge clk);
    driving = 1;
    wait (cycle >= plan_end + 12);
    driving = 0;
    if (errors == 0 && beats_checked == 0)
      fail("no output checked");
    $display("test=%s seed=%0d: %0d commands, %0d beats checked, %0d bus cycles checked", test_name, seed, commands,
             beats_checked, bus_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
    $finish;
  endtask

  initial begin
    #0;
    $display("test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);
    find_rows_per_cycle();
    planner = new;
    planner.build(test_name);
    if (test_name == "bus")
      fork
        begin
          int densities[5];
          densities = '{0, 100, 3, 97, 50};
          foreach (densities[i]) begin
            bus_valid_percent = densities[i];
            repeat (1000) @(posedge clk);
          end
        end
      join_none
    run_plan();
  end

endmodule
