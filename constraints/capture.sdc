# CLOCK
create_clock -name clk -period 941 [get_ports clk]

# MODE
set_case_analysis 1 [get_ports test_mode]  ;# test mode: synchronized reset held inactive
set_case_analysis 0 [get_ports scan_en]    ;# capture cycle: every scan flop takes D at speed, clock gates on their own enables

source constraints/common.sdc

set port_clock clk
source constraints/streams.sdc
source constraints/scan.sdc

# SCAN PORTS
set_false_path -from [get_ports {scan_in[*]}]  ;# the tester drives scan_in only while the chains shift
set_false_path -to [get_ports {scan_out[*]}]   ;# the tester strobes scan_out only while the chains shift
