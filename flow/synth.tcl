# ABC DELAY TARGET
# The stock mapping script gives ABC no delay target, and it recovers area on every cone until it is about
# as slow as the deepest cone of the design, 730 ps at SS without wires. Thousands of paths then had under
# 200 ps left for wires, clock skew and setup, and adders that the prefix map had made fast came back as
# ripple carries. The mapping here uses ABC's map command with a required time instead. At 480 ps the
# netlist had 3% more cells than the stock one and did not route globally; at 560 ps it has 3% fewer.
set abc_delay_target 560

proc abc {args} {
  global abc_delay_target
  set script $::env(OBJECTS_DIR)/abc_target.script
  set output [open $script w]
  puts $output "strash\ndch\nmap -D $abc_delay_target\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
  close $output
  set index [lsearch -exact $args -script]
  yosys abc {*}[lreplace $args [expr {$index + 1}] [expr {$index + 1}] $script]
}

source $::env(SCRIPTS_DIR)/synth.tcl
