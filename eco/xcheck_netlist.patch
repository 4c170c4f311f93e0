diff --git a/scripts/xcheck b/scripts/xcheck
index aa7d9e5..b29ef39 100755
--- a/scripts/xcheck
+++ b/scripts/xcheck
@@ -7,29 +7,136 @@ cd "$(dirname "$0")/.."
 run=reset
 seed=1
 case_file=""
+layout=""
+netlist=""
+edit=""
 while [ $# -gt 0 ]; do
   case "$1" in
     --case) case_file=$2; shift 2 ;;
     --run) run=$2; shift 2 ;;
     --seed) seed=$2; shift 2 ;;
+    --layout) layout=$2; shift 2 ;;
+    --netlist) netlist=$2; shift 2 ;;
+    --edit) edit=$2; shift 2 ;;
     *) echo "xcheck: unknown argument $1"; exit 2 ;;
   esac
 done
 
+# Check the gate-level inputs
+gates=""
+[ -n "$layout$netlist" ] && gates=1
+if [ -n "$layout" ] && [ -n "$netlist" ]; then
+  echo "xcheck: give --layout or --netlist, not both"
+  exit 2
+fi
+if [ -n "$edit" ] && [ -z "$gates" ]; then
+  echo "xcheck: --edit needs --layout or --netlist"
+  exit 2
+fi
+for file in $layout $netlist $edit; do
+  [ -s "$file" ] || { echo "xcheck: FAIL, missing file $file"; exit 1; }
+done
+
 out=build/tb/xcheck
+[ -n "$gates" ] && out=build/tb/xcheck_netlist
 mkdir -p "$out"
 log=$out/$run.log
 rm -f "$log"
 
+if [ -n "$gates" ]; then
+  platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
+  [ -d "$platform/verilog/stdcell" ] || { echo "xcheck: FAIL, no cell models in $platform/verilog/stdcell"; exit 1; }
+  find "$out" -maxdepth 1 -type f -delete
+  design=$out/kumquat_bsel.v
+
+  # Write the netlist from the layout
+  if [ -n "$layout" ]; then
+    echo "xcheck: netlist from $layout"
+    LAYOUT=$layout NETLIST=$design \
+    LEF_FILES="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
+               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram7_256x256.lef \
+               $platform/lef/fakeram_256x128.lef" \
+      THREADS=4 timeout 1200 tools/router.sh scripts/write_netlist.tcl > "$out/netlist.log" 2>&1
+    [ -s "$design" ] || { echo "xcheck: FAIL, no netlist written, see $out/netlist.log"; exit 1; }
+  else
+    cp "$netlist" "$design"
+  fi
+
+  # Apply the case's edit to the copy
+  if [ -n "$edit" ]; then
+    echo "xcheck: netlist edited by $edit"
+    sed -f "$edit" "$design" > "$out/kumquat_bsel_edited.v"
+    cmp -s "$design" "$out/kumquat_bsel_edited.v" && { echo "xcheck: FAIL, the edit changed nothing"; exit 1; }
+    mv "$out/kumquat_bsel_edited.v" "$design"
+  fi
+  grep -q '^module kumquat_bsel ' "$design" || { echo "xcheck: FAIL, no module kumquat_bsel in the netlist"; exit 1; }
+
+  # Copy the kit's models of the cells used, renamed to their threshold voltage
+  # Take the flip-flops from tests/scan, whose outputs move only after every
+  # clock pin behind the zero-delay tree has seen the edge. The clock gate and
+  # the SRAMs come from tb/models.
+  models=$out/cell_models.v
+  cells=$(grep -oE '^ *[A-Za-z0-9]+_ASAP7_75t_(L|SL) ' "$design" | sort -u)
+  : > "$models"
+  for cell in $cells; do
+    base=${cell%_ASAP7_75t_*}
+    suffix=${cell##*_ASAP7_75t_}
+    case $base in
+      SDFH*|DFF*)
+        grep -qE "\(${cell}[,)]" tests/scan/scan_cells.sv || { echo "xcheck: FAIL, no model of $cell in tests/scan/scan_cells.sv"; exit 1; }
+        continue ;;
+      ICG*)
+        [ -f "tb/models/$cell.sv" ] || { echo "xcheck: FAIL, no model of $cell in tb/models"; exit 1; }
+        continue ;;
+    esac
+    awk -v name="${base}_ASAP7_75t_R" '$1 == "module" && $2 == name { keep = 1 } keep { print } keep && /^endmodule/ { keep = 0 }' \
+      "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/" > "$out/cell.v"
+    [ -s "$out/cell.v" ] || { echo "xcheck: FAIL, no model of $cell"; exit 1; }
+    cat "$out/cell.v" >> "$models"
+  done
+  rm -f "$out/cell.v"
+  instances=$(grep -cE '^ +[A-Za-z0-9_]+ +[^ (]+ +\(' "$design")
+  echo "xcheck: $instances instances, $(grep -c '^module' "$models") cell models in $models"
+
+  # Write a probe that names one flip-flop of the netlist
+  # The reference elaborates only if the netlist is the design under test.
+  probe_cell=$(grep -m 1 -oE '^ *SDFH[A-Za-z0-9]+_ASAP7_75t_(L|SL) +[^ ]+' "$design" | awk '{ print $2 }')
+  [ -n "$probe_cell" ] || { echo "xcheck: FAIL, no scan flip-flop in the netlist"; exit 1; }
+  probe_cell=${probe_cell#\\}
+  cat > "$out/netlist_probe.sv" <<PROBE
+module netlist_probe;
+  initial begin
+    #1;
+    \$display("xcheck: netlist elaborated, flip-flop %s holds %b", "$probe_cell", kumquat_bsel_tb.dut.\\$probe_cell .QN);
+  end
+endmodule
+PROBE
+fi
+
 # List the sources
 tops=kumquat_bsel_tb
-{
-  cat rtl/files.f
-  ls tb/models/*.sv
-  echo model/kumquat_model_pkg.sv
-  echo tb/kumquat_tb_pkg.sv
-  echo tb/kumquat_bsel_tb.sv
-} > "$out/files.f"
+if [ -n "$gates" ]; then
+  tops="$tops,netlist_probe"
+  {
+    echo rtl/kumquat_pkg.sv
+    echo "$models"
+    echo tests/scan/scan_cells.sv
+    ls tb/models/*.sv
+    echo "$design"
+    echo model/kumquat_model_pkg.sv
+    echo tb/kumquat_tb_pkg.sv
+    echo tb/kumquat_bsel_tb.sv
+    echo "$out/netlist_probe.sv"
+  } > "$out/files.f"
+else
+  {
+    cat rtl/files.f
+    ls tb/models/*.sv
+    echo model/kumquat_model_pkg.sv
+    echo tb/kumquat_tb_pkg.sv
+    echo tb/kumquat_bsel_tb.sv
+  } > "$out/files.f"
+fi
 if [ -n "$case_file" ]; then
   [ -f "$case_file" ] || { echo "xcheck: FAIL, no case file $case_file"; exit 1; }
   echo "$case_file" >> "$out/files.f"
@@ -42,8 +149,11 @@ done < "$out/files.f"
 
 # Simulate in four states
 echo "xcheck: four-state simulation of the $run run, seed $seed"
-tools/sim_fourstate.sh "$log" "$seed" "$out/files.f" "$tops" "+test=$run" "+seed=$seed" "+period_ns=${XCHECK_PERIOD_NS:-0.9042}"
+period=${XCHECK_PERIOD_NS:-0.9042}
+started=$(date +%s.%N)
+tools/sim_fourstate.sh "$log" "$seed" "$out/files.f" "$tops" "+test=$run" "+seed=$seed" +period_ns=$period
 status=$?
+ended=$(date +%s.%N)
 echo "xcheck: simulator exit status $status, log $log"
 
 # Judge the log
@@ -52,10 +162,30 @@ if [ ! -s "$log" ]; then
   echo "xcheck: FAIL, no log"
   exit 1
 fi
+if [ -n "$gates" ]; then
+  if grep -q "^xcheck: netlist elaborated" "$log"; then
+    grep -m 1 "^xcheck: netlist elaborated" "$log"
+  else
+    echo "xcheck: the netlist probe never ran"
+    failed=1
+  fi
+  if ! grep -q "^run $run, seed $seed" "$log"; then
+    echo "xcheck: the log does not show the $run run"
+    failed=1
+  fi
+fi
 if ! grep -q "reset released" "$log"; then
   echo "xcheck: the run never released reset"
   failed=1
 fi
+
+# Report the simulated and the wall time
+# The bench waits half a period at its 1 ps precision, so a cycle lasts 0.904 ns.
+cycles=$(grep -oE '^\[[0-9]+\]' "$log" | tail -1 | tr -d '[]')
+awk -v cycles="${cycles:-0}" -v period="$period" -v started="$started" -v ended="$ended" 'BEGIN {
+  half = int(period * 500 + 0.5) / 1000
+  printf "xcheck: %d cycles (%.2f us) simulated in %.1f s\n", cycles, cycles * 2 * half / 1000, ended - started
+}'
 unknown=$(grep -c "unknown control output" "$log")
 echo "xcheck: $unknown unknown control outputs after reset"
 grep -m 5 "unknown control output" "$log"
