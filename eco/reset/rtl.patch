--- a/rtl/pinios_cpr.v
+++ b/rtl/pinios_cpr.v
@@ -68,4 +68,5 @@
   // INPUT
 
+  wire        assembler_ready;
   wire        config_ready;
   wire        accept;
@@ -81,5 +82,5 @@
     .in_valid     (in_valid),
     .in_data      (in_data),
-    .in_ready     (in_ready),
+    .in_ready     (assembler_ready),
     .config_ready (config_ready),
     .accept       (accept),
@@ -91,4 +92,8 @@
   );
 
+  // The synchronised reset asserts with the pin, while the register behind in_ready clears only at the next edge,
+  // which would complete a handshake in reset. The gate keeps in_ready low at every edge at which rst_n is low.
+  assign in_ready = assembler_ready & ~reset;
+
   // FORWARD TRANSFORM
 
