0,/\$_DFF_P_\t/{/\$_DFF_P_\t/d}
