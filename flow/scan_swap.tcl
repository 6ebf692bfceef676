# ==============================================================================
# scan_swap.tcl                     Plain flops replaced by scan flops
# ==============================================================================

source flow/setup.tcl
read_stage 5_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# Synthesis maps registers to DFFHQNx1..3, whose twins SDFHx1..3 of the same
# threshold have the same QN output. The new cell takes the old name and
# placement group, so that registers still pair by name with the RTL and keep
# their guide. The synchronizers use DFFASRHQNx1, which has no scan twin, and
# flops named in SCAN_EXCLUDE stay plain too, so that no chain ends on a
# synchronizer.
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set excluded $::env(SCAN_EXCLUDE)
}

proc is_excluded {name} {
    foreach pattern $::excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        continue
    }
    set name [$inst getName]
    if {[is_excluded $name]} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped, $kept excluded flops kept plain"

write_stage 6_scan_swap
