Release 1.2 bench model: STATUS bit 4, frame_done (sticky, write 1 to clear)

What it changes
- asw_tb_model: a class frame_done_model that follows frame_done from what the bench sees at the ports, one
  clk edge at a time. The transfer of a frame's last output word on edge E sets the bit on edge E + 1, the
  edge on which busy falls. A STATUS write with byte lane 0's strobe high and data bit 4 at 1, accepted on the
  aclk edge that falls on clk edge N, clears it on edge N + 1 only, and a frame end on that edge wins.
- The core reset clears the bit. Its value is left unknown on the first four clk edges with rst_n low,
  because the synchronized reset takes effect somewhere within them. aresetn does not touch the bit.
- The value held before an edge is the one that a read accepted on that edge returns.

Why
The bench compares bit 4 of every STATUS read with this model, so the rules of the bit stand in one place
beside the rest of the reference model.

How it is applied
make copies tb/ into the build folder and applies this file there with patch -p1 (eco/eco.mk); tb/ itself
still builds the release 1.1 bench.

--- a/tb/asw_tb_model.sv
+++ b/tb/asw_tb_model.sv
@@ -164,4 +164,53 @@
 
   endclass
 
+  localparam logic [7:0] STATUS_ADDRESS = 8'h04;
+  localparam int FRAME_DONE_BIT = 4;
+  localparam int RESET_UNSURE_EDGES = 4;
+
+  // frame_done as the ports show it, advanced once per clk edge
+  class frame_done_model;
+    logic   value;
+    longint end_cycle;
+    longint clear_cycle;
+    int     reset_edges;
+
+    function new();
+      value = 1'b0;
+      end_cycle = -1;
+      clear_cycle = -1;
+      reset_edges = 0;
+    endfunction
+
+    // the last output word of a frame transferred on clk edge `at`
+    function void last_word(longint at);
+      end_cycle = at + 1;
+    endfunction
+
+    // a write accepted on the aclk edge that falls on clk edge `at`
+    function void write(logic [7:0] address, logic [31:0] data, logic [3:0] strobes, longint at);
+      if (address[7:2] == STATUS_ADDRESS[7:2] && strobes[0] && data[FRAME_DONE_BIT])
+        clear_cycle = at + 1;
+    endfunction
+
+    // clk edge `at`; a read accepted on it returns the value from before this call
+    function void clock(longint at, logic rst_n);
+      reset_edges = rst_n === 1'b1 ? 0 : reset_edges + 1;
+      if (reset_edges > RESET_UNSURE_EDGES) begin
+        value = 1'b0;
+        end_cycle = -1;
+        clear_cycle = -1;
+        return;
+      end
+      if (at == end_cycle)
+        value = 1'b1;
+      else if (at == clear_cycle)
+        value = 1'b0;
+
+      // the synchronized core reset may clear the bit on any of its first edges
+      if (reset_edges > 0 && value !== 1'b0)
+        value = 1'bx;
+    endfunction
+  endclass
+
 endpackage
