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
} else {
  fail "LAYOUT_STEP is $step, not cells, slow or fast"
}

set stream [open $out/$step.rpt w]
puts $stream [join $items \n]
close $stream
if {[lsearch -glob $items FAIL*] >= 0} { exit 1 }
