// Trial units of the partner study, built from the solver's own functions

// One dot product as a registered carry-save pair
module study_dot (
  input  logic             clk,
  input  logic [51:0]      u,
  input  logic [51:0]      v,
  output logic [1:0][27:0] pair
);
  `include "solver_functions.svh"

  always_ff @(posedge clk) begin
    pair <= dot(u, v);
  end
endmodule

// Normal equations of one pair (L, P) from completed dot products to the two outcome bits
module study_lane (
  input  logic        clk,
  input  logic [27:0] lp_dot,
  input  logic [27:0] lz_dot,
  input  logic [27:0] left_self,
  input  logic [27:0] pz_or,
  input  logic [27:0] pp,
  input  logic [27:0] pz,
  input  logic [7:0]  frm_threshold,
  output logic        left_wins,
  output logic        partner_wins
);
  `include "solver_functions.svh"

  logic [4:0]         shift;
  logic signed [11:0] lp_scaled, pp_scaled, ll_scaled;
  logic signed [11:0] g_ll1, g_pp1, b_p1, g_lp1, b_l1;
  logic signed [12:0] pp_less_lp1, ll_less_lp1, pp_plus_lp1, ll_lp_negated1, lp_negated1;
  logic signed [23:0] gll_gpp2, glp_glp2;
  logic signed [23:0] n_p2;
  logic signed [24:0] n_sum2, n_difference2;
  logic [5:0][34:0]   threshold_rows;
  logic [1:0][34:0]   first_a, first_b, second;
  logic [1:0][34:0]   partner_third, partner_pair;
  logic [1:0][34:0]   left_second, left_third, left_pair;
  logic               solvable;
  logic               left_dominant;

  assign shift = scale_shift(left_self | pz_or);
  assign lp_scaled = 12'($signed(lp_dot) >>> shift);
  assign pp_scaled = 12'(pp >> shift);
  assign ll_scaled = 12'(left_self >> shift);

  always_ff @(posedge clk) begin
    g_lp1 <= lp_scaled;
    b_l1 <= 12'($signed(lz_dot) >>> shift);
    g_ll1 <= ll_scaled;
    g_pp1 <= pp_scaled;
    b_p1 <= 12'($signed(pz) >>> shift);
    pp_less_lp1 <= 13'(pp_scaled) - 13'(lp_scaled);
    ll_less_lp1 <= 13'(ll_scaled) - 13'(lp_scaled);
    pp_plus_lp1 <= 13'(pp_scaled) + 13'(lp_scaled);
    ll_lp_negated1 <= -13'(ll_scaled) - 13'(lp_scaled);
    lp_negated1 <= -13'(lp_scaled);
  end

  always_ff @(posedge clk) begin
    gll_gpp2 <= g_ll1 * g_pp1;
    glp_glp2 <= g_lp1 * g_lp1;
    n_p2 <= 24'(product_pair(13'(g_ll1), 13'(b_p1), lp_negated1, 13'(b_l1)));
    n_sum2 <= 25'(product_pair(pp_less_lp1, 13'(b_l1), ll_less_lp1, 13'(b_p1)));
    n_difference2 <= 25'(product_pair(pp_plus_lp1, 13'(b_l1), ll_lp_negated1, 13'(b_p1)));
  end

  assign threshold_rows = negated_threshold_rows(frm_threshold, n_sum2);
  assign first_a = compress(threshold_rows[0], threshold_rows[1], threshold_rows[2]);
  assign first_b = compress(threshold_rows[3], threshold_rows[4], threshold_rows[5]);
  assign second = compress(first_a[0], first_a[1], first_b[0]);
  assign partner_third = compress(second[0], second[1], first_b[1]);
  assign partner_pair = compress(partner_third[0], partner_third[1], 35'(n_p2) << 8);
  assign left_second = compress(first_b[1], 35'(n_p2) << 8, 35'(n_difference2) << 8);
  assign left_third = compress(second[0], second[1], left_second[0]);
  assign left_pair = compress(left_third[0], left_third[1], left_second[1]);

  assign solvable = (gll_gpp2 > glp_glp2) & (n_sum2 > 0);
  assign left_dominant = n_difference2 > 0;

  always_ff @(posedge clk) begin
    left_wins <= solvable & left_dominant & nonnegative(left_pair);
    partner_wins <= solvable & ~left_dominant & nonnegative(partner_pair);
  end
endmodule

// Residual comparison of two pairs: n_c^2 / det_c of the second against the first,
// both cut to 11 bits by one shift, squared in one stage and cross multiplied in the next
module study_residual_compare (
  input  logic               clk,
  input  logic signed [23:0] n_first,
  input  logic [23:0]        det_first,
  input  logic               eligible_first,
  input  logic signed [23:0] n_second,
  input  logic [23:0]        det_second,
  input  logic               eligible_second,
  output logic               second_wins
);
  `include "solver_functions.svh"

  logic [23:0] magnitude_first, magnitude_second;
  logic [4:0]  shift;
  logic [10:0] n_first1, n_second1, det_first1, det_second1;
  logic [21:0] square_first2, square_second2;
  logic [10:0] det_first2, det_second2;
  logic        eligible_first1, eligible_second1, eligible_first2, eligible_second2;
  logic [32:0] cross_first, cross_second;

  assign magnitude_first = n_first[23] ? 24'(-n_first) : 24'(n_first);
  assign magnitude_second = n_second[23] ? 24'(-n_second) : 24'(n_second);
  assign shift = scale_shift(28'(magnitude_first | magnitude_second | det_first | det_second));

  always_ff @(posedge clk) begin
    n_first1 <= 11'(magnitude_first >> shift);
    n_second1 <= 11'(magnitude_second >> shift);
    det_first1 <= 11'(det_first >> shift);
    det_second1 <= 11'(det_second >> shift);
    eligible_first1 <= eligible_first;
    eligible_second1 <= eligible_second;
  end

  always_ff @(posedge clk) begin
    square_first2 <= n_first1 * n_first1;
    square_second2 <= n_second1 * n_second1;
    det_first2 <= det_first1;
    det_second2 <= det_second1;
    eligible_first2 <= eligible_first1;
    eligible_second2 <= eligible_second1;
  end

  assign cross_second = square_second2 * det_first2;
  assign cross_first = square_first2 * det_second2;

  always_ff @(posedge clk) begin
    second_wins <= eligible_second2 & (~eligible_first2 | (cross_second > cross_first));
  end
endmodule

// det(z, c) > 0 for the source L = z: both self products and the product with z,
// scaled and multiplied
module study_self_det (
  input  logic        clk,
  input  logic [27:0] zz,
  input  logic [27:0] cc,
  input  logic [27:0] zc,
  output logic        positive
);
  `include "solver_functions.svh"

  logic [4:0]         shift;
  logic signed [11:0] g_zz1, g_cc1, g_zc1;
  logic signed [23:0] zz_cc2, zc_zc2;

  assign shift = scale_shift(zz | cc);

  always_ff @(posedge clk) begin
    g_zz1 <= 12'(zz >> shift);
    g_cc1 <= 12'(cc >> shift);
    g_zc1 <= 12'($signed(zc) >>> shift);
  end

  always_ff @(posedge clk) begin
    zz_cc2 <= g_zz1 * g_cc1;
    zc_zc2 <= g_zc1 * g_zc1;
  end

  always_ff @(posedge clk) begin
    positive <= zz_cc2 > zc_zc2;
  end
endmodule

// The base revision's partner choice for NUM_CANDIDATES 3 (stages 10 to 12), for the
// cells a per-source rule could drop
module study_projection_choice (
  input  logic        clk,
  input  logic [27:0] az,
  input  logic [27:0] rz,
  input  logic [27:0] aa,
  input  logic [27:0] rr,
  input  logic [27:0] zz,
  input  logic        present_a,
  input  logic        present_r,
  output logic        partner_is_r
);
  `include "solver_functions.svh"

  logic [4:0]  shift_p;
  logic [10:0] b_a10, b_r10, g_a10, g_r10;
  logic        eligible_a10, eligible_r10, eligible_a12, eligible_r12;
  logic [21:0] square_a11, square_r11;
  logic [10:0] g_a11, g_r11;
  logic        eligible_a11, eligible_r11;
  logic [32:0] cross_r12, cross_a12;

  assign shift_p = scale_shift(zz | (present_a ? aa : '0) | (present_r ? rr : '0));

  always_ff @(posedge clk) begin
    b_a10 <= 11'($signed(az) >>> shift_p);
    b_r10 <= 11'($signed(rz) >>> shift_p);
    g_a10 <= 11'(aa >> shift_p);
    g_r10 <= 11'(rr >> shift_p);
    eligible_a10 <= present_a & ($signed(az) > 0);
    eligible_r10 <= present_r & ($signed(rz) > 0);
  end

  always_ff @(posedge clk) begin
    square_a11 <= b_a10 * b_a10;
    square_r11 <= b_r10 * b_r10;
    g_a11 <= g_a10;
    g_r11 <= g_r10;
    eligible_a11 <= eligible_a10;
    eligible_r11 <= eligible_r10;
  end

  always_ff @(posedge clk) begin
    cross_r12 <= square_r11 * g_a11;
    cross_a12 <= square_a11 * g_r11;
    eligible_a12 <= eligible_a11;
    eligible_r12 <= eligible_r11;
  end

  assign partner_is_r = eligible_r12 & (~eligible_a12 | (cross_r12 > cross_a12));
endmodule

// Fallback choice and decision select. Each source of L has the outcome bits of its
// pair with A and with R. The projected partner's pair is taken when it keeps a
// surface, the other pair otherwise. Source right is L = z of the pixel itself.
module study_fallback_select (
  input  logic       clk,
  input  logic [2:0] above_left_kept,
  input  logic [2:0] above_partner_kept,
  input  logic [2:0] right_left_kept,
  input  logic [2:0] right_partner_kept,
  input  logic       projected_right,
  input  logic       self_det_above,
  input  logic       self_det_right,
  input  logic       edge_pixel,
  input  logic [3:0] choice,
  output logic       choose_left,
  output logic       choose_partner,
  output logic       partner_right
);
  logic [3:0] left_wins, partner_wins, right_wins;

  logic [2:0] above_kept, right_kept, take_right;

  assign above_kept = above_left_kept | above_partner_kept;
  assign right_kept = right_left_kept | right_partner_kept;
  assign take_right = projected_right ? right_kept : ~above_kept;

  always_ff @(posedge clk) begin
    for (int source = 0; source < 3; source++) begin
      right_wins[source] <= edge_pixel & take_right[source] & right_kept[source];
      left_wins[source] <= edge_pixel & (take_right[source] ? right_left_kept[source] : above_left_kept[source]);
      partner_wins[source] <= edge_pixel & (take_right[source] ? right_partner_kept[source] : above_partner_kept[source]);
    end
    left_wins[3] <= edge_pixel & (self_det_above | self_det_right);
    partner_wins[3] <= 1'b0;
    right_wins[3] <= 1'b0;
  end

  assign choose_left = |(choice & left_wins);
  assign choose_partner = |(choice & partner_wins);
  assign partner_right = |(choice & right_wins);
endmodule
