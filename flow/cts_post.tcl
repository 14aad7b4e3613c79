# TREE BUFFERS AT THEIR LOADS
# Legalization pushes the tree builder's buffers out of the macros, up to 110 um from the registers that
# they drive, so every buffer of the tree that drives registers moves to the median of its loads, before
# the macros join and the leaves are balanced.
# The builder also caps a cluster by load alone, and a few leaves of gated clocks hold registers up to
# 138 um apart, whose far ends miss the clock slew limit. Such a leaf is halved across its longer side
# until no group spans more than 50 um, and each further group gets a copy of the leaf's buffer on the
# same input net, so the tree keeps its depth.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {50 * $dbu}]
set moved 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads {}
  set registers 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr registers }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend loads [list $iterm $x $y]
    }
  }
  if {!$registers} continue

  # halve wide groups
  set pending [list $loads]
  set groups {}
  while {[llength $pending]} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set by_x [lsort -integer -index 1 $group]
    set by_y [lsort -integer -index 2 $group]
    set x_span [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
    set y_span [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
    if {[llength $group] < 2 || max($x_span, $y_span) <= $span_limit} {
      lappend groups $group
      continue
    }
    set sorted [expr {$x_span >= $y_span ? $by_x : $by_y}]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }

  # one buffer per group, each at its group's median
  set master [$inst getMaster]
  set input_net [[$inst findITerm A] getNet]
  set index 0
  foreach group $groups {
    set buffer $inst
    if {$index} {
      set name [$inst getName]_part$index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      incr copies
    }
    set middle [expr {[llength $group] / 2}]
    set x [expr {[lindex [lsort -integer -index 1 $group] $middle 1] - [$master getWidth] / 2}]
    set y [expr {[lindex [lsort -integer -index 2 $group] $middle 2] - [$master getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  incr moved
}
detailed_placement
puts "cts: $moved tree buffers moved to their loads, $copies copies for wide leaves"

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

# BRANCH WIRES
# Moved to their registers, a few leaf buffers ended over 100 um from the branch buffer that feeds them,
# on a net that also reaches the F macros' clock buffers. On the global routes of 0a82a45 that net had a
# slew of 513 ps and a wire delay of 171 ps at the fast corner, and the two worst hold ends sat behind it.
# A tree buffer farther than 60 um from its driver is fed instead from the nearest buffer of the same
# depth under the same gate, so the tree keeps its depth and the balancing below evens the arrivals.
set branch_limit [expr {60 * $dbu}]
set depth [dict create]
set domain [dict create]
set branches [dict create]
set pending [list [list [$block findNet clk] 0 port]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net level gate
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[string match BUF* $master]} {
      dict set depth $inst [expr {$level + 1}]
      dict set domain $inst $gate
      lappend pending [list [$output getNet] [expr {$level + 1}] $gate]
    } elseif {[string match ICG* $master]} {
      lappend pending [list [$output getNet] [expr {$level + 1}] [$inst getName]]
    }
  }
}
dict for {inst level} $depth {
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[dict exists $depth [$iterm getInst]]} {
      dict lappend branches [list [dict get $domain $inst] $level] $inst
      break
    }
  }
}

set moved_loads 0
set worst 0
set far_loads {}
dict for {inst level} $depth {
  set input [$inst findITerm A]
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $depth [$driver getInst]]} continue
  lassign [$input getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance > $branch_limit} {
    set key [list [dict get $domain [$driver getInst]] [expr {$level - 1}]]
    foreach candidate [dict get $branches $key] {
      lassign [[$candidate getFirstOutput] getAvgXY] found candidate_x candidate_y
      set candidate_distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
      if {$candidate_distance < $distance} {
        set distance $candidate_distance
        set driver [$candidate getFirstOutput]
      }
    }
    if {[$driver getNet] ne [$input getNet]} {
      $input disconnect
      $input connect [$driver getNet]
      incr moved_loads
    }
    if {$distance > $branch_limit} {
      lappend far_loads [list $inst $driver $distance]
    }
  }
  set worst [expr {max($worst, $distance)}]
}

# REPEATERS ON LONG BRANCHES
# A buffer still over 60 um from its feed gets a repeater halfway. On the global routes of 2377003 the F
# macros' four clock buffers hung on one branch buffer of 21 loads, two of them 79 and 89 um away; their
# inputs had slews of 353 to 368 ps and the F write-data ends missed hold by 53 ps after hold repair had
# spent its bound.
set repeaters 0
foreach far_load $far_loads {
  lassign $far_load inst driver distance
  set name clkbuf_repeater_$repeaters
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  lassign [[$inst findITerm A] getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  set repeater [odb::dbInst_create $block $master $name]
  $repeater setLocation [expr {($x + $driver_x) / 2 - [$master getWidth] / 2}] \
    [expr {($y + $driver_y) / 2 - [$master getHeight] / 2}]
  $repeater setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$repeater findITerm A] connect [$driver getNet]
  [$repeater findITerm Y] connect $net
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $net
  puts "cts: [$inst getName] [expr {$distance / $dbu}] um from its feed [[$driver getInst] getName], repeater $name"
  incr repeaters
}

# A branch left without loads is taken out.
set emptied 0
dict for {key insts} $branches {
  foreach inst $insts {
    set net [[$inst getFirstOutput] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr emptied
    }
  }
}
puts "cts: $moved_loads tree buffers fed from a nearer branch, $repeaters repeaters, $emptied empty branches\
  removed, longest branch wire before the repeaters [expr {$worst / $dbu}] um"
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean clock arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement
source flow/clock_balance.tcl
detailed_placement
source flow/scan_stitch.tcl

# SCAN PORT BUFFERS
# Each scan port gets its port buffer at the pin now that the chains reach it, so that hold repair works on
# an ordinary net. Left on the port net, the first register of a chain held hold repair after the tree for
# 1,800 passes without a gain. The chains were joined in the database, so the parasitics are estimated
# again before the buffers go in.
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set buffer_width [[[ord::get_db] findMaster BUFx4_ASAP7_75t_L] getWidth]
foreach port [$block getBTerms] {
  set name [$port getName]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  if {[string match {scan_out*} $name]} {
    set location [list [expr {([$pin_box xMin] - $buffer_width) / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports $name] -location $location \
      -buffer_name scan_port_buffer
  } elseif {[string match {scan_in*} $name]} {
    set location [list [expr {[$pin_box xMax] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] -location $location \
      -buffer_name scan_port_buffer
  }
}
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
