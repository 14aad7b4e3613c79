# LIBRARIES
# One corner a session: with several corners loaded, the fast view takes the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set kit_libs [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The kit's clock gates condition their CLK to GCLK fall arc on (ENA) + (!ENA * SE). With scan_en held at 1
# in shift mode, OpenSTA then takes no clock through any gate, and the shift models came out without a scan
# arc. Each sequential library is read from a copy without that condition, in every mode.
set copies $::env(HANDOFF_LIB_COPIES)
file mkdir $copies
foreach lib [concat $::env($kit_libs) $::env(ADDITIONAL_LIBS)] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set count [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    if {$count == 0} {
      error "handoff: $lib has no clock-gate fall arc conditioned on (ENA) + (!ENA * SE)"
    }
    set lib $copies/[file tail $lib]
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
    puts "handoff: $count clock-gate arc conditions removed in $lib"
  }
  read_liberty $lib
}

read_db $::env(HANDOFF_ODB)

# PARASITICS
# Without a SPEF, as on a database from before routing, the placement estimate stands in.
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# CONSTRAINTS
# set_driving_cell is stubbed while the SDC is read, since the model would add the clock port's driver to
# every arc. The constraints as applied are written out and searched for a driving cell that got through.
set ::clock_tree_built 1
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell

set applied $::env(HANDOFF_APPLIED_SDC)
write_sdc -no_timestamp $applied
set channel [open $applied]
set driven [regexp -all -line {^set_driving_cell.*$} [read $channel]]
close $channel
if {$driven} {
  error "handoff: $applied sets a driving cell on $driven lines"
}

# TIMING MODEL
set mode $::env(HANDOFF_MODE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $::env(DESIGN_NAME)_${mode}_$corner -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_LIB)
