# ==============================================================================
# eco.tcl : timing repair on the routed and extracted design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# The estimates of the earlier stages load short nets far more than the
# extraction does, so hold slack is judged here on extracted wires. The timer
# sees them once they are read back from SPEF.
proc extract_and_read {name} {
    set spef [file join $::env(OBJECTS_DIR) $name.spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

proc report_slack {label} {
    puts [format "eco %s: setup WNS %.1f ps, hold WNS %.1f ps" $label \
              [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

set mode [file rootname [file tail $::env(ECO_SDC)]]
define_process_corner -ext_model_index 0 X
extract_and_read eco_${mode}_before
report_slack "$mode before"

# ==============================================================================
# Cells before the repair
# ==============================================================================

foreach instance [$block getInsts] {
    set before([$instance getName]) [list [$instance getLocation] [[$instance getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# ==============================================================================
# Port buffers
# ==============================================================================

# Every port that switches needs a buffer of its own. Timing repair removes
# the one on axi_rst_n to gain slack on its bound, and the chains are
# stitched to scan_out after the ports were buffered. Outputs tied to a
# constant never switch and keep their tie cell.
proc port_is_buffered {port} {
    set net [$port getNet]
    set pins [$net getITerms]
    foreach pin $pins {
        set cell [[[$pin getInst] getMaster] getName]
        if {[$port getIoType] eq "OUTPUT" && [string match TIE* $cell]} {
            return 1
        }
        if {![string match BUF* $cell]} {
            return 0
        }
        if {[$port getIoType] eq "OUTPUT" && ([llength $pins] != 1 || ![$pin isOutputSignal])} {
            return 0
        }
    }
    return 1
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set core        [$block getCoreArea]
set added       0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports ||
        [llength [$net getITerms]] == 0 || [port_is_buffered $port]} {
        continue
    }
    # The net on the port keeps the port's name, or a netlist written from
    # the database would join the port to the net inside the buffer.
    set name   [regsub -all {\W} [$port getName] _]
    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
    if {[$port getIoType] eq "INPUT"} {
        set inner [odb::dbNet_create $block "port_net_$name"]
        foreach pin [$net getITerms] {
            $pin disconnect
            $pin connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        if {[$net getName] eq [$port getName]} {
            $net rename "port_net_$name"
        }
        set outer [odb::dbNet_create $block [$port getName]]
        $port disconnect
        $port connect $outer
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $outer
    }

    # Beside the pin, inside the core; legalization finds the nearest site.
    set pin_box [$port getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
}
global_connect
puts "eco: $added port buffers added"

# ==============================================================================
# Timing
# ==============================================================================

# Options of the router's own, from the tool layer
set options [expr {[info exists ::env(ECO_REPAIR_OPTIONS)] ? $::env(ECO_REPAIR_OPTIONS) : ""}]
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) {*}$options -verbose
detailed_placement
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires and are routed again.
set touched [dict create]
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[info exists before($name)] &&
        $before($name) eq [list [$instance getLocation] [[$instance getMaster] getName]]} {
        continue
    }
    foreach pin [$instance getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental

# ==============================================================================
# Routing and fill
# ==============================================================================

detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_and_read eco_${mode}_after
report_slack "$mode after"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
