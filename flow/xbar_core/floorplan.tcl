# xbar_core floorplan: outline, partitions, taps, pins, scan flops and power grid

source [file join [file dirname [info script]] setup.tcl]
set out [stage_dir floorplan]

# Netlist and constraints
open_stage "" [list func $sdc] [list $corner] 0 0

# Outline
# The strips of rows between the partitions and the west and east die edges end at the
# partitions' halo, and the partitions stand on the partition grid.
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [micron [$partition getWidth]]
set partition_height [micron [$partition getHeight]]
set strip_width [expr {$partition_grid \
    * ceil(($strip_row_inset + $strip_rows + $partition_halo_x) / $partition_grid - 1e-6)}]
set north_y [expr {$partition_grid \
    * ceil(($edge_gap + $partition_height + $least_channel) / $partition_grid - 1e-6)}]
set middle_channel [expr {$north_y - $edge_gap - $partition_height}]
puts [format "strips %.3f um, middle channel %.3f um" $strip_width $middle_channel]
set die_width [expr {2 * ($strip_width + $partition_width) + $spine_width}]
set die_height [expr {$north_y + $partition_height + $edge_gap}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $strip_row_inset $edge_gap [expr {$die_width - $strip_row_inset}] \
        [expr {$die_height - $edge_gap}]]
source $platform/openRoad/make_tracks.tcl

set spine_left [expr {$strip_width + $partition_width}]
set spine_right [expr {$spine_left + $spine_width}]
set spine_center [expr {$die_width / 2.0}]

# Partitions
# The copy whose outer edge is on the side of the LEF's ingress pins stays R0, the other is MY.
set ingress_box [[lindex [[$partition findMTerm ing0_valid] getMPins] 0] getBBox]
set ingress_x [micron [$ingress_box xMin]]
set ingress_side [expr {$ingress_x < $partition_width / 2.0 ? "west" : "east"}]
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    if {![regexp $partition_index_pattern [$inst getName] -> group]} {
        error "no group number in partition name [$inst getName]"
    }
    dict set partitions $group $inst
}
if {[dict size $partitions] != [dict size $partition_corners]} {
    error "found [dict size $partitions] instances of $partition_master"
}
dict for {group inst} $partitions {
    lassign [dict get $partition_corners $group] side row
    set x [expr {$side eq "west" ? $strip_width : $spine_right}]
    set y [expr {$row eq "south" ? $edge_gap : $north_y}]
    set orientation [expr {$side eq $ingress_side ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Taps
# Rows are cut back by half the middle channel above and below each partition, so the
# channel keeps no rows and stays plain. The strips' rows run the full height beside them.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $partition_halo_x -halo_width_y [expr {$middle_channel / 2.0}]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Ingress pins
# Each ingress port meets one partition pin across the strip, through the buffer that placement
# puts there, so its pin goes on the die edge on the same M4 track. PPL-0070 would report each
# pin's move onto the edge, so it is held back and the level is checked here instead.
suppress_message PPL 70
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ing* $name]} continue
    set partition_pin {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
            set partition_pin $iterm
        }
    }
    if {$partition_pin eq ""} {
        error "port $name reaches no partition pin"
    }
    set box [$partition_pin getBBox]
    set x [expr {[micron [$box xMin]] < $spine_center ? 0.0 : $die_width}]
    set y [expr {[micron [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
    place_pin -pin_name $name -layer $ingress_pin_layer -location [list $x $y] -force_to_die_boundary
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$pin_box yMin] + [$pin_box yMax] != [$box yMin] + [$box yMax]} {
        error "port $name is not level with its partition pin"
    }
}
unsuppress_message PPL 70

# Egress, AXI, clock and test pins
# Each group gets a stretch of the spine's span in proportion to its pin count.
proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

proc lay_pin_groups {edge groups low high} {
    set lists {}
    set total 0
    foreach group $groups {
        set names {}
        foreach pattern $group {
            lappend names {*}[port_names $pattern]
        }
        if {![llength $names]} {
            error "pin group $group matches no port"
        }
        lappend lists $names
        incr total [llength $names]
    }
    set begin $low
    foreach names $lists {
        set end [expr {$begin + ($high - $low) * [llength $names] / double($total)}]
        set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $begin $end]
        set begin $end
    }
}

lay_pin_groups top $north_pin_groups $spine_left $spine_right
lay_pin_groups bottom $south_pin_groups $spine_left $spine_right
place_pin -pin_name clk -layer [lindex $egress_pin_layers 0] -location [list $spine_center 0.0] \
    -force_to_die_boundary

# The pin placer keeps its own pins two tracks apart but not from clk, which can stand between
# two of its slots, so a stretch of 0.1 um on each side of clk is kept free.
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_x [micron [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]]
place_pins -hor_layers $ingress_pin_layer -ver_layers $egress_pin_layers -exclude left:* -exclude right:* \
    -exclude [format "bottom:%.3f-%.3f" [expr {$clk_x - 0.1}] [expr {$clk_x + 0.1}]]

# Scan flops
puts "scan flops: [scan_swap_flops $scan_enable_port $scan_keep_patterns]"

# Midline band
# The far pair's read words are registered beside the midline, between the two partitions
# that send them. Their loads lie 140 um away at the egress registers, so without a region the
# placer is free to leave them anywhere along the way.
set middle_y [expr {$die_height / 2.0}]
set unit [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block midline]
odb::dbBox_create $region [expr {round($spine_left * $unit)}] \
    [expr {round(($middle_y - $midline_band / 2.0) * $unit)}] [expr {round($spine_right * $unit)}] \
    [expr {round(($middle_y + $midline_band / 2.0) * $unit)}]
set group [odb::dbGroup_create $region midline]
set members 0
foreach inst [$block getInsts] {
    foreach pattern $midline_cells {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
}
puts "midline band: $members cells"

# Spare clusters
# Four on axi_clk beside the register file, which lies by the AXI pins at the south edge, and
# the rest on clk in columns along the spine, numbered from the north.
set axi_x {}
foreach bterm [$block getBTerms] {
    if {[string match $spare_axi_pins [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend axi_x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set axi_middle [expr {[tcl::mathop::+ {*}$axi_x] / [llength $axi_x]}]
set spare_sites {}
foreach {x y} $spare_axi_offsets {
    lappend spare_sites [list [expr {$axi_middle + $x}] [expr {$edge_gap + $y}]]
}
set axi_sites [llength $spare_sites]
set spine_length [expr {$die_height - 2 * $edge_gap}]
for {set k 0} {$k < $spare_spine_rows} {incr k} {
    foreach share $spare_spine_columns {
        lappend spare_sites [list [expr {$spine_left + $share * $spine_width}] \
            [expr {$die_height - $edge_gap - ($k + 0.5) * $spine_length / $spare_spine_rows}]]
    }
}
if {[llength $spare_sites] != $spare_clusters} {
    error "[llength $spare_sites] spare sites, not $spare_clusters"
}
set flop_master [most_common_master SDFH*]
set gate_master [most_common_master ICG*]
set axi_net [$block findNet [get_full_name [get_nets -of_objects [get_pins $axi_clock_root]]]]
set clock_net [[$block findBTerm clk] getNet]
set index 0
foreach site $spare_sites {
    spare_cluster $index {*}$site [expr {$index < $axi_sites ? $axi_net : $clock_net}] $flop_master $gate_master
    incr index
}
puts "spare clusters: $index, $axi_sites of them on [$axi_net getName], with $flop_master and $gate_master"

# Power grid
source $flow_dir/xbar_core/pdn.tcl

# Results
check_macros
check_supplies
report_floorplan $out/floorplan.rpt

# Pins by edge: count, span and the closest pair on one layer
set edges {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $strip_row_inset} {
        dict lappend edges west [list $layer $y]
    } elseif {$x > $die_width - $strip_row_inset} {
        dict lappend edges east [list $layer $y]
    } elseif {$y < $edge_gap} {
        dict lappend edges south [list $layer $x]
    } else {
        dict lappend edges north [list $layer $x]
    }
}
set channel [open $out/pins.rpt w]
foreach edge {west east north south} {
    set places [lsort -real -index 1 [dict get $edges $edge]]
    set closest {}
    foreach layer [lsort -unique [lmap place $places {lindex $place 0}]] {
        set previous {}
        foreach place $places {
            if {[lindex $place 0] ne $layer} continue
            set position [lindex $place 1]
            if {$previous ne ""} {
                lappend closest [expr {$position - $previous}]
            }
            set previous $position
        }
    }
    puts $channel [format "%-6s %5d pins  %8.3f to %8.3f um  closest %.3f um" $edge [llength $places] \
        [lindex $places 0 1] [lindex $places end 1] [tcl::mathfunc::min {*}$closest]]
}
close $channel
puts [read_file $out/pins.rpt]

write_db $out/$design.odb
write_def $out/$design.def
