s/( u_transform\.row_real\\\[0\\\]\\\[3\\\]\\\[1\\\]\$_DFF_P_ CLK ) //
s/( u_chain\.chain_west\\\[0\\\]\$_DFF_P_ CLK ) /&( u_transform.row_real\\[0\\]\\[3\\]\\[1\\]$_DFF_P_ CLK ) /
