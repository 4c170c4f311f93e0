/- result_out\[7\] /,/FIXED/ s/FIXED ( \([0-9]*\) \([0-9]*\) )/FIXED ( \1 300000 )/
