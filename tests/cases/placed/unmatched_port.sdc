# Functional constraints with a load on a port that does not exist

source constraints/func.sdc
set_load 4 [get_ports chain_output*]
