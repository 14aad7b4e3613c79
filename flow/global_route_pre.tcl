# SCAN PORT BUFFERS
# The chains reach scan_in and scan_out only when they are stitched, after the flow has buffered its ports,
# so each scan port gets its port buffer here, at the pin, before anything is routed. Hold repair had put a
# buffer behind most scan inputs but left scan_in[0] on its first register. Added by odb after the global
# routes, the buffers stopped the repair there with EST-0104 (inconsistent parasitics state).
set block [ord::get_db_block]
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
check_placement -verbose
