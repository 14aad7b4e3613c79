# SCAN OUTPUT BUFFERS
# The chain ends reach scan_out only when the chains are stitched, after the flow has buffered its ports, so
# each scan_out gets its port buffer here, at the pin, before anything is routed. Added by odb after the
# global routes, the buffers stopped the repair there with EST-0104 (inconsistent parasitics state).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_width [[[ord::get_db] findMaster BUFx4_ASAP7_75t_L] getWidth]
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} continue
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {([$pin_box xMin] - $buffer_width) / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports [$port getName]] -location $location \
    -buffer_name scan_port_buffer
}
detailed_placement
check_placement -verbose
