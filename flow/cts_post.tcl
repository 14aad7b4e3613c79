# MACRO CLOCK PINS
# Each macro gets a clock buffer of its own at its clock pin, fed from the net that feeds the nearest leaf
# buffer of the ungated tree. The balancing below then brings it to the registers' arrival. Joined to a
# register leaf directly, the macros' 30 fF pins and long wires made them 240 ps late on the global routes.
set block [ord::get_db_block]
set leaves {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set feeds_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      # Dummy loads that balance the tree have no output net.
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    } elseif {[string match SDFH* $master]} {
      set feeds_register 1
    }
  }
  set driver [$net getFirstOutput]
  if {$feeds_register && $driver ne "NULL"} {
    lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  }
}
if {![llength $leaves]} {
  error "cts: no leaf of the clock tree found"
}

foreach pin $::macro_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set name clkbuf_[[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block ${name}_clk]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  puts "cts: [[$pin getInst] getName] clocked by $name from [$parent getName]"
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean clock arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement
source flow/clock_balance.tcl
detailed_placement

# TIMING REPAIR
# The HB delay cells are freed for hold repair alone; the macro inputs need several buffers' worth of delay.
estimate_parasitics -placement
repair_timing_helper -setup
# Hold repair may add buffers for 1.5% of the instances. On the tree of ef352e8 it had all but one end
# repaired with 2,627 buffers (1.2%) and then kept adding buffers around that end without a gain; bounds on
# passes and iterations did not stop it. The bound ends the command with an error, which is reported here.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing_helper -hold -max_buffer_percent 1.5} message]} {
  puts "cts: hold repair stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
