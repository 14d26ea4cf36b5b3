Release 1.2 RTL change: STATUS bit 4, frame_done (sticky, write 1 to clear)

What it changes
- asw_pix_in: a sticky bit frame_done_seen, set on the clk edge on which busy clears (the registered end of
  frame from the output stage), cleared by a STATUS write with byte lane 0 and data bit 4 at 1, cleared by the
  core reset with the other status bits. A second clk flop, clear_done_taken, remembers that the clear has
  been seen, so that the clear acts on the first of the two clk cycles for which it is high and a frame end
  on the second cycle is kept. The event wins over the clear on one edge.
- asw_regs: status_clear gains bit 2 (the clear of frame_done, registered on aclk like bits 0 and 1), and a
  STATUS read returns the five status bits.
- cutbank_asw: the status and status_clear buses widen by one bit.

Why
Software that polls STATUS more slowly than frames end sees busy high at every read when frames follow back
to back. frame_done tells it that at least one frame has ended since it last cleared the bit.

How it is applied
make copies rtl/ into the build folder and applies this file there with patch -p1 (eco/eco.mk); rtl/ itself
still builds release 1.1. The change is made in the layout in metal only, on spare cells (flow/eco_metal.tcl).

--- a/rtl/asw_pix_in.sv
+++ b/rtl/asw_pix_in.sv
@@ -21,8 +21,8 @@
   input  logic [63:0] reg_htable,
   input  logic        axi_rst_n,
   output logic        commit_taken,
-  input  logic [1:0]  status_clear,
-  output logic [3:0]  status,
+  input  logic [2:0]  status_clear,
+  output logic [4:0]  status,
   output logic [8:0]  cfg_width,
   output logic [7:0]  cfg_height,
   output logic [5:0]  cfg_range,
@@ -378,7 +378,27 @@
     end
   end
 
-  assign status = {sof_missing, sof_early, loaded, busy};
+  // frame_done (release 1.2): sticky, set on the edge that clears busy. The clear comes from the aclk
+  // domain and is high for two clk cycles; it acts on the first of them only, so that a frame end on the
+  // second one is kept.
+  logic frame_done_seen;
+  logic clear_done_taken;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_done_seen <= 1'b0;
+      clear_done_taken <= 1'b0;
+    end else begin
+      clear_done_taken <= status_clear[2];
+      if (frame_done) begin
+        frame_done_seen <= 1'b1;
+      end else if (status_clear[2] && !clear_done_taken) begin
+        frame_done_seen <= 1'b0;
+      end
+    end
+  end
+
+  assign status = {frame_done_seen, sof_missing, sof_early, loaded, busy};
 
   // checks
   // live from the first reset on, because before it the state is arbitrary

--- a/rtl/asw_regs.sv
+++ b/rtl/asw_regs.sv
@@ -24,9 +24,9 @@
   output logic [1:0]  s_axi_rresp,
   output logic        s_axi_rvalid,
   input  logic        s_axi_rready,
-  input  logic [3:0]  status,
+  input  logic [4:0]  status,
   input  logic        commit_taken,
-  output logic [1:0]  status_clear,
+  output logic [2:0]  status_clear,
   output logic        reg_enable,
   output logic        reg_commit,
   output logic [8:0]  reg_width,
@@ -57,7 +57,7 @@
   function automatic logic [31:0] read_value(logic [5:0] word);
     case (word)
       ADDR_CONTROL: read_value = {30'd0, reg_commit, reg_enable};
-      ADDR_STATUS: read_value = {28'd0, status};
+      ADDR_STATUS: read_value = {27'd0, status};
       ADDR_WIDTH: read_value = {23'd0, reg_width};
       ADDR_HEIGHT: read_value = {24'd0, reg_height};
       ADDR_RANGE: read_value = {26'd0, reg_range};
@@ -134,7 +134,7 @@
     if (!rst_n) begin
       reg_enable <= 1'b0;
       reg_commit <= 1'b0;
-      status_clear <= 2'b00;
+      status_clear <= 3'b000;
     end else begin
       if (write_control) begin
         reg_enable <= merged[0];
@@ -144,7 +144,8 @@
       end else if (write_control) begin
         reg_commit <= merged[1];
       end
-      status_clear <= write_status ? {s_axi_wstrb[0] && s_axi_wdata[3], s_axi_wstrb[0] && s_axi_wdata[2]} : 2'b00;
+      status_clear <= write_status ? {s_axi_wstrb[0] && s_axi_wdata[4], s_axi_wstrb[0] && s_axi_wdata[3],
+                                      s_axi_wstrb[0] && s_axi_wdata[2]} : 3'b000;
     end
   end
 

--- a/rtl/cutbank_asw.sv
+++ b/rtl/cutbank_asw.sv
@@ -76,8 +76,8 @@
   logic [19:0] reg_hoffset;
   logic [63:0] reg_vtable;
   logic [63:0] reg_htable;
-  logic [1:0]  status_clear;
-  logic [3:0]  status;
+  logic [2:0]  status_clear;
+  logic [4:0]  status;
   logic        commit_taken;
 
   asw_regs u_regs (
