# ==============================================================================
# scan_replace.tcl : scan flops in place of plain flops
# ==============================================================================

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The divider register drives the AXI clock through the scan mux. A chain on
# its output would load a clock net, and shift mode bypasses it anyway.
set divider {}
foreach cell [get_fanin -to [get_pins u_clock_divider.u_clock_buffer/A] -startpoints_only -only_cells] {
    lappend divider [get_name $cell]
}

# ==============================================================================
# Flops
# ==============================================================================

# The two masters differ in pins, so each scan flop is a new instance under
# the old name, on the old nets. SI stays open until the chains are stitched.
set replaced 0
foreach flop [$block getInsts] {
    set name [$flop getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$flop getMaster] getName] -> drive flavour]} {
        continue
    }

    # The reset synchronizers never shift, so they stay plain, as does the divider.
    if {[regexp {^u_\w*reset\w*_sync\.} $name] || $name in $divider} {
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_$flavour]
    $flop rename "${name}_plain"
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin [$flop getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$scan_flop findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $flop
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
}

# ==============================================================================
# Clock gates
# ==============================================================================

# Gates that synthesis inferred have their test enable tied low. In shift mode
# every gate must pass the clock, so all test enables go to scan_en.
set gates 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set test_enable [$gate findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
}

# Tie cells that drove only those test enables
set ties 0
foreach tie [$block getInsts] {
    if {![string match TIE* [[$tie getMaster] getName]]} {
        continue
    }
    set net NULL
    foreach pin [$tie getITerms] {
        if {[$pin isOutputSignal]} {
            set net [$pin getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $tie
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr ties
    }
}

puts "scan: $replaced flops replaced, $gates clock gate test enables moved to scan_en, $ties tie cells removed"
