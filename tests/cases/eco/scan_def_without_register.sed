/^ *scan_out_register_5 /d
