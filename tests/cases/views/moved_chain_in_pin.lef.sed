# Move chain_in[0] one track north, which the pin comparison must fail
/^  PIN chain_in\[0\]$/,/^  END chain_in\[0\]$/ s/RECT  0 2.208 0.5 2.232 ;/RECT  0 2.352 0.5 2.376 ;/
