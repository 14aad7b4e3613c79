# CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]

# MODE
set_case_analysis 1 [get_ports test_mode]  ;# test mode: synchronized reset held inactive
set_case_analysis 1 [get_ports scan_en]    ;# shift: every scan flop takes SI and every clock gate is open

source constraints/common.sdc

set port_clock scan_clk
source constraints/scan.sdc
source constraints/streams.sdc

# STREAM PORTS
set_false_path -from $stream_inputs                                ;# the neighbours' streams are not sampled while the chains shift
set_false_path -to [get_ports {s_cur_tready s_ref_tready}]         ;# the neighbours ignore tready while the chains shift
set_false_path -to $result_outputs                                 ;# the neighbours ignore the results while the chains shift
