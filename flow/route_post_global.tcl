# After global routing

# Write the globally routed placement for its picture
write_def $::env(RESULTS_DIR)/5_1_grt.def
