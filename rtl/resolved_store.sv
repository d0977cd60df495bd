// Previous resolved row for the unmixing solver, split by columns over two macros.
// A word read in cycle t is on read_data from cycle t+4. It passes the half
// select into an output register, so that the solver's multipliers start from a
// local flop rather than from the capture flops at the macros.
module resolved_store (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        read_valid,
  input  logic        read_first,
  output logic [52:0] read_data,

  input  logic        write_valid,
  input  logic        write_first,
  input  logic [52:0] write_data
);

  localparam logic [8:0] LAST_ADDRESS = 9'd319;

  // Read column counter. A row starts its reads at column 1, since the word of
  // column 0 comes from the column 0 register below.
  logic [8:0] read_address;
  logic       read_half;
  logic [8:0] next_address;
  logic       next_half;

  assign read_address = read_first ? 9'd1 : next_address;
  assign read_half = read_first ? 1'b0 : next_half;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_address <= '0;
      next_half <= 1'b0;
    end else if (read_valid) begin
      next_address <= (read_address == LAST_ADDRESS) ? 9'd0 : read_address + 9'd1;
      next_half <= read_half | (read_address == LAST_ADDRESS);
    end
  end

  // Read data select
  logic [3:1]  read_delay;
  logic        access_half;
  logic        data_half;
  logic [52:0] rdata0;
  logic [52:0] rdata1;
  logic        output_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[2:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      access_half <= read_half;
    end
    if (read_delay[1]) begin
      data_half <= access_half;
    end
  end

  // Column 0 register
  // A read for pixel 0 would fall in the slot of the last pixel of the row
  // above, which in a short row comes before that row's pixel 0 is written.
  // The resolved value of pixel 0 is therefore also kept here, and goes to the
  // output two cycles after the next row's first read, where a read one slot
  // earlier would have landed.
  logic [52:0] first_word;
  logic        first_load;
  logic        first_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (write_valid & write_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= write_data;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      first_load <= 1'b0;
    end else begin
      first_load <= read_valid & read_first;
    end
  end

  // Load in the second cycle after capture. The solver still uses the previous
  // word in the first, and the wrapper holds the new one for both.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_delay[3] | first_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= !read_delay[3] ? first_word : data_half ? rdata1 : rdata0;
  end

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
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .enable    ((read_valid & ~read_half) | (write_pending & ~write_half)),
    .write     (write_pending),
    .addr      (address),
    .wdata     (write_word),
    .rdata     (rdata0)
  );

  sram_512x64 u_resolved_mem1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .enable    ((read_valid & read_half) | (write_pending & write_half)),
    .write     (write_pending),
    .addr      (address),
    .wdata     (write_word),
    .rdata     (rdata1)
  );

endmodule
