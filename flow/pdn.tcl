# ============================================================================
# pdn.tcl : supply grid from M1 rails to M9 pins
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

# The upper straps come in VDD and VSS pairs 4.2 um wide at an 8 um pitch,
# centred on the die and kept 0.8 um in from the first edge, so that the
# last pair at the north and east edges fits. A pair that does not fit is
# dropped, which leaves the macros along that edge without an M7 to M9
# strap, so where the 0.8 um would push the last pair out, the pairs are
# centred with the margin that is left at both ends (centred_offset, in
# floorplan.tcl, which places the macros on these straps).
set grid_box [[ord::get_db_block] getDieArea]
set grid_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set upper_x [centred_offset [expr {double([$grid_box dx]) / $grid_dbu}]]
set upper_y [centred_offset [expr {double([$grid_box dy]) / $grid_dbu}]]

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0   -pitch 8.0  -offset $upper_x
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 8.0  -offset $upper_y
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 8.0  -offset $upper_x

# The M2 rails give the rail vias an M2 end cap, without which signal vias
# beside them break the V1 corner spacing. M8 reaches M6 through M7 straps,
# because a via stack from M5 to M8 leaves M6 pads as tall as the M8 strap,
# over the M6 width limit. M8 and M9 carry no signals, so they run at the
# M7 pitch, which puts an M9 pair over the macros of the east leg as well.
# pdngen's default cut arrays above M6 break the deck's via spacing, so their
# pitch is set by hand.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The SRAM supply pins run on M4 across the whole macro. M5 straps at 2.16 um
# give the narrowest macro (6.08 um) at least two of each net. The kit rates
# M5 to M9 at about 0.4 ohm a square, so M7 straps at 2.7 um carry the macro
# current to the M8 straps. The macros on the west and east sides also get
# M6 straps at 1.08 um. Over the north and south macros these would block
# the way out of the port pins above them.
define_pdn_grid -name macros -voltage_domains CORE -macro -halo 1.0 -default

add_pdn_stripe -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.5   -pitch 2.7  -offset 0.3

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.34 0.08}

# The grid of the side macros comes last, so that it replaces the default one
# there. Its patterns match the names with or without the netlist's escapes.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set edge  [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set side_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] <= $edge || [$core xMax] - [$box xMax] <= $edge} {
    set pattern [string map {\[ {\\?\[} \] {\\?\]} . {\.}} [plain_name $inst]]
    lappend side_macros "^$pattern\$"
  }
}
puts "Side macros: [llength $side_macros]"

define_pdn_grid -name side_macros -voltage_domains CORE -macro -halo 1.0 -instances $side_macros

add_pdn_stripe -grid side_macros -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid side_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.2
add_pdn_stripe -grid side_macros -layer M7 -width 0.544 -spacing 0.5   -pitch 2.7  -offset 0.3

add_pdn_connect -grid side_macros -layers {M4 M5}
add_pdn_connect -grid side_macros -layers {M5 M6}
add_pdn_connect -grid side_macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid side_macros -layers {M7 M8} -cut_pitch {0.34 0.08}

pdngen -failed_via_report $::env(BUILD_DIR)/2_floorplan.vias.rpt
