source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_vt.odb 5_route.sdc
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]
set ::db [ord::get_db]

define_process_corner -ext_model_index 0 X
source flow/eco_timing.tcl
load_extracted_timing $::env(RESULTS_DIR)/5_4_eco_vt.spef
report_ends "before repair"

# FLAVOUR SWAPS ON CLOCK AND DATA CELLS
# Every change here swaps a cell for its flavour in another threshold voltage. The flavours share one
# footprint and one set of pin shapes, so the routes stay as they are. An inserted cell would need the
# detailed router again, whose first three passes on a routed database visit every worker of the die and
# needed more than the machine's 48 GB.
#
# A setup miss is mended by an earlier launch clock, a later capture clock or a faster data path, and a hold
# miss the other way round. Only clock cells on one side of the pair are touched, found by walking each
# register's clock pin back to the port. A swap is kept only when the negative slack over both checks and
# all corners falls, no worst slack goes further below zero and no slew limit is newly broken.
proc flavour_of {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc next_flavour {master_name direction} {
  set order [expr {$direction eq "faster" ? {R L SL} : {SL L R}}]
  set flavour [flavour_of $master_name]
  set index [lsearch $order $flavour]
  if {$index < 0 || $index == 2} {
    return ""
  }
  set name [regsub {_(R|L|SL)$} $master_name "_[lindex $order [expr {$index + 1}]]"]
  if {[$::db findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock cells from a register back towards the port, the nearest first.
proc clock_chain {inst {depth 6}} {
  set chain {}
  set iterm [clock_pin $inst]
  while {$iterm ne "NULL" && [llength $chain] < $depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    lappend chain [$driver_inst getName]
    set master [[$driver_inst getMaster] getName]
    set iterm [$driver_inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  }
  return $chain
}

# A faster flavour drives harder, so the slew count is taken only for the other swaps.
proc timing_state {count_slews} {
  set slews 0
  if {$count_slews} {
    set slews [sta::max_slew_violation_count]
  }
  return [list \
    [total_negative_slack -max] [total_negative_slack -min] \
    [worst_slack -max] [worst_slack -min] $slews]
}

# A timing swap must lower the negative slack, and a slew swap the count of slew misses.
proc swap_is_better {before after goal} {
  lassign $before tns_max tns_min wns_max wns_min slews
  lassign $after new_tns_max new_tns_min new_wns_max new_wns_min new_slews
  if {$new_wns_max < min($wns_max, 0.0) || $new_wns_min < min($wns_min, 0.0)} {
    return 0
  }
  if {$new_tns_max + $new_tns_min < $tns_max + $tns_min || $new_slews > $slews} {
    return 0
  }
  if {$goal eq "slew"} {
    return [expr {$new_slews < $slews}]
  }
  return [expr {$new_tns_max + $new_tns_min > $tns_max + $tns_min}]
}

set ::swaps_kept 0
set ::swaps_tried 0
proc try_swap {inst_name direction goal reason} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || $inst_name in $::reference_cells} {
    return 0
  }
  set old_master [[$inst getMaster] getName]
  set new_master [next_flavour $old_master $direction]
  if {$new_master eq ""} {
    return 0
  }
  incr ::swaps_tried
  set count_slews [expr {$direction eq "slower" || $goal eq "slew"}]
  set before [timing_state $count_slews]
  $inst swapMaster [$::db findMaster $new_master]
  set after [timing_state $count_slews]
  if {[swap_is_better $before $after $goal]} {
    incr ::swaps_kept
    puts "eco repair: $inst_name $old_master -> $new_master ($reason)"
    return 1
  }
  $inst swapMaster [$::db findMaster $old_master]
  return 0
}

proc end_candidates {path_end check} {
  set end_iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
  set start_iterm [sta::sta_to_db_pin [get_property $path_end startpoint]]
  if {$end_iterm eq "NULL"} {
    return {}
  }
  set capture [clock_chain [$end_iterm getInst]]
  set launch {}
  set start_name ""
  if {$start_iterm ne "NULL"} {
    set launch [clock_chain [$start_iterm getInst]]
    set start_name [[$start_iterm getInst] getName]
  }
  set data {}
  foreach point [get_property $path_end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst_name [[$iterm getInst] getName]
    if {$inst_name ne $start_name} {
      lappend data $inst_name
    }
  }
  set capture_only {}
  foreach name $capture {
    if {$name ni $launch} {
      lappend capture_only $name
    }
  }
  set launch_only {}
  foreach name $launch {
    if {$name ni $capture} {
      lappend launch_only $name
    }
  }
  set candidates {}
  if {$check eq "hold"} {
    foreach name [lreverse $data] { lappend candidates $name slower }
    foreach name $capture_only { lappend candidates $name faster }
    foreach name $launch_only { lappend candidates $name slower }
  } else {
    foreach name $launch_only { lappend candidates $name faster }
    foreach name $capture_only { lappend candidates $name slower }
    foreach name $data { lappend candidates $name faster }
  }
  return [list [[$end_iterm getInst] getName]/[[$end_iterm getMTerm] getName] $candidates]
}

# The path ends of a search do not outlive the next timing update, so each round lists every end and its
# cells before the first swap. Cells near the clock root reach too many registers to be worth a trial.
# The swaps aim 2 ps inside the specification's uncertainties, 28 ps for setup and 8 ps for hold, so that
# an end is not left a hundredth of a picosecond above zero. Both are set back before the last report.
proc set_repair_margins {} {
  set_clock_uncertainty -setup 30 [all_clocks]
  set_clock_uncertainty -hold 10 [all_clocks]
}

# The port budgets count from the clock arrival at one reference pin, chosen at the mean when the SDC was
# read. Sign-off chooses its own pin at the mean, so a swap on the reference pin's clock path would move
# the budgets here and not there. Those clock cells are left alone.
set ::reference_cells {}
foreach clock {clk scan_clk} {
  set options [at_mean_arrival $clock]
  set index [lsearch $options -reference_pin]
  if {$index < 0} {
    error "eco repair: no reference pin for the port budgets of $clock"
  }
  set pin [get_pins -quiet [lindex $options [expr {$index + 1}]]]
  if {[llength $pin] != 1} {
    error "eco repair: reference pin [lindex $options [expr {$index + 1}]] of $clock not found"
  }
  set iterm [sta::sta_to_db_pin $pin]
  lappend ::reference_cells {*}[clock_chain [$iterm getInst] 40]
}
puts "eco repair: [llength [lsort -unique $::reference_cells]] clock cells serve the reference pins"

set swap_limit 400
set_repair_margins
foreach round {1 2 3} {
  set ends {}
  foreach check {hold setup} {
    set min_max [expr {$check eq "hold" ? "min" : "max"}]
    set path_ends [find_timing_paths -path_delay $min_max -group_path_count 25 -endpoint_path_count 1 -slack_max 0]
    puts "eco repair: round $round, [llength $path_ends] $check ends under zero"
    foreach path_end $path_ends {
      set end [end_candidates $path_end $check]
      if {[llength $end] == 2} {
        lappend ends $check {*}$end
      }
    }
  }
  foreach {check end_pin candidates} $ends {
    puts "eco repair: $check end $end_pin, [expr {[llength $candidates] / 2}] cells to try"
    foreach {inst_name direction} $candidates {
      if {$::swaps_tried >= $swap_limit} {
        break
      }
      try_swap $inst_name $direction timing "$check at $end_pin"
    }
  }
}

# SLEWS
# A driver whose far loads are over the limit is moved to a faster flavour where that lowers the count.
set violators_file $::env(REPORTS_DIR)/5_5_eco_slew.rpt
report_check_types -max_slew -violators -format end > $violators_file
set drivers {}
set channel [open $violators_file]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set iterm [$::block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
    continue
  }
  lappend drivers [[[[$iterm getNet] getFirstOutput] getInst] getName]
}
close $channel
foreach inst_name [lsort -unique $drivers] {
  while {[try_swap $inst_name faster slew "slew at its loads"]} {}
}
puts "eco repair: $::swaps_kept flavour swaps kept of $::swaps_tried tried"

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
odb::write_db $::db $::env(RESULTS_DIR)/5_4_eco.odb
report_ends "after repair"
