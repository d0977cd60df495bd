// Unmixing solver. The front end forms the dot products of z with A, R and AR,
// picks the partner P by T+13 and evaluates the normal equations of the next
// pixel for both early sources of L (z and P of this pixel). A branch does the
// same for the third source, the resolved register, in the three cycles before
// the decision. Every source ends in two outcome bits (L kept, P kept), so the
// decision only selects a pair of bits by the left neighbor's choice.
module unmix_solver #(
  parameter int NUM_CANDIDATES = 3
) (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          scan_mode,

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

  // Radix-4 Booth rows of the 13 x 13 signed product a b, each at its weight in
  // 28 bits. A negative digit inverts its row, and the missing 1 goes in at the
  // row's lowest bit, carried by the next row (row 7 for the last digit). Each
  // sign extension is replaced by the inverted sign bit, and row 7 holds the
  // constant that settles them.
  localparam logic [27:0] BOOTH_CONSTANT = 28'(28'd0 - (28'h1555 << 14));

  function automatic logic [7:0][27:0] booth_rows(input logic [12:0] a, input logic [12:0] b);
    logic [7:0][27:0] rows;
    logic [6:0]       negative;
    logic [14:0]      multiple;
    logic [14:0]      row;
    logic             high, middle, low;
    rows = '0;
    for (int k = 0; k < 7; k++) begin
      high = b[(k < 6) ? 2*k+1 : 12];
      middle = b[2*k];
      low = (k == 0) ? 1'b0 : b[2*k-1];
      negative[k] = high & ~(middle & low);
      if (middle ^ low) begin
        multiple = 15'($signed(a));
      end else if (high ^ middle) begin
        multiple = 15'($signed(a)) << 1;
      end else begin
        multiple = '0;
      end
      row = negative[k] ? ~multiple : multiple;
      rows[k] = 28'({~row[14], row[13:0]}) << (2*k);
    end
    for (int k = 1; k < 7; k++) begin
      rows[k][2*k-2] = negative[k-1];
    end
    rows[7] = BOOTH_CONSTANT;
    rows[7][12] = negative[6];
    return rows;
  endfunction

  // One level of 3:2 compression over the first count rows
  function automatic logic [31:0][27:0] compress_level(input logic [31:0][27:0] rows, input int count);
    logic [31:0][27:0] next;
    next = '0;
    for (int i = 0; i < 10; i++) begin
      if (3*i + 2 < count) begin
        next[2*i] = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
        next[2*i+1] = ((rows[3*i] & rows[3*i+1]) | (rows[3*i] & rows[3*i+2]) | (rows[3*i+1] & rows[3*i+2])) << 1;
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (3*(count/3) + i < count) begin
        next[2*(count/3) + i] = rows[3*(count/3) + i];
      end
    end
    return next;
  endfunction

  function automatic logic [1:0][27:0] carry_save(input logic [31:0][27:0] rows, input int count);
    logic [31:0][27:0] level;
    int remaining;
    level = rows;
    remaining = count;
    for (int step = 0; step < 8; step++) begin
      if (remaining > 2) begin
        level = compress_level(level, remaining);
        remaining = 2*(remaining/3) + remaining%3;
      end
    end
    return level[1:0];
  endfunction

  // Dot product of two packed phasors as a carry-save pair. The pair is
  // registered and added in the next stage, so no product is ever completed.
  function automatic logic [1:0][27:0] dot(input logic [51:0] u, input logic [51:0] v);
    logic [31:0][27:0] rows;
    for (int k = 0; k < 4; k++) begin
      rows[8*k +: 8] = booth_rows(u[13*k +: 13], v[13*k +: 13]);
    end
    return carry_save(rows, 32);
  endfunction

  // Sum of two 13 x 13 signed products, completed
  function automatic logic [27:0] product_pair(input logic [12:0] a, input logic [12:0] b,
                                               input logic [12:0] c, input logic [12:0] d);
    logic [31:0][27:0] rows;
    logic [1:0][27:0]  pair;
    rows = '0;
    rows[7:0] = booth_rows(a, b);
    rows[15:8] = booth_rows(c, d);
    pair = carry_save(rows, 16);
    return pair[0] + pair[1];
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

  // Rows of -T v with T in radix-4 digits. An inverted row is one short of its
  // negative, so row 5 carries the +1 of each inverted row at the digit's weight.
  function automatic logic [5:0][34:0] negated_threshold_rows(input logic [7:0] threshold,
                                                              input logic signed [24:0] value);
    logic [9:0]       digits;
    logic [34:0]      multiple;
    logic             high, middle, low;
    logic             positive;
    logic [5:0][34:0] rows;
    digits = {2'b0, threshold};
    rows[5] = '0;
    for (int k = 0; k < 5; k++) begin
      high = digits[2*k+1];
      middle = digits[2*k];
      low = (k == 0) ? 1'b0 : digits[2*k-1];
      positive = ~high & (middle | low);
      if (middle ^ low) begin
        multiple = 35'(value);
      end else if (high ^ middle) begin
        multiple = 35'(value) << 1;
      end else begin
        multiple = '0;
      end
      rows[k] = (positive ? ~multiple : multiple) << (2 * k);
      rows[5][2*k] = positive;
    end
    return rows;
  endfunction

  function automatic logic [1:0][34:0] compress(input logic [34:0] a, input logic [34:0] b,
                                                input logic [34:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Sign of a carry-save pair. Only the carry into the top bit is formed, which
  // maps to a comparator rather than a full adder.
  function automatic logic nonnegative(input logic [1:0][34:0] pair);
    return ~(pair[0][34] ^ pair[1][34] ^ (pair[0][33:0] > ~pair[1][33:0]));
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

  // Stage clock gates
  logic stage6_clk;
  logic stage8_clk;
  logic stage9_clk;
  logic stage10_clk;
  logic stage11_clk;
  logic stage12_clk;
  logic stage13_clk;
  logic stage14_clk;
  logic stage15_clk;
  logic stage16_clk;
  logic stage17_clk;
  logic stage18_clk;
  logic edge_clk;

  clock_gate u_stage6_gate  (.clk(clk), .enable(valid[5]),   .test_enable(scan_en), .gated_clk(stage6_clk));
  clock_gate u_stage8_gate  (.clk(clk), .enable(valid[7]),   .test_enable(scan_en), .gated_clk(stage8_clk));
  clock_gate u_stage9_gate  (.clk(clk), .enable(valid[8]),   .test_enable(scan_en), .gated_clk(stage9_clk));
  clock_gate u_stage10_gate (.clk(clk), .enable(valid[9]),   .test_enable(scan_en), .gated_clk(stage10_clk));
  clock_gate u_stage11_gate (.clk(clk), .enable(valid[10]),  .test_enable(scan_en), .gated_clk(stage11_clk));
  clock_gate u_stage12_gate (.clk(clk), .enable(valid[11]),  .test_enable(scan_en), .gated_clk(stage12_clk));
  clock_gate u_stage13_gate (.clk(clk), .enable(valid[12]),  .test_enable(scan_en), .gated_clk(stage13_clk));
  clock_gate u_stage14_gate (.clk(clk), .enable(valid[13]),  .test_enable(scan_en), .gated_clk(stage14_clk));
  clock_gate u_stage15_gate (.clk(clk), .enable(valid[14]),  .test_enable(scan_en), .gated_clk(stage15_clk));
  clock_gate u_stage16_gate (.clk(clk), .enable(valid[15]),  .test_enable(scan_en), .gated_clk(stage16_clk));
  clock_gate u_stage17_gate (.clk(clk), .enable(valid[16]),  .test_enable(scan_en), .gated_clk(stage17_clk));
  clock_gate u_stage18_gate (.clk(clk), .enable(valid[17]),  .test_enable(scan_en), .gated_clk(stage18_clk));
  clock_gate u_edge_gate    (.clk(clk), .enable(edge_valid), .test_enable(scan_en), .gated_clk(edge_clk));

  // Pixel and position chain
  logic [51:0] z6, z8, z10, z12, z13, z15, z17;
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

  always_ff @(posedge stage13_clk) begin
    z13 <= z12;
  end

  always_ff @(posedge stage14_clk) begin
    first_col14 <= first_col12;
    last_col14 <= last_col12;
    first_row14 <= first_row12;
  end

  always_ff @(posedge stage15_clk) begin
    z15 <= z13;
  end

  always_ff @(posedge stage16_clk) begin
    first_col16 <= first_col14;
    last_col16 <= last_col14;
    first_row16 <= first_row14;
  end

  always_ff @(posedge stage17_clk) begin
    z17 <= z15;
  end

  // Resolved-row store. Pixel x reads column x+1 as it enters, and the word is
  // on the store's output from stage 8 as AR of pixel x, then A of pixel x+1.
  // Column 0 is not read. Pixel 0 has no left neighbor and is never resolved,
  // so its partner choice may run on a stale A.
  logic [52:0] above_data;
  logic        res_first_col;
  logic [51:0] res_value;
  logic        res_flag;
  logic [27:0] res_self;

  resolved_store u_resolved (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .read_valid  (win_valid & ~win_last_col & ~win_first_row),
    .read_first  (win_first_col),
    .read_data   (above_data),
    .write_valid (sol_valid),
    .write_first (res_first_col),
    .write_data  ({res_flag, res_value})
  );

  // Inside a row the next pixel follows exactly one slot later, so the self
  // products of R and AR are those of z and A of pixel x+1, and the phasors of R
  // and AR are taken from the stages that pixel x+1 occupies.

  // Self products of z, then products of R with z, registered as a carry-save
  // pair and completed in the next stage
  logic [51:0] self_operand;
  logic [1:0][27:0] self_pair;
  logic [27:0] self_dot;
  logic        self_clk;
  logic [27:0] zz6, zz8, zz10, zz12, zz13, zz15, zz17;

  generate
    if (NUM_CANDIDATES >= 3) begin : g_self_right
      assign self_operand = win_valid ? win_data[4*52 +: 52] : win_data[5*52 +: 52];

      clock_gate u_self_gate (
        .clk         (clk),
        .enable      (win_valid | valid[5]),
        .test_enable (scan_en),
        .gated_clk   (self_clk)
      );
    end else begin : g_self
      assign self_operand = win_data[4*52 +: 52];

      clock_gate u_self_gate (
        .clk         (clk),
        .enable      (win_valid),
        .test_enable (scan_en),
        .gated_clk   (self_clk)
      );
    end
  endgenerate

  always_ff @(posedge self_clk) begin
    self_pair <= dot(self_operand, win_data[4*52 +: 52]);
  end

  assign self_dot = self_pair[0] + self_pair[1];

  always_ff @(posedge stage6_clk) begin
    zz6 <= self_dot;
  end

  always_ff @(posedge stage8_clk) begin
    zz8 <= zz6;
  end

  always_ff @(posedge stage10_clk) begin
    zz10 <= zz8;
  end

  always_ff @(posedge stage12_clk) begin
    zz12 <= zz10;
  end

  always_ff @(posedge stage13_clk) begin
    zz13 <= zz12;
  end

  always_ff @(posedge stage15_clk) begin
    zz15 <= zz13;
  end

  always_ff @(posedge stage17_clk) begin
    zz17 <= zz15;
  end

  // Products of A with itself, then with z, as a carry-save pair as for z
  logic [51:0] above_operand;
  logic [1:0][27:0] above_pair;
  logic [27:0] above_dot;
  logic        above_clk;
  logic [52:0] a8;
  logic [51:0] a10, a12;
  logic [27:0] aa8, aa10, aa12;
  logic [27:0] az9, az11;

  clock_gate u_above_gate (
    .clk         (clk),
    .enable      (valid[6] | valid[7]),
    .test_enable (scan_en),
    .gated_clk   (above_clk)
  );

  assign above_operand = valid[6] ? above_data[51:0] : z6;

  always_ff @(posedge above_clk) begin
    above_pair <= dot(above_data[51:0], above_operand);
  end

  assign above_dot = above_pair[0] + above_pair[1];

  always_ff @(posedge stage8_clk) begin
    a8 <= above_data;
    aa8 <= above_dot;
  end

  always_ff @(posedge stage9_clk) begin
    az9 <= above_dot;
  end

  always_ff @(posedge stage10_clk) begin
    a10 <= a8[51:0];
    aa10 <= aa8;
  end

  always_ff @(posedge stage11_clk) begin
    az11 <= az9;
  end

  always_ff @(posedge stage12_clk) begin
    a12 <= a10;
    aa12 <= aa10;
  end

  // Partner choice, selected into the stage 13 registers
  logic [51:0] p13, p15, p17;
  logic [51:0] p13_next;
  logic [27:0] pp13, pp15, pp17;
  logic [27:0] pz13;
  logic [27:0] pz_or13;
  logic        partner13, partner15;
  logic        partner_r13;
  logic        partner_ar13;
  logic        present_a;

  assign present_a = ~first_row8 & ~a8[52];

  generate
    if (NUM_CANDIDATES == 2) begin : g_choice_a
      logic eligible_a10;
      logic eligible_a12;

      always_ff @(posedge stage10_clk) begin
        eligible_a10 <= present_a & ($signed(az9) > 0);
      end

      always_ff @(posedge stage12_clk) begin
        eligible_a12 <= eligible_a10;
      end

      assign p13_next = a12;

      always_ff @(posedge stage13_clk) begin
        p13 <= p13_next;
        pp13 <= aa12;
        pz13 <= az11;
        pz_or13 <= aa12 | zz12;
        partner13 <= eligible_a12;
      end

      assign partner_r13 = 1'b0;
      assign partner_ar13 = 1'b0;
    end else begin : g_choice
      // Every candidate is scaled by the shift of stage 10, squared in stage 11
      // and cross multiplied in stage 12. With AR the comparisons against A and
      // against R are both formed, and the first comparison picks one, which
      // keeps the visiting order without a second round.
      logic        stage7_clk;
      logic [27:0] rz7, rz9, rz11;
      logic [27:0] shift_bits;
      logic [4:0]  shift_p;
      logic [4:0]  shift_p10;
      logic        present_r;
      logic [10:0] b_a10, b_r10, g_a10, g_r10;
      logic        eligible_a10, eligible_r10;
      logic        eligible_a12, eligible_r12;
      logic [21:0] square_a11, square_r11;
      logic [32:0] cross_r12, cross_a12;
      logic        replace;
      logic        partner_is_r;
      logic        partner_is_ar;
      logic [51:0] p_selected;
      logic [27:0] pp_selected;
      logic [27:0] pz_selected;

      clock_gate u_stage7_gate (
        .clk         (clk),
        .enable      (valid[6]),
        .test_enable (scan_en),
        .gated_clk   (stage7_clk)
      );

      always_ff @(posedge stage7_clk) begin
        rz7 <= self_dot;
      end

      always_ff @(posedge stage9_clk) begin
        rz9 <= rz7;
      end

      always_ff @(posedge stage11_clk) begin
        rz11 <= rz9;
      end

      assign present_r = ~last_col8;
      assign shift_p = scale_shift(shift_bits);

      always_ff @(posedge stage10_clk) begin
        shift_p10 <= shift_p;
        b_a10 <= 11'($signed(az9) >>> shift_p);
        b_r10 <= 11'($signed(rz9) >>> shift_p);
        g_a10 <= 11'(aa8 >> shift_p);
        g_r10 <= 11'(zz6 >> shift_p);
        eligible_a10 <= present_a & ($signed(az9) > 0);
        eligible_r10 <= present_r & ($signed(rz9) > 0);
      end

      always_ff @(posedge stage11_clk) begin
        square_a11 <= b_a10 * b_a10;
        square_r11 <= b_r10 * b_r10;
      end

      always_ff @(posedge stage12_clk) begin
        cross_r12 <= square_r11 * g_a10;
        cross_a12 <= square_a11 * g_r10;
        eligible_a12 <= eligible_a10;
        eligible_r12 <= eligible_r10;
      end

      assign replace = eligible_r12 & (~eligible_a12 | (cross_r12 > cross_a12));

      if (NUM_CANDIDATES == 3) begin : g_three
        assign shift_bits = zz8 | (present_a ? aa8 : '0) | (present_r ? zz6 : '0);
        assign partner_is_ar = 1'b0;
        assign partner_is_r = replace;
        assign partner_ar13 = 1'b0;
        assign p_selected = a12;
        assign pp_selected = aa12;
        assign pz_selected = az11;
      end else begin : g_four
        logic        above_right_clk;
        logic [26:0] above_right_low, above_right_high;
        logic [27:0] arz10, arz12;
        logic        present_ar;
        logic        present_ar10;
        logic [10:0] g_ar10;
        logic [10:0] b_ar;
        logic [21:0] square_ar11;
        logic        eligible_ar11, eligible_ar12;
        logic [32:0] cross_ar_a12, cross_a_ar12, cross_ar_r12, cross_r_ar12;
        logic        eligible_best;
        logic        wins;

        clock_gate u_above_right_gate (
          .clk         (clk),
          .enable      (valid[8]),
          .test_enable (scan_en),
          .gated_clk   (above_right_clk)
        );

        always_ff @(posedge above_right_clk) begin
          above_right_low <= pair_dot(above_data[25:0], z8[25:0]);
          above_right_high <= pair_dot(above_data[51:26], z8[51:26]);
        end

        // In stage 10 the A unit holds the self product of A of pixel x+1,
        // which is AR of this pixel.
        assign present_ar = ~first_row8 & ~last_col8 & ~above_data[52];
        assign shift_bits = zz8
                            | (present_a ? aa8 : '0)
                            | (present_r ? zz6 : '0)
                            | (present_ar ? above_dot : '0);

        always_ff @(posedge stage10_clk) begin
          arz10 <= 28'($signed(above_right_low)) + 28'($signed(above_right_high));
          g_ar10 <= 11'(above_dot >> shift_p);
          present_ar10 <= present_ar;
        end

        assign b_ar = 11'($signed(arz10) >>> shift_p10);

        always_ff @(posedge stage11_clk) begin
          square_ar11 <= b_ar * b_ar;
          eligible_ar11 <= present_ar10 & ($signed(arz10) > 0);
        end

        always_ff @(posedge stage12_clk) begin
          arz12 <= arz10;
          cross_ar_a12 <= square_ar11 * g_a10;
          cross_a_ar12 <= square_a11 * g_ar10;
          cross_ar_r12 <= square_ar11 * g_r10;
          cross_r_ar12 <= square_r11 * g_ar10;
          eligible_ar12 <= eligible_ar11;
        end

        assign eligible_best = eligible_a12 | eligible_r12;
        assign wins = eligible_ar12
                      & (~eligible_best
                         | (replace ? (cross_ar_r12 > cross_r_ar12) : (cross_ar_a12 > cross_a_ar12)));
        assign partner_is_ar = wins;
        assign partner_is_r = replace & ~wins;
        assign p_selected = wins ? a10 : a12;

        always_ff @(posedge stage13_clk) begin
          partner_ar13 <= wins;
        end

        assign pp_selected = wins ? aa10 : aa12;
        assign pz_selected = wins ? arz12 : az11;
      end

      assign p13_next = partner_is_r ? z10 : p_selected;

      always_ff @(posedge stage13_clk) begin
        p13 <= p13_next;
        if (partner_is_r) begin
          pp13 <= zz10;
          pz13 <= rz11;
          pz_or13 <= zz10 | zz12;
        end else begin
          pp13 <= pp_selected;
          pz13 <= pz_selected;
          pz_or13 <= pp_selected | zz12;
        end
        partner13 <= eligible_a12 | eligible_r12 | partner_is_ar;
        partner_r13 <= partner_is_r;
      end
    end
  endgenerate

  always_ff @(posedge stage15_clk) begin
    p15 <= p13;
    pp15 <= pp13;
    partner15 <= partner13;
  end

  always_ff @(posedge stage17_clk) begin
    p17 <= p15;
    pp17 <= pp15;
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

  always_ff @(posedge stage17_clk) begin
    edge17 <= edge15;
  end

  // Normal equations of pixel x+1 in two lanes. Lane 0 takes L = z of pixel x in
  // the first cycle of the slot and L = P of pixel x in the second, lane 1 takes
  // the resolved register, which then holds the value of pixel x-1. Both lanes
  // form their dot products with L one cycle ahead of the scale shift.
  logic [51:0]               left_operand;
  logic [27:0]               left_self;
  logic                      operand_clk;
  logic                      lane0_dot_clk;
  logic [1:0]                lane_stage1_clk;
  logic [1:0]                lane_stage2_clk;
  logic [1:0][27:0]          lane_lp_dot;
  logic [1:0][27:0]          lane_lz_dot;
  logic [1:0][27:0]          lane_self;
  logic [1:0]                lane_left_wins;
  logic [1:0]                lane_partner_wins;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid[11] | valid[12]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    left_operand <= valid[11] ? z12 : p13;
    left_self <= valid[11] ? zz12 : pp13;
  end

  // Lane 0 dot products. The partner of pixel x+1 is chosen in the cycle of the
  // z pass, so L is multiplied with every candidate and the shift stage picks
  // the product. A, R and AR of pixel x+1 stay in their registers for both passes.
  logic [1:0][27:0] lane0_dot_a;
  logic [1:0][27:0] lane0_dot_z;
  logic [1:0][27:0] lane0_lp_pair;
  logic [27:0]      lane0_self;

  clock_gate u_lane0_dot_gate (
    .clk         (clk),
    .enable      (valid[12] | valid[13]),
    .test_enable (scan_en),
    .gated_clk   (lane0_dot_clk)
  );

  always_ff @(posedge lane0_dot_clk) begin
    lane0_dot_a <= dot(left_operand, a12);
    lane0_dot_z <= dot(left_operand, z12);
    lane0_self <= left_self;
  end

  generate
    if (NUM_CANDIDATES == 2) begin : g_lane0_partner
      assign lane0_lp_pair = lane0_dot_a;
    end else if (NUM_CANDIDATES == 3) begin : g_lane0_partner
      logic [1:0][27:0] lane0_dot_r;

      always_ff @(posedge lane0_dot_clk) begin
        lane0_dot_r <= dot(left_operand, z10);
      end

      assign lane0_lp_pair = partner_r13 ? lane0_dot_r : lane0_dot_a;
    end else begin : g_lane0_partner
      logic [1:0][27:0] lane0_dot_r;
      logic [1:0][27:0] lane0_dot_ar;

      always_ff @(posedge lane0_dot_clk) begin
        lane0_dot_r <= dot(left_operand, z10);
        lane0_dot_ar <= dot(left_operand, a10);
      end

      assign lane0_lp_pair = partner_r13 ? lane0_dot_r : partner_ar13 ? lane0_dot_ar : lane0_dot_a;
    end
  endgenerate

  assign lane_lp_dot[0] = lane0_lp_pair[0] + lane0_lp_pair[1];
  assign lane_lz_dot[0] = lane0_dot_z[0] + lane0_dot_z[1];
  assign lane_self[0] = lane0_self;

  clock_gate u_lane0_stage1_gate (
    .clk         (clk),
    .enable      (valid[13] | valid[14]),
    .test_enable (scan_en),
    .gated_clk   (lane_stage1_clk[0])
  );

  clock_gate u_lane0_stage2_gate (
    .clk         (clk),
    .enable      (valid[14] | valid[15]),
    .test_enable (scan_en),
    .gated_clk   (lane_stage2_clk[0])
  );

  // Lane 1 dot products. The decision of pixel x-1 loads the resolved register
  // in the cycle in which P of pixel x+1 is formed, so each of the register's
  // three next values (kept, and P and z of pixel x-1) is multiplied with z of
  // pixel x+1 in the first cycle of the slot and with its P in the second. The
  // choice of pixel x-1 picks among completed sums in the shift stage.
  logic [1:0][27:0] kept_dot_pair, partner_dot_pair, raw_dot_pair;
  logic [27:0]      kept_sum, partner_sum, raw_sum;
  logic [27:0]      kept_lz, partner_lz, raw_lz;
  logic [51:0]      lane1_right;
  logic [51:0]      lane1_partner;
  logic [51:0]      lane1_raw;
  logic [1:0][27:0] kept_dot;
  logic [1:0][27:0] partner_dot;
  logic [1:0][27:0] raw_dot;
  logic             choice_left;
  logic             choice_partner;

  // The operands are registered with their select ahead of the register, loaded
  // in both cycles of the slot: each holds in cycle t what the select of z12 or
  // p13, p15 or p17, and z15 or z17 by valid[12] gives in cycle t, formed from
  // the next values of those registers in cycle t-1. The stage select then fans
  // out before the register instead of into the multipliers.
  always_ff @(posedge operand_clk) begin
    lane1_right <= valid[11] ? z10 : p13_next;
    lane1_partner <= valid[11] ? (valid[14] ? p13 : p15) : (valid[16] ? p15 : p17);
    lane1_raw <= valid[11] ? (valid[14] ? z13 : z15) : (valid[16] ? z15 : z17);
  end

  assign kept_dot = dot(res_value, lane1_right);
  assign partner_dot = dot(lane1_partner, lane1_right);
  assign raw_dot = dot(lane1_raw, lane1_right);

  // The pair registers take the z product in the first cycle and the P product
  // in the second, on lane 0's dot gate (same enable). One adder per source
  // completes the z pair into a register in the second cycle and the P pair in
  // the shift stage, which keeps the adders off the path from the choice.
  always_ff @(posedge lane0_dot_clk) begin
    kept_dot_pair <= kept_dot;
    partner_dot_pair <= partner_dot;
    raw_dot_pair <= raw_dot;
  end

  assign kept_sum = kept_dot_pair[0] + kept_dot_pair[1];
  assign partner_sum = partner_dot_pair[0] + partner_dot_pair[1];
  assign raw_sum = raw_dot_pair[0] + raw_dot_pair[1];

  always_ff @(posedge stage14_clk) begin
    kept_lz <= kept_sum;
    partner_lz <= partner_sum;
    raw_lz <= raw_sum;
  end

  assign lane_lp_dot[1] = choice_left ? kept_sum : choice_partner ? partner_sum : raw_sum;
  assign lane_lz_dot[1] = choice_left ? kept_lz : choice_partner ? partner_lz : raw_lz;
  assign lane_self[1] = res_self;
  assign lane_stage1_clk[1] = stage15_clk;
  assign lane_stage2_clk[1] = stage16_clk;

  generate
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [4:0]         shift;
      logic signed [27:0] lp_dot, lz_dot;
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
      logic               left_kept;
      logic               partner_kept;

      // Dot products scaled, and the sums that the numerators factor into
      assign lp_dot = lane_lp_dot[lane];
      assign lz_dot = lane_lz_dot[lane];
      assign shift = scale_shift(lane_self[lane] | pz_or13);
      assign lp_scaled = 12'(lp_dot >>> shift);
      assign pp_scaled = 12'(pp13 >> shift);
      assign ll_scaled = 12'(lane_self[lane] >> shift);

      always_ff @(posedge lane_stage1_clk[lane]) begin
        g_lp1 <= lp_scaled;
        b_l1 <= 12'(lz_dot >>> shift);
        g_ll1 <= ll_scaled;
        g_pp1 <= pp_scaled;
        b_p1 <= 12'($signed(pz13) >>> shift);
        pp_less_lp1 <= 13'(pp_scaled) - 13'(lp_scaled);
        ll_less_lp1 <= 13'(ll_scaled) - 13'(lp_scaled);
        pp_plus_lp1 <= 13'(pp_scaled) + 13'(lp_scaled);
        ll_lp_negated1 <= -13'(ll_scaled) - 13'(lp_scaled);
        lp_negated1 <= -13'(lp_scaled);
      end

      // Products and numerators, each numerator one carry-save sum of two products:
      // n_sum = b_l (g_pp - g_lp) + b_p (g_ll - g_lp),
      // n_difference = b_l (g_pp + g_lp) - b_p (g_ll + g_lp) and
      // n_P = b_p g_ll - b_l g_lp.
      always_ff @(posedge lane_stage2_clk[lane]) begin
        gll_gpp2 <= g_ll1 * g_pp1;
        glp_glp2 <= g_lp1 * g_lp1;
        n_p2 <= 24'(product_pair(13'(g_ll1), 13'(b_p1), lp_negated1, 13'(b_l1)));
        n_sum2 <= 25'(product_pair(pp_less_lp1, 13'(b_l1), ll_less_lp1, 13'(b_p1)));
        n_difference2 <= 25'(product_pair(pp_plus_lp1, 13'(b_l1), ll_lp_negated1, 13'(b_p1)));
      end

      // Threshold tests 256 n_P >= T (n_L + n_P) and 256 n_L >= T (n_L + n_P),
      // both as signs of carry-save sums
      assign threshold_rows = negated_threshold_rows(frm_threshold, n_sum2);
      assign first_a = compress(threshold_rows[0], threshold_rows[1], threshold_rows[2]);
      assign first_b = compress(threshold_rows[3], threshold_rows[4], threshold_rows[5]);
      assign second = compress(first_a[0], first_a[1], first_b[0]);
      assign partner_third = compress(second[0], second[1], first_b[1]);
      assign partner_pair = compress(partner_third[0], partner_third[1], 35'(n_p2) << 8);
      assign left_second = compress(first_b[1], 35'(n_p2) << 8, 35'(n_difference2) << 8);
      assign left_third = compress(second[0], second[1], left_second[0]);
      assign left_pair = compress(left_third[0], left_third[1], left_second[1]);

      // Outcome bits of this source
      assign solvable = (gll_gpp2 > glp_glp2) & (n_sum2 > 0);
      assign left_dominant = n_difference2 > 0;
      assign left_kept = nonnegative(left_pair);
      assign partner_kept = nonnegative(partner_pair);

      assign lane_left_wins[lane] = solvable & left_dominant & left_kept;
      assign lane_partner_wins[lane] = solvable & ~left_dominant & partner_kept;

      // Sign of b_P
      // A partner is chosen only with dot(P, z) > 0, so b_P is never negative
      // where stage 2 reads it, provided the pixel is in the last column or the
      // next pixel's slot came. A frame dropped in mid-row gives its last pixels in
      // flight no such slot, so R and AR come from stale stages, and their results
      // are suppressed. No output shows a fault in the Booth rows over the top bits
      // of b_P, so we check the sign itself. The falling edge samples b_p1 between
      // its loads, and a run that streams pixels must reach a partner.
      let stage2_read = valid[15] | (lane == 0 && valid[14]);
      let followed = last_col14 | (valid[14] ? valid[12] : valid[13]);
      let partner_read = stage2_read & followed & (valid[14] ? partner13 : partner15);

      int stage2_reads = 0;
      int partner_reads = 0;

      always @(negedge clk) begin
        assert (!(partner_read & b_p1[11])) begin
          stage2_reads += int'(stage2_read);
          partner_reads += int'(partner_read);
        end else begin
          $error("lane %0d: b_P is %0d for a pixel with a partner", lane, b_p1);
        end
      end

      final begin
        assert (stage2_reads == 0 || partner_reads > 0)
          $info("lane %0d: b_P checked in %0d of %0d stage 2 reads", lane, partner_reads, stage2_reads);
        else
          $error("lane %0d: no pixel with a partner in %0d stage 2 reads", lane, stage2_reads);
      end
    end
  endgenerate

  // Per-source outcomes: raw and partner from lane 0, resolved from lane 1. The
  // pixel's own conditions (edge, a partner, not the first column) are folded in
  // here, so the decision only selects.
  logic raw_left_wins, partner_left_wins, left_left_wins;
  logic raw_partner_wins, partner_partner_wins, left_partner_wins;

  always_ff @(posedge stage16_clk) begin
    raw_left_wins <= lane_left_wins[0] & edge15 & partner15 & ~first_col14;
    raw_partner_wins <= lane_partner_wins[0] & edge15 & partner15 & ~first_col14;
  end

  always_ff @(posedge stage17_clk) begin
    partner_left_wins <= lane_left_wins[0] & edge15 & partner15 & ~first_col16;
    partner_partner_wins <= lane_partner_wins[0] & edge15 & partner15 & ~first_col16;
    left_left_wins <= lane_left_wins[1] & edge15 & partner15 & ~first_col16;
    left_partner_wins <= lane_partner_wins[1] & edge15 & partner15 & ~first_col16;
  end

  // Decision by the choice of the left neighbor. A discarded neighbor sets none
  // of the three choice bits, which leaves this pixel without L.
  logic choice_raw;
  logic choose_left;
  logic choose_partner;
  logic kept;
  logic resolved_clk;

  assign choose_left = (choice_left & left_left_wins)
                       | (choice_partner & partner_left_wins)
                       | (choice_raw & raw_left_wins);
  assign choose_partner = (choice_left & left_partner_wins)
                          | (choice_partner & partner_partner_wins)
                          | (choice_raw & raw_partner_wins);
  assign kept = choose_left | choose_partner;

  always_ff @(posedge stage18_clk) begin
    choice_left <= choose_left;
    choice_partner <= choose_partner;
    choice_raw <= ~edge17;
    res_flag <= edge17 & ~kept;
    sol_class <= !edge17 ? CLASS_PLAIN : kept ? CLASS_RESOLVED : CLASS_DISCARDED;
    sol_sof <= first_col16 & first_row16;
    sol_eol <= last_col16;
    res_first_col <= first_col16;
  end

  // Resolved register. Choice L keeps the value by stopping the clock, so that
  // choose_left drives one clock gate instead of 80 data selects.
  clock_gate u_resolved_gate (
    .clk         (clk),
    .enable      (valid[17] & ~choose_left),
    .test_enable (scan_en),
    .gated_clk   (resolved_clk)
  );

  always_ff @(posedge resolved_clk) begin
    res_value <= choose_partner ? p17 : z17;
    res_self <= choose_partner ? pp17 : zz17;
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
