diff -ru a/model/bem_model_pkg.sv b/model/bem_model_pkg.sv
--- a/model/bem_model_pkg.sv
+++ b/model/bem_model_pkg.sv
@@ -98,6 +98,16 @@
     return sat(sum >>> shift, 16);
   endfunction
 
+  // DAC port, INVERT_Q ahead of SWAP_IQ
+  function automatic void dac_port(input longint sum_i, input longint sum_q, input bit [31:0] setting,
+                                   output longint port_i, output longint port_q);
+    longint i = combine(sum_i, setting[5:4]);
+    longint q = combine(sum_q, setting[5:4]);
+    if (setting[9]) q = sat(-q, 16);
+    port_i = setting[8] ? q : i;
+    port_q = setting[8] ? i : q;
+  endfunction
+
   // one burst from its walk to its last sample
   class bem_burst;
     int entry;
@@ -241,7 +251,7 @@
     // host writes, applied when the bus transfer completes
 
     function void write_reg(int offset, bit [31:0] data);
-      if (offset == 'h00) ctrl = data & 32'h31;
+      if (offset == 'h00) ctrl = data & 32'h331;
       else if (offset == 'h08) sf_len = data;
       else if (offset inside {'h18}) slip_count = 0;
       else if (offset inside {'h1C}) collision_count = 0;
