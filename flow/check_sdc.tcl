source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

# NAMES
set sdc $::env(CHECK_SDC)
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
puts -nonewline $said

set unmatched [regexp -all -inline -line {^.*not found.*$} $said]
if {[llength $unmatched]} {
  error "$sdc: [llength $unmatched] names match nothing: [join $unmatched {; }]"
}
if {$failed} {
  error "$sdc: $message"
}

# UNCONSTRAINED ENDPOINTS
# In shift, scan_en holds every clock gate's SE at 1, and OpenSTA then finds no path between gated registers,
# so they look unconstrained there, as do the registers behind the false-pathed stream inputs. Shift is
# reported only; sign-off times it.
source flow/endpoints.tcl
if {[file tail $sdc] ne "shift.sdc"} {
  set unbounded [unbounded_endpoints]
  if {[llength $unbounded]} {
    error "$sdc: [llength $unbounded] endpoints are unconstrained, first [lrange $unbounded 0 4]"
  }
  if {![check_setup -verbose -no_clock -loops -generated_clocks]} {
    error "$sdc: check_setup finds unclocked registers, loops or generated clocks that miss their master"
  }
} else {
  check_setup -unconstrained_endpoints -loops -generated_clocks
}
puts "$sdc: every name matches"
