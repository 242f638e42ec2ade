module eq_recursion #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         reset,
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

  typedef struct packed {
    logic [1:0]  kind;
    logic        thread;
    logic [1:0]  iteration;
    logic [15:0] sigma2;
    logic [4:0]  mf_shift;
    logic [1:0]  index;
  } op_t;

  function automatic logic [15:0] saturate(input logic signed [51:0] value);
    if (value > 52'sd32767) begin
      return 16'h7fff;
    end else if (value < -52'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // rq(value, shift) for shifts from -16 to 32
  function automatic logic [15:0] requantize(input logic signed [33:0] value, input logic signed [6:0] shift);
    logic signed [51:0] wide;
    logic signed [51:0] half;
    wide = 52'(value);
    if (shift > 7'sd0) begin
      half = 52'sd1 <<< (shift - 7'sd1);
      if (value < 0) begin
        half = half - 52'sd1;
      end
      wide = (wide + half) >>> shift;
    end else if (shift < 7'sd0) begin
      wide = wide <<< (-shift);
    end
    return saturate(wide);
  endfunction

  // shift of scale(m, e, w), clamped without changing the result
  function automatic logic signed [6:0] scale_shift(input logic signed [7:0] exponent);
    logic signed [8:0] shift;
    shift = 9'sd15 - 9'(exponent);
    if (shift > 9'sd32) begin
      return 7'sd32;
    end else if (shift < -9'sd16) begin
      return -7'sd16;
    end
    return 7'(shift);
  endfunction

  function automatic logic [5:0] leading_one(input logic [34:0] value);
    logic [5:0] top;
    top = 6'd0;
    for (int i = 0; i < 35; i++) begin
      if (value[i]) begin
        top = 6'(i);
      end
    end
    return top;
  endfunction

  function automatic logic [15:0] normalize(input logic [34:0] value, input logic [5:0] top);
    if (top >= 6'd15) begin
      return 16'(value >> (top - 6'd15));
    end
    return 16'(value << (6'd15 - top));
  endfunction

  function automatic logic [31:0] square_sum(input logic [31:0] word);
    logic signed [15:0] part_i;
    logic signed [15:0] part_q;
    logic [31:0]        square_i;
    logic [31:0]        square_q;
    part_i = signed'(word[15:0]);
    part_q = signed'(word[31:16]);
    square_i = 32'(part_i * part_i);
    square_q = 32'(part_q * part_q);
    return square_i + square_q;
  endfunction

  // thread state
  logic [31:0]        x [2][8];
  logic [31:0]        r [2][8];
  logic [31:0]        p [2][8];
  logic [15:0]        rho_mantissa [2];
  logic [5:0]         rho_top [2];
  logic [15:0]        rho_recip [2];
  logic [5:0]         rho_recip_top [2];
  logic [34:0]        pi [2];
  logic [15:0]        alpha_mantissa [2];
  logic signed [7:0]  alpha_exponent [2];
  logic [1:0]         alpha_iteration [2];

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

  // gamma = (E << 8) + sigma2 * pi, the product formed ahead of the energy
  logic [50:0] sigma_pi;
  logic        gamma_valid;
  logic [51:0] gamma;
  logic        gamma_thread;
  logic [1:0]  gamma_iteration;
  logic [1:0]  gamma_index;

  always_ff @(posedge clk) begin
    sigma_pi <= 51'(head.sigma2 * pi[head.thread]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gamma_valid <= 1'b0;
    end else begin
      gamma_valid <= tree_valid && tree_energy;
    end
    gamma <= 52'({tree_data[37:0], 8'd0}) + 52'(sigma_pi);
    if (tree_valid && tree_energy) begin
      gamma_thread <= head.thread;
      gamma_iteration <= head.iteration;
      gamma_index <= head.index;
    end
  end

  // beat pipeline of MF and P2
  logic [8:1]         stage_valid;
  logic [8:1]         stage_beat;
  logic [8:1]         stage_mf;
  logic [8:1]         stage_thread;
  logic [1:0]         stage_iteration [1:3];
  logic [7:0][32:0]   sigma_p;
  logic [7:0][33:0]   sum_in;
  logic [7:0][15:0]   q;
  logic [7:0][32:0]   step_product;
  logic signed [6:0]  step_shift;
  logic [7:0][15:0]   step;
  logic [3:0][31:0]   r_new;
  logic [3:0][31:0]   r_new_q;
  logic [3:0][31:0]   r_square;
  logic [34:0]        rho_sum;
  logic [34:0]        rho_new;
  logic [4:0]         beat_shift;
  logic [5:0]         rho_new_top;
  logic [15:0]        rho_new_mantissa;
  logic [34:0]        rho_value;

  // sigma2 * p of the coming beat, formed beside the tree's second stage
  always_ff @(posedge clk) begin
    if (early_valid && !early_energy) begin
      for (int i = 0; i < 4; i++) begin
        sigma_p[2*i] <= 33'(signed'({1'b0, head.sigma2}) * signed'(p[head.thread][{early_beat, 2'(i)}][15:0]));
        sigma_p[2*i+1] <= 33'(signed'({1'b0, head.sigma2}) * signed'(p[head.thread][{early_beat, 2'(i)}][31:16]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], tree_valid && !tree_energy};
    end
  end

  always_ff @(posedge clk) begin
    stage_beat <= {stage_beat[7:1], tree_beat};
    stage_mf <= {stage_mf[7:1], head.kind == KIND_MF};
    stage_thread <= {stage_thread[7:1], head.thread};
    stage_iteration[1] <= head.iteration;
    for (int s = 2; s <= 3; s++) begin
      stage_iteration[s] <= stage_iteration[s - 1];
    end
    if (tree_valid && !tree_energy) begin
      beat_shift <= head.mf_shift;
    end
  end

  // 2V + sigma2 * p, or S for MF
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (head.kind == KIND_MF) begin
        sum_in[i] <= 34'(signed'(tree_data[31*i +: 31]));
      end else begin
        sum_in[i] <= 34'(signed'({tree_data[31*i +: 31], 1'b0})) + 34'(signed'(sigma_p[i]));
      end
    end
  end

  // q = rq(., 8), or b = rq(S, mf_shift)
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      q[i] <= requantize(signed'(sum_in[i]), stage_mf[1] ? 7'(beat_shift) : 7'sd8);
    end
  end

  // alpha * q
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (stage_mf[2]) begin
        step_product[i] <= 33'(signed'(q[i]));
      end else begin
        step_product[i] <= 33'(signed'({1'b0, alpha_mantissa[stage_thread[2]]}) * signed'(q[i]));
      end
    end
    step_shift <= stage_mf[2] ? 7'sd0 : scale_shift(alpha_exponent[stage_thread[2]]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      step[i] <= requantize(34'(signed'(step_product[i])), step_shift);
    end
  end

  // r <- r - alpha q, or r <- b
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (stage_mf[4]) begin
        r_new[i] = {step[2*i+1], step[2*i]};
      end else begin
        r_new[i] = {saturate(52'(signed'(r[stage_thread[4]][{stage_beat[4], 2'(i)}][31:16])) - 52'(signed'(step[2*i+1]))),
                    saturate(52'(signed'(r[stage_thread[4]][{stage_beat[4], 2'(i)}][15:0])) - 52'(signed'(step[2*i])))};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      for (int i = 0; i < 4; i++) begin
        r[stage_thread[4]][{stage_beat[4], 2'(i)}] <= r_new[i];
      end
    end
    r_new_q <= r_new;
  end

  // rho' over both beats
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      r_square[i] <= square_sum(r_new_q[i]);
    end
  end

  always_comb begin
    rho_sum = stage_beat[6] ? rho_new : 35'd0;
    for (int i = 0; i < 4; i++) begin
      rho_sum = rho_sum + 35'(r_square[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      rho_new <= rho_sum;
    end
  end

  // norm(rho'), then beta = rho' / rho with 1/rho of the last iteration
  assign rho_value = rho_new;

  always_ff @(posedge clk) begin
    rho_new_top <= leading_one(rho_value);
    rho_new_mantissa <= normalize(rho_value, leading_one(rho_value));
  end

  logic        recip_gamma_valid;
  logic        recip_rho_valid;
  logic        recip_valid;
  logic [1:0]  recip_tag;
  logic [15:0] recip_mantissa;
  logic [5:0]  recip_top;

  assign recip_gamma_valid = gamma_valid;
  assign recip_rho_valid = stage_valid[7] && stage_beat[7];

  always_ff @(posedge clk) begin
    if (stage_valid[8] && stage_beat[8]) begin
      rho_mantissa[stage_thread[8]] <= rho_new_mantissa;
      rho_top[stage_thread[8]] <= rho_new_top;
    end
  end

  logic [15:0]       beta_mantissa;
  logic signed [7:0] beta_exponent;

  always_ff @(posedge clk) begin
    if (stage_valid[8] && stage_beat[8]) begin
      if (stage_mf[8]) begin
        beta_mantissa <= 16'd0;
      end else begin
        beta_mantissa <= 16'((32'(rho_new_mantissa) * 32'(rho_recip[stage_thread[8]])) >> 15);
      end
      beta_exponent <= 8'(rho_new_top) - 8'(rho_recip_top[stage_thread[8]]);
    end
  end

  // one reciprocal, shared by gamma and rho, which never arrive in the same cycle
  eq_reciprocal #(
    .WIDTH (52),
    .TAG   (2)
  ) u_reciprocal (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (recip_gamma_valid | recip_rho_valid),
    .in_tag    (recip_gamma_valid ? {1'b0, gamma_thread} : {1'b1, stage_thread[7]}),
    .value     (recip_gamma_valid ? gamma : 52'(rho_value)),
    .out_valid (recip_valid),
    .out_tag   (recip_tag),
    .mantissa  (recip_mantissa),
    .exponent  (recip_top)
  );

  always_ff @(posedge clk) begin
    if (recip_valid && recip_tag[1]) begin
      rho_recip[recip_tag[0]] <= recip_mantissa;
      rho_recip_top[recip_tag[0]] <= recip_top;
    end
  end

  // alpha = rho / gamma
  logic [1:0] alpha_op_iteration;
  logic [1:0] alpha_op_index;
  logic       alpha_op_thread;
  logic       alpha_valid;

  always_ff @(posedge clk) begin
    if (gamma_valid) begin
      alpha_op_iteration <= gamma_iteration;
      alpha_op_index <= gamma_index;
      alpha_op_thread <= gamma_thread;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      alpha_valid <= 1'b0;
    end else begin
      alpha_valid <= recip_valid && !recip_tag[1];
    end
  end

  always_ff @(posedge clk) begin
    if (recip_valid && !recip_tag[1]) begin
      alpha_mantissa[recip_tag[0]] <= 16'((32'(rho_mantissa[recip_tag[0]]) * 32'(recip_mantissa)) >> 15);
      alpha_exponent[recip_tag[0]] <= 8'(rho_top[recip_tag[0]]) - 8'(recip_top) + 8'sd8;
      alpha_iteration[recip_tag[0]] <= alpha_op_iteration;
    end
  end

  // x <- x + alpha p, one layer a cycle
  logic              x_run;
  logic [2:0]        x_layer;
  logic              x_thread;
  logic [1:0]        x_iteration;
  logic [1:0]        x_index;
  logic [1:0]        x_valid;
  logic [2:0]        x_layer_q [1:2];
  logic [1:0][32:0]  x_product;
  logic signed [6:0] x_shift;
  logic [1:0][15:0]  x_step;
  logic [31:0]       x_old;
  logic [31:0]       x_new;

  always_ff @(posedge clk) begin
    if (reset) begin
      x_run <= 1'b0;
      x_layer <= 3'd0;
    end else if (alpha_valid) begin
      x_run <= 1'b1;
      x_layer <= 3'd0;
    end else if (x_run) begin
      x_run <= x_layer != 3'd7;
      x_layer <= x_layer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (alpha_valid) begin
      x_thread <= alpha_op_thread;
      x_iteration <= alpha_op_iteration;
      x_index <= alpha_op_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      x_valid <= 2'd0;
    end else begin
      x_valid <= {x_valid[0], x_run};
    end
    x_layer_q[1] <= x_layer;
    x_layer_q[2] <= x_layer_q[1];
  end

  always_ff @(posedge clk) begin
    x_product[0] <= 33'(signed'({1'b0, alpha_mantissa[x_thread]}) * signed'(p[x_thread][x_layer][15:0]));
    x_product[1] <= 33'(signed'({1'b0, alpha_mantissa[x_thread]}) * signed'(p[x_thread][x_layer][31:16]));
    x_shift <= scale_shift(alpha_exponent[x_thread]);
  end

  always_ff @(posedge clk) begin
    x_step[0] <= requantize(34'(signed'(x_product[0])), x_shift);
    x_step[1] <= requantize(34'(signed'(x_product[1])), x_shift);
  end

  assign x_old = x_iteration == 2'd1 ? 32'd0 : x[x_thread][x_layer_q[2]];
  assign x_new[15:0] = saturate(52'(signed'(x_old[15:0])) + 52'(signed'(x_step[0])));
  assign x_new[31:16] = saturate(52'(signed'(x_old[31:16])) + 52'(signed'(x_step[1])));

  always_ff @(posedge clk) begin
    if (x_valid[1]) begin
      x[x_thread][x_layer_q[2]] <= x_new;
    end
  end

  // the third iteration's x is the result
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= x_valid[1] && x_iteration == 2'd3;
    end
    write_index <= x_index;
    write_layer <= x_layer_q[2];
    write_data <= x_new;
  end

  // p <- r + beta p, one layer a cycle, broadcast as it forms
  logic              p_run;
  logic [2:0]        p_layer;
  logic              p_thread;
  logic              p_zero;
  logic [1:0]        p_valid;
  logic [2:0]        p_layer_q [1:2];
  logic [1:0][32:0]  p_product;
  logic signed [6:0] p_shift;
  logic [15:0]       p_mantissa;
  logic signed [7:0] p_exponent;
  logic [1:0][15:0]  p_step;
  logic [31:0]       p_new;
  logic [31:0]       p_square;
  logic              p_square_valid;
  logic              p_square_first;
  logic [34:0]       pi_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      p_run <= 1'b0;
      p_layer <= 3'd0;
    end else if (stage_valid[8] && stage_beat[8]) begin
      p_run <= 1'b1;
      p_layer <= 3'd0;
    end else if (p_run) begin
      p_run <= p_layer != 3'd7;
      p_layer <= p_layer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[8] && stage_beat[8]) begin
      p_thread <= stage_thread[8];
      p_zero <= stage_mf[8];
    end
  end

  assign p_mantissa = beta_mantissa;
  assign p_exponent = beta_exponent;

  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= 2'd0;
    end else begin
      p_valid <= {p_valid[0], p_run};
    end
    p_layer_q[1] <= p_layer;
    p_layer_q[2] <= p_layer_q[1];
  end

  // a new element's p is its b, so its old p (possibly never written) is not used
  always_ff @(posedge clk) begin
    if (p_zero) begin
      p_product <= '0;
    end else begin
      p_product[0] <= 33'(signed'({1'b0, p_mantissa}) * signed'(p[p_thread][p_layer][15:0]));
      p_product[1] <= 33'(signed'({1'b0, p_mantissa}) * signed'(p[p_thread][p_layer][31:16]));
    end
    p_shift <= scale_shift(p_exponent);
  end

  always_ff @(posedge clk) begin
    p_step[0] <= requantize(34'(signed'(p_product[0])), p_shift);
    p_step[1] <= requantize(34'(signed'(p_product[1])), p_shift);
  end

  assign p_new[15:0] = saturate(52'(signed'(r[p_thread][p_layer_q[2]][15:0])) + 52'(signed'(p_step[0])));
  assign p_new[31:16] = saturate(52'(signed'(r[p_thread][p_layer_q[2]][31:16])) + 52'(signed'(p_step[1])));

  always_ff @(posedge clk) begin
    if (p_valid[1]) begin
      p[p_thread][p_layer_q[2]] <= p_new;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dir_valid <= 1'b0;
      direction_done <= 1'b0;
    end else begin
      dir_valid <= p_valid[1];
      direction_done <= p_valid[1] && p_layer_q[2] == 3'd7;
    end
    dir_index <= {p_thread, p_layer_q[2]};
    dir_data <= p_new;
    direction_thread <= p_thread;
  end

  // pi = |p|^2 of the new direction
  always_ff @(posedge clk) begin
    if (reset) begin
      p_square_valid <= 1'b0;
    end else begin
      p_square_valid <= p_valid[1];
    end
    p_square <= square_sum(p_new);
    p_square_first <= p_layer_q[2] == 3'd0;
  end

  assign pi_sum = (p_square_first ? 35'd0 : pi[p_thread]) + 35'(p_square);

  always_ff @(posedge clk) begin
    if (p_square_valid) begin
      pi[p_thread] <= pi_sum;
    end
  end

  // checks
  logic [5:0] loop_count;
  logic [1:0] alpha_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      alpha_ready <= 2'd0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (recip_valid && !recip_tag[1] && recip_tag[0] == t[0]) begin
          alpha_ready[t] <= 1'b1;
        end else if (stage_valid[3] && stage_beat[3] && !stage_mf[3] && stage_thread[3] == t[0]) begin
          alpha_ready[t] <= 1'b0;
        end
      end
    end
  end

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

  queue_in_range : assert property (@(posedge clk) disable iff (reset) (queue_count <= 3'd4 && !(queue_pop && queue_count == 3'd0)));
  energy_for_p1 : assert property (@(posedge clk) disable iff (reset) (!(tree_valid && tree_energy) || (head.kind == KIND_P1)));
  products_for_mf_or_p2 : assert property (@(posedge clk) disable iff (reset) (!(tree_valid && !tree_energy) || (head.kind != KIND_P1)));
  reciprocal_free : assert property (@(posedge clk) disable iff (reset) (!(recip_gamma_valid && recip_rho_valid)));
  alpha_before_q : assert property (@(posedge clk) disable iff (reset) (!(stage_valid[2] && !stage_mf[2] && !stage_beat[2]) || (alpha_ready[stage_thread[2]] && alpha_iteration[stage_thread[2]] == stage_iteration[2])));
  fusion_loop_in_slot : assert property (@(posedge clk) disable iff (reset) (!(dir_valid && dir_index[2:0] == 3'd7 && loop_count != 6'd0) || (32'(loop_count) + 32'd6 <= 32'(SLOT))));

endmodule
