# Move one beam buffer onto another

set block [ord::get_db_block]
set lower [$block findInst {u_buffer.g_panel\[0\].u_memory.u_macro}]
set upper [$block findInst {u_buffer.g_panel\[2\].u_memory.u_macro}]
lassign [$lower getLocation] x y
$upper setPlacementStatus PLACED
$upper setLocation $x [expr {$y + 1000}]
$upper setPlacementStatus FIRM
