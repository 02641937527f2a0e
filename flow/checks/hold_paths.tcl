# Hold paths of the top: narrow endpoints by kind before hold repair, and hold cells by endpoint

source [file join [file dirname [info script]] .. xbar_core setup.tcl]
set out $::env(HOLD_REPORT_DIR)
file mkdir $out
set narrow_ps $::env(HOLD_NARROW_PS)

# Endpoint kind from its name
proc endpoint_kind {name} {
    foreach {pattern kind} {
        egr*_data* "egress data port" egr*_valid "egress valid port" ing*_credit* "ingress credit port"
        ing*_ready "ingress ready port" axi_* "AXI port" scan_out* "scan out port"
        *egress*data_q* "egress data register" *midline_data_q* "egress data register"
        *near_data_q* "egress data register" *rd_data* "partition read data pin"
        u_group* "partition pin" *SI "scan input" u_spine* "other spine register"
    } {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    return other
}

proc count_kinds {names} {
    set counts {}
    foreach name $names {
        dict incr counts [endpoint_kind $name]
    }
    return $counts
}

set stage $::env(HOLD_STAGE)
if {$stage eq "cts"} {
    # The route stage's view: the tree is built and the wires are global routes
    set scenes [open_stage $build_dir/cts/$design.odb [list func $sdc shift $::env(SHIFT_SDC_FILE)] \
        $repair_corners 1]
    global_route
    estimate_parasitics -global_routing
} else {
    set scenes [open_stage $build_dir/$stage/$design.odb [list func $sdc shift $::env(SHIFT_SDC_FILE)] \
        $repair_corners 1 0]
    read_spef $build_dir/$stage/$design.spef
}
set channel [open $out/hold_paths_$stage.rpt w]

# Narrow endpoints by kind
foreach scene $scenes {
    with_output_to_variable text {
        report_checks -path_delay min -scenes $scene -format end -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $narrow_ps
    }
    set names {}
    set worst {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)(?:\s+\([^)]*\))?\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)} $line -> name slack]} {
            lappend names $name
            set kind [endpoint_kind $name]
            if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
                dict set worst $kind $slack
            }
        }
    }
    puts $channel "$scene: [llength $names] endpoints with hold slack under $narrow_ps ps"
    dict for {kind count} [count_kinds $names] {
        puts $channel [format "  %-28s %6d  worst %7.1f ps" $kind $count [dict get $worst $kind]]
    }
}

# Worst path of each kind at the fast corner, with the clock paths
foreach port {egr0_data[0] egr9_data[31] ing3_credit_valid} {
    puts $channel [string repeat - 100]
    with_output_to_variable text {
        report_checks -path_delay min -scenes func_FF -to [get_ports $port] -format full_clock_expanded \
            -fields {fanout cap slew} -digits 1
    }
    puts $channel $text
}

# Hold cells by the endpoint that they pad
set block [ord::get_db_block]
set hold_endpoints {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match hold* [$inst getName]] && $master ni $hold_cells} continue
    set pin [get_pins [$inst getName]/Y]
    set ends [get_fanout -from $pin -endpoints_only]
    if {![llength $ends]} continue
    lappend hold_endpoints [get_full_name [lindex $ends 0]]
}
puts $channel [string repeat - 100]
puts $channel "hold cells: [llength $hold_endpoints]"
dict for {kind count} [count_kinds $hold_endpoints] {
    puts $channel [format "  %-28s %6d" $kind $count]
}
close $channel
puts [read_file $out/hold_paths_$stage.rpt]
