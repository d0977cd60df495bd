// Changed outcome bit of one solver lane, mapped on its own for the routed base
module left_dominant (
  input  logic [24:0] n_difference,
  input  logic [23:0] n_p,
  input  logic        left_bias,
  output logic        left_dominant_n
);

  logic signed [25:0] biased_difference;

  assign biased_difference = 26'($signed(n_difference)) + 26'($signed(n_p) >>> 3);
  assign left_dominant_n = n_difference[24] & ~(left_bias & ~biased_difference[25]);

endmodule
