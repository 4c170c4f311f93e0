diff --git a/scripts/harness/flat_timing.tcl b/scripts/harness/flat_timing.tcl
index e753100..69c9645 100644
--- a/scripts/harness/flat_timing.tcl
+++ b/scripts/harness/flat_timing.tcl
@@ -8,6 +8,13 @@
 # Read the copies and link the harness
 source [file join [file dirname [info script]] copies.tcl]
 
+# Annotate each copy with the block's parasitics
+# Read ahead of the constraints, because the scan_out budgets take a
+# register's clock arrival as numbers and need the wires for it.
+if { !$model } {
+  read_copy_parasitics $copies
+}
+
 # Constrain the harness
 # A built clock tree is propagated inside each copy and the port budgets follow
 # its mean arrival, as in the block's own constraints.
@@ -21,11 +28,6 @@
   set_propagated_clock [all_clocks]
 }
 
-# Annotate each copy with the block's parasitics
-if { !$model } {
-  read_copy_parasitics $copies
-}
-
 # Return the input pins that a bit of a copy's bus reaches first
 proc bit_loads { model copy port } {
   if { $model } {
@@ -123,10 +125,74 @@
     }
   }
 }
+
+# Find the paths to every copy's scan_out
+# A layout from before the ECO has no register in front of scan_out, which is
+# then constant in func with no path at all, and is left out. Once any bit has
+# a path, every bit must have one from its own copy.
+set scan_width [expr {[llength [get_ports scan_out*]] / $copies}]
+set scan_bits {}
+for {set copy 0} {$copy < $copies} {incr copy} {
+  for {set bit 0} {$bit < $scan_width} {incr bit} {
+    set port [get_ports "scan_out\[[expr {$copy * $scan_width + $bit}]\]"]
+    set setup [lindex [find_timing_paths -to $port -path_delay max] 0]
+    set hold [lindex [find_timing_paths -to $port -path_delay min] 0]
+    if { $setup == "" || $hold == "" } {
+      continue
+    }
+    set start [$setup startpoint]
+    if { [copy_of $start] != $copy } {
+      puts "harness timing: scan_out bit $bit of copy $copy starts at [get_full_name $start], outside the copy"
+      incr faults
+    }
+    dict set scan_bits $copy $bit [list [get_property $setup slack] [get_property $hold slack] \
+      [get_full_name $start] [get_full_name $port]]
+  }
+}
+
+# Time scan_out from each copy's clock
+if { [dict size $scan_bits] == 0 } {
+  puts "harness timing: scan_out not timed at $corner, no bit has a path in func"
+}
+for {set copy 0} {$copy < $copies && [dict size $scan_bits] > 0} {incr copy} {
+  set worst_setup $unconstrained
+  set worst_hold $unconstrained
+  array set worst_bit {setup -1 hold -1}
+  for {set bit 0} {$bit < $scan_width} {incr bit} {
+    if { ![dict exists $scan_bits $copy $bit] } {
+      puts "harness timing: scan_out bit $bit of copy $copy is unconstrained"
+      incr faults
+      continue
+    }
+    lassign [dict get $scan_bits $copy $bit] setup hold start end
+    puts $bits_file [format "%s\tscan_out\t%d\tport\t%d\t%.2f\t%.2f\t%s\t%s" $corner $copy $bit $setup $hold $start $end]
+    if { $setup < $worst_setup } {
+      set worst_setup $setup
+      set worst_bit(setup) $bit
+    }
+    if { $hold < $worst_hold } {
+      set worst_hold $hold
+      set worst_bit(hold) $bit
+    }
+  }
+  if { $worst_bit(setup) < 0 } {
+    continue
+  }
+  puts $summary [format "scan_out\t%d\tport\t%s\t%.2f\t%d\t%.2f\t%d" $copy $corner $worst_setup $worst_bit(setup) \
+    $worst_hold $worst_bit(hold)]
+  puts [format "harness timing: %-8s copy %d at %s, %d bits, worst setup %.2f ps (bit %d), worst hold %.2f ps (bit %d)" \
+    scan_out $copy $corner $scan_width $worst_setup $worst_bit(setup) $worst_hold $worst_bit(hold)]
+  if { !$model && [info exists ::env(HARNESS_REPORT)] } {
+    foreach check {setup hold} delay {max min} {
+      set port [get_ports "scan_out\[[expr {$copy * $scan_width + $worst_bit($check)}]\]"]
+      report_checks -to $port -path_delay $delay -fields {slew cap} >> $::env(HARNESS_REPORT)
+    }
+  }
+}
 close $bits_file
 close $summary
 
 if { $faults > 0 } {
-  fail "$faults interface bits missing, unconstrained or misrouted at $corner"
+  fail "$faults interface or scan_out bits missing, unconstrained or misrouted at $corner"
 }
 puts "harness timing: PASS at $corner"
--- a/scripts/harness/harness.sdc
+++ b/scripts/harness/harness.sdc
@@ -34,8 +34,27 @@
 set_output_delay {*}$outside -max 316 [get_ports {chain_out* result_out*}]
 set_output_delay {*}$outside -min 0 [get_ports {chain_out* result_out*}]
 
-# Reset and scan
+# Reset and scan inputs
 set_input_delay {*}$outside -max 497 [get_ports {rst_n scan_en scan_in*}]
 set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
-set_output_delay {*}$outside -max 497 [get_ports scan_out*]
-set_output_delay {*}$outside -min 0 [get_ports scan_out*]
+
+# Scan outputs from the clock arrival taken as numbers
+# scan_out is launched by a register of each copy, so a reference pin would
+# credit the common clock path to the copy that holds it alone, which no
+# timing model can give. The budget counts from the early and late arrival of
+# that register instead, or from the model's clk latency in HARNESS_CLOCK_EARLY
+# and HARNESS_CLOCK_LATE, as in shift.
+set early 0
+set late 0
+if { [info exists ::env(HARNESS_CLOCK_EARLY)] } {
+    set early $::env(HARNESS_CLOCK_EARLY)
+    set late $::env(HARNESS_CLOCK_LATE)
+} elseif { [set at [lsearch -exact $outside -reference_pin]] >= 0 } {
+    set vertex [lindex [[lindex $outside $at+1] vertices] 0]
+    set early [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival] * 1e12}]
+    set late [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e12}]
+    puts [format "harness: scan_out budgets count from %s, clocked %.2f to %.2f ps" \
+        [get_full_name [lindex $outside $at+1]] $early $late]
+}
+set_output_delay -clock clk -max [expr {497 - $early}] [get_ports scan_out*]
+set_output_delay -clock clk -min [expr {-$late}] [get_ports scan_out*]
--- a/scripts/harness/harness_shift.sdc
+++ b/scripts/harness/harness_shift.sdc
@@ -53,9 +53,3 @@
 # Outputs
 set_output_delay -clock clk -max [expr {5000 - $early}] [get_ports {chain_out* result_out* scan_out*}]
 set_output_delay -clock clk -min [expr {-$late}] [get_ports {chain_out* result_out* scan_out*}]
-
-# Scan enable to scan_out
-# The feed-through from scan_en through each copy's scan_out gate gets two
-# shift cycles, as in the block's own shift constraints.
-set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_ports scan_out*]
-set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_ports scan_out*]
--- a/scripts/harness/interface_hold.py
+++ b/scripts/harness/interface_hold.py
@@ -18,6 +18,7 @@
     prefix = "harness interface hold:"
 
     # Read the worst setup and hold of every bus and copy pair
+    # Rows of scan_out, a port of each copy and no seam, are passed over.
     try:
         with open(options.summary) as stream:
             lines = [line.rstrip("\n") for line in stream if line.strip()]
@@ -28,6 +29,8 @@
     faults = 0
     for number, line in enumerate(lines, 1):
         fields = line.split("\t")
+        if fields[0] == "scan_out":
+            continue
         try:
             bus, source, target, corner, _, _, hold, bit = fields
             hold = float(hold)
--- a/scripts/harness/run
+++ b/scripts/harness/run
@@ -14,6 +14,7 @@
 scan_def=""
 extra_sdc=""
 edit_view=""
+edit_netlist=""
 models=""
 edit_model=""
 out=build/harness
@@ -29,6 +30,7 @@
     --scan-def) scan_def=$2; shift 2 ;;
     --extra-sdc) extra_sdc=$2; shift 2 ;;
     --edit-view) edit_view=$2; shift 2 ;;
+    --edit-netlist) edit_netlist=$2; shift 2 ;;
     --models) models=$2; shift 2 ;;
     --edit-model) edit_model=$2; shift 2 ;;
     --out) out=$2; shift 2 ;;
@@ -69,7 +71,7 @@
   *) fail "--mode is func or shift" ;;
 esac
 export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
-for file in $layout $netlist $spef $view $extra_sdc $edit_view $edit_model $scan_def $constraints; do
+for file in $layout $netlist $spef $view $extra_sdc $edit_view $edit_netlist $edit_model $scan_def $constraints; do
   [ -s "$file" ] || fail "missing file $file"
 done
 mkdir -p "$out"
@@ -87,6 +89,11 @@
   cp "$netlist" "$out/kumquat_bsel.v"
   cp "$spef" "$out/kumquat_bsel.spef"
 fi
+if [ -n "$edit_netlist" ]; then
+  echo "harness: block netlist edited by $edit_netlist"
+  sed -i.unedited -f "$edit_netlist" "$out/kumquat_bsel.v"
+  cmp -s "$out/kumquat_bsel.v.unedited" "$out/kumquat_bsel.v" && fail "the edit changed nothing"
+fi
 
 # Write the harness top
 python3 scripts/harness/harness_top.py --block-netlist "$out/kumquat_bsel.v" --out "$out/kumquat_harness.v" \
@@ -124,8 +131,12 @@
   status=$?
   grep '^harness' "$out/timing_$corner.log"
   rows=$(wc -l < "$out/summary_$corner.tsv" 2>/dev/null || echo 0)
-  if [ "$status" -ne 0 ] || [ "$rows" -ne "$groups" ] || ! grep -q "^harness timing: PASS at $corner" "$out/timing_$corner.log"; then
-    echo "harness: flat timing at $corner failed with status $status and $rows of $groups summary rows, see $out/timing_$corner.log"
+  expected=$groups
+  if [ "$mode" = func ] && grep -q "^harness timing: scan_out copy" "$out/timing_$corner.log"; then
+    expected=$((groups + 4))
+  fi
+  if [ "$status" -ne 0 ] || [ "$rows" -ne "$expected" ] || ! grep -q "^harness timing: PASS at $corner" "$out/timing_$corner.log"; then
+    echo "harness: flat timing at $corner failed with status $status and $rows of $expected summary rows, see $out/timing_$corner.log"
     grep -m 5 -E '^\[ERROR|^Error' "$out/timing_$corner.log"
     timing_status=1
   fi
@@ -135,7 +146,7 @@
 
 # Compare with the block's timing models
 # Each corner's Liberty view, given as CORNER=FILE, must agree with flat timing
-# within 10 ps on every interface bit.
+# within 10 ps on every interface and scan bit.
 model_status=0
 if [ -z "$models" ]; then
   echo "harness: model comparison not run, no timing views given"
@@ -151,13 +162,11 @@
       library=$out/edited_$corner.lib
     fi
 
-    # Count the shift budgets from the model's clock latency, as a model has no registers to take the mean of
-    if [ "$mode" = shift ]; then
-      latency=$(python3 scripts/strip/model_latency.py --lib "$library") || { model_status=1; continue; }
-      read -r early late <<< "$latency"
-      export HARNESS_CLOCK_EARLY=$early HARNESS_CLOCK_LATE=$late
-      echo "harness: model clock latency $early to $late ps at $corner"
-    fi
+    # Count the budgets from the model's clock latency, as a model has no registers to take the mean of
+    latency=$(python3 scripts/strip/model_latency.py --lib "$library") || { model_status=1; continue; }
+    read -r early late <<< "$latency"
+    export HARNESS_CLOCK_EARLY=$early HARNESS_CLOCK_LATE=$late
+    echo "harness: model clock latency $early to $late ps at $corner"
     echo "harness: timing the harness at $corner with $library"
     HARNESS_CORNER=$corner HARNESS_BLOCK_LIB=$library HARNESS_TOP=$out/kumquat_harness.v \
     HARNESS_SDC="$sdc" HARNESS_CLOCK=$clock HARNESS_BITS=$out/model_bits_$corner.tsv \
--- a/scripts/harness/scan_timing.tcl
+++ b/scripts/harness/scan_timing.tcl
@@ -60,8 +60,8 @@
 
 # Return the worst path among the given ones whose far end lies in the copy
 # The paths come sorted by slack. The copy's end is the endpoint of a path into
-# the copy and the startpoint of a path out of it, so that scan_en's paths
-# through the copy to scan_out, and rst_n's, are passed over.
+# the copy and the startpoint of a path out of it, so that a path that only
+# passes through the copy is passed over.
 proc worst_in_copy { paths copy end } {
   foreach path $paths {
     if { [lindex [pin_place [$path $end]] 0] == $copy } {
@@ -131,6 +131,20 @@
 }
 close $bits_file
 
+# Check that no input reaches scan_out without a register
+# Each scan_out is launched by a register in front of its port buffer, so a
+# path from scan_en or any other input port is a fault at any slack.
+set outputs [get_ports scan_out*]
+set through [find_timing_paths -from [all_inputs -no_clocks] -to $outputs -path_delay max -unconstrained \
+  -group_path_count [llength $outputs] -endpoint_path_count 1]
+foreach path $through {
+  puts "harness timing: feed-through from [get_full_name [$path startpoint]] to [get_full_name [$path endpoint]], no register between"
+  incr faults
+}
+if { [llength $through] == 0 } {
+  puts "harness timing: no input port reaches scan_out without a register at $corner"
+}
+
 # Summarize the worst of each path and copy
 set summary [open $::env(HARNESS_SUMMARY) w]
 foreach kind {scan_in scan_out scan_en} {
@@ -156,6 +170,6 @@
 close $summary
 
 if { $faults > 0 } {
-  fail "$faults scan paths missing, unconstrained or misrouted at $corner"
+  fail "$faults scan paths missing, unconstrained, misrouted or fed through at $corner"
 }
 puts "harness timing: PASS at $corner"
--- a/scripts/strip/cases
+++ b/scripts/strip/cases
@@ -18,10 +18,10 @@
 done
 mkdir -p "$out"
 
-# Run the layout checks and func timing at FF on the views as they are
+# Run the layout checks and timing at FF on the views as they are
 echo "strip cases: checks on the views as given"
 scripts/strip/run --views "$views" --platform "$platform" --out "$out/as_given" --steps "layout gds timing" \
-  --modes func --corners FF > "$out/as_given.log" 2>&1
+  --modes "func shift" --corners FF > "$out/as_given.log" 2>&1
 
 # Run one case, which must give each named failure that the views as given don't
 status=0
@@ -65,6 +65,8 @@
 fi
 check early_chain_input "^strip timing: FAIL. func FF input +chain .*: hold [0-9.]+ ps. under the 6.0 ps bar" \
   --steps timing --modes func --corners FF --extra-sdc tests/cases/strip/early_chain_input.sdc
+check scan_en_feed_through "^strip timing: FAIL. shift FF through +scan_out .*feed-through from scan_en" \
+  --steps timing --modes shift --corners FF --edit-lib tests/cases/strip/scan_en_feed_through.lib.sed
 
 if [ "$status" -ne 0 ]; then
   echo "strip cases: FAIL"
--- a/scripts/strip/run
+++ b/scripts/strip/run
@@ -15,6 +15,7 @@
 edit_lef=""
 edit_place=""
 edit_gds=""
+edit_lib=""
 while [ $# -gt 0 ]; do
   case "$1" in
     --views) views=$2; shift 2 ;;
@@ -27,6 +28,7 @@
     --edit-lef) edit_lef=$2; shift 2 ;;
     --edit-place) edit_place=$2; shift 2 ;;
     --edit-gds) edit_gds=$2; shift 2 ;;
+    --edit-lib) edit_lib=$2; shift 2 ;;
     *) echo "strip: unknown argument $1"; exit 2 ;;
   esac
 done
@@ -57,7 +59,7 @@
             ${name}_shift.sdc ${name}_pins.tsv $name.gds ${name}_scan_chains.def; do
   [ -s "$views/$file" ] || fail "missing view $views/$file"
 done
-for file in $tech_lef $lyt $edit_lef $edit_place $edit_gds $extra_sdc scripts/harness/harness.sdc scripts/harness/libraries.tcl; do
+for file in $tech_lef $lyt $edit_lef $edit_place $edit_gds $edit_lib $extra_sdc scripts/harness/harness.sdc scripts/harness/libraries.tcl; do
   [ -s "$file" ] || fail "missing file $file"
 done
 command -v "$python" > /dev/null || fail "no Python at $python"
@@ -126,6 +128,12 @@
     [ -z "$extra_sdc" ] || echo "strip: $mode constraints extended by $extra_sdc"
     for corner in $corners; do
       library=${library_stem}_$corner.lib
+      if [ -n "$edit_lib" ]; then
+        echo "strip: $(basename "$library") edited by $edit_lib"
+        sed -f "$edit_lib" "$library" > "$out/$(basename "$library")"
+        cmp -s "$library" "$out/$(basename "$library")" && fail "the edit changed nothing"
+        library=$out/$(basename "$library")
+      fi
       latency=$(python3 scripts/strip/model_latency.py --lib "$library") || { failed="$failed timing_${mode}_$corner"; continue; }
       read -r early late <<< "$latency"
       echo "strip: timing $mode at $corner, model clock latency $early to $late ps"
--- a/scripts/strip/strip_shift.sdc
+++ b/scripts/strip/strip_shift.sdc
@@ -32,9 +32,3 @@
 # Outputs
 set_output_delay -clock clk -max [expr {5000 - $early}] [get_ports {chain_out* result_out* scan_out*}]
 set_output_delay -clock clk -min [expr {0 - $late}] [get_ports {chain_out* result_out* scan_out*}]
-
-# Scan enable to scan_out
-# The feed-through through each copy's scan_out gate gets two shift cycles, as
-# in the block's own shift constraints.
-set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_ports scan_out*]
-set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_ports scan_out*]
--- a/scripts/strip/timing.tcl
+++ b/scripts/strip/timing.tcl
@@ -77,27 +77,45 @@
 }
 
 # Time reset and the scan ports of every copy
-# scan_en and scan_out are timed in shift only, because func holds scan_en low.
+# scan_en is timed in shift only, because func holds it low. scan_out is
+# launched by a register of the copy in both modes.
 set scan_width [expr {[llength [get_ports scan_in*]] / $copies}]
 for {set copy 0} {$copy < $copies} {incr copy} {
   time_path reset rst_n port $copy 0 [get_pins u_copy$copy/rst_n] rst_n
   for {set bit 0} {$bit < $scan_width} {incr bit} {
     set port_bit [expr {$copy * $scan_width + $bit}]
     time_path scan scan_in port $copy $bit [get_pins "u_copy$copy/scan_in\[$bit\]"] "scan_in\\\[$port_bit\\\]"
+    time_path scan scan_out $copy port $bit [get_ports "scan_out\[$port_bit\]"] "u_copy$copy/*" [get_pins u_copy$copy/clk]
   }
-  if { $mode ne "shift" } {
-    continue
+  if { $mode eq "shift" } {
+    time_path scan scan_en port $copy 0 [get_pins u_copy$copy/scan_en] scan_en
   }
-  time_path scan scan_en port $copy 0 [get_pins u_copy$copy/scan_en] scan_en
+}
 
-  # Time scan_out from the copy's clock, and from scan_en through the copy
-  # scan_out is gated by scan_en inside the block, so each bit also has a path
-  # from the scan_en port. It is kept as a group of its own.
-  for {set bit 0} {$bit < $scan_width} {incr bit} {
-    set port [get_ports "scan_out\[[expr {$copy * $scan_width + $bit}]\]"]
-    time_path scan scan_out $copy port $bit $port "u_copy$copy/*" [get_pins u_copy$copy/clk]
-    time_path through scan_out $copy port $bit $port scan_en [get_ports scan_en]
+# Check that no input reaches scan_out without a register
+# A path from scan_en or any other input port to scan_out is written as a
+# through row, which fails at any slack. In func the case analysis hides the
+# paths from scan_en itself, so only shift checks those.
+set outputs [get_ports scan_out*]
+set through [find_timing_paths -from [all_inputs -no_clocks] -to $outputs -path_delay max -unconstrained \
+  -group_path_count [llength $outputs] -endpoint_path_count 1]
+foreach path $through {
+  set start [get_full_name [$path startpoint]]
+  set end [get_full_name [$path endpoint]]
+  regexp {\[(\d+)\]$} $end -> port_bit
+  set hold [lindex [find_timing_paths -from [$path startpoint] -to [$path endpoint] -path_delay min -unconstrained] 0]
+  set figures {}
+  foreach found [list $path $hold] {
+    set slack [expr {$found eq "" ? "" : [get_property $found slack]}]
+    lappend figures [expr {[string is double -strict $slack] ? [format %.2f $slack] : "unconstrained"}]
   }
+  puts $paths [join [list $corner through scan_out [expr {$port_bit / $scan_width}] port [expr {$port_bit % $scan_width}] \
+    {*}$figures $start $end] "\t"]
+  puts "strip timing: feed-through from $start to $end, no register between"
+  incr rows
+}
+if { [llength $through] == 0 } {
+  puts "strip timing: no input port reaches scan_out without a register at $corner in $mode"
 }
 close $paths
 puts "strip timing: $rows paths written at $corner in $mode"
--- a/scripts/strip/timing_summary.py
+++ b/scripts/strip/timing_summary.py
@@ -15,7 +15,6 @@
     "func": {
         "clk": "the clock",
         "scan_en": "held low by case analysis in the functional mode",
-        "scan_out": "constant while scan_en is low, so the functional model has no arc to it",
         "inst_id": "tied to the copy number",
     },
     "shift": {
@@ -46,10 +45,9 @@
     for copy in range(COPIES):
         expected[("reset", "rst_n", "port", str(copy))] = widths["rst_n"]
         expected[("scan", "scan_in", "port", str(copy))] = widths["scan_in"]
+        expected[("scan", "scan_out", str(copy), "port")] = widths["scan_out"]
         if mode == "shift":
             expected[("scan", "scan_en", "port", str(copy))] = widths["scan_en"]
-            expected[("scan", "scan_out", str(copy), "port")] = widths["scan_out"]
-            expected[("through", "scan_out", str(copy), "port")] = widths["scan_out"]
     return expected
 
 
@@ -97,8 +95,19 @@
         rows += found
 
         # Judge each group of paths
+        # A through row is a path from an input port to scan_out with no
+        # register between, which fails whatever its slack.
         for key in sorted(set(expected) | set(groups)):
             group_rows = groups.get(key, [])
+            if key[0] == "through":
+                starts = " ".join(sorted({row["startpoint"] for row in group_rows}))
+                bits = " ".join(row["bit"] for row in group_rows[:8])
+                bits = f"bit{'s' if len(group_rows) > 1 else ''} {bits}"
+                where = f"{key[2]} to strip port"
+                faults += 1
+                print(f"strip timing: FAIL, {mode} {corner} through {key[1]:8s} {where:24s} {len(group_rows):4d} paths: "
+                      f"feed-through from {starts} to {bits}, no register between")
+                continue
             bits = sorted(int(row["bit"]) for row in group_rows)
             problems = []
             if key not in expected:
@@ -129,8 +138,6 @@
             where = f"{source} to {target}".replace("port", "strip port")
             if group == "seam":
                 where = f"copy {source} to {target}"
-            elif group == "through":
-                where = f"scan_en via copy {source}"
             line = f"{mode} {corner} {group:7s} {bus:8s} {where:24s} {len(group_rows):4d} paths"
             if worst_setup:
                 line += (f", worst setup {float(worst_setup['setup_ps']):7.2f} ps (bit {worst_setup['bit']}),"
@@ -162,7 +169,7 @@
     if not rows:
         print(f"strip timing: FAIL, no paths found in {mode}")
         return 1
-    verdict = "no negative slack"
+    verdict = "no negative slack, no input port reaching scan_out without a register"
     if bar is not None:
         verdict += f", no interface path under {bar:.1f} ps of hold at {HOLD_BAR_CORNER}"
     print(f"strip timing: PASS in {mode}, {len(rows)} paths at {options.corners}, {seams} of them across the seams, {verdict}")
