--- a/scripts/check_floorplan.py
+++ b/scripts/check_floorplan.py
@@ -455,6 +455,8 @@
                     found.append(("PIN", pin))
                 elif pin == "SI" and inst in scan:
                     found.append((inst, pin))
+                elif pin == "D" and masters.get(inst, "").startswith("DFF"):
+                    found.append((inst, pin))
                 elif re.match(r"(BUF|INV|HB)", masters.get(inst, "")) and pin == "A":
                     output = pin_net.get((inst, "Y"))
                     if output:
@@ -466,6 +468,7 @@
         return found
 
     covered = set()
+    registers = set()
     lengths = []
     for chain in range(CHAINS):
         net = pin_net.get(("PIN", f"scan_in[{chain}]"))
@@ -480,18 +483,24 @@
             if inst == "PIN":
                 end = pin
                 break
-            if inst in covered:
+            if inst in covered or inst in registers:
                 break
-            covered.add(inst)
-            length += 1
-            net = pin_net.get((inst, "QN"))
+            if inst in scan:
+                covered.add(inst)
+                length += 1
+            else:
+                registers.add(inst)
+            net = pin_net.get((inst, "QN")) or pin_net.get((inst, "Q"))
         if end != f"scan_out[{chain}]":
             fail(f"chain {chain} from scan_in[{chain}] ends at {end or 'no scan output'} after {length} flops")
         lengths.append(length)
     if len(covered) != len(scan):
         fail(f"{len(scan) - len(covered)} of {len(scan)} scan flops are on no chain")
+    if len(registers) != CHAINS:
+        fail(f"{len(registers)} of {CHAINS} chains end in a register ahead of their scan output")
     if lengths:
-        passed(f"{CHAINS} chains traced, {min(lengths)} to {max(lengths)} flops, {len(covered)} of {len(scan)} scan flops")
+        passed(f"{CHAINS} chains traced, {min(lengths)} to {max(lengths)} flops, {len(covered)} of {len(scan)} scan flops, "
+               f"{len(registers)} ending in a register")
 
 
 def main():
--- a/scripts/hold_paths/hold_paths.tcl
+++ b/scripts/hold_paths/hold_paths.tcl
@@ -74,8 +74,9 @@
 report_worst_slack -min -digits 4
 
 # Collect each class's endpoints from the census
-# The scan input class and the scan outputs are timed in shift, every other
-# class in func, where scan_en is held low and the scan outputs are constant.
+# The scan input class, the scan outputs and the scan_out registers' D pins
+# are timed in shift, every other class in func, where scan_en is held low and
+# those are constant.
 set endpoints {}
 set buffers {}
 set stream [open $census]
@@ -88,7 +89,8 @@
   if { $buffer_class == "" } {
     fail "unparsed census line: $line"
   }
-  set shifted [expr {$buffer_class == "scan input" || ($instance == "PIN" && [string match scan_out* $pin])}]
+  set shifted [expr {$buffer_class == "scan input" || ($instance == "PIN" && [string match scan_out* $pin])
+                     || [string match scan_out_register_* $instance]}]
   if { ($mode == "shift") != $shifted } {
     continue
   }
