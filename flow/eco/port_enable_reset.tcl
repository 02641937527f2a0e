# xbar_core ECO on the routed top: PORT_ENABLE comes out of the AXI reset as 0

source [file join [file dirname [info script]] .. xbar_core setup.tcl]
set out [stage_dir eco]

# Database and scenes
# The base top's final database, fillers included. The partitions are its macros and stay as
# they are.
set scenes [open_stage $::env(BASE_DATABASE) [list func $sdc shift $::env(SHIFT_SDC_FILE)] $repair_corners 1 0]
read_spef $::env(BASE_SPEF)
report_scene_slack $out/slack_before.rpt $scenes

# Worst setup and hold slack into the data pins of registers, in each scene
proc register_slack {file patterns scenes} {
    set pins [get_pins -of_objects [get_cells $patterns] -filter "lib_pin_name == D"]
    set channel [open $file w]
    foreach scene $scenes {
        set slacks {}
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $pins] 0]
            lappend slacks [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
        }
        puts $channel [format "%-10s setup %8s ps  hold %8s ps" $scene {*}$slacks]
    }
    close $channel
}

set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Registers whose reset value changes
# Both copies of PORT_ENABLE take their reset value from the synchronized AXI reset: the
# register file's and the spine's copy in the clk domain, which the AXI reset forces too. Each
# register's next state goes through an AND with that reset, so that it loads 0 while the reset
# is asserted and its old next state otherwise.
set reset_source u_clock_reset.u_axi_reset_bypass.u_mux/Y
set register_groups {
    regfile {u_regfile.port_enable_q*}
    spine {u_spine.port_enable_q*}
}
register_slack $out/registers_before.rpt [dict values $register_groups] $scenes
set gate_master AND2x2_ASAP7_75t_R
set buffer_master BUFx2_ASAP7_75t_R
set reset_net [get_nets -of_objects [get_pins $reset_source]]
set reset_db_net [$block findNet [get_full_name $reset_net]]
set gate_lib [[ord::get_db] findMaster $gate_master]
set buffer_lib [[ord::get_db] findMaster $buffer_master]
set new_cells {}
set edited_nets [list $reset_db_net]
foreach {name pattern} $register_groups {
    set registers [get_cells $pattern]
    if {[llength $registers] != 16} {
        error "$pattern matches [llength $registers] registers, not the 16 bits of PORT_ENABLE"
    }

    # One reset buffer at the middle of the group
    set sum_x 0
    set sum_y 0
    foreach register $registers {
        lassign [[$block findInst [get_full_name $register]] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $buffer_lib eco_reset_buffer_$name]
    set middle_y [expr {$sum_y / 16}]
    set row_y [lindex [lsort -integer -index 1 [lmap row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        list $row_y [expr {abs($row_y - $middle_y)}]
    }]] 0 0]
    $buffer setLocation [expr {$sum_x / 16}] $row_y
    $buffer setPlacementStatus PLACED
    set group_reset [odb::dbNet_create $block eco_reset_$name]
    [$buffer findITerm A] connect $reset_db_net
    [$buffer findITerm Y] connect $group_reset
    lappend new_cells $buffer
    lappend edited_nets $group_reset

    # Gate in front of each register's data pin
    set index 0
    foreach register $registers {
        set inst [$block findInst [get_full_name $register]]
        set data_pin [$inst findITerm D]
        set next_state [$data_pin getNet]
        set gate [odb::dbInst_create $block $gate_lib eco_port_enable_gate_${name}_$index]
        $gate setLocation {*}[$inst getLocation]
        $gate setPlacementStatus PLACED
        set gated [odb::dbNet_create $block eco_port_enable_${name}_$index]
        $data_pin disconnect
        [$gate findITerm A] connect $next_state
        [$gate findITerm B] connect $group_reset
        [$gate findITerm Y] connect $gated
        $data_pin connect $gated
        lappend new_cells $gate
        lappend edited_nets $next_state $gated
        incr index
    }
}
global_connect
puts "cells added by the edit: [llength $new_cells]"

# Legalisation of the new cells only
# Each new cell takes the run of abutting fillers nearest its register that is wide enough for
# it, in its row or up to eight rows away. Only the fillers under the cell are taken out, every
# other cell is locked while the new ones are checked, and the rest of the run is filled again.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orients {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set row_orients $row_y [$row getOrient]
}
set row_fillers {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    dict lappend row_fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
dict for {row_y fillers} $row_fillers {
    dict set row_fillers $row_y [lsort -integer -index 0 $fillers]
}
set removed_fillers 0
foreach cell $new_cells {
    lassign [$cell getLocation] x y
    set width [[$cell getMaster] getWidth]
    set best {}
    foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
        set row_y [expr {$y + $step * $row_height}]
        if {![dict exists $row_fillers $row_y]} continue
        set runs {}
        set run {}
        foreach filler [dict get $row_fillers $row_y] {
            if {[llength $run] && [lindex $run end 1] != [lindex $filler 0]} {
                lappend runs $run
                set run {}
            }
            lappend run $filler
        }
        lappend runs $run
        foreach run $runs {
            set run_start [lindex $run 0 0]
            set run_end [lindex $run end 1]
            if {$run_end - $run_start < $width} continue
            set place [expr {min(max($x, $run_start), $run_end - $width)}]
            set place [expr {$run_start + (($place - $run_start) / $site_width) * $site_width}]
            set cost [expr {abs($place - $x) + abs($row_y - $y)}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $place $row_y]
            }
        }
    }
    if {![llength $best]} {
        error "no run of fillers near [$cell getName] is wide enough for it"
    }
    lassign $best cost place row_y
    set kept {}
    foreach filler [dict get $row_fillers $row_y] {
        lassign $filler left right name
        if {$right > $place && $left < $place + $width} {
            odb::dbInst_destroy [$block findInst $name]
            incr removed_fillers
        } else {
            lappend kept $filler
        }
    }
    dict set row_fillers $row_y $kept
    $cell setOrient [dict get $row_orients $row_y]
    $cell setLocation $place $row_y
}
puts "fillers taken out: $removed_fillers"
set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose

# Rerouting
# Wires of the edited nets and of every net on a cell that moved or changed are taken out, so
# that the router connects them again. The routes of every other net stay as they are.
set touched {}
foreach net $edited_nets {
    dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} continue
    if {[dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "nets rerouted: [dict size $touched]"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# The router's checker must find the patched wiring clean.
drt::check_drc -output_file $out/route_drc.rpt
set router_violations [regexp -all -line {^\s*violation type:} [read_file $out/route_drc.rpt]]
puts "router violations after the ECO: $router_violations"
if {$router_violations > 0} {
    error "the ECO left $router_violations router violations, see $out/route_drc.rpt"
}

# Final database
# The DEF is written before extraction, which drops the router's patches.
set final [stage_dir final]
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $final/$design.v

# Timing on extracted parasitics
extract_kit_parasitics $final/$design.spef
report_scene_slack $out/slack.rpt $scenes
register_slack $out/registers.rpt [dict values $register_groups] $scenes
report_setup $out/setup_ss.rpt 20 func_SS
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -format end -group_path_count 20 > $out/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set channel [open $out/edit.rpt w]
foreach cell $new_cells {
    lassign [$cell getLocation] x y
    puts $channel [format "%-28s %-20s %9.3f %9.3f" [$cell getName] [[$cell getMaster] getName] \
        [micron $x] [micron $y]]
}
close $channel
