Dominance rule change: left wins ties, and with CTRL.LEFT_BIAS also within an eighth of n_P

diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 3eb427d..9752f41 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -21,6 +21,7 @@ module config_regs (
   input  logic        busy,
   output logic        frm_enable,
   output logic        frm_bypass,
+  output logic        frm_left_bias,
   output logic [9:0]  frm_width,
   output logic [8:0]  frm_height,
   output logic [15:0] frm_line_period,
@@ -162,6 +163,7 @@ module config_regs (
   // Registers
   logic        ctrl_enable;
   logic        ctrl_bypass;
+  logic        ctrl_left_bias;
   logic        contract_err;
   logic        config_err;
   logic [9:0]  width;
@@ -178,9 +180,11 @@ module config_regs (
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
 
@@ -261,7 +265,7 @@ module config_regs (
     read_data = '0;
     case (br_addr)
       ADDR_ID:          read_data = ID_VALUE;
-      ADDR_CTRL:        read_data[1:0] = {ctrl_bypass, ctrl_enable};
+      ADDR_CTRL:        read_data[2:0] = {ctrl_left_bias, ctrl_bypass, ctrl_enable};
       ADDR_STATUS:      read_data[2:0] = {busy, config_err, contract_err};
       ADDR_FRAME_SIZE:  read_data = {7'b0, height, 6'b0, width};
       ADDR_LINE_PERIOD: read_data[15:0] = line_period;
@@ -307,9 +311,11 @@ module config_regs (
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
 
diff --git a/rtl/mpi_engine.sv b/rtl/mpi_engine.sv
index afa4d1d..723671e 100644
--- a/rtl/mpi_engine.sv
+++ b/rtl/mpi_engine.sv
@@ -58,6 +58,7 @@ module mpi_engine #(
   // Frame settings
   logic        frm_enable;
   logic        frm_bypass;
+  logic        frm_left_bias;
   logic [9:0]  frm_width;
   logic [8:0]  frm_height;
   logic [15:0] frm_line_period;
@@ -170,6 +171,7 @@ module mpi_engine #(
     .busy             (busy),
     .frm_enable       (frm_enable),
     .frm_bypass       (frm_bypass),
+    .frm_left_bias    (frm_left_bias),
     .frm_width        (frm_width),
     .frm_height       (frm_height),
     .frm_line_period  (frm_line_period),
@@ -279,6 +281,7 @@ module mpi_engine #(
     .edge_valid    (edge_valid),
     .edge_flag     (edge_flag),
     .frm_threshold (frm_threshold),
+    .frm_left_bias (frm_left_bias),
     .sol_valid     (sol_valid),
     .sol_sof       (sol_sof),
     .sol_eol       (sol_eol),
diff --git a/rtl/unmix_solver.sv b/rtl/unmix_solver.sv
index 5a4d896..f51d220 100644
--- a/rtl/unmix_solver.sv
+++ b/rtl/unmix_solver.sv
@@ -23,6 +23,7 @@ module unmix_solver #(
   input  logic          edge_valid,
   input  logic          edge_flag,
   input  logic [7:0]    frm_threshold,
+  input  logic          frm_left_bias,
 
   output logic          sol_valid,
   output logic          sol_sof,
@@ -625,6 +626,7 @@ module unmix_solver #(
       logic [1:0][34:0]   partner_third, partner_pair;
       logic [1:0][34:0]   left_second, left_third, left_pair;
       logic               solvable;
+      logic signed [25:0] biased_difference;
       logic               left_dominant;
       logic               left_kept;
       logic               partner_kept;
@@ -664,7 +666,9 @@ module unmix_solver #(
 
       // Outcome bits of this source
       assign solvable = (gll_gpp2 > glp_glp2) & (n_sum2 > 0);
-      assign left_dominant = n_difference2 > 0;
+      // Left wins ties, and with the bias also within an eighth of n_P
+      assign biased_difference = 26'(n_difference2) + 26'(n_p2 >>> 3);
+      assign left_dominant = ~n_difference2[24] | (frm_left_bias & ~biased_difference[25]);
       assign left_kept = nonnegative(left_pair);
       assign partner_kept = nonnegative(partner_pair);
 
