# xbar_group floorplan: outline, macros, taps, pins, scan flops and power grid

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir floorplan]

# Netlist and constraints
read_kit_lefs $macro_masters
read_kit_liberty $corner $macro_masters
read_verilog $netlist
link_design $design
read_constraints $sdc 0
set_kit_parasitics

# Outline
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set spine_side [expr {$outer_side eq "left" ? "right" : "left"}]
set middle_y [expr {$die_height / 2.0}]

# X of a box of the given width that stands a distance in from one edge of the die
proc edge_x {side distance width} {
    global die_width
    if {$side eq "left"} {
        return $distance
    }
    return [expr {$die_width - $distance - $width}]
}

# Orientation that turns a macro's pin edge toward one side
proc facing {master side} {
    set pin_x 0.0
    set pin_count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
                incr pin_count
            }
        }
    }
    set pins_left [expr {$pin_x / $pin_count < [$master getWidth] / 2.0}]
    if {$pins_left == ($side eq "left")} {
        return R0
    }
    return MY
}

proc macros_of {master_name index_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp $index_pattern [$inst getName] -> index]} {
            error "no index in macro name [$inst getName]"
        }
        dict set found $index $inst
    }
    return $found
}

proc micron {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# VOQ column at the outer edge, port 0 at the north, pins toward the spine
set voqs [macros_of $voq_master $voq_index_pattern]
set row_height [micron [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set voq_slot [expr {$voq_slot_rows * $row_height}]
if {[dict size $voqs] * $voq_slot > $core_top - $core_margin + 1e-6} {
    error "[dict size $voqs] VOQ slots of $voq_slot_rows rows do not fit the core"
}
dict for {port inst} $voqs {
    set master [$inst getMaster]
    set width [micron [$master getWidth]]
    set height [micron [$master getHeight]]
    set x [edge_x $outer_side $voq_outer_gap $width]
    set rows_below [expr {floor(($voq_slot - $height) / 2.0 / $row_height)}]
    set y [expr {$core_top - ($port + 1) * $voq_slot + $rows_below * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [facing $master $spine_side]
}

# Output buffer array against the spine edge. Buffer j sits in row j / 4 from the
# north and column j % 4 from the outer side. Columns 0 and 1 face each other across
# a channel, as do columns 2 and 3, so that their pins share the channel's registers.
set buffers [macros_of $buffer_master $buffer_index_pattern]
set master [[dict get $buffers 0] getMaster]
set buffer_width [micron [$master getWidth]]
set buffer_height [micron [$master getHeight]]
set distance $buffer_spine_gap
for {set column [expr {$buffer_columns - 1}]} {$column >= 0} {incr column -1} {
    set column_distance($column) $distance
    set gap [expr {$column % 2 ? $buffer_channel : $buffer_back_gap}]
    set distance [expr {$distance + $buffer_width + $gap}]
}
set row_step [expr {$buffer_height + $buffer_row_gap}]
set north_row_y [expr {$middle_y + $buffer_middle_gap / 2.0}]
set south_row_y [expr {$middle_y - $buffer_middle_gap / 2.0 - $buffer_height}]
dict for {index inst} $buffers {
    set row [expr {$index / $buffer_columns}]
    set column [expr {$index % $buffer_columns}]
    if {$row < 2} {
        set y [expr {$north_row_y + (1 - $row) * $row_step}]
    } else {
        set y [expr {$south_row_y - ($row - 2) * $row_step}]
    }
    set x [edge_x $spine_side $column_distance($column) $buffer_width]
    set side [expr {$column % 2 ? $outer_side : $spine_side}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [facing $master $side]
}

# Port register strip
# The ingress port registers and the credit output registers are kept in the strip between the
# outer edge and the VOQ column, so that each ingress path is a pin, a port buffer and a register.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set strip_low [expr {$outer_side eq "left" ? $core_margin : $core_right - $port_strip_width}]
set region [odb::dbRegion_create $block port_registers]
odb::dbBox_create $region [expr {round($strip_low * $unit)}] [expr {round($core_margin * $unit)}] \
    [expr {round(($strip_low + $port_strip_width) * $unit)}] [expr {round($core_top * $unit)}]
set group [odb::dbGroup_create $region port_registers]
set members 0
foreach inst [$block getInsts] {
    foreach pattern $port_register_cells {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
            break
        }
    }
}
if {$members != 4 * (1 + 4 + 64 + 1 + 1 + 4)} {
    error "port register strip: $members cells match the patterns, not 300"
}
puts "port register strip: $members cells"

# Taps, with rows cut back around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins
proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

proc edge_region {side low high} {
    format "%s:%.3f-%.3f" $side $low $high
}

# Ingress pins beside their VOQ, read data beside its buffer row, control pins in the middle band
dict for {port inst} $voqs {
    set box [$inst getBBox]
    set_io_pin_constraint -pin_names [port_names ing${port}_*] \
        -region [edge_region $outer_side [micron [$box yMin]] [micron [$box yMax]]]
}

set band_top [expr {$middle_y + $middle_band / 2.0}]
set band_bottom [expr {$middle_y - $middle_band / 2.0}]
set north_split [expr {$north_row_y + $buffer_height + $buffer_row_gap / 2.0}]
set south_split [expr {$south_row_y - $buffer_row_gap / 2.0}]
set row_bands [list $north_split $die_height $band_top $north_split 0 $south_split $south_split $band_bottom]
for {set row 0} {$row < 4} {incr row} {
    set names {}
    for {set column 0} {$column < $buffer_columns} {incr column} {
        set index [expr {$row * $buffer_columns + $column}]
        for {set bit 0} {$bit < 64} {incr bit} {
            lappend names "rd_data\[[expr {64 * $index + $bit}]\]"
        }
    }
    lassign [lrange $row_bands [expr {2 * $row}] [expr {2 * $row + 1}]] low high
    set_io_pin_constraint -pin_names $names -region [edge_region $spine_side $low $high]
}

# Each chain's two pins sit together, chain 0 northmost, because chain k is stitched
# through the k-th band of flops from the north.
set spine_x [expr {$spine_side eq "left" ? 0.0 : $die_width}]
place_pin -pin_name clk -layer $pin_layer -location [list $spine_x $middle_y] -force_to_die_boundary
set quarter [expr {$middle_band / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set y [expr {$band_top - ($chain + 0.25) * $quarter}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer -location [list $spine_x $y] \
        -force_to_die_boundary
    set y [expr {$band_top - ($chain + 0.75) * $quarter}]
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer -location [list $spine_x $y] \
        -force_to_die_boundary
}
set names {}
foreach pattern $spine_pins_middle {
    lappend names {*}[port_names $pattern]
}
set_io_pin_constraint -pin_names $names -region [edge_region $spine_side $band_bottom $band_top]
place_pins -hor_layers $pin_layer -ver_layers $pin_layer_vertical -exclude top:* -exclude bottom:*

# Scan flops
puts "scan flops: [scan_swap_flops $scan_enable_port]"

# Spare clusters
# Numbered along the data flow: beside each VOQ from port 0, then the arbiter's span between
# the VOQ column and the output buffers, then the channel of buffer columns 0 and 1 and that of
# columns 2 and 3. Each column of clusters runs from the north.
set core_height [expr {$core_top - $core_margin}]
set voq_width [micron [[[dict get $voqs 0] getMaster] getWidth]]
set span_start [expr {$voq_outer_gap + $voq_width + $macro_halo_x}]
set span_end [expr {$die_width - $column_distance(0) - $buffer_width - $macro_halo_x}]
set spare_sites {}
foreach port [lsort -integer [dict keys $voqs]] {
    set box [[dict get $voqs $port] getBBox]
    set middle [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [edge_x $outer_side [expr {$span_start + $spare_ingress_gap}] 0]
    foreach offset $spare_ingress_offsets {
        lappend spare_sites [list $x [expr {$middle + $offset}]]
    }
}
foreach {share count height_share} $spare_arbiter_columns {
    set x [edge_x $outer_side [expr {$span_start + $share * ($span_end - $span_start)}] 0]
    set height [expr {$height_share * $core_height}]
    for {set k 0} {$k < $count} {incr k} {
        lappend spare_sites [list $x [expr {$middle_y + $height / 2.0 - ($k + 0.5) * $height / $count}]]
    }
}
foreach column {1 3} {
    set x [edge_x $spine_side [expr {$column_distance($column) + $buffer_width + $buffer_channel / 2.0}] 0]
    for {set k 0} {$k < $spare_channel_clusters} {incr k} {
        lappend spare_sites [list $x [expr {$core_top - ($k + 0.5) * $core_height / $spare_channel_clusters}]]
    }
}
if {[llength $spare_sites] != $spare_clusters} {
    error "[llength $spare_sites] spare sites, not $spare_clusters"
}
set flop_master [most_common_master SDFH*]
set gate_master [most_common_master ICG*]
set clock_net [[$block findBTerm clk] getNet]
set index 0
foreach site $spare_sites {
    spare_cluster $index {*}$site $clock_net $flop_master $gate_master
    incr index
}
puts "spare clusters: $index with $flop_master and $gate_master"

# Power grid
source $flow_dir/xbar_group/pdn.tcl

# Results
check_macros
check_supplies
report_floorplan $out/floorplan.rpt
write_db $out/$design.odb
write_def $out/$design.def
