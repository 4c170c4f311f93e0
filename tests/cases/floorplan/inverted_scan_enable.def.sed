# Feed the scan_out gate of chain 5 from an inverter on scan_en, so that it would
# pass the chain in functional mode and block it in shift: chain 5 must fail
s/( scan_out_gate_5 B ) /( case_enable_inverter A ) /
/^    - scan_out_gate_5 AND2x2_ASAP7_75t_L/a\    - case_enable_inverter INVx1_ASAP7_75t_L + PLACED ( 63828 1350 ) FS ;
/^    - scan_out_gated_5 /a\    - case_inverted_enable ( case_enable_inverter Y ) ( scan_out_gate_5 B ) + USE SIGNAL ;
