# ==============================================================================
# sram_clocks.tcl                   Driver and gate of each SRAM clock pin
# ==============================================================================

source flow/setup.tcl
read_db $results/14_final.odb

set block [ord::get_db_block]

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc input_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ne "POWER"} {
            return [$pin getNet]
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Listing
# ------------------------------------------------------------------------------
# Each SRAM clock pin, its driver, and the clock gate in front of that
# driver with the gate's own clock net. A pin without a gate fails.
set report [open $reports/sram_clocks.txt w]
set missing 0
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {"[[$inst getMaster] getName]/[[$pin getMTerm] getName]" ni $::env(CTS_HUNG_PINS)} {
            continue
        }
        set driver [driver_of [$pin getNet]]
        set buffer [$driver getInst]
        set gate   [[driver_of [input_net $buffer]] getInst]
        set line [format "%-40s %-5s driver %-16s %-22s gate %-48s %s" [$inst getName] \
            [[$pin getMTerm] getName] [$buffer getName] [[$buffer getMaster] getName] [$gate getName] \
            [[$gate getMaster] getName]]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            set line "$line clock [[[$gate findITerm CLK] getNet] getName]"
        } else {
            incr missing
            set line "$line NO GATE"
        }
        puts $report $line
        puts $line
    }
}
close $report
if {$missing} {
    error "$missing SRAM clock pins without a clock gate in front of their driver"
}
