// APB slave on pclk and the bridge side of the register crossing. The access
// phase loads the held address, data and direction and raises br_req, which
// stays high until the synchronized acknowledge arrives. apb_pready is a
// one-cycle pulse, and an access ends with apb_pslverr without a request
// while the core is seen in reset.
module apb_bridge (
  input  logic        pclk,
  input  logic        bridge_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        br_req,
  output logic [9:0]  br_addr,
  output logic [31:0] br_wdata,
  output logic        br_write,
  input  logic        core_ack,
  input  logic        core_ready,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  // Synchronizers
  logic ack_seen;
  logic ready_seen;

  synchronizer u_ack_sync (
    .clk  (pclk),
    .rst_n(bridge_rst_n),
    .d    (core_ack),
    .q    (ack_seen)
  );

  synchronizer u_ready_sync (
    .clk  (pclk),
    .rst_n(bridge_rst_n),
    .d    (core_ready),
    .q    (ready_seen)
  );

  // Wake-up
  // The ready synchronizer reads 0 for two edges after the bridge leaves
  // reset, so accesses wait that long rather than fail while the core is up.
  logic [1:0] awake;

  always_ff @(posedge pclk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      awake <= 2'b00;
    end else begin
      awake <= {awake[0], 1'b1};
    end
  end

  // Access decisions
  logic access_phase;
  logic start;
  logic refuse;
  logic answer;
  logic drop;

  assign access_phase = apb_psel & apb_penable & ~apb_pready & ~br_req & awake[1];
  assign start        = access_phase & ready_seen & ~ack_seen;
  assign refuse       = access_phase & ~ready_seen;
  assign answer       = br_req & ready_seen & ack_seen;
  assign drop         = br_req & ~ready_seen;

  // Handshake and response
  always_ff @(posedge pclk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      br_req      <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      br_req      <= start | (br_req & ~answer & ~drop);
      apb_pready  <= refuse | answer | drop;
      apb_pslverr <= refuse | drop | (answer & core_error);
    end
  end

  // Held request
  always_ff @(posedge pclk) begin
    if (start) begin
      br_addr  <= apb_paddr[11:2];
      br_wdata <= apb_pwdata;
      br_write <= apb_pwrite;
    end
  end

  // Read data
  always_ff @(posedge pclk) begin
    if (answer) begin
      apb_prdata <= core_rdata;
    end
  end

endmodule
