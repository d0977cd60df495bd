// Unmixing solver. The front end forms the dot products of z with its candidates
// A, R and AR, picks the partner P and carries z and P to the loop. The loop
// closes the recurrence through the resolved register: the L-dependent dot
// products, the shift and the products of the normal equations in its first
// cycle, the numerators, threshold products and decision in its second.
module unmix_solver #(
  parameter int NUM_CANDIDATES = 3
) (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          scan_en,

  input  logic          win_valid,
  input  logic [9:0]    win_x,
  input  logic [8:0]    win_r,
  input  logic          win_first_col,
  input  logic          win_last_col,
  input  logic          win_first_row,
  input  logic          win_last_row,
  input  logic [467:0]  win_data,

  input  logic          edge_valid,
  input  logic          edge_flag,
  input  logic [7:0]    frm_threshold,

  output logic          sol_valid,
  output logic          sol_sof,
  output logic          sol_eol,
  output logic [51:0]   sol_data,
  output logic [1:0]    sol_class
);

  localparam logic [1:0] CLASS_PLAIN = 2'd0;
  localparam logic [1:0] CLASS_RESOLVED = 2'd1;
  localparam logic [1:0] CLASS_DISCARDED = 2'd2;

  function automatic logic signed [27:0] dot(input logic [51:0] u, input logic [51:0] v);
    logic signed [27:0] sum;
    sum = '0;
    for (int k = 0; k < 4; k++) begin
      sum += $signed(u[13*k +: 13]) * $signed(v[13*k +: 13]);
    end
    return sum;
  endfunction

  function automatic logic signed [26:0] pair_dot(input logic [25:0] u, input logic [25:0] v);
    return 27'($signed(u[12:0]) * $signed(v[12:0])) + 27'($signed(u[25:13]) * $signed(v[25:13]));
  endfunction

  // Scale shift max(0, msb(m) - 10). The operand is the OR of non-negative self
  // products, which has the same leading one as their maximum.
  function automatic logic [4:0] scale_shift(input logic [27:0] bits);
    logic [4:0] shift;
    shift = '0;
    for (int i = 11; i < 28; i++) begin
      if (bits[i]) begin
        shift = 5'(i - 10);
      end
    end
    return shift;
  endfunction

  // Stage valids
  logic [17:5] valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[16:5], win_valid};
    end
  end

  // Clock gates, one per stage register group
  logic stage6_clk;
  logic stage8_clk;
  logic stage10_clk;
  logic stage11_clk;
  logic stage12_clk;
  logic stage14_clk;
  logic stage15_clk;
  logic stage16_clk;
  logic stage17_clk;
  logic stage18_clk;
  logic edge_clk;

  clock_gate u_stage6_gate  (.clk(clk), .enable(valid[5]),   .test_enable(scan_en), .gated_clk(stage6_clk));
  clock_gate u_stage8_gate  (.clk(clk), .enable(valid[7]),   .test_enable(scan_en), .gated_clk(stage8_clk));
  clock_gate u_stage10_gate (.clk(clk), .enable(valid[9]),   .test_enable(scan_en), .gated_clk(stage10_clk));
  clock_gate u_stage11_gate (.clk(clk), .enable(valid[10]),  .test_enable(scan_en), .gated_clk(stage11_clk));
  clock_gate u_stage12_gate (.clk(clk), .enable(valid[11]),  .test_enable(scan_en), .gated_clk(stage12_clk));
  clock_gate u_stage14_gate (.clk(clk), .enable(valid[13]),  .test_enable(scan_en), .gated_clk(stage14_clk));
  clock_gate u_stage15_gate (.clk(clk), .enable(valid[14]),  .test_enable(scan_en), .gated_clk(stage15_clk));
  clock_gate u_stage16_gate (.clk(clk), .enable(valid[15]),  .test_enable(scan_en), .gated_clk(stage16_clk));
  clock_gate u_stage17_gate (.clk(clk), .enable(valid[16]),  .test_enable(scan_en), .gated_clk(stage17_clk));
  clock_gate u_stage18_gate (.clk(clk), .enable(valid[17]),  .test_enable(scan_en), .gated_clk(stage18_clk));
  clock_gate u_edge_gate    (.clk(clk), .enable(edge_valid), .test_enable(scan_en), .gated_clk(edge_clk));

  // Pixel and position chain
  logic [51:0] z6, z8, z10, z12, z14, z16;
  logic        first_col6, first_col8, first_col10, first_col12, first_col14, first_col16;
  logic        last_col6, last_col8, last_col10, last_col12, last_col14, last_col16;
  logic        first_row6, first_row8, first_row10, first_row12, first_row14, first_row16;

  always_ff @(posedge stage6_clk) begin
    z6 <= win_data[4*52 +: 52];
    first_col6 <= win_first_col;
    last_col6 <= win_last_col;
    first_row6 <= win_first_row;
  end

  always_ff @(posedge stage8_clk) begin
    z8 <= z6;
    first_col8 <= first_col6;
    last_col8 <= last_col6;
    first_row8 <= first_row6;
  end

  always_ff @(posedge stage10_clk) begin
    z10 <= z8;
    first_col10 <= first_col8;
    last_col10 <= last_col8;
    first_row10 <= first_row8;
  end

  always_ff @(posedge stage12_clk) begin
    z12 <= z10;
    first_col12 <= first_col10;
    last_col12 <= last_col10;
    first_row12 <= first_row10;
  end

  always_ff @(posedge stage14_clk) begin
    z14 <= z12;
    first_col14 <= first_col12;
    last_col14 <= last_col12;
    first_row14 <= first_row12;
  end

  always_ff @(posedge stage16_clk) begin
    z16 <= z14;
    first_col16 <= first_col14;
    last_col16 <= last_col14;
    first_row16 <= first_row14;
  end

  // Resolved-row store. Column 0 is read one slot ahead of the row's first AR
  // read, so A of pixel 0 arrives on the same cycle as A of every later pixel.
  logic [52:0] above_data;
  logic        res_first_col;
  logic [51:0] res_value;
  logic        res_flag;

  resolved_store u_resolved (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .read_first  (win_valid & win_first_col & ~win_first_row),
    .read_next   (valid[6] & ~last_col6 & ~first_row6),
    .read_data   (above_data),
    .write_valid (sol_valid),
    .write_first (res_first_col),
    .write_data  ({res_flag, res_value})
  );

  // Inside a row the next pixel follows exactly one slot later, so R of pixel x
  // is z of pixel x+1 and AR is its A. Their phasors and self products are taken
  // from the stage that pixel x+1 occupies rather than carried twice.

  // Front-end dot products. Each unit multiplies in both cycles of the slot
  // and adds the two pair sums in the following cycle.
  logic [27:0] zz8, zz10, zz12, zz14, zz16;
  logic [27:0] aa10, aa12, aa14;
  logic [27:0] az11, az12, az14;
  logic [27:0] rz14;
  logic [27:0] arz14;
  logic [52:0] a8, a10;
  logic [51:0] a12, a14;
  logic [51:0] self_operand;
  logic [26:0] self_low, self_high;
  logic [27:0] self_dot;
  logic        self_clk;

  generate
    if (NUM_CANDIDATES >= 3) begin : g_right
      logic operand_clk;

      clock_gate u_self_operand_gate (
        .clk         (clk),
        .enable      (valid[5] | valid[8]),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
      );

      always_ff @(posedge operand_clk) begin
        self_operand <= valid[5] ? win_data[4*52 +: 52] : z8;
      end

      clock_gate u_self_gate (
        .clk         (clk),
        .enable      (valid[6] | valid[9]),
        .test_enable (scan_en),
        .gated_clk   (self_clk)
      );
    end else begin : g_no_right
      assign self_operand = z6;

      clock_gate u_self_gate (
        .clk         (clk),
        .enable      (valid[6]),
        .test_enable (scan_en),
        .gated_clk   (self_clk)
      );
    end
  endgenerate

  always_ff @(posedge self_clk) begin
    self_low <= pair_dot(self_operand[25:0], z6[25:0]);
    self_high <= pair_dot(self_operand[51:26], z6[51:26]);
  end

  assign self_dot = 28'($signed(self_low)) + 28'($signed(self_high));

  always_ff @(posedge stage8_clk) begin
    zz8 <= self_dot;
    a8 <= above_data;
  end

  always_ff @(posedge stage10_clk) begin
    zz10 <= zz8;
    a10 <= a8;
  end

  always_ff @(posedge stage12_clk) begin
    zz12 <= zz10;
    aa12 <= aa10;
    az12 <= az11;
    a12 <= a10[51:0];
  end

  always_ff @(posedge stage14_clk) begin
    zz14 <= zz12;
    aa14 <= aa12;
    az14 <= az12;
    a14 <= a12;
  end

  // Products with A. Without AR the unit works from registered copies of the
  // read data, which keeps the store's output select out of the multiplier path.
  generate
    if (NUM_CANDIDATES <= 3) begin : g_above_late
      logic [51:0] above_operand;
      logic [26:0] above_low, above_high;
      logic [27:0] above_dot;
      logic        above_clk;

      logic        operand_clk;

      clock_gate u_above_operand_gate (
        .clk         (clk),
        .enable      (valid[7] | valid[8]),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
      );

      clock_gate u_above_gate (
        .clk         (clk),
        .enable      (valid[8] | valid[9]),
        .test_enable (scan_en),
        .gated_clk   (above_clk)
      );

      always_ff @(posedge operand_clk) begin
        above_operand <= valid[7] ? above_data[51:0] : z8;
      end

      always_ff @(posedge above_clk) begin
        above_low <= pair_dot(a8[25:0], above_operand[25:0]);
        above_high <= pair_dot(a8[51:26], above_operand[51:26]);
      end

      assign above_dot = 28'($signed(above_low)) + 28'($signed(above_high));

      always_ff @(posedge stage10_clk) begin
        aa10 <= above_dot;
      end

      always_ff @(posedge stage11_clk) begin
        az11 <= above_dot;
      end
    end
  endgenerate

  // Partner choice. Candidate presence and the scale shift come from the self
  // products alone, so the shift is registered a cycle before it is applied.
  logic present_a;
  logic eligible_a;
  logic partner_is_a;
  logic partner_is_r;
  logic partner_is_ar;

  assign present_a = ~first_row10 & ~a10[52];
  assign eligible_a = present_a & ($signed(az11) > 0);

  generate
    if (NUM_CANDIDATES == 2) begin : g_choice_a
      logic eligible_a12;
      logic eligible_a14;

      always_ff @(posedge stage12_clk) begin
        eligible_a12 <= eligible_a;
      end

      always_ff @(posedge stage14_clk) begin
        eligible_a14 <= eligible_a12;
      end

      assign partner_is_a = eligible_a14;
      assign partner_is_r = 1'b0;
      assign partner_is_ar = 1'b0;
      assign rz14 = '0;
      assign arz14 = '0;
    end else if (NUM_CANDIDATES == 3) begin : g_choice_ar
      // One squarer and one product multiplier, each used in both cycles of the
      // slot. Operands are selected ahead of their registers, so no select sits
      // in front of a multiplier.
      logic [27:0] rz11, rz12;
      logic [4:0]  shift_p;
      logic        present_r;
      logic        eligible_r;
      logic [10:0] b_a, b_r, g_a, g_r;
      logic [10:0] b_r12, g_a12, g_r12;
      logic        eligible_a12, eligible_r12, eligible_a14, eligible_r14;
      logic [10:0] square_operand;
      logic [21:0] product_square;
      logic [10:0] product_scale;
      logic [32:0] product;
      logic [32:0] cross14, product15;
      logic        replace;
      logic        square_clk;
      logic        product_clk;

      clock_gate u_square_gate (
        .clk         (clk),
        .enable      (valid[11] | valid[12]),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
      );

      clock_gate u_product_gate (
        .clk         (clk),
        .enable      (valid[12] | valid[13]),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
      );

      always_ff @(posedge stage11_clk) begin
        rz11 <= self_dot;
        shift_p <= scale_shift(zz10 | (present_a ? aa10 : '0) | (present_r ? zz8 : '0));
      end

      always_ff @(posedge stage12_clk) begin
        rz12 <= rz11;
      end

      always_ff @(posedge stage14_clk) begin
        rz14 <= rz12;
      end

      assign arz14 = '0;

      assign present_r = ~last_col10;
      assign eligible_r = present_r & ($signed(rz11) > 0);
      assign b_a = 11'($signed(az11) >>> shift_p);
      assign b_r = 11'($signed(rz11) >>> shift_p);
      assign g_a = 11'(aa10 >> shift_p);
      assign g_r = 11'(zz8 >> shift_p);

      always_ff @(posedge square_clk) begin
        square_operand <= valid[11] ? b_a : b_r12;
      end

      always_ff @(posedge stage12_clk) begin
        b_r12 <= b_r;
        g_a12 <= g_a;
        g_r12 <= g_r;
        eligible_a12 <= eligible_a;
        eligible_r12 <= eligible_r;
      end

      always_ff @(posedge product_clk) begin
        product_square <= square_operand * square_operand;
        product_scale <= valid[12] ? g_r12 : g_a12;
      end

      assign product = product_square * product_scale;

      always_ff @(posedge stage14_clk) begin
        cross14 <= product;
        eligible_a14 <= eligible_a12;
        eligible_r14 <= eligible_r12;
      end

      always_ff @(posedge stage15_clk) begin
        product15 <= product;
      end

      assign replace = eligible_r14 & (~eligible_a14 | (product15 > cross14));
      assign partner_is_a = eligible_a14 & ~replace;
      assign partner_is_r = replace;
      assign partner_is_ar = 1'b0;
    end else begin : g_choice_arar
      // The second comparison depends on the first and falls on the same cycle
      // parity, so its two multipliers cannot be shared with the first two.
      logic        stage13_clk;
      logic [27:0] rz11, rz12;
      logic [27:0] arz11, arz12;
      logic [26:0] above_right_low, above_right_high;
      logic        above_right_clk;
      logic [4:0]  shift_p;
      logic        present_r, present_ar;
      logic        eligible_r, eligible_ar;
      logic [10:0] b_a, b_r, b_ar, g_a, g_r, g_ar;
      logic [21:0] square_a12, square_r12, square_ar13, square_best14;
      logic [10:0] b_ar12, g_a12, g_r12, g_ar12, g_ar14, g_best14;
      logic        eligible_a12, eligible_r12, eligible_ar12, eligible_ar14;
      logic        eligible_best14, best_r14, best_a14;
      logic [32:0] candidate13, best13, candidate15, best15;
      logic [10:0] square_operand;
      logic [21:0] square;
      logic        replace;
      logic        wins;

      // AR is needed a cycle earlier than with fewer candidates, so this unit
      // takes A straight from the store.
      logic [27:0] aa8;
      logic [27:0] az9;
      logic [51:0] above_operand;
      logic [26:0] above_low, above_high;
      logic [27:0] above_dot;
      logic        above_clk;
      logic        stage9_clk;

      clock_gate u_above_gate (
        .clk         (clk),
        .enable      (valid[6] | valid[7]),
        .test_enable (scan_en),
        .gated_clk   (above_clk)
      );

      clock_gate u_stage9_gate (
        .clk         (clk),
        .enable      (valid[8]),
        .test_enable (scan_en),
        .gated_clk   (stage9_clk)
      );

      assign above_operand = valid[6] ? above_data[51:0] : z6;

      always_ff @(posedge above_clk) begin
        above_low <= pair_dot(above_data[25:0], above_operand[25:0]);
        above_high <= pair_dot(above_data[51:26], above_operand[51:26]);
      end

      assign above_dot = 28'($signed(above_low)) + 28'($signed(above_high));

      always_ff @(posedge stage8_clk) begin
        aa8 <= above_dot;
      end

      always_ff @(posedge stage9_clk) begin
        az9 <= above_dot;
      end

      always_ff @(posedge stage10_clk) begin
        aa10 <= aa8;
      end

      always_ff @(posedge stage11_clk) begin
        az11 <= az9;
      end

      clock_gate u_above_right_gate (
        .clk         (clk),
        .enable      (valid[9]),
        .test_enable (scan_en),
        .gated_clk   (above_right_clk)
      );

      clock_gate u_stage13_gate (
        .clk         (clk),
        .enable      (valid[12]),
        .test_enable (scan_en),
        .gated_clk   (stage13_clk)
      );

      always_ff @(posedge above_right_clk) begin
        above_right_low <= pair_dot(above_data[25:0], z8[25:0]);
        above_right_high <= pair_dot(above_data[51:26], z8[51:26]);
      end

      always_ff @(posedge stage11_clk) begin
        rz11 <= self_dot;
        arz11 <= 28'($signed(above_right_low)) + 28'($signed(above_right_high));
        shift_p <= scale_shift(zz10
                               | (present_a ? aa10 : '0)
                               | (present_r ? zz8 : '0)
                               | (present_ar ? aa8 : '0));
      end

      always_ff @(posedge stage12_clk) begin
        rz12 <= rz11;
        arz12 <= arz11;
      end

      always_ff @(posedge stage14_clk) begin
        rz14 <= rz12;
        arz14 <= arz12;
      end

      assign present_r = ~last_col10;
      assign present_ar = ~first_row10 & ~last_col10 & ~a8[52];
      assign eligible_r = present_r & ($signed(rz11) > 0);
      assign eligible_ar = present_ar & ($signed(arz11) > 0);
      assign b_a = 11'($signed(az11) >>> shift_p);
      assign b_r = 11'($signed(rz11) >>> shift_p);
      assign b_ar = 11'($signed(arz11) >>> shift_p);
      assign g_a = 11'(aa10 >> shift_p);
      assign g_r = 11'(zz8 >> shift_p);
      assign g_ar = 11'(aa8 >> shift_p);

      assign square_operand = valid[11] ? b_a : b_ar12;
      assign square = square_operand * square_operand;

      always_ff @(posedge stage12_clk) begin
        square_a12 <= square;
        square_r12 <= b_r * b_r;
        b_ar12 <= b_ar;
        g_a12 <= g_a;
        g_r12 <= g_r;
        g_ar12 <= g_ar;
        eligible_a12 <= eligible_a;
        eligible_r12 <= eligible_r;
        eligible_ar12 <= eligible_ar;
      end

      // R against A
      always_ff @(posedge stage13_clk) begin
        square_ar13 <= square;
        candidate13 <= square_r12 * g_a12;
        best13 <= square_a12 * g_r12;
      end

      assign replace = eligible_r12 & (~eligible_a12 | (candidate13 > best13));

      always_ff @(posedge stage14_clk) begin
        square_best14 <= replace ? square_r12 : square_a12;
        g_best14 <= replace ? g_r12 : g_a12;
        g_ar14 <= g_ar12;
        best_r14 <= replace;
        best_a14 <= eligible_a12 & ~replace;
        eligible_best14 <= eligible_a12 | eligible_r12;
        eligible_ar14 <= eligible_ar12;
      end

      // AR against the better of the two
      always_ff @(posedge stage15_clk) begin
        candidate15 <= square_ar13 * g_best14;
        best15 <= square_best14 * g_ar14;
      end

      assign wins = eligible_ar14 & (~eligible_best14 | (candidate15 > best15));
      assign partner_is_ar = wins;
      assign partner_is_r = best_r14 & ~wins;
      assign partner_is_a = best_a14 & ~wins;
    end
  endgenerate

  // Partner select
  logic [51:0] p16;
  logic [27:0] pp16;
  logic [27:0] pz16;
  logic        partner16;

  always_ff @(posedge stage16_clk) begin
    zz16 <= zz14;
    partner16 <= partner_is_a | partner_is_r | partner_is_ar;
    if (partner_is_ar) begin
      p16 <= a12;
      pp16 <= aa12;
      pz16 <= arz14;
    end else if (partner_is_r) begin
      p16 <= z12;
      pp16 <= zz12;
      pz16 <= rz14;
    end else begin
      p16 <= a14;
      pp16 <= aa14;
      pz16 <= az14;
    end
  end

  // Edge flag
  logic edge13;
  logic edge15;
  logic edge17;

  always_ff @(posedge edge_clk) begin
    edge13 <= edge_flag;
  end

  always_ff @(posedge stage15_clk) begin
    edge15 <= edge13;
  end

  // Loop, first cycle: products with L, scaling and the products of the normal
  // equations. The register sits after the products to split the loop evenly.
  logic [27:0]        res_self;
  logic [27:0]        lp;
  logic [27:0]        lz;
  logic [4:0]         shift;
  logic signed [11:0] g_ll, g_pp, g_lp, b_l, b_p;
  logic signed [23:0] bl_gpp, bp_glp, bp_gll, bl_glp, gll_gpp, glp_glp;

  assign lp = dot(res_value, p16);
  assign lz = dot(res_value, z16);
  assign shift = scale_shift(res_self | pp16 | zz16);
  assign g_ll = 12'(res_self >> shift);
  assign g_pp = 12'(pp16 >> shift);
  assign g_lp = 12'($signed(lp) >>> shift);
  assign b_l = 12'($signed(lz) >>> shift);
  assign b_p = 12'($signed(pz16) >>> shift);

  always_ff @(posedge stage17_clk) begin
    bl_gpp <= b_l * g_pp;
    bp_glp <= b_p * g_lp;
    bp_gll <= b_p * g_ll;
    bl_glp <= b_l * g_lp;
    gll_gpp <= g_ll * g_pp;
    glp_glp <= g_lp * g_lp;
    edge17 <= edge15;
  end

  // Loop, second cycle: numerators and decision
  logic signed [23:0] n_l;
  logic signed [23:0] n_p;
  logic signed [23:0] det;
  logic signed [24:0] n_sum;
  logic signed [24:0] n_difference;
  logic signed [33:0] threshold_product;
  logic signed [23:0] n_dominant;
  logic signed [33:0] dominant_product;
  logic               left_present;
  logic               left_dominant;
  logic               solvable;
  logic               kept;
  logic               choose_left;
  logic               choose_partner;

  assign n_l = bl_gpp - bp_glp;
  assign n_p = bp_gll - bl_glp;
  assign det = gll_gpp - glp_glp;
  assign n_sum = 25'(n_l) + 25'(n_p);
  assign n_difference = 25'(n_l) - 25'(n_p);
  assign threshold_product = $signed({1'b0, frm_threshold}) * n_sum;

  assign left_present = ~first_col16 & ~res_flag;
  assign left_dominant = n_difference > 0;
  assign n_dominant = left_dominant ? n_l : n_p;
  assign dominant_product = {{2{n_dominant[23]}}, n_dominant, 8'b0};
  assign solvable = left_present & partner16 & (det > 0) & (n_sum > 0);
  assign kept = edge17 & solvable & (dominant_product >= threshold_product);
  assign choose_left = kept & left_dominant;
  assign choose_partner = kept & ~left_dominant;

  // Resolved register and outputs
  always_ff @(posedge stage18_clk) begin
    if (choose_partner) begin
      res_value <= p16;
      res_flag <= 1'b0;
      res_self <= pp16;
    end else if (!choose_left) begin
      res_value <= z16;
      res_flag <= edge17;
      res_self <= zz16;
    end
    sol_class <= !edge17 ? CLASS_PLAIN : kept ? CLASS_RESOLVED : CLASS_DISCARDED;
    sol_sof <= first_col16 & first_row16;
    sol_eol <= last_col16;
    res_first_col <= first_col16;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sol_valid <= 1'b0;
    end else begin
      sol_valid <= valid[17];
    end
  end

  assign sol_data = res_value;

endmodule
