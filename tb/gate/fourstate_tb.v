// Reset from an unknown state with idle inputs and watch the outputs for X and Z
`timescale 1ns/10ps

module fourstate_tb;

  localparam CLK_HALF = 4.35;
  localparam PCLK_HALF = 10.0;
  localparam RESET_LOW = 115.0;
  localparam SETTLE_PCLK = 4;
  localparam WATCH_CLK = 500;

  reg clk = 0;
  reg pclk = 0;
  reg rst_n = 0;
  reg presetn = 0;

  wire out_valid, out_sof, out_eol;
  wire [15:0] out_depth;
  wire [7:0] out_conf;
  wire [1:0] out_class;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr;
  wire [8:0] scan_out;

  mpi_engine dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .in_valid(1'b0), .in_sof(1'b0), .in_eol(1'b0), .in_data(52'd0),
    .out_valid(out_valid), .out_sof(out_sof), .out_eol(out_eol),
    .out_depth(out_depth), .out_conf(out_conf), .out_class(out_class),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_mode(1'b0),
    .scan_in(9'd0), .scan_out(scan_out)
  );

  // The clocks are asynchronous, so pclk starts a third of a clk period late.
  always #CLK_HALF clk = ~clk;
  initial #2.9 forever #PCLK_HALF pclk = ~pclk;

  // Phase 0 in reset, 1 settling after the release, 2 watched
  integer phase = 0;
  integer clk_samples = 0;
  integer pclk_samples = 0;
  integer stream_errors = 0;
  integer bridge_errors = 0;
  integer data_unknown = 0;
  integer reset_data_unknown = 0;
  integer prdata_unknown = 0;
  integer scan_unknown = 0;

  // Resets assert asynchronously, so the outputs must be 0 before the first clock edge.
  initial begin
    #2.0;
    if ({out_valid, out_sof, out_eol} !== 3'b000) begin
      $display("ERROR: %0.2f ns in reset, before any clock edge: out_valid %b out_sof %b out_eol %b",
               $realtime, out_valid, out_sof, out_eol);
      stream_errors = stream_errors + 1;
    end
    if (apb_pready !== 1'b0) begin
      $display("ERROR: %0.2f ns in reset, before any clock edge: apb_pready %b", $realtime, apb_pready);
      bridge_errors = bridge_errors + 1;
    end
    if (^{out_depth, out_conf, out_class} === 1'bx)
      reset_data_unknown = reset_data_unknown + 1;
  end

  always @(negedge clk) if (phase == 0) begin
    if ({out_valid, out_sof, out_eol} !== 3'b000) begin
      if (stream_errors < 10)
        $display("ERROR: %0.2f ns in reset: out_valid %b out_sof %b out_eol %b",
                 $realtime, out_valid, out_sof, out_eol);
      stream_errors = stream_errors + 1;
    end
    if (^{out_depth, out_conf, out_class} === 1'bx)
      reset_data_unknown = reset_data_unknown + 1;
  end

  always @(negedge pclk) if (phase == 0) begin
    if (apb_pready !== 1'b0) begin
      if (bridge_errors < 10)
        $display("ERROR: %0.2f ns in reset: apb_pready %b", $realtime, apb_pready);
      bridge_errors = bridge_errors + 1;
    end
  end

  always @(negedge clk) if (phase == 2) begin
    clk_samples = clk_samples + 1;
    if (^{out_valid, out_sof, out_eol} === 1'bx) begin
      if (stream_errors < 10)
        $display("ERROR: %0.2f ns: out_valid %b out_sof %b out_eol %b",
                 $realtime, out_valid, out_sof, out_eol);
      stream_errors = stream_errors + 1;
    end
    if (^{out_depth, out_conf, out_class} === 1'bx)
      data_unknown = data_unknown + 1;
    if (^scan_out === 1'bx)
      scan_unknown = scan_unknown + 1;
  end

  always @(negedge pclk) if (phase == 2) begin
    pclk_samples = pclk_samples + 1;
    if (^{apb_pready, apb_pslverr} === 1'bx) begin
      if (bridge_errors < 10)
        $display("ERROR: %0.2f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      bridge_errors = bridge_errors + 1;
    end
    if (^apb_prdata === 1'bx)
      prdata_unknown = prdata_unknown + 1;
  end

  initial begin
    #RESET_LOW;
    rst_n = 1;
    presetn = 1;
    phase = 1;
    $display("reset released at %0.2f ns after %0.2f ns low", $realtime, RESET_LOW);
    repeat (SETTLE_PCLK) @(posedge pclk);
    phase = 2;
    $display("watching from %0.2f ns", $realtime);
    repeat (WATCH_CLK) @(posedge clk);
    phase = 3;
    $display("samples: %0d clk, %0d pclk", clk_samples, pclk_samples);
    $display("control: %0d clk samples with out_valid, out_sof or out_eol unknown or set in reset", stream_errors);
    $display("control: %0d pclk samples with apb_pready or apb_pslverr unknown or set in reset", bridge_errors);
    $display("data: %0d clk samples in reset with out_depth, out_conf or out_class unknown", reset_data_unknown);
    $display("data: %0d of %0d clk samples with out_depth, out_conf or out_class unknown", data_unknown, clk_samples);
    $display("data: %0d of %0d pclk samples with apb_prdata unknown", prdata_unknown, pclk_samples);
    $display("data: %0d of %0d clk samples with scan_out unknown", scan_unknown, clk_samples);
    $display("last: out_valid %b out_sof %b out_eol %b apb_pready %b apb_pslverr %b",
             out_valid, out_sof, out_eol, apb_pready, apb_pslverr);
    $display("last: out_depth %h out_conf %h out_class %b apb_prdata %h scan_out %b",
             out_depth, out_conf, out_class, apb_prdata, scan_out);
    $display("errors %0d", stream_errors + bridge_errors);
    $finish(0);
  end

endmodule
