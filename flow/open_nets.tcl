# OPEN NETS
# A pin that the extracted network does not reach is listed by OpenSTA's
# annotation report, under the driver of its net. Every listed driver whose
# net has a load is taken; a driver without loads (unread SRAM outputs) has
# nothing to reach. The report must show both of its sections. The procedure
# returns the sorted names of the open nets and the count of drivers without
# loads, for the parasitics that the session has read.
proc open_nets {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {[regexp -all -line {^Found \d+ (unannotated|partially unannotated) drivers\.$} $text] != 2} {
        error "the annotation report does not have its two sections:\n$text"
    }
    set nets {}
    set unloaded 0
    foreach line [split $text \n] {
        if {![regexp {^ (\S.*)$} $line -> name]} {
            continue
        }
        # A driver is a cell's output pin or an input port, whose net is the
        # port's own.
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
            set db_net [expr {$net eq "" ? "NULL" : [sta::sta_to_db_net $net]}]
            set loads [expr {$net eq "" ? 0 : [llength [sta::net_load_pins $net]]}]
        } elseif {[set bterm [[ord::get_db_block] findBTerm $name]] ne "NULL"} {
            set db_net [$bterm getNet]
            set loads [expr {$db_net eq "NULL" ? 0 : [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - 1}]
        } else {
            error "driver $name of the annotation report is not in the design"
        }
        if {$loads == 0} {
            incr unloaded
            continue
        }
        lappend nets [$db_net getName]
    }
    return [list [lsort -unique $nets] $unloaded]
}

# NETS WITHOUT WIRES
# The names of the nets with more than one pin and no detailed wire:
# repair_timing's swaps in a session with global routing remove the wires
# of every net on a swapped cell.
proc nets_without_wires {block} {
    set names {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    return $names
}
