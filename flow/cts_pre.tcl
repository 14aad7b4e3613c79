# SHIFT CLOCK
# scan_clk shares the port with clk, and the tree builder takes one clock a pin. The tree is the same for
# both, and the SDC read after the tree brings scan_clk back.
delete_clock [get_clocks scan_clk]

# CLOCK WIRES
# The tree is routed on M4 and up. The platform's clock estimate of 51 ohm/um overstates such wires, so the
# tree is sized against M5, whose resistance is about 19 ohm/um.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, balanced only coarsely against the registers. The macros
# leave the clock net here and join the register tree's nearest leaf after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
      error "cts: [$inst getName] is not clocked by clk"
    }
    $pin disconnect
    lappend ::macro_clock_pins $pin
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins held off the tree"

# CLOCK GATE GROUPS
# A gate drives a register group of up to 1,152 registers spread over its unit, and the tree builder gave
# each gate a subtree of its own whose latency followed its size, up to 200 ps apart, which the balancing
# then made up with buffer chains. Each gate's registers are cut here into compact groups of at most 32
# registers within 30 um, and each group gets a copy of the gate at its middle, on the same enable, test
# enable and clock, so that every gated subtree is one leaf deep.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_size 32
set group_span [expr {30 * $dbu}]
set gates 0
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "cts: [[$iterm getInst] getName] on [$gated_net getName] has no place"
    }
    lappend loads [list $iterm $x $y]
  }
  incr gates

  # halve the loads across the longer side
  set pending [list $loads]
  set groups {}
  while {[llength $pending]} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set by_x [lsort -integer -index 1 $group]
    set by_y [lsort -integer -index 2 $group]
    set x_span [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
    set y_span [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
    if {[llength $group] < 2 || ([llength $group] <= $group_size && max($x_span, $y_span) <= $group_span)} {
      lappend groups $group
      continue
    }
    set sorted [expr {$x_span >= $y_span ? $by_x : $by_y}]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }

  # one gate per group, each at its group's median
  set master [$inst getMaster]
  set index 0
  foreach group $groups {
    set gate $inst
    if {$index} {
      set name [$inst getName]_group$index
      set gate [odb::dbInst_create $block $master $name]
      foreach term {CLK ENA SE} {
        [$gate findITerm $term] connect [[$inst findITerm $term] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_group$index]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      incr gate_copies
    }
    set middle [expr {[llength $group] / 2}]
    set x [expr {[lindex [lsort -integer -index 1 $group] $middle 1] - [$master getWidth] / 2}]
    set y [expr {[lindex [lsort -integer -index 2 $group] $middle 2] - [$master getHeight] / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
  }
}
detailed_placement
puts "cts: $gates clock gates, $gate_copies copies for compact register groups"

# An enable now reaches up to 150 gate copies across its unit. Unbuffered, such a net had a slew of 1.6 ns
# at the gates, so the nets are repaired before the tree is built.
estimate_parasitics -placement
repair_design
