--- a/scripts/scan_enable/paths.tcl
+++ b/scripts/scan_enable/paths.tcl
@@ -10,14 +10,18 @@
 read_spef $::env(SCAN_ENABLE_SPEF)
 
 # Sort the loads of scan_en by the cell they reach
+# Each scan_out is driven from a register, so a path from scan_en to a port
+# is a fault.
 set port [get_ports scan_en]
-set groups [dict create flip_flop {} clock_gate {} scan_out {}]
+set groups [dict create flip_flop {} clock_gate {} scan_out_register {}]
 foreach pin [get_fanout -from $port -endpoints_only -flat] {
   set name [get_full_name $pin]
   if { [get_property $pin is_port] } {
-    dict lappend groups scan_out $pin
+    error "scan enable: scan_en reaches $name with no register between at $corner"
   } elseif { [string match ICG* [get_property [get_property $pin instance] ref_name]] } {
     dict lappend groups clock_gate $pin
+  } elseif { [string match scan_out_register_* [get_full_name [get_property $pin instance]]] } {
+    dict lappend groups scan_out_register $pin
   } else {
     dict lappend groups flip_flop $pin
   }
