# ==============================================================================
# scan_replace.tcl : scan flops in place of plain flops
# ==============================================================================

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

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

    # The reset synchronizers never shift, so they stay plain.
    if {[regexp {^u_\w*reset\w*_sync\.} $name]} {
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
# they must pass the clock, so those test enables go to scan_en. The divider's
# phase gate keeps scan_mode on its test enable, as the RTL connects it.
set gates 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set test_enable [$gate findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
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
