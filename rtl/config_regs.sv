// Register file on clk and the core side of the register crossing. A request
// from the bridge is synchronized, carried out in one cycle, and answered
// with a level acknowledge that follows the synchronized request. Each
// register loads through a clock gate opened by its own write strobe, and
// the frame copies load from the registers one edge after frame_load.
module config_regs (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        br_req,
  input  logic [9:0]  br_addr,
  input  logic [31:0] br_wdata,
  input  logic        br_write,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        core_error,
  output logic        core_ready,
  input  logic        frame_load,
  input  logic        set_contract_err,
  input  logic        set_config_err,
  input  logic        busy,
  output logic        frm_enable,
  output logic        frm_bypass,
  output logic [9:0]  frm_width,
  output logic [8:0]  frm_height,
  output logic [15:0] frm_line_period,
  output logic [7:0]  frm_threshold,
  output logic [14:0] frm_edge_amp,
  output logic [7:0]  frm_edge_cos,
  output logic [15:0] frm_range_scale,
  output logic [7:0]  frm_conf_min,
  output logic [15:0] frm_unwrap_tol
);

  localparam logic [9:0]  ADDR_ID          = 10'h000;
  localparam logic [9:0]  ADDR_CTRL        = 10'h001;
  localparam logic [9:0]  ADDR_STATUS      = 10'h002;
  localparam logic [9:0]  ADDR_FRAME_SIZE  = 10'h003;
  localparam logic [9:0]  ADDR_LINE_PERIOD = 10'h004;
  localparam logic [9:0]  ADDR_THRESHOLD   = 10'h005;
  localparam logic [9:0]  ADDR_EDGE        = 10'h006;
  localparam logic [9:0]  ADDR_RANGE_SCALE = 10'h007;
  localparam logic [9:0]  ADDR_CONFIDENCE  = 10'h008;

  localparam logic [31:0] ID_VALUE = 32'h4D50_4931;

  // Reset values
  localparam logic        RESET_ENABLE      = 1'b1;
  localparam logic        RESET_BYPASS      = 1'b0;
  localparam logic [9:0]  RESET_WIDTH       = 10'd640;
  localparam logic [8:0]  RESET_HEIGHT      = 9'd480;
  localparam logic [15:0] RESET_LINE_PERIOD = 16'd1916;
  localparam logic [7:0]  RESET_THRESHOLD   = 8'd154;
  localparam logic [14:0] RESET_EDGE_AMP    = 15'd512;
  localparam logic [7:0]  RESET_EDGE_COS    = 8'd96;
  localparam logic [15:0] RESET_RANGE_SCALE = 16'd5000;
  localparam logic [7:0]  RESET_CONF_MIN    = 8'd4;
  localparam logic [15:0] RESET_UNWRAP_TOL  = 16'd8192;

  // Request handshake
  logic req_seen;
  logic access;

  synchronizer u_req_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (br_req),
    .q    (req_seen)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ack   <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ack   <= req_seen;
      core_ready <= 1'b1;
    end
  end

  assign access = req_seen & ~core_ack;

  // Write strobes
  logic write_access;
  logic write_ctrl;
  logic write_status;
  logic write_frame_size;
  logic write_line_period;
  logic write_threshold;
  logic write_edge;
  logic write_range_scale;
  logic write_confidence;

  assign write_access      = access & br_write;
  assign write_ctrl        = write_access & (br_addr == ADDR_CTRL);
  assign write_status      = write_access & (br_addr == ADDR_STATUS);
  assign write_frame_size  = write_access & (br_addr == ADDR_FRAME_SIZE);
  assign write_line_period = write_access & (br_addr == ADDR_LINE_PERIOD);
  assign write_threshold   = write_access & (br_addr == ADDR_THRESHOLD);
  assign write_edge        = write_access & (br_addr == ADDR_EDGE);
  assign write_range_scale = write_access & (br_addr == ADDR_RANGE_SCALE);
  assign write_confidence  = write_access & (br_addr == ADDR_CONFIDENCE);

  // Register clocks
  logic ctrl_clk;
  logic frame_size_clk;
  logic line_period_clk;
  logic threshold_clk;
  logic edge_clk;
  logic range_scale_clk;
  logic confidence_clk;

  clock_gate u_gate_ctrl (
    .clk        (clk),
    .enable     (write_ctrl),
    .test_enable(scan_en),
    .gated_clk  (ctrl_clk)
  );

  clock_gate u_gate_frame_size (
    .clk        (clk),
    .enable     (write_frame_size),
    .test_enable(scan_en),
    .gated_clk  (frame_size_clk)
  );

  clock_gate u_gate_line_period (
    .clk        (clk),
    .enable     (write_line_period),
    .test_enable(scan_en),
    .gated_clk  (line_period_clk)
  );

  clock_gate u_gate_threshold (
    .clk        (clk),
    .enable     (write_threshold),
    .test_enable(scan_en),
    .gated_clk  (threshold_clk)
  );

  clock_gate u_gate_edge (
    .clk        (clk),
    .enable     (write_edge),
    .test_enable(scan_en),
    .gated_clk  (edge_clk)
  );

  clock_gate u_gate_range_scale (
    .clk        (clk),
    .enable     (write_range_scale),
    .test_enable(scan_en),
    .gated_clk  (range_scale_clk)
  );

  clock_gate u_gate_confidence (
    .clk        (clk),
    .enable     (write_confidence),
    .test_enable(scan_en),
    .gated_clk  (confidence_clk)
  );

  // Registers
  logic        ctrl_enable;
  logic        ctrl_bypass;
  logic        contract_err;
  logic        config_err;
  logic [9:0]  width;
  logic [8:0]  height;
  logic [15:0] line_period;
  logic [7:0]  threshold;
  logic [14:0] edge_amp;
  logic [7:0]  edge_cos;
  logic [15:0] range_scale;
  logic [7:0]  conf_min;
  logic [15:0] unwrap_tol;

  always_ff @(posedge ctrl_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_enable <= RESET_ENABLE;
      ctrl_bypass <= RESET_BYPASS;
    end else begin
      ctrl_enable <= br_wdata[0];
      ctrl_bypass <= br_wdata[1];
    end
  end

  always_ff @(posedge frame_size_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      width  <= RESET_WIDTH;
      height <= RESET_HEIGHT;
    end else begin
      width  <= br_wdata[9:0];
      height <= br_wdata[24:16];
    end
  end

  always_ff @(posedge line_period_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_period <= RESET_LINE_PERIOD;
    end else begin
      line_period <= br_wdata[15:0];
    end
  end

  always_ff @(posedge threshold_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      threshold <= RESET_THRESHOLD;
    end else begin
      threshold <= br_wdata[7:0];
    end
  end

  always_ff @(posedge edge_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      edge_amp <= RESET_EDGE_AMP;
      edge_cos <= RESET_EDGE_COS;
    end else begin
      edge_amp <= br_wdata[14:0];
      edge_cos <= br_wdata[23:16];
    end
  end

  always_ff @(posedge range_scale_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      range_scale <= RESET_RANGE_SCALE;
    end else begin
      range_scale <= br_wdata[15:0];
    end
  end

  always_ff @(posedge confidence_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      conf_min   <= RESET_CONF_MIN;
      unwrap_tol <= RESET_UNWRAP_TOL;
    end else begin
      conf_min   <= br_wdata[7:0];
      unwrap_tol <= br_wdata[31:16];
    end
  end

  // Sticky status
  // A set pulse in the cycle of a write of 1 keeps the bit set.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      contract_err <= 1'b0;
      config_err   <= 1'b0;
    end else begin
      contract_err <= set_contract_err | (contract_err & ~(write_status & br_wdata[0]));
      config_err   <= set_config_err | (config_err & ~(write_status & br_wdata[1]));
    end
  end

  // Read data and error
  logic        mapped;
  logic [31:0] read_data;
  logic        read_clk;

  assign mapped = br_addr <= ADDR_CONFIDENCE;

  always_comb begin
    read_data = '0;
    case (br_addr)
      ADDR_ID:          read_data = ID_VALUE;
      ADDR_CTRL:        read_data[1:0] = {ctrl_bypass, ctrl_enable};
      ADDR_STATUS:      read_data[2:0] = {busy, config_err, contract_err};
      ADDR_FRAME_SIZE:  read_data = {7'b0, height, 6'b0, width};
      ADDR_LINE_PERIOD: read_data[15:0] = line_period;
      ADDR_THRESHOLD:   read_data[7:0] = threshold;
      ADDR_EDGE:        read_data = {8'b0, edge_cos, 1'b0, edge_amp};
      ADDR_RANGE_SCALE: read_data[15:0] = range_scale;
      ADDR_CONFIDENCE:  read_data = {unwrap_tol, 8'b0, conf_min};
      default:          read_data = '0;
    endcase
  end

  clock_gate u_gate_read (
    .clk        (clk),
    .enable     (access),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_rdata <= read_data;
    core_error <= ~mapped;
  end

  // Frame copies
  logic frame_ctrl_clk;
  logic frame_clk;

  clock_gate u_gate_frame_ctrl (
    .clk        (clk),
    .enable     (frame_load),
    .test_enable(scan_en),
    .gated_clk  (frame_ctrl_clk)
  );

  clock_gate u_gate_frame (
    .clk        (clk),
    .enable     (frame_load),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_ctrl_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frm_enable <= RESET_ENABLE;
      frm_bypass <= RESET_BYPASS;
    end else begin
      frm_enable <= ctrl_enable;
      frm_bypass <= ctrl_bypass;
    end
  end

  always_ff @(posedge frame_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frm_width       <= RESET_WIDTH;
      frm_height      <= RESET_HEIGHT;
      frm_line_period <= RESET_LINE_PERIOD;
      frm_threshold   <= RESET_THRESHOLD;
      frm_edge_amp    <= RESET_EDGE_AMP;
      frm_edge_cos    <= RESET_EDGE_COS;
      frm_range_scale <= RESET_RANGE_SCALE;
      frm_conf_min    <= RESET_CONF_MIN;
      frm_unwrap_tol  <= RESET_UNWRAP_TOL;
    end else begin
      frm_width       <= width;
      frm_height      <= height;
      frm_line_period <= line_period;
      frm_threshold   <= threshold;
      frm_edge_amp    <= edge_amp;
      frm_edge_cos    <= edge_cos;
      frm_range_scale <= range_scale;
      frm_conf_min    <= conf_min;
      frm_unwrap_tol  <= unwrap_tol;
    end
  end

endmodule
