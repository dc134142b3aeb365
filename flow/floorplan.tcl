source [file dirname [info script]]/setup.tcl

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design cdlr
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core holds the synthesized cells at 53% together with the macros. Plain
# flops count at the size of their scan twin, which replaces them next.
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $flop_master} {
        set master $scan_master
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set row_height 0.27
set site_width 0.054

# The core comes from the netlist at the start utilization until an RTL
# freeze declares the outline in core_rows; from then on a later synthesis
# moves only the utilization.
if {[info exists core_rows]} {
    set core_height [expr {$core_rows * $row_height}]
} else {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_height [expr {round(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
}
set core_width [expr {$core_aspect * $core_height}]
set core_margin_x [expr {$core_aspect * $core_margin_y}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACRO ROW
# Columns from west to east along the north core edge. A column holds one
# macro or a stacked pair, northmost first, and each column's pins face east
# into its own channel.
set columns {
    {u_band_y0}
    {u_band_y1}
    {u_band_u}
    {u_band_v}
    {u_intr0 u_intr1}
    {u_prm u_bnd}
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
set core_top [$core yMax]

# The macro pins are 24 nm squares on M4. The router reaches one along M4
# only when its centre lies on an M4 track, and otherwise only by a via to
# the one M5 track over the macro's edge, which every pin of the edge shares
# and where run F2 found pins it could not reach. Each macro is therefore
# moved down onto the M4 track grid.
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
set site [expr {round($site_width * $dbu)}]
set column_x [expr {[$core xMin] + round($macro_west_offset / $site_width) * $site}]
set channel [expr {round($macro_channel * $dbu)}]
set strip [expr {round($macro_south_strip * $dbu)}]
set mouth [expr {round($macro_mouth_depth * $dbu)}]
set row_bottom $core_top

foreach column $columns {
    set top $core_top
    set column_width 0
    foreach unit $column {
        set found {}
        foreach inst $macros {
            if {[string match "$unit.*" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "$unit holds [llength $found] macros"
        }
        set inst [lindex $found 0]
        set master [$inst getMaster]
        set bottom [expr {$top - [$master getHeight]}]
        $inst setOrient $macro_orientation
        $inst setLocation $column_x $bottom
        set pin_box [[$inst findITerm clk] getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set bottom [expr {$bottom - ($pin_y - $m4_origin) % $m4_pitch}]
        $inst setLocation $column_x $bottom
        $inst setPlacementStatus FIRM
        set top $bottom

        # A stacked pair is kept apart by macro_stack_gap, because the
        # lower macro's top pin lies 48 nm below its edge, and abutted
        # (run P15) its M4 access broke the spacing to the upper macro's
        # obstruction. No cell is placed in the gap.
        if {$unit ne [lindex $column end]} {
            set gap [expr {round($macro_stack_gap * $dbu)}]
            odb::dbBlockage_create $block $column_x [expr {$top - $gap}] \
                [expr {$column_x + [$master getWidth]}] $top
            set top [expr {$top - $gap}]
        }
        set column_width [expr {max($column_width, [$master getWidth])}]
    }

    # Half the channel is left to global placement, and none of the strip
    # under the column's south end, where the macro pins are reached.
    set channel_x [expr {$column_x + $column_width}]
    set blockage [odb::dbBlockage_create $block $channel_x $top [expr {$channel_x + $channel}] $core_top]
    $blockage setSoft
    $blockage setMaxDensity $channel_density
    set blockage [odb::dbBlockage_create $block $column_x [expr {$top - $strip}] [expr {$channel_x + $channel}] $top]
    $blockage setSoft

    # Below the strip the macro nets leave the channels and turn to the
    # logic, so the cells there are held to a lower density.
    set blockage [odb::dbBlockage_create $block $column_x [expr {$top - $strip - $mouth}] \
        [expr {$channel_x + $channel}] [expr {$top - $strip}]]
    $blockage setSoft
    $blockage setMaxDensity $mouth_density
    set row_bottom [expr {min($row_bottom, $top)}]

    set column_x [expr {[$core xMin] + int(ceil(double($channel_x + $channel - [$core xMin]) / $site)) * $site}]
}

# The row's nets also turn south and east past its east end, where run P10
# left more routing violations than anywhere else.
set blockage [odb::dbBlockage_create $block $column_x [expr {$row_bottom - $strip - $mouth}] \
    [expr {$column_x + round($macro_east_band * $dbu)}] $core_top]
$blockage setSoft
$blockage setMaxDensity $mouth_density

# TAPS
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# PINS
# clk is placed first at the west end of the south edge, where the clock
# spine arrives. The other pins are spread over their own edges.
set die [$block getDieArea]
set clk_x [expr {([$core xMin] + 0.216 * $dbu) / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $clk_x 0] -pin_size {0.024 0.288} -force_to_die_boundary

set south_start [expr {$clk_x + 2.0}]
set south_end [expr {[$die xMax] / $dbu}]
set_io_pin_constraint -region left:* -pin_names {lnk_*}
set_io_pin_constraint -region right:* -pin_names {axi_*}
set_io_pin_constraint -region bottom:$south_start-$south_end \
    -pin_names {pclk rst_n presetn tdn_* apb_* irq scan_*}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -exclude top:*

write_db $::env(OUT_DB)
