# Clock tree preparation

set block [ord::get_db_block]

# Check that scan_en reaches the flops through a buffer tree
set scan_en_nets [list [[$block findBTerm scan_en] getNet]]
set scan_en_buffers 0
set scan_en_fanout 0
while { [llength $scan_en_nets] > 0 } {
  set scan_en_nets [lassign $scan_en_nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      incr scan_en_buffers
      lappend scan_en_nets [[$inst findITerm Y] getNet]
    }
  }
  set scan_en_fanout [expr {max($scan_en_fanout, $loads)}]
}
if { $scan_en_fanout > 100 } {
  error "scan: a scan_en net drives $scan_en_fanout pins, so scan_en has no buffer tree"
}
puts "scan: scan_en tree of $scan_en_buffers buffers and inverters, largest fanout $scan_en_fanout"

# Price clock wires as M5
# The platform prices them at 51 ohm/um, more than twice what M5 has, and the
# tree builder then sizes for a tree far slower than it will be.
set_wire_rc -clock -layer M5

# Root the tree on the largest LVT buffer
set_cts_config -root_buf BUFx24_ASAP7_75t_L

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. cts_post.tcl hangs each one on a register leaf instead.
set ::cts_macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    error "clock tree: macro [$inst getName] has no clock"
  }
  lappend ::cts_macro_clocks [$inst getName]
  $pin disconnect
}
puts "clock tree: [llength $::cts_macro_clocks] macro clock pins taken off the tree"
