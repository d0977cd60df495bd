// Shift a known stream through all nine chains at once and compare each scan_out
`timescale 1ns/10ps

module scan_tb;

  localparam CHAINS = 9;
  localparam PERIOD = 40.0;
  localparam DEPTH = 8192;

  reg clk = 0;
  reg pclk = 0;
  reg rst_n = 1;
  reg presetn = 1;
  reg scan_en = 1;
  reg scan_mode = 1;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  wire out_valid, out_sof, out_eol;
  wire [15:0] out_depth;
  wire [7:0] out_conf;
  wire [1:0] out_class;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr;

  mpi_engine dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .in_valid(1'b0), .in_sof(1'b0), .in_eol(1'b0), .in_data(52'd0),
    .out_valid(out_valid), .out_sof(out_sof), .out_eol(out_eol),
    .out_depth(out_depth), .out_conf(out_conf), .out_class(out_class),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  integer length [0:CHAINS-1];
  reg [DEPTH-1:0] stream [0:CHAINS-1];
  reg [DEPTH-1:0] seen [0:CHAINS-1];

  integer bits;
  integer longest;
  integer cycle;
  integer chain;
  integer index;
  integer seed;
  integer wrong;
  integer failures;
  integer found;
  integer delay;
  integer value;
  integer run;
  reg level;
  reg [8*16-1:0] key;

  // Count the bits of the output window that differ from the stream delayed by the given cycles
  function integer mismatches(input integer which, input integer shift);
    integer k;
    begin
      mismatches = 0;
      for (k = 0; k < 2 * bits; k = k + 1)
        if (seen[which][k + shift] !== stream[which][k])
          mismatches = mismatches + 1;
    end
  endfunction

  // First cycle of the window at which the output differs from the delayed stream, or -1
  function integer first_mismatch(input integer which, input integer shift);
    integer k;
    begin
      first_mismatch = -1;
      for (k = 0; k < 2 * bits && first_mismatch < 0; k = k + 1)
        if (seen[which][k + shift] !== stream[which][k])
          first_mismatch = k;
    end
  endfunction

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(key, "length%0d=%%d", chain);
      if (!$value$plusargs(key, value)) begin
        $display("ERROR: no +length%0d given", chain);
        $finish(2);
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Pattern and its inverse, each longer than the longest chain
    bits = longest + 64;
    if (3 * bits + 8 > DEPTH) begin
      $display("ERROR: chains of %0d flops do not fit the %0d-bit record", longest, DEPTH);
      $finish(2);
    end

    // After the head come random runs of 1 to 16 equal bits. Fully random bits toggle the
    // logic behind the flops every cycle and more than double the run time.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      stream[chain] = 0;
      run = 0;
      for (index = 0; index < bits; index = index + 1) begin
        if (index < 8) begin
          stream[chain][index] = 8'b1010_1100 >> index;
        end else begin
          if (run == 0) begin
            level = ~stream[chain][index - 1];
            run = 1 + ($random(seed) & 15);
          end
          stream[chain][index] = level;
          run = run - 1;
        end
        stream[chain][bits + index] = ~stream[chain][index];
      end
    end

    // Drive after the falling edge, sample just before the rising edge
    for (cycle = 0; cycle < 2 * bits + longest + 2; cycle = cycle + 1) begin
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stream[chain][cycle];
      #(PERIOD / 2 - 2);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        seen[chain][cycle] = scan_out[chain];
      #1 clk = 1;
      pclk = 1;
      #(PERIOD / 2) clk = 0;
      pclk = 0;
    end

    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      wrong = mismatches(chain, length[chain]);
      if (wrong == 0) begin
        $display("chain %0d length %0d PASS", chain, length[chain]);
      end else begin
        failures = failures + 1;
        found = -1;
        for (delay = 0; delay <= longest + 32 && found < 0; delay = delay + 1)
          if (first_mismatch(chain, delay) < 0)
            found = delay;
        if (found >= 0)
          $display("chain %0d length %0d FAIL: stream appears after %0d cycles", chain, length[chain], found);
        else
          $display("chain %0d length %0d FAIL: %0d of %0d bits wrong, stream never appears",
                   chain, length[chain], wrong, 2 * bits);
      end
    end
    $display("shifted %0d cycles of %0d-bit pattern and inverse, %0d chains failed",
             2 * bits + longest + 2, bits, failures);
    $finish(0);
  end

endmodule
