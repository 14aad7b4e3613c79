# CLOCK TREE
# Scan chains are stitched after the tree, by clock group.
export PRE_CTS_TCL            = flow/cts_pre.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_SNAPSHOTS          = 1

