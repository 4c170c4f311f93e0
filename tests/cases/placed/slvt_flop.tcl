# Turn one scan flop into its SLVT twin

set block [ord::get_db_block]
set twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
        $inst swapMaster $twin
        break
    }
}
