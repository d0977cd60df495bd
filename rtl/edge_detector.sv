// Flags a pixel whose amplitude or phase steps between any of the four pairs
// of opposite neighbors in its window. One set of multipliers serves both
// frequencies: frequency 1 is taken from the window in the first cycle of the
// slot and frequency 2 in the second. The amplitude step adds the two
// per-frequency norm differences. Each frequency passes a select register
// and five compute stages, and the flag leaves exactly 8 cycles after the
// window.
module edge_detector (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            scan_en,
  input  logic            win_valid,
  input  logic [9*52-1:0] win_data,
  input  logic [14:0]     frm_edge_amp,
  input  logic [7:0]      frm_edge_cos,
  input  logic            frm_bypass,
  output logic            edge_valid,
  output logic            edge_flag
);

  // The two negations of |I| + |Q| share the adder as carries, so the norm
  // costs one carry chain ahead of the multiplier rather than three.
  function automatic logic [13:0] l1_norm(input logic [12:0] i, input logic [12:0] q);
    logic [12:0] i_flip;
    logic [12:0] q_flip;
    i_flip = i ^ {13{i[12]}};
    q_flip = q ^ {13{q[12]}};
    return 14'(i_flip) + 14'(q_flip) + 14'(i[12]) + 14'(q[12]);
  endfunction

  // Valid chain
  logic [8:1] valid_pipe;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[7:1], win_valid};
    end
  end

  assign edge_valid = valid_pipe[8];

  // Frequency select
  // The window is registered before any arithmetic so that its long wires
  // from the window registers end at a flop.
  logic               gated_clk_select;
  logic signed [12:0] sel_i [9];
  logic signed [12:0] sel_q [9];
  logic        [13:0] norm  [9];

  clock_gate u_gate_select (
    .clk        (clk),
    .enable     (win_valid | valid_pipe[1]),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_select)
  );

  for (genvar k = 0; k < 9; k++) begin : g_norm
    if (k != 4) begin : g_neighbor
      logic signed [12:0] phasor_i;
      logic signed [12:0] phasor_q;

      always_ff @(posedge gated_clk_select) begin
        phasor_i <= win_valid ? win_data[52*k      +: 13] : win_data[52*k + 26 +: 13];
        phasor_q <= win_valid ? win_data[52*k + 13 +: 13] : win_data[52*k + 39 +: 13];
      end

      assign sel_i[k] = phasor_i;
      assign sel_q[k] = phasor_q;
      assign norm[k]  = l1_norm(phasor_i, phasor_q);
    end else begin : g_center
      assign sel_i[k] = '0;
      assign sel_q[k] = '0;
      assign norm[k]  = '0;
    end
  end

  // Dot product partials and norms of each opposite pair
  logic               gated_clk_products;
  logic               gated_clk_sums;
  logic               gated_clk_norms;
  logic               gated_clk_bounds;
  logic               gated_clk_steps;
  logic signed [17:0] dot_top    [4];
  logic signed [16:0] dot_upper  [4];
  logic signed [16:0] dot_middle [4];
  logic signed [16:0] dot_bottom [4];
  logic        [13:0] norm_u     [4];
  logic        [13:0] norm_v     [4];

  clock_gate u_gate_products (
    .clk        (clk),
    .enable     (valid_pipe[1] | valid_pipe[2]),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_products)
  );

  // The v operand of the dot product is cut into four slices of three or
  // four bits, and the partial dot products are added a stage later, so no
  // stage holds a whole multiply and its carry chain.
  for (genvar p = 0; p < 4; p++) begin : g_pair
    localparam int U = (p == 0) ? 3 : (p == 1) ? 1 : (p == 2) ? 0 : 2;
    localparam int V = (p == 0) ? 5 : (p == 1) ? 7 : (p == 2) ? 8 : 6;

    logic signed [3:0] i_top;
    logic signed [3:0] q_top;
    logic signed [3:0] i_upper;
    logic signed [3:0] q_upper;
    logic signed [3:0] i_middle;
    logic signed [3:0] q_middle;
    logic signed [3:0] i_bottom;
    logic signed [3:0] q_bottom;

    assign i_top    = sel_i[V][12:9];
    assign q_top    = sel_q[V][12:9];
    assign i_upper  = {1'b0, sel_i[V][8:6]};
    assign q_upper  = {1'b0, sel_q[V][8:6]};
    assign i_middle = {1'b0, sel_i[V][5:3]};
    assign q_middle = {1'b0, sel_q[V][5:3]};
    assign i_bottom = {1'b0, sel_i[V][2:0]};
    assign q_bottom = {1'b0, sel_q[V][2:0]};

    always_ff @(posedge gated_clk_products) begin
      dot_top[p]    <= 18'(sel_i[U] * i_top) + 18'(sel_q[U] * q_top);
      dot_upper[p]  <= 17'(sel_i[U] * i_upper) + 17'(sel_q[U] * q_upper);
      dot_middle[p] <= 17'(sel_i[U] * i_middle) + 17'(sel_q[U] * q_middle);
      dot_bottom[p] <= 17'(sel_i[U] * i_bottom) + 17'(sel_q[U] * q_bottom);
      norm_u[p]     <= norm[U];
      norm_v[p]     <= norm[V];
    end
  end

  // Dot sums, norm partials and norm differences
  logic signed [26:0] dot            [4];
  logic        [19:0] norm_prod_high [4];
  logic        [19:0] norm_prod_low  [4];
  logic signed [14:0] norm_diff      [4];

  clock_gate u_gate_sums (
    .clk        (clk),
    .enable     (valid_pipe[2] | valid_pipe[3]),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_sums)
  );

  for (genvar p = 0; p < 4; p++) begin : g_sum
    always_ff @(posedge gated_clk_sums) begin
      dot[p]            <= (27'(dot_top[p]) <<< 9) + (27'(dot_upper[p]) <<< 6) + (27'(dot_middle[p]) <<< 3)
                         + 27'(dot_bottom[p]);
      norm_prod_high[p] <= norm_u[p] * norm_v[p][13:7];
      norm_prod_low[p]  <= norm_u[p] * norm_v[p][6:0];
      norm_diff[p]      <= 15'(norm_u[p]) - 15'(norm_v[p]);
    end
  end

  // Norm products and amplitude steps
  logic signed [26:0] dot_aligned     [4];
  logic        [26:0] norm_prod       [4];
  logic signed [14:0] norm_diff_first [4];
  logic [3:0]         amp_pair;
  logic               amp_step;

  clock_gate u_gate_norms (
    .clk        (clk),
    .enable     (valid_pipe[3] | valid_pipe[4]),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_norms)
  );

  // Both signs of the summed norm differences are tested against EDGE_AMP,
  // which avoids a negation ahead of the compare.
  for (genvar p = 0; p < 4; p++) begin : g_norm_pair
    logic signed [17:0] above;
    logic signed [17:0] below;

    assign above       = 18'({3'b0, frm_edge_amp}) - 18'(norm_diff_first[p]) - 18'(norm_diff[p]);
    assign below       = 18'({3'b0, frm_edge_amp}) + 18'(norm_diff_first[p]) + 18'(norm_diff[p]);
    assign amp_pair[p] = above[17] | below[17];

    always_ff @(posedge gated_clk_norms) begin
      dot_aligned[p]     <= dot[p];
      norm_prod[p]       <= {norm_prod_high[p], 7'b0} + 27'(norm_prod_low[p]);
      norm_diff_first[p] <= norm_diff[p];
    end
  end

  always_ff @(posedge gated_clk_norms) begin
    amp_step <= |amp_pair;
  end

  // Cosine bounds
  logic signed [26:0] dot_late       [4];
  logic        [16:0] cos_bound_high [4];
  logic        [16:0] cos_bound_mid  [4];
  logic        [16:0] cos_bound_low  [4];

  clock_gate u_gate_bounds (
    .clk        (clk),
    .enable     (valid_pipe[4] | valid_pipe[5]),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_bounds)
  );

  // The norm product is cut into three 9-bit slices, which keeps each
  // product with the cosine short. The margin adds them back.
  for (genvar p = 0; p < 4; p++) begin : g_bound
    always_ff @(posedge gated_clk_bounds) begin
      dot_late[p]       <= dot_aligned[p];
      cos_bound_high[p] <= frm_edge_cos * norm_prod[p][26:18];
      cos_bound_mid[p]  <= frm_edge_cos * norm_prod[p][17:9];
      cos_bound_low[p]  <= frm_edge_cos * norm_prod[p][8:0];
    end
  end

  // Phase steps
  logic [3:0] phase_pair;
  logic [3:0] phase_step;

  clock_gate u_gate_steps (
    .clk        (clk),
    .enable     (valid_pipe[5] | valid_pipe[6]),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_steps)
  );

  for (genvar p = 0; p < 4; p++) begin : g_step
    logic signed [35:0] margin;

    assign margin        = {dot_late[p][26], dot_late[p], 8'b0} - 36'({cos_bound_high[p], 18'b0})
                         - 36'({cos_bound_mid[p], 9'b0}) - 36'(cos_bound_low[p]);
    assign phase_pair[p] = margin[35];
  end

  always_ff @(posedge gated_clk_steps) begin
    phase_step <= phase_pair;
  end

  // Combine both frequencies
  logic [3:0] phase_step_first;
  logic [1:0] amp_delay;

  always_ff @(posedge clk) begin
    phase_step_first <= phase_step;
    amp_delay        <= {amp_delay[0], amp_step};
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[7]) begin
      edge_flag <= |{phase_step_first, phase_step, amp_delay[1]} & ~frm_bypass;
    end
  end

endmodule
