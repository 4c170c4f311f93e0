# Clock tree settings

export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
export CTS_SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# LVT clock buffers
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Repair once the SDC has been read against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
