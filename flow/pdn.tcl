# ==============================================================================
# pdn.tcl : supply grid from M1 rails to the M8 and M9 mesh
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# SRAM groups
# ==============================================================================

# The M9 straps are denser and wider over the two SRAM groups, which draw
# about twice the power density of the lane array. The groups are found from
# the placed SRAMs, west and east of the core's centre.
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_x     [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set west_end   0.0
set east_start $core_width
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    if {[$box xCenter] < [$core xCenter]} {
        set west_end [expr {max($west_end, [ord::dbu_to_microns [$box xMax]] - $core_x)}]
    } else {
        set east_start [expr {min($east_start, [ord::dbu_to_microns [$box xMin]] - $core_x)}]
    }
}

# Strap sets (one VDD and one VSS strap each) over the groups and between them
set sram_pitch    10.0
set core_pitch    20.0
set west_sets     [expr {int(ceil($west_end / $sram_pitch))}]
set east_sets     [expr {int(ceil(($core_width - $east_start) / $sram_pitch))}]
set east_offset   [expr {$core_width - $east_sets * $sram_pitch + 1.0}]
set middle_offset [expr {$west_sets * $sram_pitch + 5.0}]
set middle_sets   [expr {int(($east_offset - $middle_offset - 2.0) / $core_pitch)}]

# ==============================================================================
# Core grid
# ==============================================================================

# The supply enters on the M9 straps, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Layer  Direction    Width  Spacing  Pitch  Where
# M1     horizontal   0.018  rails           rows
# M2     horizontal   0.018  rails           rows
# M5     vertical     0.120  0.072     5.4   everywhere
# M6     horizontal   0.288  0.096     5.4   everywhere
# M7     vertical     0.544  4.856    10.8   everywhere
# M8     horizontal   1.600  8.400    20.0   everywhere
# M9     vertical     2.400  2.600    10.0   over the SRAM groups
# M9     vertical     1.600  8.400    20.0   between the groups
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 7.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 8.400 -pitch $core_pitch -offset 5.000
add_pdn_stripe -grid core -layer M9 -width 2.400 -spacing 2.600 -pitch $sram_pitch \
    -offset 1.000 -number_of_straps $west_sets
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 8.400 -pitch $core_pitch \
    -offset $middle_offset -number_of_straps $middle_sets
add_pdn_stripe -grid core -layer M9 -width 2.400 -spacing 2.600 -pitch $sram_pitch \
    -offset $east_offset -number_of_straps $east_sets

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
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}
