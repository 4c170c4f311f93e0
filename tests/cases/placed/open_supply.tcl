# Take one SRAM off its supply

set block [ord::get_db_block]
set macro [$block findInst {u_correlation.u_average.memory\[1\].u_memory.u_macro}]
[$macro findITerm VDD] disconnect
