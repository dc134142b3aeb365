source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source [file dirname [info script]]/../flow/parasitics.tcl

# PARASITICS
# A routed database comes with its extracted SPEF, read for each corner
# under the default name. Without one, clock wires are estimated on the
# layers that the tree was built for, in place of the platform's 51 ohm/um.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(SPEF)
    }
    report_parasitic_annotation
    set parasitics "extracted from $::env(SPEF)"
} else {
    set_wire_rc -clock -layers $clock_wire_layers
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
report_worst_slack -max
report_clock_latency -scenes ss -digits 1

set insertion_limit 350.0
set skew_limit 80.0

# SINK ARRIVALS
# Late arrival of the rising edge at every register and SRAM clock pin at SS,
# which is the slower of the two corners at every pin.
set report [open $::env(REPORT_DIR)/clock.rpt w]
puts $report "parasitics $parasitics"
set failures {}
foreach clock {clk pclk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL" || [lindex [$path tag] 1] ne "ss"} {
            error "no SS arrival at [get_full_name $pin]"
        }
        lappend arrivals [list [sta::time_sta_ui [$path arrival]] [get_full_name $pin]]
    }
    if {![llength $arrivals]} {
        error "$clock reaches no register"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]

    puts $report [format "%s sinks %d" $clock [llength $arrivals]]
    puts $report [format "%s insertion_ps %.1f limit %.1f at %s" $clock $latest $insertion_limit $latest_pin]
    puts $report [format "%s earliest_ps %.1f at %s" $clock $earliest $earliest_pin]
    puts $report [format "%s skew_ps %.1f limit %.1f" $clock $skew $skew_limit]
    foreach item $arrivals {
        lassign $item arrival pin
        if {[string match *u_macro/clk $pin]} {
            puts $report [format "%s sram_ps %.1f at %s" $clock $arrival $pin]
        }
    }
    if {$latest > $insertion_limit} {
        lappend failures "$clock insertion [format %.1f $latest] ps"
    }
    if {$skew > $skew_limit} {
        lappend failures "$clock skew [format %.1f $skew] ps"
    }
}
close $report

puts [read [open $::env(REPORT_DIR)/clock.rpt]]
if {[llength $failures]} {
    error "clock tree beyond its targets: [join $failures {, }]"
}
