A change that reaches outside the frozen sources, which eco-rtl must refuse.

--- a/flow/settings/mbf_top.tcl
+++ b/flow/settings/mbf_top.tcl
@@ -1,1 +1,1 @@
-# never applied
+# never applied
