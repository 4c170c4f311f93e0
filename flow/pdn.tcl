# Power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7} {
    add_pdn_stripe -grid core -layer $layer -width $::env(PDN_${layer}_WIDTH) -spacing $::env(PDN_${layer}_SPACING) \
        -pitch $::env(PDN_${layer}_PITCH) -offset $::env(PDN_${layer}_OFFSET)
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts apart, because the default array breaks the via spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Memories: M5 straps across their M4 supply pins
define_pdn_grid -name memories -macro -cells {fakeram.*} -voltage_domains CORE -halo $::env(FLOOR_MACRO_HALO_X)
add_pdn_stripe -grid memories -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
    -pitch $::env(PDN_MACRO_M5_PITCH) -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
