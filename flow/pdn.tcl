# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH
# The bumps feed M9 straps under their columns, and M8 carries the current sideways between columns of one
# net, 100 um apart. At 1.6 W/mm2 (2.3 uA/um2 at 0.7 V) and the sign-off sheet resistances, a strap loaded
# along a span L and fed at both ends drops R * I * L^2 / 8. For the specification's 2.4% (16.8 mV):
#   M9 straps of five 2 um fingers, fed every 50 um:     2.2 mV
#   M8 2.0 um straps every 6.25 um, spanning 100 um:      3.6 mV
#   M7 0.544 um every 10.88 um, fed by M8 every 6.25 um:  0.1 mV
#   M6 0.288 um every 10.88 um, fed by M7:                0.5 mV
#   M5 0.216 um every 10.8 um, fed by M6:                 0.8 mV
#   M1 and M2 rails, fed by M5:                           0.3 mV
# With about 2 mV in the via stacks and the spreading at the bumps, the grid drops about 10 mV (1.4%).
# West of the first VSS column at 75 um the ground current runs one way along M8 only, which made VSS the
# worse rail on the first routed database; the M8 straps are as wide as M9's 2 um limit allows for that.
# The estimate spreads the load evenly and leaves out the SRAMs, which draw their current through their own
# M5 straps, so the routed drop analysis with the bumps as sources sets the final pitches. M7 could be
# sparser for the drop alone, but every SRAM, 16.72 um wide, must lie under both an M7 VDD and an M7 VSS
# strap for its own grid to reach up.

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps were the largest share of the worst drops when each layer's resistance was halved in turn on the
# placed database, and at 0.216 um each takes about two more of the 225 M5 tracks in its 10.8 um.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 5.184 -pitch 10.8 -offset 1.452
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.152 -pitch 10.88 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.896 -pitch 10.88 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.0

# West edge
# The pattern starts with VDD at the core's west edge, so the first VSS straps stood 7 um (M5) and 9 um (M7)
# in, and the edge cells' ground current ran along the M1 and M2 rails to reach them. One VSS strap each on
# M5 and M7 at the edge, which M6 and M8 then reach too, takes it up directly. This is where VSS is weakest,
# since its first bump column lies at 75 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -nets VSS -number_of_straps 1 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -nets VSS -number_of_straps 1 -pitch 10.88 -offset 0.5

# M9 straps sit under the bump columns, VDD centred under the first at 25 um from the die's west edge and
# VSS under the next, so that each 14 um pad lands on a strap of its own net. M9 may be at most 2 um wide,
# so a strap is five 2 um fingers, 4 um apart, and the pad's three fingers lie on the middle three. pdngen
# kept only every other finger when they stood 1 or 2 um apart. It counts the offset from the core's edge to
# the strap's centre.
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
foreach finger {-2 -1 0 1 2} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 48.0 -pitch 100.0 -offset [expr {25.0 - $core_left + 6.0 * $finger}]
}

# Fingers without a bump. Away from the bumps, the drop differs from one M8 strap to the next, and a finger
# that crosses them evens it out. One VSS finger stands at each edge, where the ground current runs one way
# to the nearest VSS column (75 um from the west edge, 88 um from the east edge), and each gap between
# columns holds a finger of each net, beside the column of its own net. On the routed database of 7f48591
# they took VSS from 2.44% to 2.32% and VDD from 2.22% to 2.15% at the workload's power.
foreach {net first count} {VSS 3.0 1  VSS 56.0 3  VSS 94.0 3  VSS 356.8 1  VDD 44.0 4  VDD 106.0 3} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -nets $net -pitch 100.0 -number_of_straps $count \
    -offset [expr {$first - $core_left}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart where the deck wants 45, and V8 cuts too close for the GDS check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# M5 and M6 straps cross the SRAMs' M4 supply pins and reach up to the core's M7.
# The core grid's halo is 0.1 um smaller than the rows' halo. The rows above the F banks start at 89.1 um,
# 4 nm past the 2 um halo, so the ground rail on their lower edge reached into an equal halo and pdngen gave
# it no M5 via across the banks. That left 50 um of rail between the channels with no feed.
set halo $::env(MACRO_ROWS_HALO_X)
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_64x256 fakeram_256x64} \
  -voltage_domains CORE -halo [lrepeat 4 [expr {$halo - 0.1}]]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 5.152 -pitch 10.88 -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# The current-block banks on the north edge were the worst point of both rails on the routed database of
# 7a1d2bf. A bank is 21.6 um tall, so at the pitch above only two M6 straps of each net took its current up to
# M7. They get twice as many.
define_pdn_grid -name sram_current -macro -cells {fakeram7_128x64} \
  -voltage_domains CORE -halo [lrepeat 4 [expr {$halo - 0.1}]]
add_pdn_stripe -grid sram_current -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram_current -layer M6 -width 0.288 -spacing 2.432 -pitch 5.44 -offset 1.5
add_pdn_connect -grid sram_current -layers {M4 M5}
add_pdn_connect -grid sram_current -layers {M5 M6}
add_pdn_connect -grid sram_current -layers {M6 M7} -cut_pitch 0.078
