# ==============================================================================
# pins.tcl : port placement by edge
# ==============================================================================

# The flow sources this file inside a procedure, so shared values are global.
set die            [[ord::get_db_block] getDieArea]
set ::die_width    [ord::dbu_to_microns [$die dx]]
set ::die_height   [ord::dbu_to_microns [$die dy]]

# Track origin and pitch of each pin layer across its edge, from make_tracks
set ::track(M5)    {0.012 0.048}
set ::track(M6)    {0.016 0.064}
set ::track(M7)    {0.016 0.064}

# Places the ports in a row along one edge, from start (um along the edge) at
# a pitch given in tracks. Every pin is on a track of its layer.
proc place_row {ports edge layer start tracks} {
    global track die_width die_height
    lassign $track($layer) origin pitch
    set step [expr {$tracks * $pitch}]
    set position [expr {$origin + ceil(($start - $origin) / $pitch) * $pitch}]
    foreach port $ports {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
        }
        place_pin -pin_name [get_full_name $port] -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Centres a row of ports on an edge.
proc place_centred {ports edge layer tracks} {
    global track die_width die_height
    set length [expr {[llength $ports] * $tracks * [lindex $track($layer) 1]}]
    set edge_length [expr {$edge in {west east} ? $die_height : $die_width}]
    place_row $ports $edge $layer [expr {($edge_length - $length) / 2}] $tracks
}

# Ports that match a pattern, in the order of their bit indices
proc ports_by_name {pattern} {
    set named [lmap port [get_ports $pattern] { list [get_full_name $port] $port }]
    lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }
}

# ==============================================================================
# West edge: capture stream
# ==============================================================================

place_centred [concat [ports_by_name cap_valid] [ports_by_name cap_tx*] [ports_by_name cap_rx*]] west M6 8

# ==============================================================================
# East edge: seed link
# ==============================================================================

place_centred [concat [ports_by_name seed_valid] [ports_by_name seed_ready] [ports_by_name seed_last] \
                   [ports_by_name seed_pair*] [ports_by_name seed_resp*] [ports_by_name seed_tap*] \
                   [ports_by_name seed_data*]] east M6 8

# ==============================================================================
# North edge: AXI4-Lite, its clock phase and its reset
# ==============================================================================

place_centred [concat [ports_by_name axi_rst_n] [ports_by_name axi_phase] \
                   [ports_by_name s_axi_aw*] [ports_by_name s_axi_w*] [ports_by_name s_axi_b*] \
                   [ports_by_name s_axi_ar*] [ports_by_name s_axi_r*]] north M5 10

# ==============================================================================
# South edge: clock, core reset and scan
# ==============================================================================

# The clock enters within 10 um of the southwest corner, beside the PLL.
place_row [get_ports clk] south M7 4.0 1
place_row [concat [get_ports rst_n] [get_ports scan_mode] [get_ports scan_en]] south M5 14.0 20

# Each chain starts and ends under its own eighth of the core.
for {set chain 0} {$chain < 8} {incr chain} {
    set centre [expr {($chain + 0.5) * $::die_width / 8}]
    place_row [concat [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]] south M5 [expr {$centre - 0.5}] 20
}
