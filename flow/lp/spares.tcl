# ==============================================================================
# spares.tcl                        Spare groups fixed before placement
# ==============================================================================

source flow/setup.tcl
read_stage 6_scan_swap

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
# The plan reads the macros, halos and taps from a DEF of this stage, since
# the logic is not placed yet.
write_def $results/6_scan_swap.def
exec scripts/spare_plan --def $results/6_scan_swap.def --level $::env(DESIGN_NAME) \
    --before-placement --mix 1.4 {*}$::env(SPARE_PLAN_ARGS) \
    --tcl $results/spare_plan.tcl --list $results/spares.csv \
    --report $reports/spare_plan.txt >@ stdout
source $results/spare_plan.tcl
if {[llength $spare_removed]} {
    error "spare: the plan removes cells from an unplaced level"
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Locked (FIXED in DEF), so that global placement works round them and no
# later stage moves them.
set orientations {N R0 FS MX S R180 FN MY}
set groups {}
foreach cell $spare_cells {
    lassign $cell name master_name x y orientation
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
        error "spare: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $orientations $orientation]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    regexp {^(spare_g[0-9]+)_} $name -> group
    dict lappend groups $group $inst
}
puts "spare: [llength $spare_cells] cells in [dict size $groups] groups"

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------
# Every input of a group, the flop's clock, data, scan input and scan enable
# included, hangs on the group's own TIELO. Outputs stay open.
set tied 0
dict for {group insts} $groups {
    set low [odb::dbNet_create $block ${group}_low]
    $low setSigType SIGNAL
    [[$block findInst ${group}_tielo] findITerm L] connect $low
    foreach inst $insts {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        foreach pin [$inst getITerms] {
            set mterm [$pin getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                $pin connect $low
                incr tied
            }
        }
    }
    $low setDoNotTouch 1
}
puts "spare: $tied inputs tied low"

# Repair and resizing leave the logic cells and ties alone. The flops stay
# free, since the tree builder stops on a flop that it may not touch.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

global_connect
write_stage 6_spares
