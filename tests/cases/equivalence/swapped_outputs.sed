s/\.Y(chain_out\[0\])/.Y(swapped_output)/
s/\.Y(chain_out\[1\])/.Y(chain_out[0])/
s/\.Y(swapped_output)/.Y(chain_out[1])/
