proc fail {message} {
  puts "layout: FAIL $message"
  exit 1
}

proc require {path} {
  if {![file isfile $path]} { fail "$path is missing" }
}

proc view {name} {
  set stream [open $::env(LAYOUT_VIEWS)]
  set found ""
  while {[gets $stream line] >= 0} {
    if {[regexp "^$name: (.*)\$" $line -> value]} { set found [string trim $value] }
  }
  close $stream
  if {$found eq ""} { fail "$::env(LAYOUT_VIEWS) names no $name" }
  return $found
}

proc item {verdict name text} {
  lappend ::items "$verdict $name $text"
  puts "layout: $verdict $name $text"
}

# Earliest and latest entries and the mean arrival of a list of {arrival pin} pairs.
proc spread {arrivals} {
  set sorted [lsort -real -index 0 $arrivals]
  set sum 0.0
  foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 0]}] }
  return [list [lindex $sorted 0] [expr {$sum / [llength $arrivals]}] [lindex $sorted end]]
}

set step $::env(LAYOUT_STEP)
set odb_file $::env(LAYOUT_ODB)
set out $::env(LAYOUT_OUT)
set items {}
require $::env(LAYOUT_VIEWS)
require $odb_file
file mkdir $out

if {$step eq "cells"} {
  read_db $odb_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # CELL COUNTS
  # Taps, fillers and decaps (LEF classes CORE WELLTAP and CORE SPACER), end caps and the bumps carry no logic
  # and are left out. Macros are counted on their own.
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set excluded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [$master getType]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$kind in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $kind] || [string match COVER* $kind]} {
      dict incr excluded [$master getName]
      if {$kind eq "CORE_WELLTAP"} { set tap_area [expr {$tap_area + $area}] }
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
  }
  if {!$cells} { fail "$odb_file holds no standard cell" }

  set slvt_limit 25.0
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  item [expr {$slvt_pct <= $slvt_limit ? "PASS" : "FAIL"}] slvt_share \
    [format "%.1f%% SLVT, %d of %d standard cells (limit %.0f%%)" $slvt_pct $slvt $cells $slvt_limit]
  set left_out [lmap {name count} [lsort -stride 2 -index 0 $excluded] { list $name $count }]
  item INFO excluded_cells "not counted: [join [lmap entry $left_out { join $entry { } }] {, }]"

  # UTILIZATION
  set core [$block getCoreArea]
  set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / double($dbu * $dbu)}]
  set used_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  item INFO utilization [format "%.1f%% (standard cells %.0f um2 and macros %.0f um2 over a core of %.0f um2),\
    %.1f%% at the start; taps add %.1f points" $used_pct $cell_area $macro_area $core_area \
    [view PLANNED_UTILIZATION] [expr {100.0 * $tap_area / $core_area}]]
} elseif {$step in {slow fast}} {
  set libs [expr {$step eq "slow" ? [view WC_NLDM_LIB_FILES] : [view BC_NLDM_LIB_FILES]}]
  foreach lib [concat $libs [view ADDITIONAL_LIBS]] { read_liberty $lib }
  read_db $odb_file

  # CONSTRAINTS
  # Each set_max_transition -clock_path of the SDC is recorded on its way through, since OpenSTA keeps the
  # limit where no command reads it back.
  set clock_path_limits {}
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition {args} {
    if {"-clock_path" in $args} {
      lappend ::clock_path_limits [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
  }
  set ::clock_tree_built 1
  require $::env(LAYOUT_SDC)
  read_sdc $::env(LAYOUT_SDC)

  # PARASITICS
  # Each session routes for itself. A SPEF written from the slow session's estimate gave the fast corner 55 ps
  # less skew than its own routes did, and read_guides gives no estimate at all.
  if {$::env(LAYOUT_SPEF) ne ""} {
    require $::env(LAYOUT_SPEF)
    read_spef $::env(LAYOUT_SPEF)
    set parasitics "read from $::env(LAYOUT_SPEF)"
  } elseif {$::env(LAYOUT_ESTIMATE) eq "placement"} {
    source [view PLATFORM_DIR]/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
  } elseif {$::env(LAYOUT_ESTIMATE) ne "global_route"} {
    fail "LAYOUT_ESTIMATE is $::env(LAYOUT_ESTIMATE), not global_route or placement"
  } else {
    source [view PLATFORM_DIR]/setRC.tcl
    foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} { set ::env($name) [view $name] }
    source [view PLATFORM_DIR]/fastroute.tcl
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
  }

  # CLOCK TREE
  sta::redirect_string_begin
  report_clock_latency -clocks clk -digits 1
  set latency [sta::redirect_string_end]
  sta::redirect_string_begin
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  set skew [sta::redirect_string_end]
  set insertion [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $latency]
  if {![llength $insertion] || ![regexp {Clock clk\n.*?\n\s*(-?[0-9.]+) setup skew} $skew -> setup_skew]
      || ![regexp {Clock clk\n.*?\n\s*(-?[0-9.]+) hold skew} $skew -> hold_skew]} {
    fail "the clock reports of clk at the $step corner cannot be parsed"
  }
  set insertion_min [tcl::mathfunc::min {*}[lmap {line low high} $insertion { set low }]]
  set insertion_max [tcl::mathfunc::max {*}[lmap {line low high} $insertion { set high }]]
  item INFO clock_$step [format "insertion delay %s to %s ps, skew %s ps (setup) and %s ps (hold), parasitics %s;\
    reported only, since the specification sets no bar" $insertion_min $insertion_max $setup_skew $hold_skew $parasitics]

  # CLOCK SLEW
  if {![llength $clock_path_limits]} {
    item INFO clock_slew_$step "no limit is set, since the SDC has no set_max_transition -clock_path"
  } else {
    set limit [tcl::mathfunc::min {*}$clock_path_limits]
    set checked 0
    set over {}
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical *] {
      if {![sta::is_clock $pin]} continue
      incr checked
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} { lappend over [get_full_name $pin] }
    }
    item [expr {[llength $over] ? "FAIL" : "PASS"}] clock_slew_$step [format "%d of %d clock pins above %s ps,\
      worst %.1f ps at %s" [llength $over] $checked $limit $worst $worst_pin]
  }

  # CLOCK ARRIVALS
  # The late rising arrival, derates included, at the clock pin of every flip-flop and macro. Clock gates are
  # not registers to all_registers, so their own pins stay out.
  set block [ord::get_db_block]
  set sinks {}
  set sink_insts {}
  set register_arrivals {}
  set macro_arrivals {}
  set untimed {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    dict set sinks [$inst getName]/[[$iterm getMTerm] getName] 1
    dict set sink_insts [$inst getName] 1
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend untimed [get_full_name $pin]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend macro_arrivals [list $arrival [get_full_name $pin]]
    } else {
      lappend register_arrivals [list $arrival [get_full_name $pin]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $sink_insts [$inst getName]]} {
      lappend untimed "[$inst getName] (no clock pin)"
    }
  }
  set timed [concat $register_arrivals $macro_arrivals]
  set pin_count [expr {[llength $timed] + [llength $untimed]}]
  item [expr {[llength $untimed] ? "FAIL" : "PASS"}] clock_arrival_$step [format "%d of %d register and macro clock\
    pins have no clock arrival%s" [llength $untimed] $pin_count \
    [expr {[llength $untimed] ? ", first [join [lrange $untimed 0 2] {, }]" : ""}]]
  if {![llength $register_arrivals] || ![llength $macro_arrivals]} {
    fail "$odb_file has [llength $register_arrivals] timed register and [llength $macro_arrivals] timed macro\
      clock pins at the $step corner"
  }

  lassign [spread $timed] earliest mean latest
  lassign [spread $register_arrivals] register_first register_mean register_last
  lassign [spread $macro_arrivals] macro_first macro_mean macro_last
  lassign $earliest earliest_ps earliest_pin
  lassign $latest latest_ps latest_pin
  item INFO clock_insertion_$step [format "%.1f ps min at %s, %.1f ps mean, %.1f ps max at %s, late rising\
    arrival at %d register and %d macro clock pins from the clk port, parasitics %s" $earliest_ps $earliest_pin \
    $mean $latest_ps $latest_pin [llength $register_arrivals] [llength $macro_arrivals] $parasitics]
  set register_skew [expr {[lindex $register_last 0] - [lindex $register_first 0]}]
  set macro_skew [expr {[lindex $macro_last 0] - [lindex $macro_first 0]}]
  item INFO clock_skew_$step [format "%.1f ps over all, %.1f ps over registers (%.1f to %.1f ps), %.1f ps over\
    macros (%.1f to %.1f ps, earliest %s)" [expr {$latest_ps - $earliest_ps}] $register_skew \
    [lindex $register_first 0] [lindex $register_last 0] $macro_skew [lindex $macro_first 0] [lindex $macro_last 0] \
    [lindex $macro_first 1]]

  # CELLS ON THE CLOCK NETS
  # The nets are followed from the clk port through every cell up to the register and macro clock pins.
  # Cells are told apart by the prefixes that the tree builder (clkbuf_, clkload_ for its dummy
  # loads, delaybuf_) and the clock balancing (balance_) give them.
  set gates {}
  foreach cell [get_cells -filter "is_clock_gate == 1" *] {
    dict set gates [[sta::sta_to_db_inst $cell] getName] 1
  }
  set kinds {tree "tree buffers" load "dummy loads" balance "balancing buffers" gate "clock gates" other "other cells"}
  set clock_cells {}
  set others {}
  set clock_port [$block findBTerm clk]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { fail "$odb_file has no net on the clk port" }
  set pending [list [$clock_port getNet]]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    foreach iterm [[lindex $pending $index] getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[$iterm getIoType] eq "OUTPUT" || [dict exists $sinks $name/[[$iterm getMTerm] getName]]
          || [dict exists $clock_cells $name]} continue
      if {[dict exists $gates $name]} {
        set kind gate
      } elseif {[string match clkbuf_* $name]} {
        set kind tree
      } elseif {[string match clkload* $name]} {
        set kind load
      } elseif {[regexp {^(balance|delaybuf)_} $name]} {
        set kind balance
      } else {
        set kind other
        dict incr others [[$inst getMaster] getName]
      }
      dict set clock_cells $name $kind
      if {[dict exists $sink_insts $name]} continue
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  set counts {}
  foreach kind [dict keys $kinds] { dict set counts $kind 0 }
  foreach kind [dict values $clock_cells] { dict incr counts $kind }
  set parts [lmap {kind label} $kinds { string cat [dict get $counts $kind] " " $label }]
  set other_masters [lmap {master count} [lsort -stride 2 $others] { string cat $master " " $count }]
  item INFO clock_cells_$step "[join $parts {, }] on [llength $pending] clock nets; the other cells are\
    [expr {[llength $other_masters] ? [join $other_masters {, }] : "none"}]"

  # CLOCK POWER
  # From the workload's per-instance table when there is one, else from report_power with OpenSTA's default
  # activity at this corner. A register's clock-pin power is in its own row with its data power and can't be
  # told apart, so only the cells on the clock nets are counted. Their switching power includes the register
  # and macro clock pins that they charge.
  set macros {}
  set known {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict set known $name 1
    if {[[$inst getMaster] isBlock]} { dict set macros $name 1 }
  }
  set watts {}
  set power_file $::env(LAYOUT_POWER)
  if {$power_file ne ""} {
    require $power_file
    set stream [open $power_file]
    set header {instance cell internal_w switching_w leakage_w total_w}
    set number 0
    set seen_header 0
    set foreign {}
    while {[gets $stream line] >= 0} {
      incr number
      if {[string index $line 0] eq "#"} continue
      set fields [split $line \t]
      if {!$seen_header} {
        if {$fields ne $header} {
          fail "$power_file cannot be parsed: line $number is not the header '[join $header]'"
        }
        set seen_header 1
        continue
      }
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        fail "$power_file cannot be parsed: line $number '$line'"
      }
      dict set watts [lindex $fields 0] [lindex $fields 5]
      if {![dict exists $known [lindex $fields 0]]} { lappend foreign [lindex $fields 0] }
    }
    close $stream
    if {![dict size $watts]} { fail "$power_file cannot be parsed: it holds no instance" }
    set missing [lmap name [dict keys $clock_cells] {
      if {[dict exists $watts [string map {\\ {}} $name]]} continue
      set name
    }]
    if {[llength $foreign] || [llength $missing]} {
      fail "$power_file does not match $odb_file: [llength $foreign] rows name no instance (first\
        [lrange $foreign 0 2]), [llength $missing] clock cells have no row (first [lrange $missing 0 2])"
    }
    set source "the workload's table $power_file"
  } else {
    report_power
    set scene [sta::cmd_scene]
    foreach inst [sta::network_leaf_instances] {
      dict set watts [string map {\\ {}} [get_full_name $inst]] [lindex [sta::instance_power $inst $scene] 3]
    }
    set source "report_power at the $step corner with default activity, parasitics $parasitics"
  }
  set total 0.0
  set macro_total 0.0
  dict for {name value} $watts {
    set total [expr {$total + $value}]
    if {[dict exists $macros $name]} { set macro_total [expr {$macro_total + $value}] }
  }
  set clock_power {}
  foreach kind [dict keys $kinds] { dict set clock_power $kind 0.0 }
  dict for {name kind} $clock_cells {
    dict set clock_power $kind [expr {[dict get $clock_power $kind] + [dict get $watts [string map {\\ {}} $name]]}]
  }
  set clock_total [tcl::mathop::+ {*}[dict values $clock_power]]
  set cell_total [expr {$total - $macro_total}]
  set parts [lmap {kind label} $kinds { format "%s %.2f mW" $label [expr {[dict get $clock_power $kind] * 1e3}] }]
  item INFO clock_power_$step [format "%.2f mW of %.2f mW in all (%.1f%%), %.1f%% of the standard cells' %.2f mW, from\
    %s; %s; the registers' own clock-pin power is not counted" [expr {$clock_total * 1e3}] [expr {$total * 1e3}] \
    [expr {100.0 * $clock_total / $total}] [expr {100.0 * $clock_total / $cell_total}] [expr {$cell_total * 1e3}] \
    $source [join $parts {, }]]
} else {
  fail "LAYOUT_STEP is $step, not cells, slow or fast"
}

set stream [open $out/$step.rpt w]
puts $stream [join $items \n]
close $stream
if {[lsearch -glob $items FAIL*] >= 0} { exit 1 }
