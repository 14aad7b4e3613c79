# CLOCK LATENCY BALANCING
# The tree builder balances the clock gates' subtrees against the free registers only coarsely, and its own
# latency buffers left the registers' arrivals spread over about 300 ps at the slow corner. Those buffers
# are removed. Buffers are then added ahead of each clock gate whose registers all arrive early, and then
# on each leaf net that still arrives early, from the arrivals that timing analysis measures.
set block [ord::get_db_block]
set ::balance_cell BUFx4_ASAP7_75t_L
set ::balance_tolerance 12.0

set latency_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend latency_buffers [$inst getName]
  }
}
if {[llength $latency_buffers]} {
  remove_buffers {*}$latency_buffers
}
puts "clock balance: [llength $latency_buffers] latency buffers of the tree builder removed"

# Mean rising arrival in ps at the register and macro clock pins of each net. A net that also drives
# buffers gets its delay on those pins alone, so the subtree below keeps its arrival.
proc clock_leaves {} {
  set leaves [dict create]
  set ::leaf_pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set pin_name CLK
    } elseif {[string match fakeram* $master]} {
      set pin_name clk
    } else {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} continue
    set vertex [lindex [[get_pins "[$inst getName]/$pin_name"] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
      error "clock balance: no clock arrival at [$inst getName]/$pin_name"
    }
    set arrival [expr {[$path arrival] * 1e12}]
    dict lappend leaves [$net getName] $arrival
    dict lappend ::leaf_pins [$net getName] [$inst findITerm $pin_name]
  }
  dict for {net arrivals} $leaves {
    dict set leaves $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $leaves
}

proc leaves_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# A chain of buffers between a net and some of its sinks. The cells are made directly in the database, as
# insert_buffer took a quarter of a second each with the timing graph built. The last buffer of the chain goes
# to the middle of the sinks' pins and the others stay at the driver, since a whole chain left at a driver
# about 100 um away gave its registers a clock slew of 215 ps at the typical corner, and a chain spread out in
# equal steps put up to 120 ps more wire delay into the stages than the step below allows for. Pins, not
# cell origins: a macro's clock pin lies far from its origin.
proc add_balance_buffers {count location sinks} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::balance_cell]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round([lindex $location 0] * $dbu)}]
  set y [expr {round([lindex $location 1] * $dbu)}]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found sink_x sink_y
    set sum_x [expr {$sum_x + $sink_x}]
    set sum_y [expr {$sum_y + $sink_y}]
  }
  set source [[lindex $sinks 0] getNet]
  for {set i 0} {$i < $count} {incr i} {
    set name balance_[incr ::balance_buffers]
    set buffer [odb::dbInst_create $block $master $name]
    if {$i == $count - 1} {
      $buffer setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
    } else {
      $buffer setLocation $x $y
    }
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    set source $output
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $source
  }
}

# Takes out the first buffer of the balancing chain above a leaf net, so that the stage nearest the sinks
# stays. Returns 0 when the net has no such chain.
proc remove_balance_stage {net} {
  set head ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match balance_* [[$driver getInst] getName]]} break
    set head [$driver getInst]
    set net [[$head findITerm A] getNet]
  }
  if {$head eq ""} { return 0 }
  set output [[$head findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $head} continue
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output
  return 1
}
set ::balance_buffers 0
set dbu [$block getDbUnitsPerMicron]

# TARGET
# The 95th percentile of the leaf means; the few later leaves keep their arrival.
report_worst_slack -max
set leaves [clock_leaves]
set means [lsort -real [dict values $leaves]]
set target [lindex $means [expr {int(0.95 * [llength $means])}]]
puts [format "clock balance: %d leaves, mean arrival %.0f to %.0f ps, target %.0f ps" \
  [llength $means] [lindex $means 0] [lindex $means end] $target]

# The F and H macros (256x128) are clocked this much ahead of the registers. A full-level read runs from
# the macro's clock to a region register in one cycle, and with the macro clock balanced to the registers'
# target the read missed by 30.6 ps. The offset costs the same time on the paths into the macros.
set macro_early 50.0

# One BUFx4 stage with a short wire takes about 25 ps at the slow corner. Counts round down, so each pass
# approaches the target from below.
set step 25.0

# CLOCK GATES
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set latest 0.0
  foreach net [leaves_below [[$inst findITerm GCLK] getNet]] {
    if {[dict exists $leaves $net]} {
      set latest [expr {max($latest, [dict get $leaves $net])}]
    }
  }
  set count [expr {int(($target - $latest) / $step)}]
  if {$latest > 0 && $count > 0} {
    lassign [$inst getLocation] x y
    add_balance_buffers $count [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      [list [$inst findITerm CLK]]
  }
}
puts "clock balance: $::balance_buffers buffers ahead of clock gates"

# LEAVES
# Early leaves get stages; from the second pass on, a leaf that came out a stage or more late loses some.
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  report_worst_slack -max
  set leaves [clock_leaves]
  set added $::balance_buffers
  set removed 0
  dict for {net_name mean} $leaves {
    set net [$block findNet $net_name]
    set leaf_target $target
    foreach pin [dict get $::leaf_pins $net_name] {
      if {[[[$pin getInst] getMaster] getName] eq "fakeram_256x128"} {
        set leaf_target [expr {$target - $macro_early}]
      }
    }
    if {$pass > 1 && $mean - $leaf_target >= $step} {
      set count [expr {int(($mean - $leaf_target) / $step + 0.3)}]
      for {set i 0} {$i < $count && [remove_balance_stage $net]} {incr i} {
        incr removed
      }
      continue
    }
    if {$leaf_target - $mean < $::balance_tolerance} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set count [expr {max(1, int(($leaf_target - $mean) / $step + 0.3))}]
    add_balance_buffers $count [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      [dict get $::leaf_pins $net_name]
  }
  puts "clock balance: pass $pass added [expr {$::balance_buffers - $added}] buffers on leaf nets and removed $removed"
}

global_connect
estimate_parasitics -placement
report_worst_slack -max
set means [lsort -real [dict values [clock_leaves]]]
puts [format "clock balance: %d buffers, leaf means now %.0f to %.0f ps" $::balance_buffers [lindex $means 0] [lindex $means end]]

# SKEW FOR SETUP
# A balancing chain brings a leaf to the target, and where that leaf launches a failing path into registers
# that arrive earlier, the chain's delay comes off the path. On the routed database of 7f48591 the SAD pair
# stage missed setup by 41 ps, launched from band selects behind five balance stages (clock at 500 ps) into
# pair registers clocked at 423 ps. Such a leaf loses a stage at a time, and a leaf that captures a failing
# path gains one, while every path that the move makes worse keeps the margin below in setup and a positive
# hold slack. Paths between two registers of one leaf keep their slack when the leaf moves, so they are left
# out, and so are shift paths into a scan input, which hold repair delays at that pin alone. The last stage
# of a chain, which stands among the sinks, always stays: on the global routes of 0a82a45, leaves that had
# lost it hung their registers on the tree's upper nets, whose other leaf buffers then saw input slews of
# up to 522 ps.
# The path ends that find_timing_paths returns are freed by its next call, so each one is read at once.
proc balance_stages {net} {
  set count 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match balance_* [[$driver getInst] getName]]} break
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}

# Clock net name of the register or macro that owns a timing pin, empty for a port or any other cell.
proc clock_net_of {pin} {
  if {[$pin is_top_level_port]} { return "" }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set net [[$inst findITerm CLK] getNet]
  } elseif {[string match fakeram* $master]} {
    set net [[$inst findITerm clk] getNet]
  } else {
    return ""
  }
  if {$net eq "NULL"} { return "" }
  return [$net getName]
}

# Worst slack in ps, and the far pin, of the paths that args select whose far register is not on net_name.
# The far end is the startpoint for paths into the leaf and the endpoint for paths out of it.
proc worst_crossing_slack {net_name far_side args} {
  set worst 1e3
  set far ""
  foreach end [sta::find_timing_paths {*}$args -group_path_count 4000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
    if {[regexp {/(SI|SE)$} [get_full_name [sta::get_property $end endpoint]]]} continue
    set pin [sta::get_property $end $far_side]
    if {$pin eq "" || [clock_net_of $pin] eq $net_name} continue
    set slack [expr {[$end slack] * 1e12}]
    if {$slack < $worst} {
      set worst $slack
      set far [get_full_name $pin]
    }
  }
  return [list $worst $far]
}

proc leaf_pins_of {net} {
  set clock_pins {}
  set data_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend clock_pins {*}[get_pins "[$inst getName]/CLK"]
    lappend data_pins {*}[get_pins "[$inst getName]/D"]
  }
  return [list $clock_pins $data_pins]
}

# Failing ends by leaf net, as launching and capturing leaves, with the worst slack of each.
proc failing_leaves {} {
  set launch [dict create]
  set capture [dict create]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    set slack [expr {[$end slack] * 1e12}]
    foreach {side table} {startpoint launch endpoint capture} {
      set pin [sta::get_property $end $side]
      if {$pin eq ""} continue
      set net_name [clock_net_of $pin]
      if {$net_name eq ""} continue
      if {![dict exists [set $table] $net_name] || $slack < [dict get [set $table] $net_name]} {
        dict set $table $net_name $slack
      }
    }
  }
  return [list $launch $capture]
}

set setup_margin 20.0
set hold_floor 0.0
set setup_limit [expr {$setup_margin + $step}]
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  lassign [failing_leaves] launching capturing
  set removed 0
  set added 0

  # launching leaves lose a stage
  dict for {net_name slack} $launching {
    set net [$block findNet $net_name]
    set stages [balance_stages $net]
    if {$stages < 2} continue
    lassign [leaf_pins_of $net] clock_pins data_pins
    if {![llength $clock_pins]} continue
    lassign [worst_crossing_slack $net_name startpoint -to $data_pins -path_delay max -slack_max $setup_limit] \
      into_setup into_from
    lassign [worst_crossing_slack $net_name endpoint -from $clock_pins -path_delay min -slack_max $step] \
      out_hold out_to
    if {$into_setup - $step < $setup_margin} {
      set verdict "kept: setup [format %.1f $into_setup] from $into_from"
    } elseif {$out_hold - $step < $hold_floor} {
      set verdict "kept: hold [format %.1f $out_hold] to $out_to"
    } elseif {[remove_balance_stage $net]} {
      set verdict removed
      incr removed
    } else {
      set verdict "kept: no stage"
    }
    puts [format "clock balance: launch %s, %d stages, slack %.1f, %s" $net_name $stages $slack $verdict]
  }

  # capturing leaves gain a stage
  dict for {net_name slack} $capturing {
    if {[dict exists $launching $net_name]} continue
    set net [$block findNet $net_name]
    lassign [leaf_pins_of $net] clock_pins data_pins
    if {![llength $clock_pins]} continue
    lassign [worst_crossing_slack $net_name endpoint -from $clock_pins -path_delay max -slack_max $setup_limit] \
      out_setup out_to
    lassign [worst_crossing_slack $net_name startpoint -to $data_pins -path_delay min -slack_max $step] \
      into_hold into_from
    if {$out_setup - $step < $setup_margin} {
      set verdict "kept: setup [format %.1f $out_setup] to $out_to"
    } elseif {$into_hold - $step < $hold_floor} {
      set verdict "kept: hold [format %.1f $into_hold] from $into_from"
    } else {
      set driver [$net getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      set sinks {}
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([string match SDFH* $master] || [string match fakeram* $master])} {
          lappend sinks $iterm
        }
      }
      add_balance_buffers 1 [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $sinks
      set verdict added
      incr added
    }
    puts [format "clock balance: capture %s, slack %.1f, %s" $net_name $slack $verdict]
  }
  puts "clock balance: setup pass $pass, [dict size $launching] launching and [dict size $capturing] capturing\
    leaves, $removed stages removed and $added added"
  if {!$removed && !$added} break
}
estimate_parasitics -placement
report_worst_slack -max
