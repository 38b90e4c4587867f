# ==============================================================================
# spare_insert.tcl : spare cell groups in the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(SPARE_START)

set block  [ord::get_db_block]
set db     [ord::get_db]
set report [open $::env(SPARE_REPORT) w]

proc note {text} {
    puts "spare: $text"
    puts $::report $text
}

# Cells of the start, fill aside, with their places and masters
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isFiller]} {
        set start([$instance getName]) [list [$instance getLocation] [$instance getOrient] [[$instance getMaster] getName]]
    }
}
note "start cells [array size start]"

remove_fillers
global_route -start_incremental

# ==============================================================================
# Plan
# ==============================================================================

set plan [open $::env(SPARE_PLAN)]
set header [gets $plan]
if {$header ne "name\tmaster\tx_um\ty_um\torient\tgroup\tcolumn\trow"} {
    error "spare: unexpected plan header: $header"
}
set entries {}
while {[gets $plan line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 8} {
        error "spare: unparsed plan line: $line"
    }
    lappend entries $fields
}
close $plan
note "plan cells [llength $entries]"

# ==============================================================================
# Cells and tie nets
# ==============================================================================

# Each group's TIELO drives every input of the group, flip-flop clock
# included. Outputs stay unconnected. The plan gives the rows' orientations
# as DEF names them.
set orientations {N R0 S R180 FN MY FS MX}
set units   [$block getDbUnitsPerMicron]
set spares  {}
set low_net [dict create]
foreach entry $entries {
    lassign $entry name master x y orient group
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "spare: no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "spare: $name exists already"
    }
    set cell [odb::dbInst_create $block $cell_master $name]
    $cell setOrient [dict get $orientations $orient]
    $cell setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $cell setPlacementStatus PLACED
    lappend spares $cell
    if {[string match TIELO* $master]} {
        set net [odb::dbNet_create $block ${group}_low]
        [$cell findITerm L] connect $net
        dict set low_net $group $net
    }
}

set tied 0
foreach cell $spares {
    set group [join [lrange [split [$cell getName] _] 0 3] _]
    if {![dict exists $low_net $group]} {
        error "spare: group $group has no TIELO"
    }
    foreach pin [$cell getITerms] {
        set terminal [$pin getMTerm]
        if {[$terminal getIoType] eq "INPUT" && [$terminal getSigType] in {SIGNAL CLOCK}} {
            $pin connect [dict get $low_net $group]
            incr tied
        }
    }
}
note "spare cells [llength $spares], groups [dict size $low_net], inputs tied $tied"

global_connect
check_placement -verbose

# ==============================================================================
# Routing and fill
# ==============================================================================

global_route -end_incremental

detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_1_spare_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/spare_maze.log \
    -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ==============================================================================
# Start cells
# ==============================================================================

set moved 0
set missing 0
foreach name [array names start] {
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
        incr missing
        note "removed $name"
    } elseif {$start($name) ne [list [$instance getLocation] [$instance getOrient] [[$instance getMaster] getName]]} {
        incr moved
        note "moved or resized $name"
    }
}
note "start cells moved or resized $moved, removed $missing"
close $report
if {$moved + $missing > 0} {
    error "spare: start cells changed"
}

write_db $::env(RESULTS_DIR)/$::env(SPARE_OUTPUT).odb
