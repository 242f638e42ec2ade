module eq_recursion #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         op_push,
  input  logic [1:0]   op_kind,
  input  logic         op_thread,
  input  logic [1:0]   op_iteration,
  input  logic [15:0]  op_sigma2,
  input  logic [4:0]   op_mf_shift,
  input  logic [1:0]   op_index,
  input  logic         early_valid,
  input  logic         early_beat,
  input  logic         early_energy,
  input  logic [247:0] tree_data,
  input  logic         tree_valid,
  input  logic         tree_beat,
  input  logic         tree_energy,
  output logic         dir_valid,
  output logic [3:0]   dir_index,
  output logic [31:0]  dir_data,
  output logic         direction_done,
  output logic         direction_thread,
  output logic         write_valid,
  output logic [1:0]   write_index,
  output logic [2:0]   write_layer,
  output logic [31:0]  write_data
);

  localparam logic [1:0] KIND_MF = 2'd0;
  localparam logic [1:0] KIND_P1 = 2'd1;
  localparam logic [1:0] KIND_P2 = 2'd2;
  localparam int ROW_CYCLES = (8 + LANES - 1) / LANES;
  localparam int SLOT = 16 * ROW_CYCLES;

  // The two threads' jobs share the arithmetic at fixed steps. An energy job
  // starts with a P1 energy at the tree output, cycle E, a vector job with
  // the first beat of an MF or P2, cycle V = E + 8R - 4 in the same slot, and
  // a pi job 26 cycles after V. The other thread's jobs run 16R cycles
  // earlier and later. A multiplier takes its operands from registers loaded
  // in the step before and leaves its product in carry-save form, which the
  // next step adds.
  //
  //   unit                 energy job (E + step)         vector job (V + step)
  //   scale pair           3-10 sigma2*p                 1-8 alpha*q, 13 beta, 15-22 beta*p,
  //                                                      41-42 sigma2*pi (pi job)
  //   scalar multiplier    3, 5 reciprocal, 7 alpha,     15, 17 reciprocal of rho
  //                        11-26 alpha*p, a part a step
  //   square pair          -                             3-10 |r|^2, 17-24 |p|^2
  //   normalizer           1                             12
  //   wide adder           0 gamma                       43-44 sigma2*pi (pi job)
  //
  // The steps do not collide for R = 2 and R = 3 (LANES = 4 and 3), which the
  // unit assertions at the end check in every cycle.
  localparam int ENERGY_LAST = 28;
  localparam int VECTOR_LAST = 25;
  localparam int PI_LAST = 18;

  typedef struct packed {
    logic [1:0]  kind;
    logic        thread;
    logic [1:0]  iteration;
    logic [15:0] sigma2;
    logic [4:0]  mf_shift;
    logic [1:0]  index;
  } op_t;

  // a shift of rq() in the forms the shifter uses, decoded where the shift is
  // loaded: shift + 1, shift + 15, the shift when positive, and whether it is
  typedef struct packed {
    logic [5:0] plus_one;
    logic [5:0] plus_fifteen;
    logic [5:0] right;
    logic       positive;
  } shift_code_t;

  function automatic shift_code_t shift_code(input logic signed [6:0] shift);
    shift_code_t code;
    code.plus_one = 6'(shift + 7'sd1);
    code.plus_fifteen = 6'(shift + 7'sd15);
    code.right = shift[6] ? 6'd0 : 6'(shift);
    code.positive = !shift[6] && shift != 7'sd0;
    return code;
  endfunction

  // shift of scale(m, e, w), 15 - e clamped without changing the result. A
  // non-zero step-size mantissa is at least 2^14, since recip() never
  // returns less, so any left shift of a non-zero product saturates and a
  // shift of -1 stands for all of them.
  function automatic logic signed [6:0] clamp_shift(input logic signed [7:0] shift);
    if (shift > 8'sd32) begin
      return 7'sd32;
    end else if (shift < -8'sd1) begin
      return -7'sd1;
    end
    return 7'(shift);
  endfunction

  // rq(v, shift) for shifts from -1 to 32 as a 16-bit base and a rounding
  // bit, with rq = base + bit: the floor shift, saturated, and one more for
  // a half or more, except for an exact negative half. The bit is never set
  // on a saturated base, so the add that follows cannot overflow.
  function automatic logic [16:0] scale_step(input logic [33:0] value, input shift_code_t code);
    logic [15:0] shifted;
    logic [34:0] below;
    logic [33:0] outside;
    logic        half;
    logic        round_up;
    shifted = 16'($signed({value, 1'b0}) >>> code.plus_one);
    below = {value, 1'b0} & ~({35{1'b1}} << code.plus_one);
    half = |(below & ({35{1'b1}} << code.right));
    round_up = code.positive && half && (!value[33] || |(below & ~({35{1'b1}} << code.right)));
    // the floor fits when v lies in [-2^(15+shift), 2^(15+shift))
    outside = {34{1'b1}} << code.plus_fifteen;
    if (((value ^ {34{value[33]}}) & outside) != '0) begin
      return {1'b0, value[33], {15{~value[33]}}};
    end
    return {round_up && shifted != 16'h7fff, shifted};
  endfunction

  // base + bit, or base - bit subtracted, added to a 16-bit word and saturated
  function automatic logic [15:0] step_add(input logic [15:0] word, input logic [16:0] step, input logic subtract);
    logic [16:0] total;
    if (subtract) begin
      total = 17'(signed'(word)) + ~17'(signed'(step[15:0])) + 17'(!step[16]);
    end else begin
      total = 17'(signed'(word)) + 17'(signed'(step[15:0])) + 17'(step[16]);
    end
    if (total[16] != total[15]) begin
      return {total[16], {15{~total[16]}}};
    end
    return total[15:0];
  endfunction

  // Rows are kept 35 bits wide, side by side in one vector, row k in bits
  // 35k + 34 to 35k.
  localparam int ROW = 35;

  // radix-4 Booth rows of x * m, x unsigned and m 17-bit two's complement,
  // modulo 2^34: nine digit rows with inverted sign bits, their negation
  // ones, and the constant that the inverted sign bits add
  function automatic logic [18*ROW-1:0] product_rows(input logic [15:0] x, input logic [16:0] m);
    logic [18*ROW-1:0] rows;
    logic [18:0]       bits;
    logic              one;
    logic              two;
    logic              negative;
    logic [16:0]       multiple;
    bits = {m[16], m, 1'b0};
    rows = '0;
    for (int d = 0; d < 9; d++) begin
      one = bits[2*d+1] ^ bits[2*d];
      two = (bits[2*d+2] & ~bits[2*d+1] & ~bits[2*d]) | (~bits[2*d+2] & bits[2*d+1] & bits[2*d]);
      negative = bits[2*d+2];
      multiple = ({17{one}} & {1'b0, x}) | ({17{two}} & {x, 1'b0});
      multiple = multiple ^ {17{negative}};
      rows[ROW*d +: ROW] = 35'({~negative, multiple}) << (2 * d);
      rows[ROW*9 + 2*d] = negative;
    end
    rows[ROW*10 +: ROW] = 35'(-35'h2_aaaa_0000);
    return rows;
  endfunction

  // rows of I^2 + Q^2 of a complex word, nine for each part. With y = x, or
  // ~x for a negative x, x^2 = y^2 + x15 * (2y + 1); the folded rows i and
  // i + 8 of y^2 do not overlap and share a row.
  function automatic logic [18*ROW-1:0] square_rows(input logic [31:0] word);
    logic [18*ROW-1:0] rows;
    logic [15:0]       x;
    logic [14:0]       y;
    rows = '0;
    for (int k = 0; k < 2; k++) begin
      x = word[16*k +: 16];
      y = x[14:0] ^ {15{x[15]}};
      for (int i = 0; i < 15; i++) begin
        rows[ROW*(9*k + i % 8) + 2*i] = y[i];
        for (int j = i + 1; j < 15; j++) begin
          rows[ROW*(9*k + i % 8) + i + j + 1] = y[i] & y[j];
        end
      end
      rows[ROW*(9*k + 8) +: 16] = {16{x[15]}} & {y, 1'b1};
    end
    return rows;
  endfunction

  // carry-save reduction of the first count rows to two
  function automatic logic [2*ROW-1:0] reduce(input logic [18*ROW-1:0] rows, input int count);
    logic [18*ROW-1:0] level;
    logic [ROW-1:0]    a;
    logic [ROW-1:0]    b;
    logic [ROW-1:0]    c;
    level = rows;
    while (count > 2) begin
      for (int g = 0; g < count / 3; g++) begin
        a = level[ROW*(3*g) +: ROW];
        b = level[ROW*(3*g+1) +: ROW];
        c = level[ROW*(3*g+2) +: ROW];
        level[ROW*(2*g) +: ROW] = a ^ b ^ c;
        level[ROW*(2*g+1) +: ROW] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int k = 3 * (count / 3); k < count; k++) begin
        level[ROW*(k - count / 3) +: ROW] = level[ROW*k +: ROW];
      end
      count = count - count / 3;
    end
    return level[2*ROW-1:0];
  endfunction

  // rq(2V + sigma2 p, 8) from w = 2V + sigma2 p + 128: w >> 8, one less for
  // an exact negative half, saturated
  function automatic logic [15:0] requantize8(input logic [33:0] value);
    logic [25:0] high;
    high = 26'($signed(value) >>> 8);
    if (high[25:15] != '0 && high[25:15] != '1) begin
      return {high[25], {15{~high[25]}}};
    end else if (value[7:0] == 8'd0 && (high[25] || high == '0) && high[15:0] != 16'h8000) begin
      return high[15:0] - 16'd1;
    end
    return high[15:0];
  endfunction

  // limit of recip(), zero for a zero divisor
  function automatic logic [16:0] recip_limit(input logic [16:0] value, input logic zero);
    if (zero) begin
      return '0;
    end else if (value[16] || (value[15] && value[14:0] != '0)) begin
      return 17'h08000;
    end
    return value;
  endfunction

  function automatic logic [31:0] steps(input int first, input int last);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[i] = i >= first && i <= last;
    end
    return mask;
  endfunction

  function automatic logic [31:0] parity_steps(input int first, input int last, input int parity);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[i] = i >= first && i <= last && i % 2 == parity;
    end
    return mask;
  endfunction

  function automatic logic at(input logic active, input logic [4:0] step, input logic [31:0] mask);
    return active && mask[step];
  endfunction

  // operation queue, in command order
  op_t        queue [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_pop;
  op_t        head;

  assign head = queue[queue_head];
  assign queue_pop = tree_valid && (tree_energy || tree_beat);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (op_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(op_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (op_push) begin
      queue[queue_tail] <= '{op_kind, op_thread, op_iteration, op_sigma2, op_mf_shift, op_index};
    end
  end

  // job steps, started a cycle ahead from the tree's first stage, when the
  // job's operation is already at the queue head
  logic       energy_start;
  logic       energy_active;
  logic       energy_active_next;
  logic [4:0] energy_step;
  logic [4:0] energy_step_next;
  logic       vector_start;
  logic       vector_active;
  logic       vector_active_next;
  logic [4:0] vector_step;
  logic [4:0] vector_step_next;
  logic       pi_start;
  logic       pi_active;
  logic       pi_active_next;
  logic [4:0] pi_step;
  logic [4:0] pi_step_next;

  assign energy_start = early_valid && early_energy;
  assign vector_start = early_valid && !early_energy && !early_beat;
  assign pi_start = at(vector_active, vector_step, steps(25, 25));

  always_comb begin
    energy_active_next = energy_active && energy_step != 5'(ENERGY_LAST);
    energy_step_next = energy_step + 5'd1;
    if (energy_start) begin
      energy_active_next = 1'b1;
      energy_step_next = 5'd0;
    end
    vector_active_next = vector_active && vector_step != 5'(VECTOR_LAST);
    vector_step_next = vector_step + 5'd1;
    if (vector_start) begin
      vector_active_next = 1'b1;
      vector_step_next = 5'd0;
    end
    pi_active_next = pi_active && pi_step != 5'(PI_LAST);
    pi_step_next = pi_step + 5'd1;
    if (pi_start) begin
      pi_active_next = 1'b1;
      pi_step_next = 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      energy_active <= 1'b0;
      vector_active <= 1'b0;
      pi_active <= 1'b0;
    end else begin
      energy_active <= energy_active_next;
      vector_active <= vector_active_next;
      pi_active <= pi_active_next;
    end
    energy_step <= energy_step_next;
    vector_step <= vector_step_next;
    pi_step <= pi_step_next;
  end

  // job contexts
  logic        energy_thread;
  logic [1:0]  energy_iteration;
  logic [1:0]  energy_index;
  logic [15:0] energy_sigma2;
  logic        energy_fill;
  logic        energy_fill_next;
  logic        energy_thread_next;
  logic        vector_thread;
  logic        vector_mf;
  logic        vector_mf_next;
  logic        vector_thread_next;
  logic [1:0]  vector_iteration;
  logic [15:0] vector_sigma2;
  logic [4:0]  vector_mf_shift;
  logic        pi_thread;
  logic [15:0] pi_sigma2;

  assign energy_fill_next = energy_start ? head.iteration != 2'd3 : energy_fill;
  assign energy_thread_next = energy_start ? head.thread : energy_thread;
  assign vector_mf_next = vector_start ? head.kind == KIND_MF : vector_mf;
  assign vector_thread_next = vector_start ? head.thread : vector_thread;

  always_ff @(posedge clk) begin
    energy_fill <= energy_fill_next;
    energy_thread <= energy_thread_next;
    if (energy_start) begin
      energy_iteration <= head.iteration;
      energy_index <= head.index;
      energy_sigma2 <= head.sigma2;
    end
    vector_mf <= vector_mf_next;
    vector_thread <= vector_thread_next;
    if (vector_start) begin
      vector_iteration <= head.iteration;
      vector_sigma2 <= head.sigma2;
      vector_mf_shift <= head.mf_shift;
    end
    if (pi_start) begin
      pi_thread <= vector_thread;
      pi_sigma2 <= vector_sigma2;
    end
  end

  // step flags and bank clock enables, decoded a cycle ahead
  logic       gamma_step;
  logic       gamma_norm_step;
  logic       recip_first_load;
  logic       recip_second_load;
  logic       scalar_plus_factor;
  logic       alpha_load;
  logic       alpha_step;
  logic       fill_load;
  logic       direction_load;
  logic       x_step_first;
  logic       x_update_step;
  logic       x_write_step;
  logic       entry_step;
  logic       entry_first;
  logic       beat_fill;
  logic       beat_second;
  logic       alpha_factor_load;
  logic       entry_pass;
  logic       r_step_first;
  logic       square_first;
  logic       square_add;
  logic       rho_norm_step;
  logic       rho_last;
  logic       beta_load;
  logic       beta_step;
  logic       beta_factor_step;
  logic       rho_recip_store;
  logic       p_read_step;
  logic [1:0] p_read_entry;
  logic       p_step_first;
  logic       p_update_step;
  logic       update_load;
  logic       update_subtract;
  logic       p_last;
  logic [2:0] p_layer;
  logic       pi_hold_step;
  logic       pi_load_first;
  logic       pi_load_second;
  logic       pi_take_high;
  logic       pi_take_low;
  logic       pi_sum_step;
  logic [1:0] x_shift;
  logic [1:0] r_shift;
  logic [1:0] p_shift;
  logic       product_shift;
  logic       beat_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      x_shift <= 2'd0;
      r_shift <= 2'd0;
      p_shift <= 2'd0;
      product_shift <= 1'b0;
      beat_load <= 1'b0;
      p_update_step <= 1'b0;
      p_last <= 1'b0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        x_shift[t] <= at(energy_active_next, energy_step_next, parity_steps(14, 28, 0)) && energy_thread_next == t[0];
        r_shift[t] <= (at(vector_active_next, vector_step_next, steps(3, 10)) || at(vector_active_next, vector_step_next, steps(17, 24))) && vector_thread_next == t[0];
        p_shift[t] <= ((at(energy_active_next, energy_step_next, steps(2, 9)) && energy_fill_next) || at(energy_active_next, energy_step_next, parity_steps(11, 25, 1))) && energy_thread_next == t[0] || at(vector_active_next, vector_step_next, steps(17, 24)) && vector_thread_next == t[0];
      end
      product_shift <= (at(energy_active_next, energy_step_next, steps(4, 11)) && energy_fill_next) || at(vector_active_next, vector_step_next, steps(0, 7));
      beat_load <= at(vector_active_next, vector_step_next, steps(0, 6));
      p_update_step <= at(vector_active_next, vector_step_next, steps(17, 24));
      p_last <= at(vector_active_next, vector_step_next, steps(24, 24));
    end
  end

  always_ff @(posedge clk) begin
    gamma_step <= at(energy_active_next, energy_step_next, steps(0, 0));
    gamma_norm_step <= at(energy_active_next, energy_step_next, steps(1, 1));
    recip_first_load <= at(energy_active_next, energy_step_next, steps(2, 2)) || at(vector_active_next, vector_step_next, steps(14, 14));
    recip_second_load <= at(energy_active_next, energy_step_next, steps(4, 4)) || at(vector_active_next, vector_step_next, steps(16, 16));
    alpha_load <= at(energy_active_next, energy_step_next, steps(6, 6));
    scalar_plus_factor <= at(energy_active_next, energy_step_next, steps(5, 5)) || at(vector_active_next, vector_step_next, steps(17, 17));
    alpha_step <= at(energy_active_next, energy_step_next, steps(8, 8));
    fill_load <= at(energy_active_next, energy_step_next, steps(2, 9)) && energy_fill_next;
    direction_load <= at(energy_active_next, energy_step_next, steps(10, 25));
    x_step_first <= at(energy_active_next, energy_step_next, steps(12, 27));
    x_update_step <= at(energy_active_next, energy_step_next, steps(13, 28));
    x_write_step <= at(energy_active_next, energy_step_next, parity_steps(14, 28, 0));
    entry_step <= at(vector_active_next, vector_step_next, steps(0, 7));
    entry_first <= at(vector_active_next, vector_step_next, steps(0, 0));
    beat_fill <= at(vector_active_next, vector_step_next, steps(0, 0));
    beat_second <= at(vector_active_next, vector_step_next, steps(3, 3));
    alpha_factor_load <= at(vector_active_next, vector_step_next, steps(0, 0));
    entry_pass <= at(vector_active_next, vector_step_next, steps(1, 8)) && vector_mf_next;
    r_step_first <= at(vector_active_next, vector_step_next, steps(2, 9));
    square_first <= at(vector_active_next, vector_step_next, steps(4, 4)) || at(vector_active_next, vector_step_next, steps(18, 18));
    square_add <= at(vector_active_next, vector_step_next, steps(5, 11)) || at(vector_active_next, vector_step_next, steps(19, 25));
    rho_norm_step <= at(vector_active_next, vector_step_next, steps(12, 12));
    rho_last <= at(vector_active_next, vector_step_next, steps(11, 11));
    beta_load <= at(vector_active_next, vector_step_next, steps(12, 12));
    beta_step <= at(vector_active_next, vector_step_next, steps(13, 13));
    beta_factor_step <= at(vector_active_next, vector_step_next, steps(14, 14));
    rho_recip_store <= at(vector_active_next, vector_step_next, steps(18, 18));
    p_read_step <= at(vector_active_next, vector_step_next, steps(14, 21));
    p_read_entry <= 2'(vector_step_next > 5'd17 ? 5'd3 : vector_step_next - 5'd14);
    p_step_first <= at(vector_active_next, vector_step_next, steps(16, 23));
    update_load <= vector_mf_next && !at(vector_active_next, vector_step_next, steps(17, 24));
    update_subtract <= !vector_mf_next && !at(vector_active_next, vector_step_next, steps(17, 24));
    p_layer <= 3'(vector_step_next - 5'd17);
    pi_hold_step <= at(pi_active_next, pi_step_next, steps(0, 0));
    pi_load_first <= at(pi_active_next, pi_step_next, steps(14, 14));
    pi_load_second <= at(pi_active_next, pi_step_next, steps(15, 15));
    pi_take_high <= at(pi_active_next, pi_step_next, steps(16, 16));
    pi_take_low <= at(pi_active_next, pi_step_next, steps(17, 17));
    pi_sum_step <= at(pi_active_next, pi_step_next, steps(17, 18));
  end

  // thread banks of x, r and p, shifted towards entry 0, which is the layer
  // being read; a pass over a bank takes eight shifts. The odd entries of
  // every bank hold their word inverted, so that each shift is an inversion,
  // which the kit's flop, with only an inverted output, makes without an
  // inverter cell.
  logic [31:0] x_bank [2];
  logic [31:0] r_bank [2];
  logic [31:0] r_next [2];
  logic [31:0] p_bank [2][4];
  logic [31:0] x_tail;
  logic [31:0] r_tail;
  logic [31:0] p_tail [2];

  for (genvar t = 0; t < 2; t++) begin : g_thread
    logic             x_clk;
    logic             r_clk;
    logic             p_clk;
    logic [7:0][31:0] x_entries;
    logic [7:0][31:0] r_entries;
    logic [7:0][31:0] p_entries;

    eq_clock_gate u_x_gate (
      .clk       (clk),
      .enable    (x_shift[t]),
      .scan_en   (scan_en),
      .gated_clk (x_clk)
    );

    eq_clock_gate u_r_gate (
      .clk       (clk),
      .enable    (r_shift[t]),
      .scan_en   (scan_en),
      .gated_clk (r_clk)
    );

    eq_clock_gate u_p_gate (
      .clk       (clk),
      .enable    (p_shift[t]),
      .scan_en   (scan_en),
      .gated_clk (p_clk)
    );

    always_ff @(posedge x_clk) begin
      x_entries <= ~{x_tail, x_entries[7:1]};
    end

    always_ff @(posedge r_clk) begin
      r_entries <= ~{r_tail, r_entries[7:1]};
    end

    always_ff @(posedge p_clk) begin
      p_entries <= ~{p_tail[t], p_entries[7:1]};
    end

    assign x_bank[t] = x_entries[0];
    assign r_bank[t] = r_entries[0];
    assign r_next[t] = ~r_entries[1];
    assign p_bank[t][0] = p_entries[0];
    assign p_bank[t][1] = ~p_entries[1];
    assign p_bank[t][2] = p_entries[2];
    assign p_bank[t][3] = ~p_entries[3];
  end

  logic [31:0] energy_p;
  logic [31:0] energy_x;
  logic [31:0] vector_r;
  logic [31:0] vector_p;

  assign energy_p = p_bank[energy_thread][0];
  assign energy_x = x_bank[energy_thread];

  // the r word of the next step, taken from its bank a cycle ahead
  always_ff @(posedge clk) begin
    vector_r <= r_shift[vector_thread_next] ? r_next[vector_thread_next] : r_bank[vector_thread_next];
  end

  // The p pass writes each new layer three cycles after reading the old one,
  // so the old layer l is read from entry min(l, 3).
  assign vector_p = p_bank[vector_thread][p_read_entry];

  // sigma2 * p of the coming P2, formed during its P1, in alternating polarity
  logic             product_clk;
  logic [7:0][63:0] product_bank;
  logic [33:0]      scale_total [2];

  eq_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_shift),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_bank <= ~{{scale_total[1][31:0], scale_total[0][31:0]}, product_bank[7:1]};
  end

  // both beats of the tree, read one layer a step; layer 0 comes straight
  // from the tree
  logic             beat_clk;
  logic [3:0][61:0] beat_bank;
  logic [61:0]      layer_sum;

  eq_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  // loaded with layers 1 to 3 of the first beat and then with the second
  // beat, and shifted in between, so that the coming layer is in entry 0
  always_ff @(posedge beat_clk) begin
    if (beat_fill) begin
      beat_bank <= {tree_data[247:186], tree_data[247:62]};
    end else if (beat_second) begin
      beat_bank <= tree_data;
    end else begin
      beat_bank <= {beat_bank[3], beat_bank[3:1]};
    end
  end

  assign layer_sum = entry_first ? tree_data[61:0] : beat_bank[0];

  // q = rq(2V + sigma2 p, 8), or S for MF, into the scale pair's operand
  logic [15:0] entry_q [2];

  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign entry_q[i] = requantize8(34'(signed'({layer_sum[31*i +: 31], 1'b0})) + 34'(signed'(product_bank[0][32*i +: 32])) + 34'd128);
  end

  // step sizes and scalars
  logic [15:0]      norm_next_mantissa;
  logic [15:0]      norm_mantissa;
  logic [5:0]       norm_top;
  logic             norm_zero;
  logic [14:0]      seed;
  logic [15:0]      alpha_mantissa;
  shift_code_t      alpha_shift;
  logic             alpha_valid;
  logic             alpha_thread;
  logic [1:0]       alpha_iteration;
  logic [15:0]      rho_mantissa [2];
  logic [5:0]       rho_top [2];
  logic [15:0]      rho_recip [2];
  logic [50:0]      sigma_pi [2];
  logic [34:0]      pi_hold;
  logic [51:0]      gamma;
  logic [34:0]      square_total;

  // scale pair: sigma2*p, alpha*q, beta and beta*p, I and Q side by side;
  // the operand of each side also holds S of an MF, which passes to the
  // product unchanged
  logic [15:0] scale_factor;
  logic [30:0] scale_operand [2];
  logic [33:0] scale_sum [2];
  logic [33:0] scale_carry [2];

  logic        factor_load;
  logic [15:0] factor_early;

  assign factor_load = fill_load || alpha_factor_load || pi_load_first;
  assign factor_early = fill_load ? energy_sigma2 : (alpha_factor_load ? alpha_mantissa : pi_sigma2);

  always_ff @(posedge clk) begin
    // beta = (rho' * 1/rho) >> 15 goes from the added product back into the
    // factor for beta*p, zero for MF, where p = b
    if (beta_factor_step) begin
      scale_factor <= vector_mf ? 16'd0 : scale_total[0][30:15];
    end else if (beta_load) begin
      scale_factor <= norm_next_mantissa;
    end else if (factor_load) begin
      scale_factor <= factor_early;
    end
  end

  // operands of each side: p for sigma2*p and beta*p, q (or S) from the
  // first step, 1/rho for beta and the pieces of pi
  for (genvar i = 0; i < 2; i++) begin : g_operand
    always_ff @(posedge clk) begin
      if (fill_load) begin
        scale_operand[i] <= 31'(signed'(energy_p[16*i +: 16]));
      end else if (entry_step) begin
        scale_operand[i] <= vector_mf ? layer_sum[31*i +: 31] : 31'(signed'(entry_q[i]));
      end else if (p_read_step) begin
        scale_operand[i] <= 31'(signed'(vector_p[16*i +: 16]));
      end else if (beta_load && i == 0) begin
        scale_operand[i] <= 31'(rho_recip[vector_thread]);
      end else if (pi_load_first) begin
        scale_operand[i] <= i == 0 ? 31'(pi_hold[34:30]) : 31'(pi_hold[29:15]);
      end else if (pi_load_second && i == 0) begin
        scale_operand[i] <= 31'(pi_hold[14:0]);
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_scale
    // the top bit of each row is zero by range
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2*ROW-1:0] pair;
    /* verilator lint_on UNUSEDSIGNAL */

    assign pair = reduce(product_rows(scale_factor, scale_operand[i][16:0]), 11);

    always_ff @(posedge clk) begin
      if (entry_pass) begin
        scale_sum[i] <= 34'(signed'(scale_operand[i]));
        scale_carry[i] <= 34'd0;
      end else begin
        scale_sum[i] <= pair[33:0];
        scale_carry[i] <= pair[ROW +: 34];
      end
    end

    assign scale_total[i] = scale_sum[i] + scale_carry[i];
  end

  // r <- r - rq(alpha q) (or b for MF), then p <- r + rq(beta p)
  shift_code_t update_shift;
  logic [16:0] update_step [2];
  logic [31:0] update_word;

  always_ff @(posedge clk) begin
    if (alpha_factor_load) begin
      update_shift <= vector_mf ? shift_code(7'(vector_mf_shift)) : alpha_shift;
    end else if (beta_step) begin
      update_shift <= shift_code(vector_mf ? 7'sd0 : clamp_shift(8'sd15 - 8'(norm_top) + 8'(rho_top[vector_thread])));
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_update
    always_ff @(posedge clk) begin
      update_step[i] <= scale_step(scale_total[i], update_shift);
    end

    assign update_word[16*i +: 16] = step_add(update_load ? 16'd0 : vector_r[16*i +: 16], update_step[i], update_subtract);
  end

  assign r_tail = p_update_step ? vector_r : update_word;

  // each bank's own tail, because one thread's p pass can end while the
  // other thread's energy job starts its pass
  for (genvar t = 0; t < 2; t++) begin : g_p_tail
    assign p_tail[t] = p_update_step && vector_thread == t ? update_word : p_bank[t][0];
  end

  // the column hubs register the new direction, which leaves the recursion
  // as it forms
  assign dir_valid = p_update_step;
  assign dir_index = {vector_thread, p_layer};
  assign dir_data = update_word;
  assign direction_done = p_last;
  assign direction_thread = vector_thread;

  // rho' = |r|^2 and pi = |p|^2 over the layers
  logic [1:0][31:0] square_word;
  // the top bits of each row of these are zero by range
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*ROW-1:0] square_pair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [34:0]      square_next;

  assign square_next = (square_first ? 35'd0 : square_total) + 35'(square_word[0]) + 35'(square_word[1]);

  assign square_pair = reduce(square_rows(update_word), 18);

  always_ff @(posedge clk) begin
    square_word <= {square_pair[ROW +: 32], square_pair[31:0]};
    if (square_first || square_add) begin
      square_total <= square_next;
    end
    if (pi_hold_step) begin
      pi_hold <= square_total;
    end
  end

  // gamma = (E << 8) + sigma2 * pi, and sigma2 * pi from its three pieces,
  // the highest first; each piece waits a step in a register, so that the
  // wide adder only takes registers
  logic [51:0] wide_sum;
  logic [30:0] pi_piece;

  assign wide_sum = (pi_sum_step ? 52'({sigma_pi[pi_thread], 15'd0}) : 52'(sigma_pi[energy_thread])) + (pi_sum_step ? 52'(pi_piece) : 52'({tree_data[37:0], 8'd0}));

  always_ff @(posedge clk) begin
    gamma <= gamma_step ? wide_sum : 52'(square_next & {35{rho_last}});
    if (pi_take_high) begin
      pi_piece <= scale_total[1][30:0];
    end else if (pi_take_low) begin
      pi_piece <= scale_total[0][30:0];
    end
    for (int t = 0; t < 2; t++) begin
      if (pi_take_high && pi_thread == t[0]) begin
        sigma_pi[t] <= 51'(scale_total[0]);
      end else if (pi_sum_step && pi_thread == t[0]) begin
        sigma_pi[t] <= 51'(wide_sum);
      end
    end
  end

  // normalized gamma or rho', which each reach the normalizer's input register
  // only in their own step; rho' also goes straight to the scale pair for beta
  eq_reciprocal u_reciprocal (
    .clk           (clk),
    .load          (gamma_norm_step || rho_norm_step),
    .value         (gamma),
    .next_mantissa (norm_next_mantissa),
    .mantissa      (norm_mantissa),
    .top           (norm_top),
    .zero          (norm_zero),
    .seed          (seed)
  );

  // scalar multiplier: the reciprocal's Newton step, alpha and alpha*p
  logic [15:0]      scalar_factor;
  logic [16:0]      scalar_operand;
  logic [1:0][33:0] scalar_product;
  logic [33:0]      scalar_total;
  logic [16:0]      recip_value;

  assign scalar_total = scalar_product[0] + scalar_product[1];
  assign recip_value = recip_limit(scalar_total[31:15], norm_zero);

  always_ff @(posedge clk) begin
    if (recip_first_load) begin
      // t = d * s
      scalar_factor <= norm_mantissa;
      scalar_operand <= {2'b0, seed};
    end else if (recip_second_load) begin
      // s * (2^16 - t) as s * ~t + s
      scalar_factor <= 16'(scalar_operand);
      scalar_operand <= {1'b0, ~scalar_total[30:15]};
    end else if (alpha_load) begin
      scalar_factor <= rho_mantissa[energy_thread];
      scalar_operand <= recip_value;
    end else if (direction_load) begin
      scalar_factor <= alpha_mantissa;
      scalar_operand <= 17'(signed'(energy_p[16*energy_step[0] +: 16]));
    end
  end

  logic [18*ROW-1:0] scalar_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*ROW-1:0]  scalar_pair;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    scalar_rows = product_rows(scalar_factor, scalar_operand);
    scalar_rows[ROW*11 +: ROW] = scalar_plus_factor ? 35'(scalar_factor) : 35'd0;
    scalar_pair = reduce(scalar_rows, 12);
  end

  always_ff @(posedge clk) begin
    scalar_product <= {scalar_pair[ROW +: 34], scalar_pair[33:0]};
  end

  // alpha = (rho * 1/gamma) >> 15, exponent rho_top - gamma_top + 8
  always_ff @(posedge clk) begin
    if (reset) begin
      alpha_valid <= 1'b0;
    end else if (alpha_step) begin
      alpha_valid <= 1'b1;
    end
    if (alpha_step) begin
      alpha_mantissa <= scalar_total[30:15];
      alpha_shift <= shift_code(clamp_shift(8'sd7 - 8'(rho_top[energy_thread]) + 8'(norm_top)));
      alpha_thread <= energy_thread;
      alpha_iteration <= energy_iteration;
    end
  end

  // rho takes rho' once beta is formed
  always_ff @(posedge clk) begin
    if (beta_step) begin
      rho_mantissa[vector_thread] <= norm_mantissa;
      rho_top[vector_thread] <= norm_top;
    end
    if (rho_recip_store) begin
      rho_recip[vector_thread] <= recip_value[15:0];
    end
  end

  // x <- x + rq(alpha p), I then Q of each layer; the third iteration's x is
  // the result
  logic [16:0] x_step;
  logic [15:0] x_base;
  logic [15:0] x_part;
  logic [15:0] x_low;

  always_ff @(posedge clk) begin
    x_step <= scale_step(scalar_total, alpha_shift);
  end

  assign x_base = energy_iteration == 2'd1 ? 16'd0 : energy_x[16*(1 - energy_step[0]) +: 16];
  assign x_part = step_add(x_base, x_step, 1'b0);
  assign x_tail = {x_part, x_low};

  always_ff @(posedge clk) begin
    if (x_update_step && energy_step[0]) begin
      x_low <= x_part;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= x_write_step && energy_iteration == 2'd3;
    end
    write_index <= energy_index;
    write_layer <= 3'((energy_step - 5'd14) >> 1);
    write_data <= x_tail;
  end

  // checks
  logic [5:0] loop_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_count <= 6'd0;
    end else if (tree_valid && tree_beat && head.kind == KIND_P2) begin
      loop_count <= 6'd1;
    end else if (loop_count != 6'd0 && !(dir_valid && dir_index[2:0] == 3'd7)) begin
      loop_count <= loop_count + 6'd1;
    end else begin
      loop_count <= 6'd0;
    end
  end

  logic [3:0] scale_factor_users;
  logic [3:0] scale_operand_users;
  logic [3:0] scale_users;
  logic [3:0] scale_total_users;

  assign scale_factor_users = 4'(fill_load) + 4'(alpha_factor_load) + 4'(beta_load) + 4'(beta_factor_step) + 4'(pi_load_first);
  assign scale_operand_users = 4'(fill_load) + 4'(entry_step) + 4'(beta_load) + 4'(p_read_step) + 4'(pi_load_first) + 4'(pi_load_second);
  assign scale_users = 4'(at(energy_active, energy_step, steps(3, 10)) && energy_fill) + 4'(at(vector_active, vector_step, steps(1, 8))) + 4'(at(vector_active, vector_step, steps(13, 13))) + 4'(at(vector_active, vector_step, steps(15, 22))) + 4'(at(pi_active, pi_step, steps(15, 16)));
  assign scale_total_users = 4'(at(energy_active, energy_step, steps(4, 11)) && energy_fill) + 4'(r_step_first) + 4'(beta_factor_step) + 4'(p_step_first) + 4'(pi_take_high) + 4'(pi_take_low);
  logic scalar_load_by_energy;
  logic scalar_load_by_vector;
  logic scalar_by_energy;
  logic scalar_by_vector;
  logic scalar_total_by_energy;
  logic scalar_total_by_vector;

  assign scalar_load_by_energy = at(energy_active, energy_step, steps(2, 2)) || at(energy_active, energy_step, steps(4, 4)) || at(energy_active, energy_step, steps(6, 6)) || direction_load;
  assign scalar_load_by_vector = at(vector_active, vector_step, steps(14, 14)) || at(vector_active, vector_step, steps(16, 16));
  assign scalar_by_energy = at(energy_active, energy_step, steps(3, 3)) || at(energy_active, energy_step, steps(5, 5)) || at(energy_active, energy_step, steps(7, 7)) || at(energy_active, energy_step, steps(11, 26));
  assign scalar_by_vector = at(vector_active, vector_step, steps(15, 15)) || at(vector_active, vector_step, steps(17, 17));
  assign scalar_total_by_energy = at(energy_active, energy_step, steps(4, 4)) || at(energy_active, energy_step, steps(6, 6)) || alpha_step || x_step_first;
  assign scalar_total_by_vector = at(vector_active, vector_step, steps(16, 16)) || rho_recip_store;

  lanes_supported : assert property (@(posedge clk) disable iff (reset) (ROW_CYCLES >= 2));
  queue_in_range : assert property (@(posedge clk) disable iff (reset) (queue_count <= 3'd4 && !(queue_pop && queue_count == 3'd0)));
  energy_for_p1 : assert property (@(posedge clk) disable iff (reset) (!(tree_valid && tree_energy) || (head.kind == KIND_P1)));
  products_for_mf_or_p2 : assert property (@(posedge clk) disable iff (reset) (!(tree_valid && !tree_energy) || (head.kind != KIND_P1)));
  energy_job_free : assert property (@(posedge clk) disable iff (reset) (!(energy_start && energy_active && energy_step != 5'(ENERGY_LAST))));
  vector_job_free : assert property (@(posedge clk) disable iff (reset) (!(vector_start && vector_active && vector_step != 5'(VECTOR_LAST))));
  pi_job_free : assert property (@(posedge clk) disable iff (reset) (!(pi_start && pi_active && pi_step != 5'(PI_LAST))));
  energy_in_step : assert property (@(posedge clk) disable iff (reset) (!(at(energy_active, energy_step, steps(0, 0))) || (tree_valid && tree_energy)));
  first_beat_in_step : assert property (@(posedge clk) disable iff (reset) (!(at(vector_active, vector_step, steps(0, 0))) || (tree_valid && !tree_beat && !tree_energy)));
  second_beat_in_step : assert property (@(posedge clk) disable iff (reset) (!(at(vector_active, vector_step, steps(1, 1))) || (tree_valid && tree_beat)));
  second_beat_held : assert property (@(posedge clk) disable iff (reset) (!(at(vector_active, vector_step, steps(1, 2))) || (!early_valid)));
  scale_factor_free : assert property (@(posedge clk) disable iff (reset) (scale_factor_users <= 4'd1));
  scale_operands_free : assert property (@(posedge clk) disable iff (reset) (scale_operand_users <= 4'd1));
  scale_pair_free : assert property (@(posedge clk) disable iff (reset) (scale_users <= 4'd1));
  scale_total_free : assert property (@(posedge clk) disable iff (reset) (scale_total_users <= 4'd1));
  scalar_operands_free : assert property (@(posedge clk) disable iff (reset) (!(scalar_load_by_energy && scalar_load_by_vector)));
  scalar_free : assert property (@(posedge clk) disable iff (reset) (!(scalar_by_energy && scalar_by_vector)));
  scalar_total_free : assert property (@(posedge clk) disable iff (reset) (!(scalar_total_by_energy && scalar_total_by_vector)));
  normalizer_free : assert property (@(posedge clk) disable iff (reset) (!(at(energy_active, energy_step, steps(1, 8)) && at(vector_active, vector_step, steps(12, 18)))));
  normalizer_input_free : assert property (@(posedge clk) disable iff (reset) (!(gamma_step && rho_last)));
  wide_adder_free : assert property (@(posedge clk) disable iff (reset) (!(gamma_step && pi_sum_step)));
  product_bank_free : assert property (@(posedge clk) disable iff (reset) (!(at(energy_active, energy_step, steps(4, 11)) && energy_fill && at(vector_active, vector_step, steps(0, 7)))));
  p_bank_free : assert property (@(posedge clk) disable iff (reset) (!(at(energy_active, energy_step, steps(2, 25)) && at(vector_active, vector_step, steps(14, 24)) && energy_thread == vector_thread)));
  pi_free : assert property (@(posedge clk) disable iff (reset) (!(at(pi_active, pi_step, steps(0, 15)) && pi_start)));
  alpha_before_q : assert property (@(posedge clk) disable iff (reset) (!(at(vector_active, vector_step, steps(0, 0)) && !vector_mf) || (alpha_valid && alpha_thread == vector_thread && alpha_iteration == vector_iteration)));
  fusion_loop_in_slot : assert property (@(posedge clk) disable iff (reset) (!(dir_valid && dir_index[2:0] == 3'd7 && loop_count != 6'd0) || (32'(loop_count) + 32'd6 <= 32'(SLOT))));

endmodule
