0,/( [^ ]*\$_DFF_P_ CLK ) /s/( [^ ]*\$_DFF_P_ CLK ) //
