s/^\( *scan_out_register_5 ( IN D ) ( OUT \)Q )/\1QN )/
