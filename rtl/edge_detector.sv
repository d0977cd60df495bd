// Flags a pixel whose amplitude or phase steps between any of the four pairs
// of opposite neighbors in its window. One set of multipliers serves both
// frequencies: frequency 1 is taken from the window in the first cycle of the
// slot and frequency 2 in the second. The amplitude step adds the two
// per-frequency norm differences, and the flag waits in a short delay line so
// that it leaves exactly 8 cycles after the window.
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

  // Frequency select and L1 norms
  logic signed [12:0] sel_i [9];
  logic signed [12:0] sel_q [9];
  logic        [13:0] norm  [9];

  for (genvar k = 0; k < 9; k++) begin : g_norm
    if (k != 4) begin : g_neighbor
      assign sel_i[k] = win_valid ? win_data[52*k      +: 13] : win_data[52*k + 26 +: 13];
      assign sel_q[k] = win_valid ? win_data[52*k + 13 +: 13] : win_data[52*k + 39 +: 13];
      assign norm[k]  = l1_norm(sel_i[k], sel_q[k]);
    end else begin : g_center
      assign sel_i[k] = '0;
      assign sel_q[k] = '0;
      assign norm[k]  = '0;
    end
  end

  // Dot products and norms of each opposite pair
  logic               gated_clk_products;
  logic               gated_clk_norms;
  logic               gated_clk_bounds;
  logic               gated_clk_steps;
  logic signed [20:0] dot_high  [4];
  logic signed [19:0] dot_low   [4];
  logic        [13:0] norm_u    [4];
  logic        [13:0] norm_v    [4];

  clock_gate u_gate_products (
    .clk        (clk),
    .enable     (win_valid | valid_pipe[1]),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_products)
  );

  // The dot product is split at bit 6 of the v operand, and the two halves
  // are added a stage later, so no stage holds a whole multiply and its carry
  // chain.
  for (genvar p = 0; p < 4; p++) begin : g_pair
    localparam int U = (p == 0) ? 3 : (p == 1) ? 1 : (p == 2) ? 0 : 2;
    localparam int V = (p == 0) ? 5 : (p == 1) ? 7 : (p == 2) ? 8 : 6;

    logic signed [6:0] i_high;
    logic signed [6:0] q_high;
    logic signed [6:0] i_low;
    logic signed [6:0] q_low;

    assign i_high = sel_i[V][12:6];
    assign q_high = sel_q[V][12:6];
    assign i_low  = {1'b0, sel_i[V][5:0]};
    assign q_low  = {1'b0, sel_q[V][5:0]};

    always_ff @(posedge gated_clk_products) begin
      dot_high[p] <= 21'(sel_i[U] * i_high) + 21'(sel_q[U] * q_high);
      dot_low[p]  <= 20'(sel_i[U] * i_low) + 20'(sel_q[U] * q_low);
      norm_u[p]   <= norm[U];
      norm_v[p]   <= norm[V];
    end
  end

  // Norm products, dot sums and norm differences
  logic signed [26:0] dot            [4];
  logic        [19:0] norm_prod_high [4];
  logic        [19:0] norm_prod_low  [4];
  logic signed [14:0] norm_diff      [4];

  clock_gate u_gate_norms (
    .clk        (clk),
    .enable     (valid_pipe[1] | valid_pipe[2]),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_norms)
  );

  for (genvar p = 0; p < 4; p++) begin : g_norm_pair
    always_ff @(posedge gated_clk_norms) begin
      dot[p]            <= {dot_high[p], 6'b0} + 27'(dot_low[p]);
      norm_prod_high[p] <= norm_u[p] * norm_v[p][13:7];
      norm_prod_low[p]  <= norm_u[p] * norm_v[p][6:0];
      norm_diff[p]      <= 15'(norm_u[p]) - 15'(norm_v[p]);
    end
  end

  // Cosine bounds and amplitude steps
  logic signed [26:0] dot_aligned     [4];
  logic        [26:0] cos_bound_high  [4];
  logic        [27:0] cos_bound_low   [4];
  logic signed [14:0] norm_diff_first [4];
  logic [3:0]         amp_pair;
  logic               amp_step;

  clock_gate u_gate_bounds (
    .clk        (clk),
    .enable     (valid_pipe[2] | valid_pipe[3]),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_bounds)
  );

  // Both signs of the summed norm differences are tested against EDGE_AMP,
  // which avoids a negation ahead of the compare.
  for (genvar p = 0; p < 4; p++) begin : g_bound
    logic signed [17:0] above;
    logic signed [17:0] below;

    assign above       = 18'({3'b0, frm_edge_amp}) - 18'(norm_diff_first[p]) - 18'(norm_diff[p]);
    assign below       = 18'({3'b0, frm_edge_amp}) + 18'(norm_diff_first[p]) + 18'(norm_diff[p]);
    assign amp_pair[p] = above[17] | below[17];

    always_ff @(posedge gated_clk_bounds) begin
      dot_aligned[p]     <= dot[p];
      cos_bound_high[p]  <= frm_edge_cos * norm_prod_high[p];
      cos_bound_low[p]   <= frm_edge_cos * norm_prod_low[p];
      norm_diff_first[p] <= norm_diff[p];
    end
  end

  always_ff @(posedge gated_clk_bounds) begin
    amp_step <= |amp_pair;
  end

  // Phase steps
  logic [3:0] phase_pair;
  logic [3:0] phase_step;

  clock_gate u_gate_steps (
    .clk        (clk),
    .enable     (valid_pipe[3] | valid_pipe[4]),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_steps)
  );

  for (genvar p = 0; p < 4; p++) begin : g_step
    logic signed [35:0] margin;

    assign margin        = {dot_aligned[p][26], dot_aligned[p], 8'b0} - {2'b0, cos_bound_high[p], 7'b0}
                         - 36'(cos_bound_low[p]);
    assign phase_pair[p] = margin[35];
  end

  always_ff @(posedge gated_clk_steps) begin
    phase_step <= phase_pair;
  end

  // Combine both frequencies
  logic [3:0] phase_step_first;
  logic       amp_step_delayed;
  logic [1:0] step_delay;

  always_ff @(posedge clk) begin
    phase_step_first <= phase_step;
    amp_step_delayed <= amp_step;
    step_delay       <= {step_delay[0], |{phase_step_first, phase_step, amp_step_delayed}};
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[7]) begin
      edge_flag <= step_delay[1] & ~frm_bypass;
    end
  end

endmodule
