module eq_recursion_checks #(
  parameter int         NEXT_ENTRY = 1,
  parameter int         TREE_ENTRY = 0,
  parameter logic [1:0] KIND_P2 = 2'd2
) (
  input logic             clk,
  input logic             reset,
  input logic             vector_start,
  input logic [1:0]       head_kind,
  input logic             head_thread,
  input logic [1:0]       head_iteration,
  input logic             energy_active,
  input logic [4:0]       energy_step,
  input logic             energy_fill,
  input logic             energy_thread,
  input logic [1:0]       energy_iteration,
  input logic             vector_active,
  input logic [4:0]       vector_step,
  input logic             vector_mf,
  input logic             vector_thread,
  input logic [1:0]       vector_iteration,
  input logic             product_shift,
  input logic [7:0][63:0] product_bank,
  input logic [61:0]      layer_sum,
  input logic [33:0]      entry_value [2],
  input logic [1:0]       fill_select,
  input logic [7:0]       p_read_select,
  input logic [31:0]      fill_p,
  input logic [31:0]      vector_p,
  input logic [31:0]      p_bank [2][4],
  input logic             gamma_step,
  input logic             tree_valid,
  input logic             tree_energy
);

  localparam int STEP_ENTRY = NEXT_ENTRY - 1;

  function automatic logic [31:0] steps(input int first, input int last);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[i] = i >= first && i <= last;
    end
    return mask;
  endfunction

  function automatic logic at(input logic active, input logic [4:0] step, input logic [31:0] mask);
    return active && mask[step];
  endfunction

  // The product bank has no reset, so each entry's source travels beside it:
  // valid, thread, iteration and layer of the P1 that filled it. A reset
  // clears the valid bits, so an entry filled before a reset never matches.
  logic [6:0]  product_tag [8];
  logic [6:0]  fill_tag;
  logic [6:0]  tree_tag;
  logic        p2_step;
  logic [63:0] product_step;
  logic [33:0] step_value [2];

  assign fill_tag = {at(energy_active, energy_step, steps(5, 12)) && energy_fill, energy_thread, energy_iteration, 3'(energy_step - 5'd5)};

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int j = 0; j < 8; j++) begin
        product_tag[j] <= 7'd0;
      end
    end else if (product_shift) begin
      for (int j = 0; j < 7; j++) begin
        product_tag[j] <= product_tag[j + 1];
      end
      product_tag[7] <= fill_tag;
    end
  end

  // The tree reads its entry two cycles before the first beat leaves it,
  // one cycle before vector_start. At four lanes the fill shifts the bank
  // in between.
  always_ff @(posedge clk) begin
    if (reset) begin
      tree_tag <= 7'd0;
    end else begin
      tree_tag <= product_tag[TREE_ENTRY];
    end
  end

  // the sum for q as the step itself would form it
  assign p2_step = at(vector_active, vector_step, steps(0, 7)) && !vector_mf;
  assign product_step = STEP_ENTRY % 2 == 1 ? ~product_bank[STEP_ENTRY] : product_bank[STEP_ENTRY];

  for (genvar i = 0; i < 2; i++) begin : g_step_value
    assign step_value[i] = 34'(signed'({layer_sum[31*i +: 31], 1'b0})) + 34'(signed'(product_step[32*i +: 32]));
  end

  // p words of the scale operands as the current step reads them. The RTL
  // decodes its selects a cycle ahead and does not gate the words again, so
  // a select left on after its step or a core reset would add a stale word.
  logic [1:0]  fill_select_step;
  logic [7:0]  p_select_step;
  logic [1:0]  p_entry;
  logic [31:0] fill_word;
  logic [31:0] p_word;

  assign p_entry = vector_step >= 5'd18 ? 2'd3 : 2'(vector_step - 5'd15);

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      fill_select_step[t] = at(energy_active, energy_step, steps(3, 10)) && energy_fill && energy_thread == t[0];
      for (int e = 0; e < 4; e++) begin
        p_select_step[4*t+e] = at(vector_active, vector_step, steps(15, 22)) && vector_thread == t[0] && p_entry == 2'(e);
      end
    end
  end

  assign fill_word = fill_select_step != 2'd0 ? p_bank[energy_thread][0] : 32'd0;
  assign p_word = p_select_step != 8'd0 ? p_bank[vector_thread][p_entry] : 32'd0;

  product_for_tree : assert property (@(posedge clk) disable iff (reset) (!(vector_start && head_kind == KIND_P2) || (tree_tag == {1'b1, head_thread, head_iteration, 3'd0})));
  product_for_next : assert property (@(posedge clk) disable iff (reset) (!(at(vector_active, vector_step, steps(0, 6)) && !vector_mf) || (product_tag[NEXT_ENTRY] == {1'b1, vector_thread, vector_iteration, 3'(vector_step + 5'd1)})));
  product_for_step : assert property (@(posedge clk) disable iff (reset) (!p2_step || (product_tag[STEP_ENTRY] == {1'b1, vector_thread, vector_iteration, 3'(vector_step)})));
  sum_for_q : assert property (@(posedge clk) disable iff (reset) (!p2_step || (entry_value[0] == step_value[0] && entry_value[1] == step_value[1])));
  p_selects_in_step : assert property (@(posedge clk) disable iff (reset) ({fill_select, p_read_select} == {fill_select_step, p_select_step}));
  p_words_in_step : assert property (@(posedge clk) disable iff (reset) (fill_p == fill_word && vector_p == p_word));
  energy_for_gamma : assert property (@(posedge clk) disable iff (reset) (!gamma_step || (tree_valid && tree_energy)));

endmodule

// entries as the recursion unit reads them
bind eq_recursion eq_recursion_checks #(
  .NEXT_ENTRY (NEXT_ENTRY),
  .TREE_ENTRY (TREE_ENTRY),
  .KIND_P2    (KIND_P2)
) u_checks (
  .clk              (clk),
  .reset            (reset),
  .vector_start     (vector_start),
  .head_kind        (head.kind),
  .head_thread      (head.thread),
  .head_iteration   (head.iteration),
  .energy_active    (energy_active),
  .energy_step      (energy_step),
  .energy_fill      (energy_fill),
  .energy_thread    (energy_thread),
  .energy_iteration (energy_iteration),
  .vector_active    (vector_active),
  .vector_step      (vector_step),
  .vector_mf        (vector_mf),
  .vector_thread    (vector_thread),
  .vector_iteration (vector_iteration),
  .product_shift    (product_shift),
  .product_bank     (product_bank),
  .layer_sum        (layer_sum),
  .entry_value      (entry_value),
  .fill_select      (fill_select),
  .p_read_select    (p_read_select),
  .fill_p           (fill_p),
  .vector_p         (vector_p),
  .p_bank           (p_bank),
  .gamma_step       (gamma_step),
  .tree_valid       (tree_valid),
  .tree_energy      (tree_energy)
);
