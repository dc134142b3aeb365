# REPAIR SCHEDULE
# The router's own schedule from its fourth iteration on (size, offset,
# maze iterations, DRC, marker and fixed-shape costs, marker decay, rip-up
# mode), with its default costs of 8 for a shape and 32 for a marker.
set shape 8
set marker 32
set schedule [list \
    [list 7 0 8 $shape $marker [expr {2 * $shape}] 0.95 DRC] \
    [list 7 -1 8 $shape $marker [expr {2 * $shape}] 0.95 DRC] \
    [list 7 -2 8 $shape $marker [expr {2 * $shape}] 0.95 DRC] \
    [list 7 -3 8 $shape $marker [expr {2 * $shape}] 0.95 DRC] \
    [list 7 -4 8 $shape $marker [expr {2 * $shape}] 0.95 DRC] \
    [list 7 -5 8 $shape $marker [expr {2 * $shape}] 0.95 DRC] \
    [list 7 -6 8 $shape $marker [expr {2 * $shape}] 0.95 DRC] \
    [list 7 0 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 DRC] \
    [list 7 -1 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 DRC] \
    [list 7 -2 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 DRC] \
    [list 7 -3 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 DRC] \
    [list 7 -4 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 DRC] \
    [list 7 -5 8 [expr {2 * $shape}] $marker [expr {4 * $shape}] 0.95 DRC] \
    [list 7 -6 8 [expr {2 * $shape}] $marker [expr {4 * $shape}] 0.95 DRC] \
    [list 7 -3 8 $shape $marker [expr {4 * $shape}] 0.95 ALL] \
    [list 7 0 8 [expr {4 * $shape}] $marker [expr {4 * $shape}] 0.95 DRC] \
    [list 7 -1 8 [expr {4 * $shape}] $marker [expr {4 * $shape}] 0.95 DRC] \
    [list 7 -2 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 DRC] \
    [list 7 -3 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 DRC] \
    [list 7 -4 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 DRC] \
    [list 7 -5 8 $shape $marker [expr {10 * $shape}] 0.95 NEARDRC] \
    [list 7 -6 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 DRC] \
    [list 5 -2 8 $shape $marker [expr {10 * $shape}] 0.95 ALL] \
    [list 7 0 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {10 * $shape}] 0.95 DRC] \
    [list 7 -1 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {10 * $shape}] 0.95 DRC] \
    [list 7 -2 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {10 * $shape}] 0.95 DRC] \
    [list 7 -3 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {10 * $shape}] 0.95 DRC] \
    [list 7 -4 8 $shape $marker [expr {50 * $shape}] 0.95 NEARDRC] \
    [list 7 -5 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {50 * $shape}] 0.95 DRC] \
    [list 7 -6 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {50 * $shape}] 0.95 DRC] \
    [list 3 -1 8 $shape $marker [expr {50 * $shape}] 0.95 ALL] \
    [list 7 0 8 [expr {16 * $shape}] [expr {4 * $marker}] [expr {50 * $shape}] 0.95 DRC] \
    [list 7 -1 8 [expr {16 * $shape}] [expr {4 * $marker}] [expr {50 * $shape}] 0.95 DRC] \
    [list 7 -2 8 [expr {16 * $shape}] [expr {4 * $marker}] [expr {50 * $shape}] 0.95 DRC] \
    [list 7 -3 8 $shape $marker [expr {50 * $shape}] 0.95 NEARDRC] \
    [list 7 -4 8 [expr {16 * $shape}] [expr {4 * $marker}] [expr {50 * $shape}] 0.95 DRC] \
    [list 7 -5 8 [expr {16 * $shape}] [expr {4 * $marker}] [expr {50 * $shape}] 0.95 DRC] \
    [list 7 -6 8 [expr {16 * $shape}] [expr {4 * $marker}] [expr {100 * $shape}] 0.99 DRC] \
    [list 3 -2 8 $shape $marker [expr {100 * $shape}] 0.99 ALL] \
    [list 7 0 16 [expr {16 * $shape}] [expr {4 * $marker}] [expr {100 * $shape}] 0.99 DRC] \
    [list 7 -1 16 [expr {16 * $shape}] [expr {4 * $marker}] [expr {100 * $shape}] 0.99 DRC] \
    [list 7 -2 16 $shape $marker [expr {100 * $shape}] 0.99 NEARDRC] \
    [list 7 -3 16 [expr {16 * $shape}] [expr {4 * $marker}] [expr {100 * $shape}] 0.99 DRC] \
    [list 7 -4 16 [expr {16 * $shape}] [expr {4 * $marker}] [expr {100 * $shape}] 0.99 DRC] \
    [list 7 -5 16 [expr {16 * $shape}] [expr {4 * $marker}] [expr {100 * $shape}] 0.99 DRC] \
    [list 7 -6 16 [expr {16 * $shape}] [expr {4 * $marker}] [expr {100 * $shape}] 0.99 DRC] \
    [list 3 0 8 $shape $marker [expr {100 * $shape}] 0.99 ALL] \
    [list 7 0 32 [expr {32 * $shape}] [expr {8 * $marker}] [expr {100 * $shape}] 0.999 DRC] \
    [list 7 -1 32 $shape $marker [expr {100 * $shape}] 0.999 NEARDRC] \
    [list 7 -2 32 [expr {32 * $shape}] [expr {8 * $marker}] [expr {100 * $shape}] 0.999 DRC] \
    [list 7 -3 32 [expr {32 * $shape}] [expr {8 * $marker}] [expr {100 * $shape}] 0.999 DRC] \
    [list 7 -4 32 [expr {32 * $shape}] [expr {8 * $marker}] [expr {100 * $shape}] 0.999 DRC] \
    [list 7 -5 32 [expr {32 * $shape}] [expr {8 * $marker}] [expr {100 * $shape}] 0.999 DRC] \
    [list 7 -6 32 [expr {32 * $shape}] [expr {8 * $marker}] [expr {100 * $shape}] 0.999 DRC] \
    [list 3 -1 8 $shape $marker [expr {100 * $shape}] 0.999 ALL] \
    [list 7 0 64 $shape $marker [expr {100 * $shape}] 0.999 NEARDRC] \
    [list 7 -1 64 [expr {64 * $shape}] [expr {16 * $marker}] [expr {100 * $shape}] 0.999 DRC] \
    [list 7 -2 64 [expr {64 * $shape}] [expr {16 * $marker}] [expr {100 * $shape}] 0.999 DRC] \
    [list 7 -3 64 [expr {64 * $shape}] [expr {16 * $marker}] [expr {100 * $shape}] 0.999 DRC] \
    [list 7 -4 64 [expr {64 * $shape}] [expr {16 * $marker}] [expr {100 * $shape}] 0.999 DRC] \
    [list 7 -5 64 [expr {64 * $shape}] [expr {16 * $marker}] [expr {100 * $shape}] 0.999 DRC] \
    [list 7 -6 64 [expr {64 * $shape}] [expr {16 * $marker}] [expr {100 * $shape}] 0.999 DRC]]
set ripup_modes {DRC 0 ALL 1 NEARDRC 2 INCR 3}


proc memory_gb {key} {
    set status [open /proc/self/status]
    set text [read $status]
    close $status
    regexp "$key:\\s+(\\d+)" $text -> kb
    return [expr {$kb / 1048576.0}]
}

# PASSES
# The first pass is given by the caller: it rips up and routes everything
# on a fresh design, and only the nets without wires on a routed one. The
# repair then stops once no violation is left, once ten passes have not cut
# the best count by a further 2%, or when the next pass, taken as long as
# the last one, would end past ROUTE_MINUTES of routing. The limit is only
# checked between passes, and a session stopped inside a pass writes
# nothing: in run R1 the first repair pass, on 78,926 violations, needed
# about 2 h 20 min on 8 threads, against 76 minutes for the pass before it.
proc route_passes {first_mode history_path} {
    global shape schedule ripup_modes
    set steps [linsert $schedule 0 [list 7 0 3 $shape 0 $shape 0.95 $first_mode]]
    set minutes_allowed [expr {[info exists ::env(ROUTE_MINUTES)] ? $::env(ROUTE_MINUTES) : 100000}]
    set stall_passes 10

    set history [open $history_path w]
    puts $history "pass offset mode violations minutes memory_gb"
    set start [clock seconds]
    set best -1
    set since_best 0
    set pass 0
    set stop_reason "schedule ended"
    foreach step $steps {
        lassign $step size offset maze_end drc_cost marker_cost fixed_cost decay mode
        set pass_start [clock seconds]
        drt::step_dr $size $offset $maze_end $drc_cost $marker_cost $fixed_cost $decay \
            [dict get $ripup_modes $mode] [expr {$pass == 0}]
        set violations [detailed_route_num_drvs]
        set last_minutes [expr {([clock seconds] - $pass_start) / 60.0}]
        set minutes [expr {([clock seconds] - $start) / 60.0}]
        puts $history [format "%d %d %s %d %.1f %.1f" $pass $offset $mode $violations $last_minutes [memory_gb VmHWM]]
        flush $history
        puts [format "pass %d (%s, offset %d): %d violations, %.1f min, %.1f min in all" \
            $pass $mode $offset $violations $last_minutes $minutes]
        incr pass

        if {$violations == 0} {
            set stop_reason "no violation left"
            break
        }
        if {$best < 0 || $violations < 0.98 * $best} {
            set best $violations
            set since_best 0
        } elseif {[incr since_best] >= $stall_passes} {
            set stop_reason "$stall_passes passes without a further 2% cut"
            break
        }
        if {$minutes + $last_minutes > $minutes_allowed} {
            set stop_reason "time limit of $minutes_allowed minutes"
            break
        }
    }
    close $history
    puts "routing stopped after $pass passes: $stop_reason"
    drt::step_end
    return [list $pass $violations $stop_reason]
}
