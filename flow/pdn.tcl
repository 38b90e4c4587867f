# ==============================================================================
# pdn.tcl : supply grid from M1 rails to the M8 and M9 mesh
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# The supply enters on the M9 straps, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# The M8 and M9 straps of each rail stand on one 8 um grid over the whole
# block, VSS on the lines 4 um + 8k from the die origin and VDD 4 um further.
# Bumps at a 40 um pitch for each rail, five strap pitches, in a checkerboard
# then land on crossings of their own rail wherever the array stands on the
# 8 um grid. Every strap is given by the die coordinate of its first centre
# line. pdngen counts offsets from the core's edge, so the core origin is
# taken off here, and the straps keep their tracks whatever margin the
# outline has.
#
# Layer  Direction    Width  Spacing  Pitch  First centre from the die origin
# M1     horizontal   0.018  rails           rows
# M2     horizontal   0.018  rails           rows
# M5     vertical     0.120  0.072     5.4   2.460
# M6     horizontal   0.288  0.096     5.4   2.673
# M7     vertical     0.544  4.856    10.8   9.160
# M8     horizontal   1.600  2.400     8.0   4.000
# M9     vertical     2.400  1.600     8.0   4.000
set core_box [[ord::get_db_block] getCoreArea]
set core_x   [ord::dbu_to_microns [$core_box xMin]]
set core_y   [ord::dbu_to_microns [$core_box yMin]]

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset [format %.3f [expr {2.460 - $core_x}]]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [format %.3f [expr {2.673 - $core_y}]]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset [format %.3f [expr {9.160 - $core_x}]]
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.400 -pitch 8.0 -offset [format %.3f [expr {4.000 - $core_y}]]
add_pdn_stripe -grid core -layer M9 -width 2.400 -spacing 1.600 -pitch 8.0 -offset [format %.3f [expr {4.000 - $core_x}]]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Above M6 every layer has straps and is joined only to its neighbours. A
# stacked via from M5 or M6 to M8 or M9 leaves landing pads on M6 and M7 as
# wide as the strap above, over the deck's 0.64 um maximum width. The vias get
# a wider cut pitch than pdngen draws by default: its V6 cuts stand 34 nm
# apart where the deck wants 45, and its V8 arrays break the GDS wires.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# SRAM grid
# ==============================================================================

# The core's M5 straps cross every SRAM's M4 supply stripes and join them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_CELL) -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}
