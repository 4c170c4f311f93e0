diff --git a/scripts/scan_shift b/scripts/scan_shift
index 7e48f88..a087935 100755
--- a/scripts/scan_shift
+++ b/scripts/scan_shift
@@ -8,6 +8,8 @@ layout=""
 netlist=""
 scan_def=""
 edit=""
+scan_def_edit=""
+shorten_unload=""
 out=build/scan_shift
 seed=1
 while [ $# -gt 0 ]; do
@@ -16,6 +18,8 @@ while [ $# -gt 0 ]; do
     --netlist) netlist=$2; shift 2 ;;
     --scan-def) scan_def=$2; shift 2 ;;
     --edit) edit=$2; shift 2 ;;
+    --edit-scan-def) scan_def_edit=$2; shift 2 ;;
+    --shorten-unload) shorten_unload=$2; shift 2 ;;
     --out) out=$2; shift 2 ;;
     --seed) seed=$2; shift 2 ;;
     *) echo "scan shift: unknown argument $1"; exit 2 ;;
@@ -30,7 +34,7 @@ fail() {
 # Check the inputs
 [ -n "$layout$netlist" ] || fail "give --layout or --netlist"
 [ -n "$scan_def" ] || fail "give --scan-def"
-for file in $layout $netlist $scan_def $edit; do
+for file in $layout $netlist $scan_def $edit $scan_def_edit; do
   [ -s "$file" ] || fail "missing file $file"
 done
 platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
@@ -59,14 +63,54 @@ if [ -n "$edit" ]; then
   mv "$out/kumquat_bsel_edited.v" "$out/kumquat_bsel.v"
 fi
 
+# Copy the scan definition and apply the case's edit to the copy
+cp "$scan_def" "$out/scan_chains.def"
+if [ -n "$scan_def_edit" ]; then
+  echo "scan shift: scan definition edited by $scan_def_edit"
+  sed -f "$scan_def_edit" "$scan_def" > "$out/scan_chains.def"
+  cmp -s "$scan_def" "$out/scan_chains.def" && fail "the scan definition edit changed nothing"
+fi
+
 # Trace the chains for their lengths and polarities
-python3 scripts/scan_trace.py --netlist "$out/kumquat_bsel.v" --scan-def "$scan_def" \
-  --table "$out/chains.tsv" --plusargs "$out/plusargs.txt"
+python3 scripts/scan_trace.py --netlist "$out/kumquat_bsel.v" --scan-def "$out/scan_chains.def" \
+  --table "$out/chains.tsv" --plusargs "$out/plusargs.txt" --elements "$out/elements.tsv"
 trace_status=$?
 [ -s "$out/plusargs.txt" ] || fail "the trace wrote no chains"
+[ -s "$out/elements.tsv" ] && [ "$(wc -l < "$out/elements.tsv")" -gt 1 ] || fail "the trace wrote no chain elements"
+
+# Write the capture probes from the traced elements
+# Every instance is named as an escaped identifier, which also matches a
+# simple name.
+awk -F'\t' -v quote="'" '
+  FNR == 1 {
+    pass++
+    if (pass == 2) {
+      print "function automatic void describe_elements();"
+      for (chain in count) {
+        printf "    element_name[%d] = new[%d];\n", chain, count[chain]
+        printf "    to_scan_out[%d] = new[%d];\n", chain, count[chain]
+        printf "    capture_constant[%d] = new[%d];\n", chain, count[chain]
+        printf "    captured[%d] = new[%d];\n", chain, count[chain]
+        printf "    gate_after[%d] = new[%d];\n", chain, count[chain]
+      }
+    } else if (pass == 3) {
+      print "endfunction\n\ntask automatic read_captured();"
+    }
+    next
+  }
+  pass == 1 { count[$1] = $2 + 1 }
+  pass == 2 {
+    printf "    element_name[%d][%d] = \"%s\";\n", $1, $2, $3
+    printf "    to_scan_out[%d][%d] = 1%sb%d;\n", $1, $2, quote, $5
+    printf "    capture_constant[%d][%d] = %d;\n", $1, $2, $6 == "-" ? -1 : $6
+    printf "    gate_after[%d][%d] = 1%sb%d;\n", $1, $2, quote, $7
+  }
+  pass == 3 { printf "    captured[%d][%d] = dut.\\%s .%s;\n", $1, $2, $3, $4 }
+  END { print "endtask" }' "$out/elements.tsv" "$out/elements.tsv" "$out/elements.tsv" > "$out/scan_capture.svh"
+echo "scan shift: $(grep -c '^    captured\[.*dut' "$out/scan_capture.svh") capture probes in $out/scan_capture.svh"
 
 # Copy the kit's models of the cells used, renamed to their threshold voltage
-# The kit ships RVT models only. The scan flip-flops come from tests/scan
+# The kit ships RVT models only. The flip-flops come from tests/scan
 # instead, whose outputs move only after every clock pin behind the zero-delay
 # tree and gates has seen the edge, and the clock gate from tb/models.
 models=$out/cell_models.v
@@ -75,7 +119,12 @@ cells=$(grep -oE '^ *[A-Za-z0-9]+_ASAP7_75t_(L|SL) ' "$out/kumquat_bsel.v" | sor
 for cell in $cells; do
   base=${cell%_ASAP7_75t_*}
   suffix=${cell##*_ASAP7_75t_}
-  case $base in SDFH*|ICG*) continue ;; esac
+  case $base in
+    SDFH*|DFF*)
+      grep -qE "\(${cell}[,)]" tests/scan/scan_cells.sv || fail "no model of $cell in tests/scan/scan_cells.sv"
+      continue ;;
+    ICG*) continue ;;
+  esac
   awk -v name="${base}_ASAP7_75t_R" '$1 == "module" && $2 == name { keep = 1 } keep { print } keep && /^endmodule/ { keep = 0 }' \
     "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/" > "$out/cell.v"
   [ -s "$out/cell.v" ] || fail "no model of $cell"
@@ -86,6 +135,7 @@ echo "scan shift: $(grep -c '^module' "$models") cell models in $models"
 
 # List the sources
 {
+  echo "+incdir+$out"
   echo "$models"
   echo tests/scan/scan_cells.sv
   ls tb/models/*.sv
@@ -96,7 +146,9 @@ echo "scan shift: $(grep -c '^module' "$models") cell models in $models"
 # Simulate in shift mode
 log=$out/simulation.log
 echo "scan shift: simulating, log $log"
-timeout 1200 tools/sim_fourstate.sh "$log" "$seed" "$out/files.f" scan_shift_tb -nospecify $(cat "$out/plusargs.txt")
+extra=""
+[ -n "$shorten_unload" ] && extra="+shorten_unload=$shorten_unload"
+timeout 1200 tools/sim_fourstate.sh "$log" "$seed" "$out/files.f" scan_shift_tb -nospecify $(cat "$out/plusargs.txt") $extra
 status=$?
 grep -E '^(scan shift:|ERROR)' "$log"
 echo "scan shift: simulator exit status $status"
@@ -109,6 +161,35 @@ grep -q '^SCAN PASS$' "$log" || { grep -m 1 'SCAN FAIL' "$log"; failed=1; }
 passed=$(grep -c 'random bits right' "$log")
 echo "scan shift: $passed of 16 chains shifted every bit right"
 [ "$passed" -eq 16 ] || failed=1
+
+# Hold every chain's capture line against its traced length
+# A chain without its line, or with fewer bits than elements, fails.
+unloaded=$(awk -F'\t' '
+  FNR == NR { if (FNR > 1) traced[$1] = $2; next }
+  /^scan shift: chain +[0-9]+, capture, [0-9]+ captured bits right/ {
+    split($0, words, /[ ,]+/)
+    chain = words[4]
+    if (chain in seen) { repeated = 1 }
+    seen[chain] = 1
+    if ((chain in traced) && words[6] == traced[chain]) { right++ }
+  }
+  END { print repeated ? -1 : right + 0 }' "$out/chains.tsv" "$log")
+echo "scan shift: $unloaded of 16 chains unloaded every captured bit right"
+[ "$unloaded" -eq 16 ] || failed=1
+
+# Hold every chain to its capture cycle line
+held=$(awk -F'\t' '
+  FNR == NR { if (FNR > 1) traced[$1] = 1; next }
+  /^scan shift: chain +[0-9]+, capture cycle right,/ {
+    split($0, words, /[ ,]+/)
+    chain = words[4]
+    if (chain in seen) { repeated = 1 }
+    seen[chain] = 1
+    if (chain in traced) { right++ }
+  }
+  END { print repeated ? -1 : right + 0 }' "$out/chains.tsv" "$log")
+echo "scan shift: $held of 16 chains showed the capture cycle right at scan_out"
+[ "$held" -eq 16 ] || failed=1
 if [ "$failed" -ne 0 ]; then
   echo "scan shift: FAIL"
   exit 1
diff --git a/scripts/scan_trace.py b/scripts/scan_trace.py
index 82fb3d3..cf713b1 100644
--- a/scripts/scan_trace.py
+++ b/scripts/scan_trace.py
@@ -10,6 +10,7 @@ BUFFER = re.compile(r"^(BUF|HB)")
 INVERTER = re.compile(r"^INV")
 AND_GATE = re.compile(r"^AND2")
 SCAN_FLOP = re.compile(r"^SDFH")
+FLOP = re.compile(r"^DFF")
 INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
 PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
 ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
@@ -84,18 +85,19 @@ class Netlist:
 
     def follow(self, start, reached, high):
         """Walk from a net through buffers, inverters and enabled AND gates"""
-        queue = deque([(start, 0, 0)])
+        queue = deque([(start, 0, 0, None)])
         seen = {start}
         while queue:
-            net, inverters, cells = queue.popleft()
+            net, inverters, cells, after_gate = queue.popleft()
             if reached(None, None, net):
-                return inverters, cells
+                return inverters, cells, after_gate
             for instance, pin in self.loads[net]:
                 if reached(instance, pin, net):
-                    return inverters, cells
+                    return inverters, cells, after_gate
                 master = self.cells[instance]
                 output = None
                 inverting = 0
+                gated = after_gate
                 if pin == "A" and BUFFER.match(master):
                     output = self.net(instance, "Y")
                 elif pin == "A" and INVERTER.match(master):
@@ -105,9 +107,12 @@ class Netlist:
                     other = self.net(instance, "B" if pin == "A" else "A")
                     if other in high:
                         output = self.net(instance, "Y")
+                        gated = 0
+                if gated is not None:
+                    gated += inverting
                 if output and output not in seen:
                     seen.add(output)
-                    queue.append((output, inverters + inverting, cells + 1))
+                    queue.append((output, inverters + inverting, cells + 1, gated))
         return None
 
 
@@ -128,7 +133,11 @@ def read_chains(path):
                 current["stop"] = plain(words[3])
                 current = None
             elif current and len(words) >= 2 and words[1] == "(" and words[0] != "+":
-                current["flops"].append(plain(words[0]))
+                pins = {"IN": "SI", "OUT": "QN"}
+                for position in range(1, len(words) - 2):
+                    if words[position] == "(" and words[position + 1] in pins:
+                        pins[words[position + 1]] = words[position + 2]
+                current["flops"].append((plain(words[0]), pins["IN"], pins["OUT"]))
     return chains
 
 
@@ -139,20 +148,25 @@ def main():
     parser.add_argument("--chains", type=int, default=16)
     parser.add_argument("--table", required=True)
     parser.add_argument("--plusargs", required=True)
+    parser.add_argument("--elements", help="per-element table for the capture test")
     options = parser.parse_args()
 
     # Read both inputs
     netlist = Netlist(options.netlist)
     chains = read_chains(options.scan_def)
     scan_flops = {name for name, master in netlist.cells.items() if SCAN_FLOP.match(master)}
+    plain_flops = {name for name, master in netlist.cells.items() if FLOP.match(master)}
     print(f"scan trace: {len(netlist.cells)} cells, {len(scan_flops)} scan flip-flops, "
           f"{len(chains)} chains in the scan definition")
+    if plain_flops:
+        print(f"scan trace: {len(plain_flops)} flip-flops without scan")
     high = netlist.high_in_shift()
     print(f"scan trace: scan_en reaches {len(high)} nets without inversion")
 
     # Trace each chain in the order of the scan definition
     faults = 0
     rows = []
+    elements = []
     listed = defaultdict(int)
     for index in range(options.chains):
         chain = chains.get(f"chain{index}")
@@ -169,36 +183,65 @@ def main():
         inverters = 0
         broken = None
         source = netlist.root(start)
-        for flop in chain["flops"]:
+        segments = []
+        for flop, _, _ in chain["flops"]:
             listed[flop] += 1
-        for flop in chain["flops"]:
-            if flop not in scan_flops:
-                broken = f"{flop} is not a scan flip-flop of the netlist"
+        for flop, in_pin, out_pin in chain["flops"]:
+            if flop not in scan_flops and flop not in plain_flops:
+                kind = "scan flip-flop" if in_pin == "SI" else "flip-flop"
+                broken = f"{flop} is not a {kind} of the netlist"
                 break
-            found = netlist.follow(source, lambda instance, pin, net, flop=flop: instance == flop and pin == "SI", high)
+            if out_pin not in ("Q", "QN"):
+                broken = f"{flop} is listed with output {out_pin}, which is neither Q nor QN"
+                break
+            found = netlist.follow(source, lambda instance, pin, net, flop=flop, in_pin=in_pin:
+                                   instance == flop and pin == in_pin, high)
             if found is None:
-                broken = f"SI of {flop} is not reached"
+                broken = f"{in_pin} of {flop} is not reached"
                 break
             inverters += found[0]
-            source = netlist.net(flop, "QN")
+            segments.append(found)
+            source = netlist.net(flop, out_pin)
+            if source is None:
+                broken = f"{out_pin} of {flop} is not connected"
+                break
+        last = None
         if broken is None:
             target = netlist.root(stop)
-            found = netlist.follow(source, lambda instance, pin, net: instance is None and net == target, high)
-            if found is None:
+            last = netlist.follow(source, lambda instance, pin, net: instance is None and net == target, high)
+            if last is None:
                 broken = f"{stop} is not reached from the last flip-flop"
             else:
-                inverters += found[0]
+                inverters += last[0]
         length = len(chain["flops"])
-        inversion = (length + inverters) % 2
+        inverting_flops = sum(out_pin == "QN" for _, _, out_pin in chain["flops"])
+        inversion = (inverting_flops + inverters) % 2
         if broken:
             print(f"scan trace: FAIL, chain {index} is broken: {broken}")
             faults += 1
             rows.append((index, length, inverters, length % 2, "broken"))
             continue
-        print(f"scan trace: chain {index:2d}, {length} flip-flops, {inverters} inverters, "
+        without_scan = sum(flop not in scan_flops for flop, _, _ in chain["flops"])
+        extra = f" ({without_scan} without scan)" if without_scan else ""
+        print(f"scan trace: chain {index:2d}, {length} flip-flops{extra}, {inverters} inverters, "
               f"{'inverted' if inversion else 'not inverted'}")
         rows.append((index, length, inverters, inversion, "traced"))
 
+        # Count the inversions from each output to scan_out, backwards
+        # A flip-flop without scan that is fed through the scan_en gate loads a
+        # constant in capture, so its own captured state is known too.
+        to_out = last[0]
+        for position in range(length - 1, -1, -1):
+            flop, in_pin, out_pin = chain["flops"][position]
+            captured = "-"
+            after_gate = segments[position][2]
+            if flop not in scan_flops and after_gate is not None:
+                captured = str((after_gate + (out_pin == "QN")) % 2)
+            behind = last if position == length - 1 else segments[position + 1]
+            gate_after = int(behind[2] is not None)
+            elements.append((index, position, flop, out_pin, to_out % 2, captured, gate_after))
+            to_out += segments[position][0] + (out_pin == "QN")
+
     # Every scan flip-flop on exactly one chain
     unlisted = scan_flops - set(listed)
     repeated = [flop for flop, count in listed.items() if count > 1]
@@ -206,6 +249,14 @@ def main():
         print(f"scan trace: FAIL, {len(unlisted)} scan flip-flops on no chain, {len(repeated)} on more than one")
         faults += 1
 
+    # Flip-flops without scan on no chain
+    # The block is full scan, so such a flip-flop is an element that the scan
+    # definition left out.
+    stray = sorted(plain_flops - set(listed))
+    if stray:
+        print(f"scan trace: FAIL, {len(stray)} flip-flops without scan on no chain, first {stray[0]}")
+        faults += 1
+
     # Write the expected lengths and polarities
     with open(options.table, "w") as stream:
         stream.write("chain\tlength\tinverters\tinversion\ttrace\n")
@@ -214,6 +265,11 @@ def main():
     with open(options.plusargs, "w") as stream:
         for index, length, _, inversion, _ in rows:
             stream.write(f"+length{index}={length} +invert{index}={inversion}\n")
+    if options.elements:
+        with open(options.elements, "w") as stream:
+            stream.write("chain\tposition\tinstance\toutput\tto_scan_out\tcaptured\tgate_after\n")
+            for element in sorted(elements):
+                stream.write("\t".join(str(value) for value in element) + "\n")
     print(f"scan trace: {faults} faults")
     return 1 if faults else 0
 
diff --git a/tests/scan/scan_cells.sv b/tests/scan/scan_cells.sv
index d3c7c5b..b31f943 100644
--- a/tests/scan/scan_cells.sv
+++ b/tests/scan/scan_cells.sv
@@ -18,3 +18,20 @@ endmodule
 `SCAN_FLOP(SDFHx4_ASAP7_75t_SL)
 
 `undef SCAN_FLOP
+
+// Flip-flops without scan, updated the same way
+`define FLOP(name, out, value) \
+module name (output logic out, input logic D, input logic CLK); \
+  always_ff @(posedge CLK) out <= value; \
+endmodule
+
+`FLOP(DFFHQNx1_ASAP7_75t_L, QN, !D)
+`FLOP(DFFHQNx2_ASAP7_75t_L, QN, !D)
+`FLOP(DFFHQNx3_ASAP7_75t_L, QN, !D)
+`FLOP(DFFHQx4_ASAP7_75t_L, Q, D)
+`FLOP(DFFHQNx1_ASAP7_75t_SL, QN, !D)
+`FLOP(DFFHQNx2_ASAP7_75t_SL, QN, !D)
+`FLOP(DFFHQNx3_ASAP7_75t_SL, QN, !D)
+`FLOP(DFFHQx4_ASAP7_75t_SL, Q, D)
+
+`undef FLOP
diff --git a/tests/scan/scan_shift_tb.sv b/tests/scan/scan_shift_tb.sv
index ead4999..529049a 100644
--- a/tests/scan/scan_shift_tb.sv
+++ b/tests/scan/scan_shift_tb.sv
@@ -23,6 +23,20 @@ module scan_shift_tb;
   bit invert [CHAINS];
   int longest;
   int failures;
+  int shorten_unload;
+
+  // Chain elements, from the scan trace
+  string element_name [CHAINS][];
+  bit    to_scan_out [CHAINS][];
+  int    capture_constant [CHAINS][];
+  logic  captured [CHAINS][];
+  logic  loaded [CHAINS][];
+  bit    gate_after [CHAINS][];
+
+  // scan_out around the capture edge
+  logic  shown_loaded [CHAINS];
+  logic  capture_cycle_out [CHAINS];
+  logic  after_edge_out [CHAINS];
 
   kumquat_bsel dut (
     .clk        (clk),
@@ -40,6 +54,9 @@ module scan_shift_tb;
   // Shift clock, 100 MHz
   always #5 clk = ~clk;
 
+  // Element names, polarities, captured states and gates, written by scripts/scan_shift
+  `include "scan_capture.svh"
+
   // Return the next value of a 32-bit xorshift sequence
   function automatic logic [31:0] next_random(logic [31:0] state);
     state ^= state << 13;
@@ -91,6 +108,10 @@ module scan_shift_tb;
       longest = (length[chain] > longest) ? length[chain] : longest;
     end
     $display("scan shift: %0d chains, longest %0d flip-flops, scan_en high, rst_n low", CHAINS, longest);
+    if (!$value$plusargs("shorten_unload=%d", shorten_unload)) begin
+      shorten_unload = -1;
+    end
+    describe_elements();
     failures = 0;
 
     // Time one bit through each chain
@@ -145,6 +166,183 @@ module scan_shift_tb;
       end
     end
 
+    // Load a pattern, capture once and read every flip-flop
+    shift("capture load", 1'b0, longest, sent, seen);
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      shown_loaded[chain] = sent[chain][longest - length[chain]] ^ invert[chain];
+    end
+    @(negedge clk);
+    read_captured();
+    loaded = captured;
+    scan_en = 1'b0;
+    $display("scan shift: capture cycle, scan_en low, rst_n %b", rst_n);
+
+    // Sample scan_out in the capture cycle and just after its edge
+    #1;
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      capture_cycle_out[chain] = scan_out[chain];
+    end
+    @(posedge clk);
+    #1;
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      after_edge_out[chain] = scan_out[chain];
+    end
+
+    // Raise scan_en 2 ns after the capture edge
+    // The first unload bit is then strobed at the next falling edge like every
+    // later one. Without the register after the gate it is the last scan
+    // flip-flop's own value, which shows only once scan_en is high.
+    #1;
+    read_captured();
+    scan_en = 1'b1;
+    shift("capture unload", 1'b0, longest, sent, seen);
+
+    // Compare each element's captured state at scan_out, last element first
+    begin
+      int total_ones;
+      int total_zeros;
+      int total_unknown;
+      int changed;
+      int flops;
+      total_ones = 0;
+      total_zeros = 0;
+      total_unknown = 0;
+
+      // Count the flip-flops that the capture edge changed
+      // A capture that changed nothing would unload the loaded pattern and
+      // still match, so it fails.
+      changed = 0;
+      flops = 0;
+      for (int chain = 0; chain < CHAINS; chain++) begin
+        for (int position = 0; position < captured[chain].size(); position++) begin
+          flops++;
+          changed += (captured[chain][position] !== loaded[chain][position]);
+        end
+      end
+      if (changed == 0) begin
+        $error("scan shift: capture, none of %0d flip-flops changed at the capture edge", flops);
+        failures++;
+      end else begin
+        $display("scan shift: capture, %0d of %0d flip-flops changed at the capture edge", changed, flops);
+      end
+
+      for (int chain = 0; chain < CHAINS; chain++) begin
+        int elements;
+        int unloaded;
+        int misses;
+        int unknown;
+        string first_unknown;
+        elements = captured[chain].size();
+        unloaded = (chain == shorten_unload) ? length[chain] - 1 : length[chain];
+        if (unloaded > elements) begin
+          unloaded = elements;
+        end
+        misses = 0;
+        unknown = 0;
+        for (int cycle = 0; cycle < unloaded; cycle++) begin
+          int position;
+          logic expected;
+          position = elements - 1 - cycle;
+          expected = captured[chain][position] ^ to_scan_out[chain][position];
+          if ($isunknown(captured[chain][position])) begin
+            if (unknown == 0) begin
+              first_unknown = element_name[chain][position];
+            end
+            unknown++;
+          end else if (captured[chain][position]) begin
+            total_ones++;
+          end else begin
+            total_zeros++;
+          end
+          if (seen[chain][cycle] !== expected) begin
+            if (misses < REPORTED_MISSES) begin
+              $display("scan shift: chain %0d, unload cycle %0d, %s captured %b, scan_out %b, expected %b",
+                       chain, cycle, element_name[chain][position], captured[chain][position],
+                       seen[chain][cycle], expected);
+            end
+            misses++;
+          end
+        end
+        total_unknown += unknown;
+        if (unknown > 0) begin
+          $display("scan shift: chain %2d, capture, %0d unknown, first %s", chain, unknown, first_unknown);
+        end
+
+        // Check the flip-flops that load a constant through the scan_en gate
+        for (int position = 0; position < elements; position++) begin
+          if (capture_constant[chain][position] < 0) begin
+            continue;
+          end
+          if (captured[chain][position] !== 1'(capture_constant[chain][position])) begin
+            $error("scan shift: chain %0d, capture, %s captured %b, expected %0d",
+                   chain, element_name[chain][position], captured[chain][position],
+                   capture_constant[chain][position]);
+            failures++;
+          end else begin
+            $display("scan shift: chain %2d, capture, %s loaded %0d through the scan_en gate",
+                     chain, element_name[chain][position], capture_constant[chain][position]);
+          end
+        end
+
+        if (elements != length[chain]) begin
+          $error("scan shift: chain %0d, capture, %0d elements traced, chain length %0d",
+                 chain, elements, length[chain]);
+          failures++;
+        end else if (unloaded < elements) begin
+          $error("scan shift: chain %0d, capture, %0d of %0d elements unloaded", chain, unloaded, elements);
+          failures++;
+        end else if (misses > 0) begin
+          $error("scan shift: chain %0d, capture, %0d of %0d captured bits wrong, %0d unknown",
+                 chain, misses, unloaded, unknown);
+          failures++;
+        end else begin
+          $display("scan shift: chain %2d, capture, %0d captured bits right, %0d unknown",
+                   chain, unloaded, unknown);
+        end
+      end
+      $display("scan shift: capture, %0d ones, %0d zeros, %0d unknown", total_ones, total_zeros, total_unknown);
+    end
+
+    // Check scan_out in the capture cycle and the cycle after it
+    // A gate behind the last element holds scan_out low while scan_en is low.
+    // A register fed through the gate holds its last shifted bit until the
+    // capture edge and then loads 0, which must show both before and after
+    // scan_en rises.
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      int last;
+      string form;
+      logic expected;
+      bit registered;
+      bit right;
+      last = captured[chain].size() - 1;
+      if (last < 0) begin
+        $error("scan shift: chain %0d, capture cycle, no traced elements", chain);
+        failures++;
+        continue;
+      end
+      registered = (capture_constant[chain][last] >= 0);
+      if (gate_after[chain][last]) begin
+        form = "gate last";
+        expected = 1'b0;
+      end else begin
+        form = registered ? "register last" : "flip-flop last";
+        expected = shown_loaded[chain];
+      end
+      right = (capture_cycle_out[chain] === expected);
+      if (registered) begin
+        right &= (after_edge_out[chain] === 1'b0) && (seen[chain][0] === 1'b0);
+      end
+      if (!right) begin
+        $error("scan shift: chain %0d, capture cycle, %s, scan_out %b, then %b with scan_en low and %b at the first strobe, expected %b then %s",
+               chain, form, capture_cycle_out[chain], after_edge_out[chain], seen[chain][0], expected,
+               registered ? "0" : "either");
+        failures++;
+      end else begin
+        $display("scan shift: chain %2d, capture cycle right, %s, scan_out %b%s",
+                 chain, form, capture_cycle_out[chain], registered ? ", then 0 after the edge" : "");
+      end
+    end
+
     // Give the verdict
     if (failures == 0) begin
       $display("SCAN PASS");
