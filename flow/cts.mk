# Clock tree settings

export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl

# LVT clock buffers
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Repair once the SDC has been read against the built tree
export SKIP_CTS_REPAIR_TIMING = 1

# Clock each SRAM this far ahead of its launching registers, in ps at FF
# Its inputs ask 50 ps of hold, about 35 ps more than a register's
# clock-to-output and the wire give at FF. At SS that is about 55 ps, which
# keeps the macros within 80 ps of the latest register.
export CTS_MACRO_CLOCK_ADVANCE = 35
