# SCAN STITCHING
# The chains are stitched after the clock tree, by clock group first and place second, so that a shift path
# leaves its group only where a chain passes from one group to the next. The groups are the nets at the
# registers' clock pins. Ordered by the group's middle from north to south, the flops are cut into 16 bands
# of equal count, and each chain runs west to east through the groups of its band. Chain 0 takes the
# northmost band, as scan_in[0] and scan_out[0] are the northmost pins of their buses. SDFH has only QN, so
# every chain inverts at each flop.
set block [ord::get_db_block]
set chain_count 16

set members [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "scan: [$inst getName] has no clock"
    }
    lassign [$inst getLocation] x y
    dict lappend members [$clock_net getName] [list $inst $x $y]
  }
}

set groups {}
set flop_count 0
dict for {net flops} $members {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  set count [llength $flops]
  lappend groups [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lsort -integer -index 1 $flops]]
  incr flop_count $count
}
if {$flop_count < $chain_count} {
  error "scan: only $flop_count scan flops"
}

# BANDS
set ordered {}
foreach group [lsort -integer -decreasing -index 2 $groups] {
  lassign $group net group_x group_y flops
  foreach flop $flops {
    lappend ordered [list [lindex $flop 0] $net $group_x [lindex $flop 1]]
  }
}
set chains {}
set crossings 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lsort -integer -index 2 [lrange $ordered $first $last]]
  set previous_net ""
  foreach flop $band {
    if {$previous_net ne "" && [lindex $flop 1] ne $previous_net} {
      incr crossings
    }
    set previous_net [lindex $flop 1]
  }
  lappend chains [lmap flop $band { lindex $flop 0 }]
}
puts "scan: [llength $groups] clock groups, $crossings shift paths between groups"

# The synchronizer's first stage may not end a chain, since its QN would then reach scan_out directly.
set sync_first [$block findInst u_reset_sync.stage_first\$_DFF_P_]
if {$sync_first eq "NULL"} {
  error "scan: the synchronizer's first stage is not found"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  if {[lindex $members end] eq $sync_first} {
    lset chains $chain [linsert [lrange $members 0 end-1] end-1 $sync_first]
  }
}

# CONNECTIONS
set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [$block findNet "scan_in\[$chain\]"]
  if {$previous eq "NULL"} {
    error "scan: no net on scan_in\[$chain\]"
  }
  foreach inst [lindex $chains $chain] {
    set shift_in [$inst findITerm SI]
    set old_net [$shift_in getNet]
    if {$old_net ne "NULL"} {
      dict set tie_nets [$old_net getName] $old_net
      $shift_in disconnect
    }
    $shift_in connect $previous

    set shift_out [$inst findITerm QN]
    set previous [$shift_out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $shift_out connect $previous
    }
  }

  # scan_out is tied low in the RTL; the port moves onto the last QN and the tie cell goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  $port disconnect
  $port connect $previous
  foreach iterm [$port_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $port_net
}

# The ties that held SI low now drive nothing.
dict for {name net} $tie_nets {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

# REPORT
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain length first last"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  puts $report "$chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report
puts "scan: $flop_count flops stitched into $chain_count chains"
