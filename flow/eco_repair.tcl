source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_vt.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Sign-off judges hold at the typical corner as well, where a clock branch's wire weighs more against the
# cells than at the fast one, so this stage loads three corners. Each reads the SPEF on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_vt.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_vt.spef
}

# PORT BUDGETS ON THE EXTRACTED WIRES
# The SDC written by the flow keeps the reference pin that the tree stage took for the mean clock arrival.
# Sign-off finds the mean on the extracted wires, and on the routed database of 7a1d2bf that moved a stream
# input's hold from +13.5 to -1.7 ps and put a scan input 11 ps under in shift. The SDC is therefore read
# again here, and the SPEF after it, since the SDC sets port loads.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_vt.spef
}

proc report_ends {stage} {
  puts "eco repair: $stage"
  report_tns
  report_wns
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
  }
  if {[catch {report_check_types -max_slew -max_capacitance -violators -format end} message]} {
    puts "eco repair: report_check_types stopped: $message"
  }
}
report_ends "before repair"

set fillers_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]

# REPAIR
# Slews and capacitances first, then setup on every failing end, then hold with the HB delay cells, which
# the flow keeps for hold alone. Hold repair leaves the setup of every end it touches at zero or above.
# The 3 ps hold margin covers the changed nets, which this session judges on estimates until they are routed
# and extracted.
remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# LONG SIGNAL WIRES
# Some long routes on the lower metals reach their far loads with slews over the limit that the global-route
# estimate kept under it, even from a strong driver, since the wire's own RC dominates. The resizer rebuilds
# such a net from its estimate and sees nothing to do, so each gets a repeater halfway between its driver and
# the loads over the limit. Clock nets are the tree stage's and are left alone.
set violators_file $::env(REPORTS_DIR)/5_5_eco_slew.rpt
report_check_types -max_slew -violators -format end > $violators_file
set loads [dict create]
set channel [open $violators_file]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  dict lappend loads [$net getName] $iterm
}
close $channel

# The repeater is made and wired by odb, since insert_buffer stopped with a segmentation fault on a net of
# one load. The final stage's global_connect gives it its supply pins.
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set repeaters 0
dict for {net_name iterms} $loads {
  set net [$block findNet $net_name]
  lassign [[$net getFirstOutput] getAvgXY] ok driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  set x [expr {round(($driver_x + $sum_x / $count) / 2.0)}]
  set y [expr {round(($driver_y + $sum_y / $count) / 2.0)}]
  set repeater [odb::dbInst_create $block $repeater_master eco_repeater_$repeaters]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set repeated_net [odb::dbNet_create $block eco_repeater_net_$repeaters]
  $repeated_net setSigType SIGNAL
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $repeated_net
  }
  set units [$block getDbUnitsPerMicron]
  puts "eco repair: repeater on $net_name at ([format %.1f [expr {$x / double($units)}]], [format %.1f [expr {$y / double($units)}]]) for $count loads"
  incr repeaters
}

repair_design -slew_margin 0 -cap_margin 0 -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 3 -setup_margin 0 -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# PLACEMENT OF THE NEW CELLS
# The fillers are out, so the new cells find room beside their loads without moving routed cells far.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
puts "eco repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# DETAILED ROUTE OF THE CHANGED NETS
# Every net keeps the guides of the global-route stage, and the router routes every net that has guides,
# over its own wires too: with the guides in place a trial on this die reported 2.3 million violations a
# third of the way through. A net that kept its wires therefore loses its guides, and only the nets that
# the incremental global route left open are routed.
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  } else {
    $net clearGuides
  }
}
puts "eco repair: $open_nets nets to route"
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco repair: some nets are left without routes"
}
filler_placement $::env(FILL_CELLS)
check_placement
puts "eco repair: [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]] fillers, $fillers_before before"

# TIMING AFTER THE REPAIR
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_ends "after repair"

odb::write_db [ord::get_db] $::env(RESULTS_DIR)/5_4_eco.odb
