// Builds the 3x3 neighborhood of the triggered pixel from the columns of the
// line store. Every column slot shifts the three columns left by one. The first
// trigger of a line also copies column 0 into the left column, and the virtual
// column keeps column W-1 on the right, which replicates both side borders.
module window (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             column_valid,
  input  logic [9:0]       column_index,
  input  logic [8:0]       line_index,
  input  logic             column_first_row,
  input  logic             column_last_row,
  input  logic             column_virtual,
  input  logic [3*52-1:0]  column_data,

  output logic             win_valid,
  output logic [9:0]       win_x,
  output logic [8:0]       win_r,
  output logic             win_first_col,
  output logic             win_last_col,
  output logic             win_first_row,
  output logic             win_last_row,
  output logic [9*52-1:0]  win_data
);

  logic [3*52-1:0] left;
  logic [3*52-1:0] center;
  logic [3*52-1:0] right;
  logic            first_trigger;
  logic            shift_clk;
  logic            right_clk;

  assign first_trigger = column_index == 10'd1;

  // Column shift
  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  clock_gate u_right_gate (
    .clk         (clk),
    .enable      (column_valid & ~column_virtual),
    .test_enable (scan_en),
    .gated_clk   (right_clk)
  );

  always_ff @(posedge shift_clk) begin
    left          <= first_trigger ? right : center;
    center        <= right;
    win_x         <= column_index - 10'd1;
    win_r         <= line_index - 9'd1;
    win_first_col <= first_trigger;
    win_last_col  <= column_virtual;
    win_first_row <= column_first_row;
    win_last_row  <= column_last_row;
  end

  always_ff @(posedge right_clk) begin
    right <= column_data;
  end

  // Column 0 arrives in a slot of its own and triggers nothing.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= column_valid & (column_index != 10'd0);
    end
  end

  // Neighbor order
  for (genvar row = 0; row < 3; row++) begin : g_row
    assign win_data[52*(3*row)     +: 52] = left[52*row +: 52];
    assign win_data[52*(3*row + 1) +: 52] = center[52*row +: 52];
    assign win_data[52*(3*row + 2) +: 52] = right[52*row +: 52];
  end

endmodule
