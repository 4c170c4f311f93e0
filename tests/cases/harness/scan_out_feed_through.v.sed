# Port buffer of scan_out[5] fed from the gate side of its register
s/scan_out_buffer_5 (\.A(scan_out_registered_5)/scan_out_buffer_5 (.A(scan_out_repeater_5_net_4)/
