# Copy one site east

set site_width 0.054
set block [ord::get_db_block]
set inst [$block findInst u_copy1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round($site_width * [$block getDbUnitsPerMicron])}] $y
$inst setPlacementStatus FIRM
