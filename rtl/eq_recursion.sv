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
  input  logic [67:0]  tree_entry,
  input  logic [37:0]  energy_sum,
  input  logic         tree_valid,
  input  logic         tree_beat,
  input  logic         tree_energy,
  output logic [63:0]  layer_product,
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
  // a pi job 28 cycles after V. The other thread's jobs run 16R cycles
  // earlier and later. A multiplier takes its operands from registers loaded
  // in the step before and leaves its product in carry-save form. The next
  // step adds it and rounds it, and the step after that adds the rounded
  // product to the word it updates.
  //
  //   unit                 energy job (E + step)         vector job (V + step)
  //   scale pair           4-11 sigma2*p                 1-8 alpha*q, 14 beta, 16-23 beta*p,
  //                                                      41-42 sigma2*pi (pi job)
  //   scalar multiplier    3, 5 reciprocal, 7 alpha,     16, 18 reciprocal of rho
  //                        12-27 alpha*p, a part a step
  //   square pair          -                             4-11 |r|^2, 19-26 |p|^2
  //   normalizer           1                             13
  //   wide adder           0 gamma                       43-44 sigma2*pi (pi job)
  //
  // The steps do not collide for R = 2 and R = 3 (LANES = 4 and 3), which the
  // unit assertions at the end check in every cycle.
  localparam int ENERGY_LAST = 29;
  localparam int VECTOR_LAST = 27;
  localparam int PI_LAST = 16;

  // At R = 2 the last sigma2*p of P1 enters the product bank in the cycle
  // that P2 reads its first layer, so every layer sits one entry higher. The
  // sum for q of a layer is formed a step ahead from the entry above, and
  // layer 0's in the adder tree from its entry two cycles before P2 starts,
  // when the last three products of P1 are still to enter at R = 2.
  localparam int NEXT_ENTRY = ROW_CYCLES == 2 ? 2 : 1;
  localparam int TREE_ENTRY = ROW_CYCLES == 2 ? 3 : 0;

  typedef struct packed {
    logic [1:0]  kind;
    logic        thread;
    logic [1:0]  iteration;
    logic [15:0] sigma2;
    logic [4:0]  mf_shift;
    logic [1:0]  index;
  } op_t;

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

  // rq(v, shift) for shifts from -1 to 32, given as amount = shift + 1, in
  // parts: outside (saturate), the sign, the rounding bit and the floor
  // shift. The bit is never set on 7fff, so the add that follows cannot
  // overflow. Every mask comes from the amount register alone, so it is ready
  // before the sum.
  function automatic logic [18:0] round_step(input logic [33:0] value, input logic [5:0] amount);
    logic [34:0] frame;
    logic [34:0] onehot;
    logic [34:0] lower;
    logic [33:0] outside_mask;
    logic [33:0] window;
    logic [15:0] shifted;
    logic        half;
    logic        sticky;
    logic        clip;
    logic        outside;
    logic        round_up;
    frame = {value, 1'b0};
    for (int k = 0; k < 35; k++) begin
      onehot[k] = amount == 6'(k);
      lower[k] = 6'(k) < amount;
    end
    for (int k = 0; k < 34; k++) begin
      outside_mask[k] = 7'(k) >= 7'(amount) + 7'd14;
      window[k] = 7'(k) + 7'd1 >= 7'(amount) && 7'(k) + 7'd1 < 7'(amount) + 7'd15;
    end
    shifted = 16'($signed(frame) >>> amount);
    half = |(frame & (onehot >> 1));
    sticky = |(frame & (lower >> 1));
    clip = &(value | ~window) && !value[33];
    outside = ((value ^ {34{value[33]}}) & outside_mask) != '0;
    round_up = amount >= 6'd2 && half && (!value[33] || sticky);
    return {outside, value[33], round_up && !clip, shifted};
  endfunction

  // a word plus or minus a rounded step, saturated
  function automatic logic [15:0] step_add(input logic [15:0] word, input logic [18:0] step, input logic subtract);
    logic [15:0] part;
    logic        round_bit;
    logic [16:0] total;
    part = step[18] ? {step[17], {15{~step[17]}}} : step[15:0];
    round_bit = !step[18] && step[16];
    if (subtract) begin
      total = 17'(signed'(word)) + ~17'(signed'(part)) + 17'(!round_bit);
    end else begin
      total = 17'(signed'(word)) + 17'(signed'(part)) + 17'(round_bit);
    end
    if (total[16] != total[15]) begin
      return {total[16], {15{~total[16]}}};
    end
    return total[15:0];
  endfunction

  // radix-4 Booth digits of a 17-bit two's complement value, one, two and
  // negative for each of the nine digits
  function automatic logic [26:0] booth(input logic [16:0] value);
    logic [18:0] bits;
    logic [26:0] digits;
    bits = {value[16], value, 1'b0};
    for (int d = 0; d < 9; d++) begin
      digits[3*d] = bits[2*d+1] ^ bits[2*d];
      digits[3*d+1] = (bits[2*d+2] & ~bits[2*d+1] & ~bits[2*d]) | (~bits[2*d+2] & bits[2*d+1] & bits[2*d]);
      digits[3*d+2] = bits[2*d+2];
    end
    return digits;
  endfunction

  // The scale pair keeps its rows 34 bits wide, row k in bits 34k + 33 to
  // 34k, and the sums modulo 2^34.
  localparam int SCALE_ROW = 34;

  // the constant that the inverted sign bits of the nine digit rows add
  localparam logic [33:0] BOOTH_CONSTANT = 34'h1_5556_0000;

  // Booth rows of w * factor from the factor's digits, w 17-bit two's
  // complement. The negation ones go into the low bits of the constant row.
  // With pass set, every row is zero and the constant row carries the word.
  function automatic logic [11*SCALE_ROW-1:0] scale_rows(input logic [26:0] digits, input logic [16:0] w, input logic pass, input logic [33:0] constant);
    logic [11*SCALE_ROW-1:0] rows;
    logic [17:0]             multiple;
    logic [17:0]             flipped;
    logic [16:0]             ones;
    rows = '0;
    ones = '0;
    for (int d = 0; d < 9; d++) begin
      multiple = digits[3*d] ? {w[16], w} : (digits[3*d+1] ? {w, 1'b0} : 18'd0);
      flipped = multiple ^ {18{digits[3*d+2]}};
      rows[SCALE_ROW*d +: SCALE_ROW] = SCALE_ROW'({~flipped[17] & ~pass, flipped[16:0]}) << (2 * d);
      ones[2*d] = digits[3*d+2];
    end
    rows[SCALE_ROW*9 +: SCALE_ROW] = constant | 34'(ones);
    return rows;
  endfunction

  function automatic logic [2*SCALE_ROW-1:0] scale_reduce(input logic [11*SCALE_ROW-1:0] rows);
    logic [11*SCALE_ROW-1:0] level;
    logic [SCALE_ROW-1:0]    a;
    logic [SCALE_ROW-1:0]    b;
    logic [SCALE_ROW-1:0]    c;
    int                      count;
    level = rows;
    count = 11;
    while (count > 2) begin
      for (int g = 0; g < count / 3; g++) begin
        a = level[SCALE_ROW*(3*g) +: SCALE_ROW];
        b = level[SCALE_ROW*(3*g+1) +: SCALE_ROW];
        c = level[SCALE_ROW*(3*g+2) +: SCALE_ROW];
        level[SCALE_ROW*(2*g) +: SCALE_ROW] = a ^ b ^ c;
        level[SCALE_ROW*(2*g+1) +: SCALE_ROW] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int k = 3 * (count / 3); k < count; k++) begin
        level[SCALE_ROW*(k - count / 3) +: SCALE_ROW] = level[SCALE_ROW*k +: SCALE_ROW];
      end
      count = count - count / 3;
    end
    return level[2*SCALE_ROW-1:0];
  endfunction

  // Rows of the scalar multiplier and the squarers are kept 35 bits wide,
  // side by side in one vector, row k in bits 35k + 34 to 35k.
  localparam int ROW = 35;

  // radix-4 Booth rows of x * m, x unsigned and m given as its digits,
  // modulo 2^34: nine digit rows with inverted sign bits, their negation
  // ones, and the constant that the inverted sign bits add
  function automatic logic [18*ROW-1:0] product_rows(input logic [15:0] x, input logic [26:0] digits);
    logic [18*ROW-1:0] rows;
    logic              one;
    logic              two;
    logic              negative;
    logic [16:0]       multiple;
    rows = '0;
    for (int d = 0; d < 9; d++) begin
      one = digits[3*d];
      two = digits[3*d+1];
      negative = digits[3*d+2];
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

  // rq(2V + sigma2 p, 8) from w = 2V + sigma2 p + 128 in parts: w >> 8 as
  // 17 bits, positive and negative saturation, and whether an exact negative
  // half makes it one less, which the product step subtracts
  function automatic logic [19:0] q_code(input logic [33:0] value);
    logic [25:0] high;
    logic        saturate;
    logic        less;
    high = 26'($signed(value) >>> 8);
    saturate = high[25:15] != '0 && high[25:15] != '1;
    less = !saturate && value[7:0] == 8'd0 && (high[25] || high == '0) && high[15:0] != 16'h8000;
    return {high[16:0], saturate && !high[25], saturate && high[25], less};
  endfunction

  // limit of recip(), which never returns more than 2^15
  function automatic logic over_limit(input logic [16:0] value);
    return value[16] || (value[15] && value[14:0] != '0);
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
  assign pi_start = at(vector_active, vector_step, steps(VECTOR_LAST, VECTOR_LAST));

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

  // step flags and bank clock enables, decoded a cycle ahead. Flags of the
  // same step that drive wide selects are built from different signals (the
  // decoded step, the start signal with or without its operation's kind, or
  // the flag of the step before), so that synthesis keeps them apart and no
  // single flop drives every select.
  logic       gamma_step;
  logic       gamma_norm_step;
  logic       recip_first_load;
  logic       recip_second_load;
  logic       scalar_plus_factor;
  logic       alpha_load;
  logic       alpha_step;
  logic       fill_factor_load;
  logic       fill_load;
  logic [1:0] fill_select;
  logic       fill_product;
  logic       product_shift;
  logic       direction_load;
  logic       x_low_step;
  logic       x_write_step;
  logic [1:0] layer_tree;
  logic       entry_q;
  logic       entry_s;
  logic       beat_load;
  logic       beat_fill;
  logic       beat_second;
  logic       coming_first;
  logic       coming_second;
  logic       alpha_factor_load;
  logic       entry_pass;
  logic       update_subtract;
  logic       square_first;
  logic       square_add;
  logic       rho_last;
  logic       rho_norm_step;
  logic       beta_load;
  logic       beta_step;
  logic       beta_multiply;
  logic       beta_factor_step;
  logic       p_read_step;
  logic [7:0] p_read_select;
  logic       p_update_step;
  logic       p_last;
  logic [2:0] p_layer;
  logic       rho_recip_store;
  logic       pi_hold_step;
  logic       pi_load_first;
  logic       pi_load_second;
  logic       pi_take_high;
  logic       pi_take_low;
  logic       pi_sum_first;
  logic       pi_sum_last;
  logic [1:0] x_shift;
  logic [1:0] r_shift;
  logic [1:0] p_shift;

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
        x_shift[t] <= at(energy_active_next, energy_step_next, parity_steps(15, 29, 1)) && energy_thread_next == t[0];
        r_shift[t] <= (at(vector_active_next, vector_step_next, steps(3, 10)) || at(vector_active_next, vector_step_next, steps(18, 25))) && vector_thread_next == t[0];
        p_shift[t] <= ((at(energy_active_next, energy_step_next, steps(3, 10)) && energy_fill_next) || at(energy_active_next, energy_step_next, parity_steps(12, 26, 0))) && energy_thread_next == t[0] || at(vector_active_next, vector_step_next, steps(18, 25)) && vector_thread_next == t[0];
      end
      product_shift <= (at(energy_active_next, energy_step_next, steps(5, 12)) && energy_fill_next) || at(vector_active_next, vector_step_next, steps(0, 6));
      beat_load <= at(vector_active_next, vector_step_next, steps(0, 6));
      p_update_step <= at(vector_active_next, vector_step_next, steps(18, 25));
      p_last <= at(vector_active_next, vector_step_next, steps(25, 25));
    end
  end

  always_ff @(posedge clk) begin
    gamma_step <= at(energy_active_next, energy_step_next, steps(0, 0));
    gamma_norm_step <= gamma_step;
    recip_first_load <= at(energy_active_next, energy_step_next, steps(2, 2)) || at(vector_active_next, vector_step_next, steps(15, 15));
    recip_second_load <= at(energy_active_next, energy_step_next, steps(4, 4)) || at(vector_active_next, vector_step_next, steps(17, 17));
    scalar_plus_factor <= recip_second_load;
    alpha_load <= at(energy_active_next, energy_step_next, steps(6, 6));
    alpha_step <= at(energy_active_next, energy_step_next, steps(8, 8));
    fill_factor_load <= at(energy_active_next, energy_step_next, steps(3, 3)) && energy_fill_next;
    fill_load <= at(energy_active_next, energy_step_next, steps(3, 10)) && energy_fill_next;
    for (int t = 0; t < 2; t++) begin
      fill_select[t] <= at(energy_active_next, energy_step_next, steps(3, 10)) && energy_fill_next && energy_thread_next == t[0];
    end
    fill_product <= at(energy_active_next, energy_step_next, steps(4, 11)) && energy_fill_next;
    direction_load <= at(energy_active_next, energy_step_next, steps(11, 26));
    x_low_step <= at(energy_active_next, energy_step_next, parity_steps(14, 28, 0));
    x_write_step <= at(energy_active_next, energy_step_next, parity_steps(15, 29, 1));
    layer_tree[0] <= at(vector_active_next, vector_step_next, steps(0, 0));
    layer_tree[1] <= vector_start;
    entry_q <= at(vector_active_next, vector_step_next, steps(0, 7)) && !vector_mf_next;
    entry_s <= at(vector_active_next, vector_step_next, steps(0, 7)) && vector_mf_next;
    beat_fill <= vector_start && head.kind != KIND_P1;
    beat_second <= at(vector_active_next, vector_step_next, steps(3, 3));
    coming_first <= vector_start && head.kind == KIND_P2;
    coming_second <= at(vector_active_next, vector_step_next, steps(3, 3)) && !vector_mf_next;
    alpha_factor_load <= vector_start && head.kind != KIND_P1;
    entry_pass <= at(vector_active_next, vector_step_next, steps(1, 8)) && vector_mf_next;
    update_subtract <= at(vector_active_next, vector_step_next, steps(3, 10)) && !vector_mf_next;
    square_first <= at(vector_active_next, vector_step_next, steps(5, 5)) || at(vector_active_next, vector_step_next, steps(20, 20));
    square_add <= at(vector_active_next, vector_step_next, steps(6, 11)) || at(vector_active_next, vector_step_next, steps(21, 26));
    rho_last <= at(vector_active_next, vector_step_next, steps(12, 12));
    rho_norm_step <= rho_last;
    beta_load <= at(vector_active_next, vector_step_next, steps(13, 13));
    beta_step <= at(vector_active_next, vector_step_next, steps(14, 14));
    beta_multiply <= beta_load;
    beta_factor_step <= at(vector_active_next, vector_step_next, steps(15, 15));
    p_read_step <= at(vector_active_next, vector_step_next, steps(15, 22));
    for (int t = 0; t < 2; t++) begin
      p_read_select[4*t] <= at(vector_active_next, vector_step_next, steps(15, 15)) && vector_thread_next == t[0];
      p_read_select[4*t+1] <= at(vector_active_next, vector_step_next, steps(16, 16)) && vector_thread_next == t[0];
      p_read_select[4*t+2] <= at(vector_active_next, vector_step_next, steps(17, 17)) && vector_thread_next == t[0];
      p_read_select[4*t+3] <= at(vector_active_next, vector_step_next, steps(18, 22)) && vector_thread_next == t[0];
    end
    p_layer <= 3'(vector_step_next - 5'd18);
    rho_recip_store <= at(vector_active_next, vector_step_next, steps(19, 19));
    pi_hold_step <= at(vector_active_next, vector_step_next, steps(27, 27));
    pi_load_first <= at(pi_active_next, pi_step_next, steps(12, 12));
    pi_load_second <= pi_load_first;
    pi_take_high <= at(pi_active_next, pi_step_next, steps(14, 14));
    pi_take_low <= pi_take_high;
    pi_sum_first <= at(pi_active_next, pi_step_next, steps(15, 15));
    pi_sum_last <= pi_sum_first;
  end

  // thread banks of x, r and p, shifted towards entry 0, which is the layer
  // being read; a pass over a bank takes eight shifts. The odd entries of
  // every bank hold their word inverted, so that each shift is an inversion,
  // which the kit's flop, with only an inverted output, makes without an
  // inverter cell.
  logic [31:0] x_bank [2];
  logic [31:0] x_next [2];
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
    assign x_next[t] = ~x_entries[1];
    assign r_bank[t] = r_entries[0];
    assign r_next[t] = ~r_entries[1];
    assign p_bank[t][0] = p_entries[0];
    assign p_bank[t][1] = ~p_entries[1];
    assign p_bank[t][2] = p_entries[2];
    assign p_bank[t][3] = ~p_entries[3];
  end

  logic [31:0] energy_p;
  logic [31:0] fill_p;
  logic [31:0] vector_r;
  logic [31:0] vector_p;
  logic        base_zero;

  assign energy_p = p_bank[energy_thread][0];

  // The r word of the next step is taken from its bank a cycle ahead. MF
  // forms r = b from nothing, so its word is zero.
  assign base_zero = at(vector_active_next, vector_step_next, steps(3, 10)) && vector_mf_next;

  always_ff @(posedge clk) begin
    if (base_zero) begin
      vector_r <= '0;
    end else begin
      vector_r <= r_shift[vector_thread_next] ? r_next[vector_thread_next] : r_bank[vector_thread_next];
    end
  end

  // The p words for the scale operands are selected by AND-OR under flags
  // decoded a cycle ahead, and are zero outside their steps, so that the
  // reads do not wait on the thread registers, which drive about 50 loads.
  // The p pass writes each new layer three cycles after reading the old one,
  // so the old layer l is read from entry min(l, 3).
  assign fill_p = ({32{fill_select[0]}} & p_bank[0][0]) | ({32{fill_select[1]}} & p_bank[1][0]);

  always_comb begin
    vector_p = '0;
    for (int t = 0; t < 2; t++) begin
      for (int e = 0; e < 4; e++) begin
        vector_p |= {32{p_read_select[4*t+e]}} & p_bank[t][e];
      end
    end
  end

  // sigma2 * p + 128 of the coming P2, formed during its P1, in alternating
  // polarity
  logic             product_clk;
  logic [7:0][63:0] product_bank;
  logic [63:0]      product_next;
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

  assign product_next = NEXT_ENTRY % 2 == 1 ? ~product_bank[NEXT_ENTRY] : product_bank[NEXT_ENTRY];
  assign layer_product = TREE_ENTRY % 2 == 1 ? ~product_bank[TREE_ENTRY] : product_bank[TREE_ENTRY];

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

  for (genvar i = 0; i < 2; i++) begin : g_layer
    assign layer_sum[31*i +: 31] = layer_tree[i] ? tree_data[31*i +: 31] : beat_bank[0][31*i +: 31];
  end

  // q = rq(2V + sigma2 p, 8) in parts for the scale pair, or S for MF. The
  // sum of the coming layer is registered a step ahead, from the layer that
  // the beat bank loads or holds in entry 1, and layer 0 comes summed from
  // the tree. The sum register runs on the ungated clock, because a gated
  // clock would capture this adder's path early. Its selects serve P2 alone
  // and are kept apart from the bank's.
  logic [19:0] entry_q_code [2];
  logic [33:0] entry_sum [2];
  logic [33:0] entry_value [2];

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [30:0] coming;

    assign coming = coming_first ? tree_data[62 + 31*i +: 31] : (coming_second ? tree_data[31*i +: 31] : beat_bank[1][31*i +: 31]);

    always_ff @(posedge clk) begin
      entry_sum[i] <= 34'(signed'({coming, 1'b0})) + 34'(signed'(product_next[32*i +: 32]));
    end

    assign entry_value[i] = layer_tree[i] ? tree_entry[34*i +: 34] : entry_sum[i];
    assign entry_q_code[i] = q_code(entry_value[i]);
  end

  // step sizes and scalars
  logic [15:0]      norm_next_mantissa;
  logic [15:0]      norm_mantissa;
  logic [5:0]       norm_top;
  logic             norm_zero;
  logic [14:0]      seed;
  logic [15:0]      alpha_mantissa;
  logic [5:0]       alpha_amount;
  logic             alpha_valid;
  logic             alpha_thread;
  logic [1:0]       alpha_iteration;
  logic [15:0]      rho_mantissa [2];
  logic [5:0]       rho_top [2];
  logic [15:0]      rho_recip [2];
  logic [1:0]       rho_recip_limit;
  logic [1:0]       rho_recip_zero;
  logic [15:0]      rho_recip_value;
  logic [50:0]      sigma_pi [2];
  logic [34:0]      pi_hold;
  logic [51:0]      gamma;
  logic [34:0]      square_total;

  assign rho_recip_value = rho_recip_zero[vector_thread] ? 16'd0 : (rho_recip_limit[vector_thread] ? 16'h8000 : rho_recip[vector_thread]);

  // scale pair: sigma2*p, alpha*q, beta and beta*p, I and Q side by side.
  // The factor is held as its Booth digits. Each side's operand holds a
  // multiplicand with the saturation and exact-half flags of q, or S of an
  // MF, which passes to the product unchanged.
  logic             factor_clk;
  logic             factor_load;
  logic [15:0]      factor_source;
  logic [26:0]      scale_digits;
  logic [16:0]      minus_alpha;
  logic [15:0]      beta_operand;
  logic [5:0]       update_amount;
  logic [33:0]      scale_operand [2];
  logic [33:0]      scale_sum [2];
  logic [33:0]      scale_carry [2];

  assign factor_load = fill_factor_load || alpha_factor_load || beta_load || beta_factor_step || pi_load_first;
  assign factor_source = ({16{fill_factor_load}} & energy_sigma2) | ({16{alpha_factor_load && !vector_mf}} & alpha_mantissa) | ({16{beta_load}} & rho_recip_value) | ({16{beta_factor_step && !vector_mf}} & scale_total[0][30:15]) | ({16{pi_load_first}} & pi_sigma2);

  eq_clock_gate u_factor_gate (
    .clk       (clk),
    .enable    (factor_load),
    .scan_en   (scan_en),
    .gated_clk (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    scale_digits <= booth(17'(factor_source));
  end

  // -alpha for the exact negative half of q, and the rounding of each pass.
  // The mantissa of rho' for beta is registered here as well as in the
  // normalizer, whose register also drives the scalar multiplier and the
  // seed table.
  always_ff @(posedge clk) begin
    beta_operand <= norm_next_mantissa;
    if (alpha_factor_load) begin
      minus_alpha <= -17'(alpha_mantissa);
      update_amount <= vector_mf ? 6'(vector_mf_shift) + 6'd1 : alpha_amount;
    end else if (beta_step) begin
      update_amount <= vector_mf ? 6'd1 : 6'(clamp_shift(8'sd15 - 8'(norm_top) + 8'(rho_top[vector_thread])) + 7'sd1);
    end
  end

  // operands of each side: p for sigma2*p and beta*p, q (or S) from the
  // first step and the pieces of pi
  for (genvar i = 0; i < 2; i++) begin : g_operand
    logic        operand_clk;
    logic        operand_load;
    logic [33:0] operand_source;
    logic [33:0] operand;

    assign operand_load = fill_load || entry_q || entry_s || p_read_step || pi_load_first || (pi_load_second && i == 0);

    always_comb begin
      operand_source = '0;
      operand_source |= {3'b0, 31'(signed'(fill_p[16*i +: 16]))};
      operand_source |= {34{entry_q}} & {entry_q_code[i][2:0], 14'(signed'(entry_q_code[i][19])), entry_q_code[i][19:3]};
      operand_source |= {34{entry_s}} & {3'b0, layer_sum[31*i +: 31]};
      operand_source |= {3'b0, 31'(signed'(vector_p[16*i +: 16]))};
      operand_source |= {34{pi_load_first}} & (i == 0 ? 34'(pi_hold[34:30]) : 34'(pi_hold[29:15]));
      operand_source |= {34{pi_load_second && i == 0}} & 34'(pi_hold[14:0]);
    end

    eq_clock_gate u_operand_gate (
      .clk       (clk),
      .enable    (operand_load),
      .scan_en   (scan_en),
      .gated_clk (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand <= operand_source;
    end

    assign scale_operand[i] = operand;
  end

  // Beta takes side 0 while its operand still holds the flags of the last
  // q, so the flags are ignored in that step.
  for (genvar i = 0; i < 2; i++) begin : g_scale
    logic                      use_beta;
    logic                      saturate_high;
    logic                      saturate_low;
    logic                      less;
    logic [16:0]               multiplicand;
    logic [33:0]               constant;
    logic [11*SCALE_ROW-1:0]   rows;
    logic [2*SCALE_ROW-1:0]    pair;

    always_comb begin
      use_beta = i == 0 && beta_multiply;
      saturate_high = scale_operand[i][33] && !use_beta;
      saturate_low = scale_operand[i][32] && !use_beta;
      less = scale_operand[i][31] && !use_beta;
      multiplicand = ({17{!(scale_operand[i][33] || scale_operand[i][32] || use_beta)}} & scale_operand[i][16:0]) | ({17{use_beta}} & 17'(beta_operand)) | ({17{saturate_high}} & 17'h07fff) | ({17{saturate_low}} & 17'h18000);
      constant = entry_pass ? 34'(signed'(scale_operand[i][30:0])) : BOOTH_CONSTANT | (34'(fill_product) << 7);
      rows = scale_rows(scale_digits, multiplicand, entry_pass, constant);
      rows[SCALE_ROW*10 +: SCALE_ROW] = less ? 34'(signed'(minus_alpha)) : 34'd0;
      pair = scale_reduce(rows);
    end

    always_ff @(posedge clk) begin
      scale_sum[i] <= pair[SCALE_ROW-1:0];
      scale_carry[i] <= pair[SCALE_ROW +: SCALE_ROW];
    end

    assign scale_total[i] = scale_sum[i] + scale_carry[i];
  end

  // r <- r - rq(alpha q) (or b for MF), then p <- r + rq(beta p); the
  // rounded product is registered first and added in the next step
  logic [18:0] update_step [2];
  logic [31:0] update_word;

  for (genvar i = 0; i < 2; i++) begin : g_update
    always_ff @(posedge clk) begin
      update_step[i] <= round_step(scale_total[i], update_amount);
    end

    assign update_word[16*i +: 16] = step_add(vector_r[16*i +: 16], update_step[i], update_subtract);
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

  // rho' = |r|^2 and pi = |p|^2 over the layers: each word is squared in
  // carry-save form a step after it forms, and added to the running pair the
  // step after that; the last layer's add ends in a carry-propagate add
  logic [31:0]      square_word;
  // the top bits of each row of these are zero by range
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*ROW-1:0] square_pair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [34:0]      square_sum;
  logic [34:0]      square_carry;
  logic [34:0]      total_sum;
  logic [34:0]      total_carry;
  logic [34:0]      partial_sum;
  logic [34:0]      partial_carry;

  always_comb begin
    partial_sum = total_sum ^ total_carry ^ square_sum;
    partial_carry = ((total_sum & total_carry) | (total_sum & square_sum) | (total_carry & square_sum)) << 1;
  end

  assign square_pair = reduce(square_rows(square_word), 18);
  assign square_total = (partial_sum ^ partial_carry ^ square_carry) + (((partial_sum & partial_carry) | (partial_sum & square_carry) | (partial_carry & square_carry)) << 1);

  always_ff @(posedge clk) begin
    square_word <= update_word;
    square_sum <= square_pair[ROW-1:0];
    square_carry <= square_pair[ROW +: ROW];
    if (square_first) begin
      total_sum <= square_sum;
      total_carry <= square_carry;
    end else if (square_add) begin
      total_sum <= partial_sum ^ partial_carry ^ square_carry;
      total_carry <= ((partial_sum & partial_carry) | (partial_sum & square_carry) | (partial_carry & square_carry)) << 1;
    end
    if (pi_hold_step) begin
      pi_hold <= square_total;
    end
  end

  // gamma = (E << 8) + sigma2 * pi, and sigma2 * pi from its three pieces,
  // the highest first; every input of the wide adder is a register, sigma2 *
  // pi of the energy's thread taken as the energy job starts
  logic [51:0] wide_sum;
  logic [50:0] gamma_base;
  logic [35:0] pi_accum;
  logic [30:0] pi_piece;

  assign wide_sum = (gamma_step ? 52'(gamma_base) : 52'({pi_accum, 15'd0})) + (gamma_step ? 52'({energy_sum, 8'd0}) : 52'(pi_piece));

  always_ff @(posedge clk) begin
    if (energy_start) begin
      gamma_base <= sigma_pi[head.thread];
    end
    if (gamma_step) begin
      gamma <= wide_sum;
    end else if (rho_last) begin
      gamma <= 52'(square_total);
    end
    if (pi_take_high) begin
      pi_piece <= scale_total[1][30:0];
      pi_accum <= 36'(scale_total[0]);
    end else if (pi_take_low) begin
      pi_piece <= scale_total[0][30:0];
    end
    if (pi_sum_first) begin
      pi_accum <= 36'(wide_sum);
    end
    if (pi_sum_last) begin
      sigma_pi[pi_thread] <= 51'(wide_sum);
    end
  end

  // normalized gamma or rho', which each reach the normalizer's input register
  // only in their own step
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

  // scalar multiplier: the reciprocal's Newton step, alpha and alpha*p, its
  // operand held as Booth digits. The reciprocal goes on unlimited, and the
  // limit and a zero divisor are applied where it is used.
  logic [15:0]      scalar_factor;
  logic [26:0]      scalar_operand;
  logic [1:0][33:0] scalar_product;
  logic [33:0]      scalar_total;
  logic             recip_limit;
  logic             recip_zero;

  assign scalar_total = scalar_product[0] + scalar_product[1];

  always_ff @(posedge clk) begin
    if (recip_first_load) begin
      // t = d * s
      scalar_factor <= norm_mantissa;
      scalar_operand <= booth({2'b0, seed});
    end else if (recip_second_load) begin
      // s * (2^16 - t) as s * ~t + s
      scalar_factor <= 16'(seed);
      scalar_operand <= booth({1'b0, ~scalar_total[30:15]});
    end else if (alpha_load) begin
      scalar_factor <= rho_mantissa[energy_thread];
      scalar_operand <= booth({1'b0, scalar_total[30:15]});
    end else if (direction_load) begin
      scalar_factor <= alpha_mantissa;
      scalar_operand <= booth(17'(signed'(energy_step[0] ? energy_p[15:0] : energy_p[31:16])));
    end
    if (alpha_load) begin
      recip_limit <= over_limit(scalar_total[31:15]);
      recip_zero <= norm_zero;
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

  // alpha = (rho * 1/gamma) >> 15, exponent rho_top - gamma_top + 8; a
  // limited reciprocal of 2^15 leaves the mantissa of rho as it is
  always_ff @(posedge clk) begin
    if (reset) begin
      alpha_valid <= 1'b0;
    end else if (alpha_step) begin
      alpha_valid <= 1'b1;
    end
    if (alpha_step) begin
      alpha_mantissa <= recip_zero ? 16'd0 : (recip_limit ? scalar_factor : scalar_total[30:15]);
      alpha_amount <= 6'(clamp_shift(8'sd7 - 8'(rho_top[energy_thread]) + 8'(norm_top)) + 7'sd1);
      alpha_thread <= energy_thread;
      alpha_iteration <= energy_iteration;
    end
  end

  // rho takes rho' once beta is formed, and its reciprocal four steps later
  always_ff @(posedge clk) begin
    if (beta_step) begin
      rho_mantissa[vector_thread] <= norm_mantissa;
      rho_top[vector_thread] <= norm_top;
    end
    if (rho_recip_store) begin
      rho_recip[vector_thread] <= scalar_total[30:15];
      rho_recip_limit[vector_thread] <= over_limit(scalar_total[31:15]);
      rho_recip_zero[vector_thread] <= norm_zero;
    end
  end

  // x <- x + rq(alpha p), I then Q of each layer; the third iteration's x is
  // the result. The x word of the next step is taken a cycle ahead, like r.
  logic [18:0] x_step;
  logic [15:0] x_base;
  logic [15:0] x_part;
  logic [15:0] x_low;
  logic [31:0] x_word;

  assign x_word = x_shift[energy_thread] ? x_next[energy_thread] : x_bank[energy_thread];

  always_ff @(posedge clk) begin
    x_step <= round_step(scalar_total, alpha_amount);
    x_base <= energy_iteration == 2'd1 ? 16'd0 : (energy_step_next[0] ? x_word[31:16] : x_word[15:0]);
  end

  assign x_part = step_add(x_base, x_step, 1'b0);
  assign x_tail = {x_part, x_low};

  always_ff @(posedge clk) begin
    if (x_low_step) begin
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
    write_layer <= 3'((energy_step - 5'd15) >> 1);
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

  assign scale_factor_users = 4'(fill_factor_load) + 4'(alpha_factor_load) + 4'(beta_load) + 4'(beta_factor_step) + 4'(pi_load_first);
  assign scale_operand_users = 4'(fill_load) + 4'(entry_q) + 4'(entry_s) + 4'(p_read_step) + 4'(pi_load_first) + 4'(pi_load_second);
  assign scale_users = 4'(at(energy_active, energy_step, steps(4, 11)) && energy_fill) + 4'(at(vector_active, vector_step, steps(1, 8))) + 4'(at(vector_active, vector_step, steps(14, 14))) + 4'(at(vector_active, vector_step, steps(16, 23))) + 4'(at(pi_active, pi_step, steps(13, 14)));
  assign scale_total_users = 4'(at(energy_active, energy_step, steps(5, 12)) && energy_fill) + 4'(at(vector_active, vector_step, steps(2, 9))) + 4'(beta_factor_step) + 4'(at(vector_active, vector_step, steps(17, 24))) + 4'(pi_take_high) + 4'(pi_take_low);
  logic scalar_load_by_energy;
  logic scalar_load_by_vector;
  logic scalar_by_energy;
  logic scalar_by_vector;
  logic scalar_total_by_energy;
  logic scalar_total_by_vector;

  assign scalar_load_by_energy = at(energy_active, energy_step, steps(2, 2)) || at(energy_active, energy_step, steps(4, 4)) || at(energy_active, energy_step, steps(6, 6)) || direction_load;
  assign scalar_load_by_vector = at(vector_active, vector_step, steps(15, 15)) || at(vector_active, vector_step, steps(17, 17));
  assign scalar_by_energy = at(energy_active, energy_step, steps(3, 3)) || at(energy_active, energy_step, steps(5, 5)) || at(energy_active, energy_step, steps(7, 7)) || at(energy_active, energy_step, steps(12, 27));
  assign scalar_by_vector = at(vector_active, vector_step, steps(16, 16)) || at(vector_active, vector_step, steps(18, 18));
  assign scalar_total_by_energy = at(energy_active, energy_step, steps(4, 4)) || at(energy_active, energy_step, steps(6, 6)) || alpha_step || at(energy_active, energy_step, steps(13, 28));
  assign scalar_total_by_vector = at(vector_active, vector_step, steps(17, 17)) || rho_recip_store;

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
  normalizer_free : assert property (@(posedge clk) disable iff (reset) (!(at(energy_active, energy_step, steps(1, 8)) && at(vector_active, vector_step, steps(13, 19)))));
  normalizer_input_free : assert property (@(posedge clk) disable iff (reset) (!(gamma_step && rho_last)));
  wide_adder_free : assert property (@(posedge clk) disable iff (reset) (!(gamma_step && (pi_sum_first || pi_sum_last))));
  product_bank_free : assert property (@(posedge clk) disable iff (reset) (!(at(energy_active, energy_step, steps(5, 11)) && energy_fill && at(vector_active, vector_step, steps(0, 6)))));
  p_bank_free : assert property (@(posedge clk) disable iff (reset) (!(at(energy_active, energy_step, steps(3, 26)) && at(vector_active, vector_step, steps(15, 25)) && energy_thread == vector_thread)));
  pi_free : assert property (@(posedge clk) disable iff (reset) (!(at(pi_active, pi_step, steps(0, 15)) && pi_start)));
  alpha_before_q : assert property (@(posedge clk) disable iff (reset) (!(at(vector_active, vector_step, steps(0, 0)) && !vector_mf) || (alpha_valid && alpha_thread == vector_thread && alpha_iteration == vector_iteration)));
  fusion_loop_in_slot : assert property (@(posedge clk) disable iff (reset) (!(dir_valid && dir_index[2:0] == 3'd7 && loop_count != 6'd0) || (32'(loop_count) + 32'd6 <= 32'(SLOT))));

endmodule
