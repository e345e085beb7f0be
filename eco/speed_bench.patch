diff -ru a/tb/mtp_tb.sv b/tb/mtp_tb.sv
--- a/tb/mtp_tb.sv
+++ b/tb/mtp_tb.sv
@@ -339,6 +339,17 @@
 
     // Crossing phase and quarter of the core cycle at time t, counted on
     // from the latest core edge
+    // A request aimed within a few picoseconds of a core edge can land on
+    // either side of it, depending on which clock's process the simulator
+    // runs first in that time step, so such an aim is not taken.
+    function automatic bit near_core_edge(realtime t);
+        real cycles_ahead;
+
+        cycles_ahead = (t - core_edge_time) / core_period;
+        return (cycles_ahead - $floor(cycles_ahead)) * core_period < 0.01 ||
+               ($ceil(cycles_ahead) - cycles_ahead) * core_period < 0.01;
+    endfunction
+
     function automatic void core_position(realtime t, output int phase, output int quarter);
         real cycles_ahead;
         int  whole;
@@ -2959,6 +2970,8 @@
         covered = 0;
         for (int attempt = 0; attempt < 4000 && covered < 12; attempt++) begin
             @(posedge reg_clk);
+            if (near_core_edge($realtime + reg_period / 2.0))
+                continue;
             core_position($realtime + reg_period / 2.0, phase, quarter);
             if (!placed[phase][quarter]) begin
                 int         sector;
@@ -3324,6 +3337,8 @@
             cycles(30);
             for (int attempt = 0; attempt < 4000 && covered < 12; attempt++) begin
                 @(posedge reg_clk);
+                if (near_core_edge($realtime + reg_period / 2.0))
+                    continue;
                 core_position($realtime + reg_period / 2.0, phase, quarter);
                 if (!placed[phase][quarter]) begin
                     logic [2:0] value;
