# Abstract of the block

# Keep the exact shapes within 2 um of the outline and close the rest of each layer,
# so that abutted copies touch only at their matched pins.
write_abstract_lef -bloat_factor 0 -edge_detail 2 $abstract_lef
