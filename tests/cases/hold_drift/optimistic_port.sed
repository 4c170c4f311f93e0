s/^\(chain_out\[0\]\toutput\t\)[-0-9.]*$/\1999.00/
