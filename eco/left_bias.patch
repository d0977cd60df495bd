Dominance rule change: left wins ties, and with CTRL.LEFT_BIAS also within an eighth of n_P

--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -21,6 +21,7 @@
   input  logic        busy,
   output logic        frm_enable,
   output logic        frm_bypass,
+  output logic        frm_left_bias,
   output logic [9:0]  frm_width,
   output logic [8:0]  frm_height,
   output logic [15:0] frm_line_period,
@@ -162,6 +163,7 @@
   // Registers
   logic        ctrl_enable;
   logic        ctrl_bypass;
+  logic        ctrl_left_bias;
   logic        contract_err;
   logic        config_err;
   logic [9:0]  width;
@@ -178,9 +180,11 @@
     if (!core_rst_n) begin
       ctrl_enable <= RESET_ENABLE;
       ctrl_bypass <= RESET_BYPASS;
+      ctrl_left_bias <= 1'b0;
     end else begin
       ctrl_enable <= br_wdata[0];
       ctrl_bypass <= br_wdata[1];
+      ctrl_left_bias <= br_wdata[2];
     end
   end
 
@@ -261,7 +265,7 @@
     read_data = '0;
     case (br_addr)
       ADDR_ID:          read_data = ID_VALUE;
-      ADDR_CTRL:        read_data[1:0] = {ctrl_bypass, ctrl_enable};
+      ADDR_CTRL:        read_data[2:0] = {ctrl_left_bias, ctrl_bypass, ctrl_enable};
       ADDR_STATUS:      read_data[2:0] = {busy, config_err, contract_err};
       ADDR_FRAME_SIZE:  read_data = {7'b0, height, 6'b0, width};
       ADDR_LINE_PERIOD: read_data[15:0] = line_period;
@@ -307,9 +311,11 @@
     if (!core_rst_n) begin
       frm_enable <= RESET_ENABLE;
       frm_bypass <= RESET_BYPASS;
+      frm_left_bias <= 1'b0;
     end else begin
       frm_enable <= ctrl_enable;
       frm_bypass <= ctrl_bypass;
+      frm_left_bias <= ctrl_left_bias;
     end
   end
 
--- a/rtl/mpi_engine.sv
+++ b/rtl/mpi_engine.sv
@@ -58,6 +58,7 @@
   // Frame settings
   logic        frm_enable;
   logic        frm_bypass;
+  logic        frm_left_bias;
   logic [9:0]  frm_width;
   logic [8:0]  frm_height;
   logic [15:0] frm_line_period;
@@ -170,6 +171,7 @@
     .busy             (busy),
     .frm_enable       (frm_enable),
     .frm_bypass       (frm_bypass),
+    .frm_left_bias    (frm_left_bias),
     .frm_width        (frm_width),
     .frm_height       (frm_height),
     .frm_line_period  (frm_line_period),
@@ -281,6 +283,7 @@
     .edge_valid    (edge_valid),
     .edge_flag     (edge_flag),
     .frm_threshold (frm_threshold),
+    .frm_left_bias (frm_left_bias),
     .sol_valid     (sol_valid),
     .sol_sof       (sol_sof),
     .sol_eol       (sol_eol),
--- a/rtl/unmix_solver.sv
+++ b/rtl/unmix_solver.sv
@@ -26,6 +26,7 @@
   input  logic          edge_valid,
   input  logic          edge_flag,
   input  logic [7:0]    frm_threshold,
+  input  logic          frm_left_bias,
 
   output logic          sol_valid,
   output logic          sol_sof,
@@ -1037,6 +1038,8 @@
   (* keep *) logic signed [20:0] kept_partner;
   (* keep *) logic           kept_dominant;
   (* keep *) logic           early_dominant;
+  logic signed [25:0]        kept_biased;
+  logic signed [25:0]        early_biased;
   logic [OUTCOME_WIDTH:0]    selected;
   logic                      left_dominant;
   logic                      qualified;
@@ -1049,8 +1052,12 @@
   assign kept_pair = kept_right17 ? {1'b1, kept_second17} : kept_first17;
   assign kept_difference = kept_pair[45:21];
   assign kept_partner = kept_pair[20:0];
-  assign kept_dominant = kept_difference > 0;
-  assign early_dominant = $signed(early17[45:21]) > 0;
+
+  // L wins ties, and with the bias also within an eighth of n_P
+  assign kept_biased = 26'(kept_difference) + 26'(kept_partner);
+  assign early_biased = 26'($signed(early17[45:21])) + 26'($signed(early17[20:0]));
+  assign kept_dominant = ~kept_difference[24] | (frm_left_bias & ~kept_biased[25]);
+  assign early_dominant = ~early17[45] | (frm_left_bias & ~early_biased[25]);
 
   assign selected = kept_select17 ? kept_pair : early17;
   assign left_dominant = kept_select17 ? kept_dominant : early_dominant;
