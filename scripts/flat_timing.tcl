# ==============================================================================
# flat_timing.tcl                   Flat timing of the top and its lanes
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set failures {}

proc fail {message} {
    puts "FAIL $message"
    lappend ::failures $message
}

proc finish {} {
    if {[llength $::failures]} {
        puts "FLAT FAIL [llength $::failures] misses"
        exit 1
    }
    puts "FLAT PASS"
    exit 0
}

proc require_files {files} {
    set missing 0
    foreach file $files {
        if {![file readable $file]} {
            fail "missing input $file"
            set missing 1
        }
    }
    if {$missing} {
        finish
    }
}

# ------------------------------------------------------------------------------
# Extraction of one level
# ------------------------------------------------------------------------------
# Physical cells have no timing view, so the netlist written beside the SPEF
# leaves them out; every other instance must then link.
if {$::env(FLAT_STEP) eq "extract"} {
    set rules $platform/rcx_patterns.rules
    require_files [list $::env(FLAT_DB) $rules]
    read_db $::env(FLAT_DB)
    extract_parasitics -ext_model_file $rules -exact
    write_spef $::env(FLAT_SPEF)
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(FLAT_NETLIST)
    finish
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set sdc        $::env(FLAT_SDC)
set lane_spefs $::env(FLAT_LANE_SPEFS)
set lanes      {u_lane0 u_lane1 u_lane2 u_lane3}

set nldm $platform/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    lappend cell_libs $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend cell_libs $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        lappend cell_libs $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
}
set macro_libs $::env(FLAT_MACRO_LIBS)

set inputs [concat $cell_libs $macro_libs [list $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST) \
    $::env(FLAT_TOP_SPEF) $sdc]]
foreach lane $lanes {
    if {![dict exists $lane_spefs $lane]} {
        fail "no SPEF given for $lane"
    }
}
require_files [concat $inputs [dict values $lane_spefs]]

puts [format "%-10s %s" mode $mode]
puts [format "%-10s %s" corner $corner]
puts [format "%-10s %s" lane $::env(FLAT_LANE_NETLIST)]
puts [format "%-10s %s" top $::env(FLAT_TOP_NETLIST)]
puts [format "%-10s %s" top_spef $::env(FLAT_TOP_SPEF)]
dict for {lane spef} $lane_spefs {
    puts [format "%-10s %s" ${lane}_spef $spef]
}

# ------------------------------------------------------------------------------
# Libraries and link
# ------------------------------------------------------------------------------
# The lanes link as their routed netlist, so no lane timing view is read.
define_corners $corner
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes surabaya_cmp]} {
    fail "unlinked instances in the netlists"
    finish
}

foreach lane $lanes {
    set inside [get_cells -quiet $lane/*]
    if {![llength $inside]} {
        fail "$lane has no cells of its own netlist"
    }
}
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    incr leaf_count
    if {[get_property $cell liberty_cell] eq ""} {
        fail "unlinked instance [get_full_name $cell]"
    }
}
puts [format "%-10s %d" leaves $leaf_count]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    fail "SPEF $::env(FLAT_TOP_SPEF) not read: $message"
}
dict for {path spef} $lane_spefs {
    if {[catch {read_spef -path $path $spef} message]} {
        fail "SPEF $spef not read at $path: $message"
    }
}
if {[llength $::failures]} {
    finish
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The lanes' constraints derate their typical-only SRAM views by 10%; the
# top's constraints name no SRAM, so the flat session carries it over.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "constraints $sdc not read: $message"
    finish
}
set_propagated_clock [all_clocks]
set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late  1.10 $srams

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
# A driver whose net reaches no other pin has no wire to extract, so only
# drivers with a load count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set dangling 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {![string match " *" $line] || $name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        lappend unannotated $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr dangling
        continue
    }
    lappend unannotated $name
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    fail "annotation report not understood"
    set partial 0
}
puts [format "%-10s %d drivers without a load, %d without parasitics, %d in part" annotation \
    $dangling [llength $unannotated] $partial]
foreach name [lrange $unannotated 0 19] {
    puts "  unannotated $name"
}
if {[llength $unannotated] || $partial} {
    fail "[llength $unannotated] loaded drivers without parasitics, $partial in part"
}

# A net that crosses a lane's edge is reported by its driver alone, so a
# level's half of it can lack parasitics unseen. Every net of two pins or more
# must therefore stand in the SPEF of its own level.
proc spef_nets {file} {
    if {[info exists ::spef_nets($file)]} {
        return $::spef_nets($file)
    }
    set names {}
    set map {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "\\**" $line] && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set map *$index [string map {\\ ""} $name]
        } elseif {[string match "\\*D_NET *" $line]} {
            set name [lindex [split $line] 1]
            if {[dict exists $map $name]} {
                set name [dict get $map $name]
            }
            dict set names [string map {\\ ""} $name] 1
        }
    }
    close $channel
    set ::spef_nets($file) $names
    return $names
}

# Inside a lane a port net lists its leaf pins only, so the lane's port
# counts as one pin more.
proc missing_nets {scope nets file} {
    set listed [spef_nets $file]
    set ports {}
    if {$scope ne ""} {
        foreach pin [get_pins -quiet $scope/*] {
            dict set ports [string range [get_full_name $pin] [string length $scope/] end] 1
        }
    }
    set missing {}
    foreach net $nets {
        set name [get_full_name $net]
        if {$scope ne ""} {
            set name [string range $name [string length $scope/] end]
        }
        if {[dict exists $listed [string map {\\ ""} $name]]} {
            continue
        }
        set count [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        if {[dict exists $ports $name]} {
            incr count
        }
        if {$count >= 2} {
            lappend missing [get_full_name $net]
        }
    }
    return $missing
}

set missing [missing_nets "" [get_nets *] $::env(FLAT_TOP_SPEF)]
dict for {path spef} $lane_spefs {
    if {$path in $lanes} {
        lappend missing {*}[missing_nets $path [get_nets $path/*] $spef]
    }
}
puts [format "%-10s %d nets of two pins or more missing from their SPEF" coverage [llength $missing]]
foreach name [lrange $missing 0 19] {
    puts "  missing $name"
}
if {[llength $missing]} {
    fail "[llength $missing] nets missing from their level's SPEF"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
foreach kind $checks {
    set name [dict get {max setup min hold} $kind]
    set worst [sta::worst_slack -$kind]
    set total [sta::total_negative_slack -$kind]
    puts [format "RESULT %-8s %-5s %-2s wns %9.1f ps tns %11.1f ps" $mode $name $corner $worst $total]
    if {$worst < 0} {
        fail "$name slack $worst ps in $mode at $corner"
        report_checks -path_delay $kind -group_path_count 5 -format end
        report_checks -path_delay $kind -fields {slew cap input_pin} -digits 1
    }
}

# Enables at the clock gates: the worst path into any ICG's ENA pin, which the
# slack above already holds, named on its own.
set gate_enables [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] \
    -filter "name == ENA"]
puts [format "GATES    %-8s %-2s %d clock gate enables" $mode $corner [llength $gate_enables]]
foreach kind $checks {
    set name [dict get {max setup min hold} $kind]
    set path [lindex [find_timing_paths -to $gate_enables -path_delay $kind -group_path_count 1] 0]
    if {$path eq ""} {
        fail "no timed path into a clock gate's ENA in $mode at $corner"
        continue
    }
    puts [format "GATES    %-8s %-5s %-2s worst %9.1f ps from %s to %s" $mode $name $corner \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# ------------------------------------------------------------------------------
# Clock insertion and skew
# ------------------------------------------------------------------------------
# The engine runs on core_clk from the PLL's output pin in func, on ref_clk in
# bring-up and on scan_clk in shift, both from their ports; a register's
# arrival of that clock is its insertion from the clock's source. The
# controller's own flops sit ahead of the switch and its tree, and the SRAMs
# are macros; both are listed apart and left out of the figures. Skew is the
# spread of late arrivals, and of early ones, so that the derates do not count
# as skew.
set insertion_limit $::env(FLAT_INSERTION_PS)
set skew_limit      $::env(FLAT_SKEW_PS)
set engine_clock    [dict get {func core_clk bringup ref_clk shift scan_clk} $mode]
set source          [expr {$engine_clock eq "core_clk" ? "u_pll/clk_out" : $engine_clock}]

proc spread {pins} {
    set late  [lmap pin $pins {get_property $pin arrival_max_rise}]
    set early [lmap pin $pins {get_property $pin arrival_min_rise}]
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
                 [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
                 [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
}

proc report_spread {group pins} {
    lassign [spread $pins] earliest latest late_skew early_skew
    puts [format "CLOCK %-8s %-2s %-10s %6d pins  arrival %6.1f .. %6.1f ps  spread late %5.1f early %5.1f ps" \
        $::mode $::corner $group [llength $pins] $earliest $latest $late_skew $early_skew]
}

# Insertion and skew of the engine registers: {insertion skew}
proc engine_figures {} {
    lassign [spread $::registers] earliest latest late_skew early_skew
    return [list $latest [expr {max($late_skew, $early_skew)}]]
}

set registers {}
set controller {}
set macros {}
set scopes [dict create top {} u_lane0 {} u_lane1 {} u_lane2 {} u_lane3 {}]
set other 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$engine_clock ni $clocks} {
        incr other
        continue
    }
    if {[llength $clocks] > 1} {
        fail "[get_full_name $pin] takes $engine_clock with [join [lsearch -all -inline -not $clocks $engine_clock] {, }]"
        continue
    }
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        lappend macros $pin
    } elseif {[string match u_clock_control.* [get_full_name $pin]]} {
        lappend controller $pin
    } else {
        lappend registers $pin
        set scope [lindex [split [get_full_name $pin] /] 0]
        dict lappend scopes [expr {[dict exists $scopes $scope] ? $scope : "top"}] $pin
    }
}
puts [format "CLOCK %-8s %-2s %s from %s, %d register pins on other clocks only" $mode $corner \
    $engine_clock $source $other]
if {![llength $registers]} {
    fail "$engine_clock reaches no engine register in $mode"
    finish
}

# All arrivals, as the timer propagates them
lassign [engine_figures] all_insertion all_skew
puts [format "CLOCK %-8s %-2s all arrivals insertion %6.1f ps, skew %5.1f ps" $mode $corner $all_insertion $all_skew]

# The clock muxes of the controller AND each clock with an enable (A2, B2).
# The PLL branch's enable is a flop clocked by core_clk, so its data arrival
# also reaches every register through the switch and, where it is the later
# one, stands in for the clock. Cutting the enable arcs leaves the clock
# network alone. The flat self-test keeps the arcs (FLAT_KEEP_ENABLE_ARCS),
# and the check below must then fail.
set cut_enables [expr {![info exists ::env(FLAT_KEEP_ENABLE_ARCS)]}]
set enable_pins {}
foreach mux [get_cells -quiet u_clock_control.*.u_combine] {
    foreach enable {A2 B2} {
        set pin [get_pins -quiet [get_full_name $mux]/$enable]
        if {![llength $pin]} {
            fail "clock mux [get_full_name $mux] has no pin $enable"
            continue
        }
        if {$cut_enables} {
            set_disable_timing -from $enable -to Y $mux
        }
        lappend enable_pins $pin
    }
}
if {![llength $enable_pins]} {
    fail "no clock mux found in u_clock_control"
    finish
}
puts [format "CLOCK %-8s %-2s enable arcs %s at %s" $mode $corner [expr {$cut_enables ? "cut" : "kept"}] \
    [join [lmap pin $enable_pins {get_full_name $pin}] {, }]]

foreach {group pins} [list controller $controller macros $macros registers $registers] {
    if {[llength $pins]} {
        report_spread $group $pins
    }
}
dict for {scope pins} $scopes {
    if {![llength $pins]} {
        fail "no $engine_clock registers in $scope"
        continue
    }
    report_spread $scope $pins
}

# Latency of each lane's clock pin, taken at the input of the lane's first
# clock cell
foreach lane $lanes {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/clk]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            lappend loads $pin
        }
    }
    if {![llength $loads]} {
        fail "no cell on $lane/clk"
        continue
    }
    foreach pin $loads {
        puts [format "CLOCK %-8s %-2s %-7s clock pin latency %6.1f .. %6.1f ps at %s" $mode $corner $lane \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
}

lassign [engine_figures] insertion skew
puts [format "RESULT %-8s insertion %-2s %6.1f ps limit %s, clock network only" $mode $corner $insertion \
    [expr {$engine_clock eq "core_clk" ? $insertion_limit : "none"}]]
puts [format "RESULT %-8s skew      %-2s %6.1f ps limit %s, clock network only" $mode $corner $skew $skew_limit]
if {$engine_clock eq "core_clk" && $insertion > $insertion_limit} {
    fail "$engine_clock insertion $insertion ps over $insertion_limit ps in $mode at $corner"
}
if {$skew > $skew_limit} {
    fail "$engine_clock skew $skew ps over $skew_limit ps in $mode at $corner"
}

# The same arrivals without derates, for comparison only
set_timing_derate -early 1.0
set_timing_derate -late  1.0
lassign [engine_figures] bare_insertion bare_skew
foreach pin [expr {$cut_enables ? $enable_pins : {}}] {
    unset_disable_timing -from [get_property $pin lib_pin_name] -to Y [get_property $pin instance]
}
lassign [engine_figures] bare_all_insertion bare_all_skew
puts [format "CLOCK %-8s %-2s without derates insertion %6.1f ps, skew %5.1f ps, all arrivals %6.1f ps, %5.1f ps" \
    $mode $corner $bare_insertion $bare_skew $bare_all_insertion $bare_all_skew]

# The clock-only figures must not move when the enables arrive later: their
# drivers are slowed twofold, and the figures are taken again with and
# without the enable arcs.
set drivers {}
foreach pin $enable_pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {[get_property $driver direction] eq "output" && ![get_property $driver is_hierarchical]} {
            lappend drivers [get_property $driver instance]
        }
    }
}
foreach driver [lsort -unique $drivers] {
    set_timing_derate -cell_delay -early 2.0 $driver
    set_timing_derate -cell_delay -late  2.0 $driver
}
lassign [engine_figures] slow_all_insertion slow_all_skew
foreach pin [expr {$cut_enables ? $enable_pins : {}}] {
    set_disable_timing -from [get_property $pin lib_pin_name] -to Y [get_property $pin instance]
}
lassign [engine_figures] slow_insertion slow_skew
puts [format "CLOCK %-8s %-2s enable drivers slowed twofold: insertion %6.1f ps, skew %5.1f ps, all arrivals %6.1f ps, %5.1f ps" \
    $mode $corner $slow_insertion $slow_skew $slow_all_insertion $slow_all_skew]
if {abs($slow_insertion - $bare_insertion) > 0.05 || abs($slow_skew - $bare_skew) > 0.05} {
    fail "clock-only figures move with the enable arrival in $mode at $corner"
}

finish
