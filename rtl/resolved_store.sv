// Previous resolved row for the unmixing solver, split by columns over two macros
module resolved_store (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        read_first,
  input  logic        read_next,
  output logic [52:0] read_data,

  input  logic        write_valid,
  input  logic        write_first,
  input  logic [52:0] write_data
);

  localparam logic [8:0] LAST_ADDRESS = 9'd319;

  // Read column counter
  logic       read;
  logic [8:0] read_address;
  logic       read_half;
  logic [8:0] next_address;
  logic       next_half;

  assign read = read_first | read_next;
  assign read_address = read_first ? 9'd0 : next_address;
  assign read_half = read_first ? 1'b0 : next_half;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_address <= '0;
      next_half <= 1'b0;
    end else if (read) begin
      next_address <= (read_address == LAST_ADDRESS) ? 9'd0 : read_address + 9'd1;
      next_half <= read_half | (read_address == LAST_ADDRESS);
    end
  end

  // Read data select
  logic        capture;
  logic        access_half;
  logic        data_half;
  logic [52:0] rdata0;
  logic [52:0] rdata1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= read;
    end
  end

  // The select follows the capture flops, not the access, so that the word
  // of the previous read stays visible until the wrapper replaces it.
  always_ff @(posedge clk) begin
    if (read) begin
      access_half <= read_half;
    end
    if (capture) begin
      data_half <= access_half;
    end
  end

  assign read_data = data_half ? rdata1 : rdata0;

  // Write stage
  logic        write_pending;
  logic [8:0]  write_address;
  logic        write_half;
  logic [52:0] write_word;
  logic        write_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pending <= 1'b0;
      write_address <= '0;
      write_half <= 1'b0;
    end else begin
      write_pending <= write_valid;
      if (write_valid) begin
        if (write_first) begin
          write_address <= '0;
          write_half <= 1'b0;
        end else if (write_address == LAST_ADDRESS) begin
          write_address <= '0;
          write_half <= 1'b1;
        end else begin
          write_address <= write_address + 9'd1;
        end
      end
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= write_data;
  end

  // Macros
  logic [8:0] address;

  assign address = write_pending ? write_address : read_address;

  sram_512x64 u_resolved_mem0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  ((read & ~read_half) | (write_pending & ~write_half)),
    .write   (write_pending),
    .addr    (address),
    .wdata   (write_word),
    .rdata   (rdata0)
  );

  sram_512x64 u_resolved_mem1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  ((read & read_half) | (write_pending & write_half)),
    .write   (write_pending),
    .addr    (address),
    .wdata   (write_word),
    .rdata   (rdata1)
  );

endmodule
