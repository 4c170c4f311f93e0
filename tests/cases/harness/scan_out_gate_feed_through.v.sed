# Port buffer of scan_out[5] fed from the scan_en gate, past its repeaters and register
s/scan_out_buffer_5 (\.A(scan_out_registered_5)/scan_out_buffer_5 (.A(scan_out_gated_5)/
