# REGISTER ARRAYS
# The front end reads register arrays written in loops as memories, and the memory passes would name their
# flops by merged word and shifted bit. Mapping the arrays here keeps each flop's RTL name for the
# equivalence checks. Tcl's own proc hides the Yosys pass of that name.
yosys proc
opt_clean
memory_collect
memory_map
