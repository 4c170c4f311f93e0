# Interface bit cut from timing

set_false_path -through [get_pins {u_copy2/result_in[3]}]
