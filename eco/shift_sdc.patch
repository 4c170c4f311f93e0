--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -37,11 +37,3 @@
 # Outputs
 set_output_delay {*}$outside -max 5000 [get_ports {chain_out* result_out* scan_out*}]
 set_output_delay {*}$outside -min 0 [get_ports {chain_out* result_out* scan_out*}]
-
-# Scan enable to scan_out
-# scan_out is each chain's last flip-flop gated by scan_en, a feed-through that
-# the half-period budgets at both ports leave no time for. Its value is free from
-# the first cycle with scan_en high and must be low again only from the second
-# cycle after scan_en falls, so the feed-through gets two shift cycles.
-set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_ports scan_out*]
-set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_ports scan_out*]
