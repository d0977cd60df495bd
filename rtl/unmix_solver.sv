// Unmixing solver. The front end forms the dot products of z with A and R and
// ranks the two by projection, which sets the order in which the pairs (L, A)
// and (L, R) are tried. For every source that L of the next pixel can come from
// (the raw left neighbor, its partner A or R, or the resolved register) both
// pairs and L alone are solved ahead of the decision, and the source keeps the
// first that qualifies, or else the outcome without L: the pair (A, R), then A
// or R alone. The decision selects one source by the left neighbor's choice
// and applies the dominance test to that pair.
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

  if (NUM_CANDIDATES != 3) begin : g_candidates
    $error("unmix_solver is built for the candidates L, A and R (NUM_CANDIDATES = 3)");
  end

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

  // Completion of a carry-save pair, with the upper half formed for both carries
  // so that the select, not a 28-bit carry chain, follows the lower half
  function automatic logic [27:0] completed(input logic [1:0][27:0] pair);
    logic [14:0] low;
    logic [13:0] high_zero, high_one;
    low = {1'b0, pair[0][13:0]} + {1'b0, pair[1][13:0]};
    high_zero = pair[0][27:14] + pair[1][27:14];
    high_one = pair[0][27:14] + pair[1][27:14] + 14'd1;
    return {low[14] ? high_one : high_zero, low[13:0]};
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
    return completed(pair);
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

  // Scale shift rounded up to even, so that a product of two values with their
  // own shifts takes half the sum
  function automatic logic [4:0] even_shift(input logic [27:0] bits);
    logic [4:0] shift;
    shift = scale_shift(bits);
    return shift + {4'b0, shift[0]};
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

  // Outcome of one solved pair: qualified, L kept, partner kept, n_L - n_c and
  // n_c >>> 3. The base reads n_c only through the threshold bits, and keeps it
  // for the dominance rule change.
  localparam int OUTCOME_WIDTH = 49;

  // Pair kept by one source: the pair with the projection's pick when it
  // qualifies, else the other pair. The top bit tells that R was kept.
  function automatic logic [OUTCOME_WIDTH:0] first_qualified(input logic [OUTCOME_WIDTH-1:0] above_pair,
                                                              input logic [OUTCOME_WIDTH-1:0] right_pair,
                                                              input logic                     right_first);
    logic take_right;
    take_right = right_pair[OUTCOME_WIDTH-1] & (right_first | ~above_pair[OUTCOME_WIDTH-1]);
    return {take_right, take_right ? right_pair : above_pair};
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
  logic stage7_clk;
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
  clock_gate u_stage7_gate  (.clk(clk), .enable(valid[6]),   .test_enable(scan_en), .gated_clk(stage7_clk));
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
  // The store puts the word of column 0 there for pixel 0.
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
  // products of R are those of z of pixel x+1, and the phasor of R is taken
  // from the stages that pixel x+1 occupies.

  // Self products of z, then products of R with z, registered as a carry-save
  // pair and completed in the next stage
  logic [51:0]      self_operand;
  logic [1:0][27:0] self_pair;
  logic [27:0]      self_dot;
  logic             self_clk;
  logic [27:0]      zz6, zz8, zz10, zz12, zz13, zz15, zz17;
  logic [27:0]      rz7, rz9, rz11, rz13, rz15;

  assign self_operand = win_valid ? win_data[4*52 +: 52] : win_data[5*52 +: 52];

  clock_gate u_self_gate (
    .clk         (clk),
    .enable      (win_valid | valid[5]),
    .test_enable (scan_en),
    .gated_clk   (self_clk)
  );

  always_ff @(posedge self_clk) begin
    self_pair <= dot(self_operand, win_data[4*52 +: 52]);
  end

  assign self_dot = self_pair[0] + self_pair[1];

  always_ff @(posedge stage6_clk) begin
    zz6 <= self_dot;
  end

  always_ff @(posedge stage7_clk) begin
    rz7 <= self_dot;
  end

  always_ff @(posedge stage8_clk) begin
    zz8 <= zz6;
  end

  always_ff @(posedge stage9_clk) begin
    rz9 <= rz7;
  end

  always_ff @(posedge stage10_clk) begin
    zz10 <= zz8;
  end

  always_ff @(posedge stage11_clk) begin
    rz11 <= rz9;
  end

  always_ff @(posedge stage12_clk) begin
    zz12 <= zz10;
  end

  always_ff @(posedge stage13_clk) begin
    zz13 <= zz12;
    rz13 <= rz11;
  end

  always_ff @(posedge stage15_clk) begin
    zz15 <= zz13;
    rz15 <= rz13;
  end

  always_ff @(posedge stage17_clk) begin
    zz17 <= zz15;
  end

  // Products of A with itself, then with z, as a carry-save pair as for z
  logic [51:0]      above_operand;
  logic [1:0][27:0] above_pair;
  logic [27:0]      above_dot;
  logic             above_clk;
  logic [52:0]      a8;
  logic [51:0]      a10, a12, a13, a15, a17;
  logic [27:0]      aa8, aa10, aa12, aa13, aa15, aa17;
  logic [27:0]      rr13;
  logic [27:0]      az9, az11, az13;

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

  always_ff @(posedge stage13_clk) begin
    a13 <= a12;
    aa13 <= aa12;
    az13 <= az11;
    rr13 <= zz10;
  end

  always_ff @(posedge stage15_clk) begin
    a15 <= a13;
    aa15 <= aa13;
  end

  always_ff @(posedge stage17_clk) begin
    a17 <= a15;
    aa17 <= aa15;
  end

  // Projection order of A and R. Both are scaled by the shift of stage 10,
  // squared in stage 11 and cross multiplied in stage 12. R goes first when it
  // is eligible and A is not, or when its projection is larger.
  logic        present_a, present_r;
  logic [27:0] shift_bits;
  logic [4:0]  shift_p;
  logic [10:0] b_a10, b_r10, g_a10, g_r10;
  logic        eligible_a10, eligible_r10;
  logic        eligible_a12, eligible_r12;
  logic        present_a10, present_r10;
  logic        present_a12, present_r12;
  logic        present_a13, present_r13;
  logic        present_a15, present_r15;
  logic [21:0] square_a11, square_r11;
  logic [32:0] cross_r12, cross_a12;
  logic        right_first13, right_first15;

  assign present_a = ~first_row8 & ~a8[52];
  assign present_r = ~last_col8;
  assign shift_bits = zz8 | (present_a ? aa8 : '0) | (present_r ? zz6 : '0);
  assign shift_p = scale_shift(shift_bits);

  always_ff @(posedge stage10_clk) begin
    b_a10 <= 11'($signed(az9) >>> shift_p);
    b_r10 <= 11'($signed(rz9) >>> shift_p);
    g_a10 <= 11'(aa8 >> shift_p);
    g_r10 <= 11'(zz6 >> shift_p);
    eligible_a10 <= present_a & ($signed(az9) > 0);
    eligible_r10 <= present_r & ($signed(rz9) > 0);
    present_a10 <= present_a;
    present_r10 <= present_r;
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
    present_a12 <= present_a10;
    present_r12 <= present_r10;
  end

  always_ff @(posedge stage13_clk) begin
    right_first13 <= eligible_r12 & (~eligible_a12 | (cross_r12 > cross_a12));
    present_a13 <= present_a12;
    present_r13 <= present_r12;
  end

  always_ff @(posedge stage15_clk) begin
    right_first15 <= right_first13;
    present_a15 <= present_a13;
    present_r15 <= present_r13;
  end

  // Candidates of this pixel for the front lane's two passes
  logic [51:0] candidate_a11, candidate_r11, candidate_z11;

  always_ff @(posedge stage11_clk) begin
    candidate_a11 <= a10;
    candidate_z11 <= z10;
    candidate_r11 <= z8;
  end

  // Front lane. L of pixel x+1 is A of pixel x in the first pass and z of
  // pixel x in the second, each multiplied with A, R and z of pixel x+1.
  logic [51:0]      left_operand;
  logic             left_operand_clk;
  logic             operand_clk;
  logic [1:0][27:0] front_dot_a, front_dot_r, front_dot_z;
  logic [27:0]      front_la, front_lr, front_lz;
  logic [27:0]      above_self13, above_lr13, above_lz13, above_lr15;
  logic [27:0]      raw_la14, raw_lr14, raw_lr16;

  clock_gate u_left_operand_gate (
    .clk         (clk),
    .enable      (valid[10] | valid[11]),
    .test_enable (scan_en),
    .gated_clk   (left_operand_clk)
  );

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid[11] | valid[12]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge left_operand_clk) begin
    left_operand <= valid[10] ? a12 : z12;
  end

  always_ff @(posedge operand_clk) begin
    front_dot_a <= dot(left_operand, candidate_a11);
    front_dot_r <= dot(left_operand, candidate_r11);
    front_dot_z <= dot(left_operand, candidate_z11);
  end

  assign front_la = completed(front_dot_a);
  assign front_lr = completed(front_dot_r);
  assign front_lz = completed(front_dot_z);

  // The pair with R of the A pass is solved one cycle after the pair with A, so
  // its terms are completed into registers. aa13 still holds pixel x here.
  always_ff @(posedge stage13_clk) begin
    above_self13 <= aa13;
    above_lr13 <= front_lr;
    above_lz13 <= front_lz;
  end

  always_ff @(posedge stage14_clk) begin
    raw_la14 <= front_la;
    raw_lr14 <= front_lr;
  end

  always_ff @(posedge stage15_clk) begin
    above_lr15 <= above_lr13;
  end

  always_ff @(posedge stage16_clk) begin
    raw_lr16 <= raw_lr14;
  end

  // Branch. The decision of pixel x-1 loads the resolved register in the cycle
  // after these products, so each of its next values (kept, A of pixel x-1 and
  // z of pixel x-1) is multiplied with A of pixel x+1 in the first cycle of
  // the slot and with R in the second. The fourth next value, z of pixel x, is
  // the front lane's raw pass. Products with z of pixel x+1 are those of the
  // pixel before with its own R, taken per source.
  logic [51:0]      branch_candidate;
  logic [51:0]      branch_above;
  logic [51:0]      branch_raw;
  logic             branch_dot_clk;
  logic [1:0][27:0] kept_dot_pair, above_dot_pair, raw_dot_pair;
  logic [27:0]      kept_sum, above_sum, raw_sum;
  logic [27:0]      kept_la14, above_la14, rawm_la14;
  logic [27:0]      kept_lr15;
  logic             after_left, after_above, after_right, after_raw;

  // Operands are registered with their select ahead of the register, so the
  // multipliers start from flops. Each holds in cycle t what the select by
  // valid[12] gives in cycle t, formed from the registers of cycle t-1.
  always_ff @(posedge operand_clk) begin
    branch_candidate <= valid[11] ? candidate_a11 : candidate_r11;
    branch_above <= valid[11] ? (valid[14] ? a13 : a15) : (valid[16] ? a15 : a17);
    branch_raw <= valid[11] ? (valid[14] ? z13 : z15) : (valid[16] ? z15 : z17);
  end

  clock_gate u_branch_dot_gate (
    .clk         (clk),
    .enable      (valid[12] | valid[13]),
    .test_enable (scan_en),
    .gated_clk   (branch_dot_clk)
  );

  always_ff @(posedge branch_dot_clk) begin
    kept_dot_pair <= dot(res_value, branch_candidate);
    above_dot_pair <= dot(branch_above, branch_candidate);
    raw_dot_pair <= dot(branch_raw, branch_candidate);
  end

  assign kept_sum = completed(kept_dot_pair);
  assign above_sum = completed(above_dot_pair);
  assign raw_sum = completed(raw_dot_pair);

  always_ff @(posedge stage14_clk) begin
    kept_la14 <= kept_sum;
    above_la14 <= above_sum;
    rawm_la14 <= raw_sum;
  end

  // Back ends. Unit 0 solves the A source, with A in its first cycle and R in
  // its second, one cycle ahead of the others. Units 1 and 2 solve A and R
  // for the raw source in the first cycle and for the resolved register in the
  // second. The choice of pixel x-1 picks the register's terms among completed
  // sums. Unit 3 solves the pair (A, R) one cycle after unit 0's A pair, with
  // A in the place of L. Its A R is the next pixel's b_L of the A source.
  logic [3:0][27:0] unit_ll, unit_cc, unit_lc, unit_bl, unit_bc, unit_zz;
  logic [3:0]       unit_present;
  logic [3:0]       unit_stage1_clk;
  logic [3:0]       unit_stage2_clk;
  logic [3:0][OUTCOME_WIDTH-1:0] unit_outcome;
  logic [3:0]       unit_regular;
  logic             above_stage1_clk;
  logic             lane_stage1_clk;
  logic             lane_stage2_clk;

  clock_gate u_above_stage1_gate (
    .clk         (clk),
    .enable      (valid[12] | valid[13]),
    .test_enable (scan_en),
    .gated_clk   (above_stage1_clk)
  );

  clock_gate u_lane_stage1_gate (
    .clk         (clk),
    .enable      (valid[13] | valid[14]),
    .test_enable (scan_en),
    .gated_clk   (lane_stage1_clk)
  );

  clock_gate u_lane_stage2_gate (
    .clk         (clk),
    .enable      (valid[14] | valid[15]),
    .test_enable (scan_en),
    .gated_clk   (lane_stage2_clk)
  );

  assign unit_stage1_clk = {stage15_clk, lane_stage1_clk, lane_stage1_clk, above_stage1_clk};
  assign unit_stage2_clk = {stage16_clk, lane_stage2_clk, lane_stage2_clk, lane_stage1_clk};

  assign unit_ll[0] = valid[12] ? aa13 : above_self13;
  assign unit_cc[0] = valid[12] ? aa12 : rr13;
  assign unit_lc[0] = valid[12] ? front_la : above_lr13;
  assign unit_bl[0] = valid[12] ? front_lz : above_lz13;
  assign unit_bc[0] = valid[12] ? az11 : rz13;
  assign unit_zz[0] = zz12;
  assign unit_present[0] = valid[12] ? present_a12 : present_r12;

  assign unit_ll[1] = valid[13] ? zz15 : res_self;
  assign unit_ll[2] = unit_ll[1];
  assign unit_cc[1] = aa13;
  assign unit_cc[2] = rr13;
  assign unit_bc[1] = az13;
  assign unit_bc[2] = rz13;
  assign unit_zz[1] = zz13;
  assign unit_zz[2] = zz13;
  assign unit_present[1] = present_a13;
  assign unit_present[2] = present_r13;

  assign unit_ll[3] = aa13;
  assign unit_cc[3] = rr13;
  assign unit_lc[3] = front_lz;
  assign unit_bl[3] = az13;
  assign unit_bc[3] = rz13;
  assign unit_zz[3] = zz13;
  assign unit_present[3] = present_a13 & present_r13;

  assign unit_lc[1] = ({28{valid[13]}} & front_la)
                      | ({28{after_left}} & kept_la14)
                      | ({28{after_above}} & above_la14)
                      | ({28{after_right}} & raw_la14)
                      | ({28{after_raw}} & rawm_la14);
  assign unit_lc[2] = ({28{valid[13]}} & front_lr)
                      | ({28{after_left}} & kept_sum)
                      | ({28{after_above}} & above_sum)
                      | ({28{after_right}} & raw_lr14)
                      | ({28{after_raw}} & raw_sum);
  assign unit_bl[1] = ({28{valid[13]}} & front_lz)
                      | ({28{after_left}} & kept_lr15)
                      | ({28{after_above}} & above_lr15)
                      | ({28{after_right}} & rz15)
                      | ({28{after_raw}} & raw_lr16);
  assign unit_bl[2] = unit_bl[1];

  // The register's product with R is the next pixel's b_L when this pixel keeps L
  always_ff @(posedge stage15_clk) begin
    kept_lr15 <= unit_lc[2];
  end

  generate
    for (genvar unit = 0; unit < 4; unit++) begin : g_unit
      logic [4:0]         shift;
      logic signed [27:0] lc_dot, bl_dot, bc_dot;
      logic signed [11:0] lp_scaled, pp_scaled, ll_scaled;
      logic signed [11:0] g_ll1, g_pp1, b_p1, g_lp1, b_l1;
      logic signed [12:0] pp_less_lp1, ll_less_lp1, pp_plus_lp1, ll_lp_negated1, lp_negated1;
      logic               present1, present2;
      logic signed [23:0] gll_gpp2, glp_glp2;
      logic signed [23:0] n_p2;
      logic signed [24:0] n_sum2, n_difference2;
      logic [5:0][34:0]   threshold_rows;
      logic [1:0][34:0]   first_a, first_b, second;
      logic [1:0][34:0]   partner_third, partner_pair;
      logic [1:0][34:0]   left_second, left_third, left_pair;
      logic               solvable;
      logic               left_kept;
      logic               partner_kept;

      // Terms scaled, and the sums that the numerators factor into
      assign lc_dot = unit_lc[unit];
      assign bl_dot = unit_bl[unit];
      assign bc_dot = unit_bc[unit];
      assign shift = scale_shift(unit_ll[unit] | unit_cc[unit] | unit_zz[unit]);
      assign lp_scaled = 12'(lc_dot >>> shift);
      assign pp_scaled = 12'(unit_cc[unit] >> shift);
      assign ll_scaled = 12'(unit_ll[unit] >> shift);

      always_ff @(posedge unit_stage1_clk[unit]) begin
        g_lp1 <= lp_scaled;
        b_l1 <= 12'(bl_dot >>> shift);
        g_ll1 <= ll_scaled;
        g_pp1 <= pp_scaled;
        b_p1 <= 12'(bc_dot >>> shift);
        pp_less_lp1 <= 13'(pp_scaled) - 13'(lp_scaled);
        ll_less_lp1 <= 13'(ll_scaled) - 13'(lp_scaled);
        pp_plus_lp1 <= 13'(pp_scaled) + 13'(lp_scaled);
        ll_lp_negated1 <= -13'(ll_scaled) - 13'(lp_scaled);
        lp_negated1 <= -13'(lp_scaled);
        present1 <= unit_present[unit];
      end

      // Products and numerators, each numerator one carry-save sum of two products:
      // n_sum = b_l (g_pp - g_lp) + b_p (g_ll - g_lp),
      // n_difference = b_l (g_pp + g_lp) - b_p (g_ll + g_lp) and
      // n_P = b_p g_ll - b_l g_lp.
      always_ff @(posedge unit_stage2_clk[unit]) begin
        gll_gpp2 <= g_ll1 * g_pp1;
        glp_glp2 <= g_lp1 * g_lp1;
        n_p2 <= 24'(product_pair(13'(g_ll1), 13'(b_p1), lp_negated1, 13'(b_l1)));
        n_sum2 <= 25'(product_pair(pp_less_lp1, 13'(b_l1), ll_less_lp1, 13'(b_p1)));
        n_difference2 <= 25'(product_pair(pp_plus_lp1, 13'(b_l1), ll_lp_negated1, 13'(b_p1)));
        present2 <= present1;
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

      // The pair qualifies when it is solvable and the larger share reaches T
      assign solvable = (gll_gpp2 > glp_glp2) & (n_sum2 > 0);
      assign left_kept = nonnegative(left_pair);
      assign partner_kept = nonnegative(partner_pair);

      assign unit_outcome[unit] = {present2 & solvable & (left_kept | partner_kept),
                                   left_kept, partner_kept, n_difference2, n_p2[23:3]};
      assign unit_regular[unit] = present2 & (gll_gpp2 > glp_glp2);
    end
  endgenerate

  // L alone. Unit 0 takes the A source in the first cycle of unit 0, unit 1
  // the raw source and the resolved register in the cycles of units 1 and 2.
  // It counts only where both pairs of its source are singular.
  // L explains z alone when dot(L, z) > 0 and G_LL G_zz < (b_L + 1)^2, each
  // self product at its own even shift and b_L at half their sum. The floors
  // leave an exact multiple up to 2 b_L of det, which the + 1 allows.
  logic [1:0] single_stage1_clk;
  logic [1:0] single_stage2_clk;
  logic [1:0] left_alone;

  assign single_stage1_clk = {lane_stage1_clk, stage13_clk};
  assign single_stage2_clk = {lane_stage2_clk, stage14_clk};

  generate
    for (genvar unit = 0; unit < 2; unit++) begin : g_single
      logic [4:0]         ll_shift, zz_shift;
      logic [5:0]         shift_sum;
      logic signed [27:0] bl_dot;
      logic [10:0]        g_ll1, g_zz1;
      logic signed [12:0] b_l1;
      logic               positive1, positive2;
      logic [21:0]        ll_zz2;
      logic [22:0]        bl_bl2;

      assign bl_dot = unit_bl[unit];
      assign ll_shift = even_shift(unit_ll[unit]);
      assign zz_shift = even_shift(unit_zz[unit]);
      assign shift_sum = 6'(ll_shift) + 6'(zz_shift);

      always_ff @(posedge single_stage1_clk[unit]) begin
        g_ll1 <= 11'(unit_ll[unit] >> ll_shift);
        g_zz1 <= 11'(unit_zz[unit] >> zz_shift);
        b_l1 <= 13'($signed(12'(bl_dot >>> shift_sum[5:1]))) + 13'sd1;
        positive1 <= bl_dot > 0;
      end

      always_ff @(posedge single_stage2_clk[unit]) begin
        ll_zz2 <= g_ll1 * g_zz1;
        bl_bl2 <= 23'(b_l1 * b_l1);
        positive2 <= positive1;
      end

      assign left_alone[unit] = positive2 & (23'(ll_zz2) < bl_bl2);
    end
  endgenerate

  // Pair outcomes of each source, registered as they come out of the back ends
  // Outcomes that need no dominance test in the decision. L alone keeps L.
  // The outcome without L is decided ahead, and reaches the decision as a
  // partner A or R with n_L - n_P = -1 and n_P = 0, which every revision's
  // test leaves with the partner.
  localparam logic [OUTCOME_WIDTH:0] LEFT_KEPT = {3'b011, 1'b0, 25'sd1, 21'd0};

  logic [OUTCOME_WIDTH-1:0]      above_first15;
  logic [OUTCOME_WIDTH-1:0]      above_second16;
  logic                          above_alone15;
  logic                          above_singular15;
  logic                          above_source_alone16;
  logic [1:0][OUTCOME_WIDTH-1:0] raw16;
  logic                          raw_alone16;
  logic [OUTCOME_WIDTH:0]        kept_first17;
  logic [OUTCOME_WIDTH-1:0]      kept_second17;
  logic [OUTCOME_WIDTH:0]        lane_choice;
  logic                          kept_right17;
  logic                          without_above, without_right;
  logic [OUTCOME_WIDTH:0]        without_left;
  logic [OUTCOME_WIDTH:0]        lane_fallback;

  assign lane_choice = first_qualified(unit_outcome[1], unit_outcome[2], right_first15);

  always_ff @(posedge stage15_clk) begin
    above_first15 <= unit_outcome[0];
    above_alone15 <= left_alone[0];
    above_singular15 <= ~unit_regular[0];
  end

  always_ff @(posedge stage16_clk) begin
    above_second16 <= unit_outcome[0];
    above_source_alone16 <= above_alone15 & above_singular15 & ~unit_regular[0];
    raw16 <= {unit_outcome[2], unit_outcome[1]};
    raw_alone16 <= left_alone[1] & ~unit_regular[1] & ~unit_regular[2];
  end

  assign without_left = {without_right, without_above | without_right, 1'b0,
                         without_above | without_right,
                         {25{without_above | without_right}}, 21'd0};
  assign lane_fallback = left_alone[1] & ~unit_regular[1] & ~unit_regular[2] ? LEFT_KEPT : without_left;

  // The resolved register's pair choice is registered beside its outcomes, so
  // the decision cycle starts its pair select from a flop. Where the first
  // pair does not qualify, its place holds the source's fallback, which the
  // choice keeps unless the second pair qualifies.
  always_ff @(posedge stage17_clk) begin
    kept_first17 <= unit_outcome[1][OUTCOME_WIDTH-1] ? {1'b0, unit_outcome[1]} : lane_fallback;
    kept_second17 <= unit_outcome[2];
    kept_right17 <= lane_choice[OUTCOME_WIDTH];
  end

  // A and R alone, with the shifts and allowance of L alone
  logic [1:0] not_multiple15;
  logic [1:0] dot_positive15;
  logic       alone_above16, alone_right16;

  generate
    for (genvar unit = 0; unit < 2; unit++) begin : g_det
      logic [27:0]        det_cc;
      logic [27:0]        det_bc;
      logic [4:0]         cc_shift, zz_shift;
      logic [5:0]         shift_sum;
      logic [10:0]        g_zz14, g_cc14;
      logic signed [12:0] b_c14;
      logic               positive14;
      logic [21:0]        zz_cc15;
      logic [22:0]        bc_bc15;

      assign det_cc = (unit == 0) ? aa13 : rr13;
      assign det_bc = (unit == 0) ? az13 : rz13;
      assign cc_shift = even_shift(det_cc);
      assign zz_shift = even_shift(zz13);
      assign shift_sum = 6'(cc_shift) + 6'(zz_shift);

      always_ff @(posedge stage14_clk) begin
        g_zz14 <= 11'(zz13 >> zz_shift);
        g_cc14 <= 11'(det_cc >> cc_shift);
        b_c14 <= 13'($signed(12'($signed(det_bc) >>> shift_sum[5:1]))) + 13'sd1;
        positive14 <= $signed(det_bc) > 0;
      end

      always_ff @(posedge stage15_clk) begin
        zz_cc15 <= g_zz14 * g_cc14;
        bc_bc15 <= 23'(b_c14 * b_c14);
        dot_positive15[unit] <= positive14;
      end

      assign not_multiple15[unit] = 23'(zz_cc15) >= bc_bc15;
    end
  endgenerate

  always_ff @(posedge stage16_clk) begin
    alone_above16 <= present_a15 & dot_positive15[0] & ~not_multiple15[0];
    alone_right16 <= present_r15 & dot_positive15[1] & ~not_multiple15[1];
  end

  // Outcome without L. The pair (A, R) keeps the base revision's dominance
  // rule in every revision, with A in the place of L.
  logic       pair_qualified;
  logic       pair_above_dominant;
  logic       pair_above, pair_right;

  assign pair_qualified = unit_outcome[3][OUTCOME_WIDTH-1];
  assign pair_above_dominant = $signed(unit_outcome[3][45:21]) > 0;
  assign pair_above = pair_above_dominant & unit_outcome[3][47];
  assign pair_right = ~pair_above_dominant & unit_outcome[3][46];

  assign without_above = pair_qualified ? pair_above : ~unit_regular[3] & alone_above16;
  assign without_right = pair_qualified ? pair_right : ~unit_regular[3] & ~alone_above16 & alone_right16;

  // Pair and source ahead of the decision. The choice of pixel x is known one
  // cycle before the decision of pixel x+1, and every source but the resolved
  // register has its outcome by then, so those three and the outcome without L
  // are selected into early17. With R as L, L is z itself and explains z alone
  // unless z is 0.
  logic                   choice_left, choice_above, choice_right, choice_raw;
  logic                   choice_none;
  logic [OUTCOME_WIDTH:0] raw_choice, above_choice;
  logic [OUTCOME_WIDTH:0] raw_pairs, above_pairs;
  logic [OUTCOME_WIDTH:0] early_next;
  (* keep *) logic [OUTCOME_WIDTH:0] early17;
  logic                   kept_select17;

  // The outcome without L comes from unit 3's tests late in the cycle, so it
  // enters at the last select.
  assign raw_pairs = first_qualified(raw16[0], raw16[1], right_first15);
  assign raw_choice = raw_pairs[OUTCOME_WIDTH-1] ? raw_pairs : LEFT_KEPT;
  assign above_pairs = first_qualified(above_first15, above_second16, right_first15);
  assign above_choice = above_pairs[OUTCOME_WIDTH-1] ? above_pairs : LEFT_KEPT;
  assign choice_none = first_col16 | ~(choice_left | choice_above | choice_right | choice_raw)
                       | (choice_raw & ~raw_pairs[OUTCOME_WIDTH-1] & ~raw_alone16)
                       | (choice_above & ~above_pairs[OUTCOME_WIDTH-1] & ~above_source_alone16)
                       | (choice_right & ~|zz15);

  assign early_next = choice_none ? without_left
                      : ({(OUTCOME_WIDTH+1){choice_raw}} & raw_choice)
                        | ({(OUTCOME_WIDTH+1){choice_above}} & above_choice)
                        | ({(OUTCOME_WIDTH+1){choice_right}} & LEFT_KEPT);

  always_ff @(posedge stage17_clk) begin
    early17 <= early_next;
    kept_select17 <= choice_left & ~first_col16;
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

  // Decision by the choice of the left neighbor. A discarded neighbor sets none
  // of the four choice bits, which leaves this pixel without L, as in column 0.
  // Each side tests dominance on its selected pair, and n_P stands beside
  // n_L - n_P for the dominance rule change.
  logic [OUTCOME_WIDTH:0]    kept_pair;
  (* keep *) logic signed [24:0] kept_difference;
  (* keep *) logic signed [20:0] kept_partner;
  (* keep *) logic           kept_dominant;
  (* keep *) logic           early_dominant;
  logic [OUTCOME_WIDTH:0]    selected;
  logic                      left_dominant;
  logic                      qualified;
  logic                      choose_left;
  logic                      choose_partner;
  logic                      partner_is_right;
  logic                      kept;
  logic                      resolved_clk;

  assign kept_pair = kept_right17 ? {1'b1, kept_second17} : kept_first17;
  assign kept_difference = kept_pair[45:21];
  assign kept_partner = kept_pair[20:0];
  assign kept_dominant = kept_difference > 0;
  assign early_dominant = $signed(early17[45:21]) > 0;

  assign selected = kept_select17 ? kept_pair : early17;
  assign left_dominant = kept_select17 ? kept_dominant : early_dominant;

  assign qualified = selected[48] & edge17;
  assign choose_left = qualified & left_dominant & selected[47];
  assign choose_partner = qualified & ~left_dominant & selected[46];
  assign partner_is_right = selected[49];
  assign kept = choose_left | choose_partner;

  always_ff @(posedge stage18_clk) begin
    choice_left <= choose_left;
    choice_above <= choose_partner & ~partner_is_right;
    choice_right <= choose_partner & partner_is_right;
    choice_raw <= ~edge17;
    res_flag <= edge17 & ~kept;
    sol_class <= !edge17 ? CLASS_PLAIN : kept ? CLASS_RESOLVED : CLASS_DISCARDED;
    sol_sof <= first_col16 & first_row16;
    sol_eol <= last_col16;
    res_first_col <= first_col16;
  end

  // The branch's copy of the choice, for its cycle only. A decision in the
  // cycle before a raw pass (odd spacing across a row end) is not copied, so
  // the raw pass never sees it.
  always_ff @(posedge clk) begin
    after_left <= valid[17] & ~valid[12] & choose_left;
    after_above <= valid[17] & ~valid[12] & choose_partner & ~partner_is_right;
    after_right <= valid[17] & ~valid[12] & choose_partner & partner_is_right;
    after_raw <= valid[17] & ~valid[12] & ~edge17;
  end

  // Resolved register. Choice L keeps the value by stopping the clock, so that
  // choose_left drives one clock gate instead of 80 data selects. R of this
  // pixel is z of the next one, in stage 15.
  clock_gate u_resolved_gate (
    .clk         (clk),
    .enable      (valid[17] & ~choose_left),
    .test_enable (scan_en),
    .gated_clk   (resolved_clk)
  );

  always_ff @(posedge resolved_clk) begin
    res_value <= !choose_partner ? z17 : partner_is_right ? z15 : a17;
    res_self <= !choose_partner ? zz17 : partner_is_right ? zz15 : aa17;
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
