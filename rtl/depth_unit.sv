// Turns a resolved phasor into depth, confidence and class. A CORDIC of seven
// two-iteration stages finds the phase of frequency 1 in the first cycle of
// the slot and of frequency 2 in the second. The wrap counts are then picked
// from the pair of phases, the unwrapped sum is scaled to depth units, and
// confidence and class travel beside the CORDIC in a pipeline clocked once a
// slot.
module depth_unit (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        sol_valid,
  input  logic        sol_sof,
  input  logic        sol_eol,
  input  logic [51:0] sol_data,
  input  logic [1:0]  sol_class,
  input  logic [15:0] frm_range_scale,
  input  logic [7:0]  frm_conf_min,
  input  logic [15:0] frm_unwrap_tol,
  output logic        dep_valid,
  output logic        dep_sof,
  output logic        dep_eol,
  output logic [15:0] dep_depth,
  output logic [7:0]  dep_conf,
  output logic [1:0]  dep_class
);

  typedef struct packed {
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic        [15:0] z;
  } vector_t;

  typedef struct packed {
    logic [7:0] conf;
    logic [1:0] class_code;
    logic       sof;
    logic       eol;
  } side_t;

  function automatic logic [15:0] atan_step(input int i);
    case (i)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      11:      return 16'd5;
      12:      return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  function automatic vector_t rotate(input vector_t v, input int i);
    vector_t r;
    if (!v.y[17]) begin
      r.x = v.x + (v.y >>> i);
      r.y = v.y - (v.x >>> i);
      r.z = v.z + atan_step(i);
    end else begin
      r.x = v.x - (v.y >>> i);
      r.y = v.y + (v.x >>> i);
      r.z = v.z - atan_step(i);
    end
    return r;
  endfunction

  function automatic logic [12:0] magnitude(input logic [12:0] value);
    return value[12] ? 13'(-value) : value;
  endfunction

  // Valid chain
  logic [10:1] valid_pipe;
  logic [9:0]  valid_at;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[9:1], sol_valid};
    end
  end

  assign valid_at  = {valid_pipe[9:1], sol_valid};
  assign dep_valid = valid_pipe[10];

  // Frequency select and fold
  logic signed [12:0] phase_i;
  logic signed [12:0] phase_q;
  vector_t            folded;

  assign phase_i = sol_valid ? sol_data[12:0]  : sol_data[38:26];
  assign phase_q = sol_valid ? sol_data[25:13] : sol_data[51:39];

  always_comb begin
    folded.x = {{3{phase_i[12]}}, phase_i, 2'b0};
    folded.y = {{3{phase_q[12]}}, phase_q, 2'b0};
    folded.z = '0;
    if (phase_i[12]) begin
      folded.x = -folded.x;
      folded.y = -folded.y;
      folded.z = 16'd32768;
    end
  end

  // CORDIC stages
  vector_t stage [1:6];
  logic    stage_clk [1:7];

  for (genvar k = 1; k <= 7; k++) begin : g_cordic
    clock_gate u_gate (
      .clk        (clk),
      .enable     (valid_at[k-1] | valid_at[k]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[k])
    );
  end

  for (genvar k = 1; k <= 6; k++) begin : g_stage
    vector_t source;
    vector_t value;

    if (k == 1) begin : g_first
      assign source = folded;
    end else begin : g_next
      assign source = stage[k-1];
    end

    always_ff @(posedge stage_clk[k]) begin
      value <= rotate(rotate(source, 2*k - 2), 2*k - 1);
    end

    assign stage[k] = value;
  end

  // Phases of both frequencies
  vector_t     last_rotation;
  logic [15:0] theta;
  logic [15:0] theta_first;

  assign last_rotation = rotate(rotate(stage[6], 12), 13);

  always_ff @(posedge stage_clk[7]) begin
    theta       <= last_rotation.z;
    theta_first <= theta;
  end

  // Confidence and flags beside the CORDIC
  side_t side [4];
  side_t side_last;
  side_t side_in;
  logic  side_clk [4];
  logic [14:0] amplitude;

  assign amplitude = 15'(magnitude(sol_data[12:0]))  + 15'(magnitude(sol_data[25:13]))
                   + 15'(magnitude(sol_data[38:26])) + 15'(magnitude(sol_data[51:39]));

  assign side_in.conf       = (amplitude[14:13] != 2'b00) ? 8'd255 : amplitude[12:5];
  assign side_in.class_code = sol_class;
  assign side_in.sof        = sol_sof;
  assign side_in.eol        = sol_eol;

  for (genvar k = 0; k < 4; k++) begin : g_side
    side_t source;
    side_t value;

    if (k == 0) begin : g_first
      assign source = side_in;
    end else begin : g_next
      assign source = side[k-1];
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (valid_at[2*k]),
      .test_enable(scan_en),
      .gated_clk  (side_clk[k])
    );

    always_ff @(posedge side_clk[k]) begin
      value <= source;
    end

    assign side[k] = value;
  end

  // Unwrapping
  // Every pair's error is 4 theta_1 - 3 theta_2 plus a multiple of 65536, so
  // all six share the low 16 bits, and only the two pairs that bring the
  // upper part to 0 or -1 can win. Every angle is odd, because the ATAN table
  // holds nine odd entries and each is added or subtracted once, so the low
  // part is odd and the two never tie.
  logic signed [18:0] wrap_base;
  logic signed [2:0]  base_turns;
  logic        [15:0] base_fraction;
  logic               lower_wins;
  logic signed [2:0]  wrap_code;
  logic        [4:0]  wrap_offset;
  logic        [15:0] wrap_error;
  logic        [20:0] unwrapped;
  logic        [20:0] unwrapped_q;
  logic               out_of_tol_q;
  logic               unwrap_clk;

  assign wrap_base     = $signed({1'b0, theta_first, 2'b0}) - $signed({1'b0, theta, 1'b0})
                       - $signed({3'b0, theta});
  assign base_turns    = wrap_base[18:16];
  assign base_fraction = wrap_base[15:0];

  assign lower_wins = (base_turns == 3'sd3) | ((base_turns != -3'sd3) & !base_fraction[15]);
  assign wrap_code = lower_wins ? -base_turns : -base_turns - 3'sd1;

  // 4 n1 + 3 n2 for the pair with 4 n1 - 3 n2 = wrap_code
  always_comb begin
    case (wrap_code)
      3'sd0:   wrap_offset = 5'd0;
      -3'sd3:  wrap_offset = 5'd3;
      3'sd1:   wrap_offset = 5'd7;
      -3'sd2:  wrap_offset = 5'd10;
      3'sd2:   wrap_offset = 5'd14;
      default: wrap_offset = 5'd17;
    endcase
  end

  assign wrap_error = lower_wins ? base_fraction : 16'(-base_fraction);
  assign unwrapped  = {3'b0, theta_first, 2'b0} + {4'b0, theta, 1'b0} + {5'b0, theta}
                    + {wrap_offset, 16'b0};

  clock_gate u_gate_unwrap (
    .clk        (clk),
    .enable     (valid_at[8]),
    .test_enable(scan_en),
    .gated_clk  (unwrap_clk)
  );

  always_ff @(posedge unwrap_clk) begin
    unwrapped_q  <= unwrapped;
    out_of_tol_q <= wrap_error > frm_unwrap_tol;
    side_last    <= side[3];
  end

  // Depth, confidence and class
  logic [36:0] scaled;
  logic [7:0]  conf;
  logic        out_clk;

  assign scaled = unwrapped_q * frm_range_scale;
  assign conf   = out_of_tol_q ? 8'd0 : side_last.conf;

  clock_gate u_gate_out (
    .clk        (clk),
    .enable     (valid_at[9]),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    dep_depth <= (scaled[36] != 1'b0) ? 16'hFFFF : scaled[35:20];
    dep_conf  <= conf;
    dep_class <= (conf < frm_conf_min) ? 2'd3 : side_last.class_code;
    dep_sof   <= side_last.sof;
    dep_eol   <= side_last.eol;
  end

endmodule
