# Hold slack of every endpoint of a routed partition at SS and FF in both modes, and the scan hops
# behind the hold cells on scan inputs: launch and capture flops, their leaf buffers and arrivals

source [file join [file dirname [info script]] .. xbar_group setup.tcl]
set out $::env(HOLD_PROFILE_DIR)
set stage $::env(HOLD_STAGE)
file mkdir $out

read_db $build_dir/$stage/$design.odb
set timing_modes [list func $sdc shift $::env(SHIFT_SDC_FILE)]
set scenes [read_kit_scenes $timing_modes {SS FF} $macro_masters 1]
set_kit_parasitics
read_parasitics_with_budgets $build_dir/$stage/$design.spef $timing_modes {SS FF}

# Endpoint slacks
set channel [open $out/hold_slack.csv w]
puts $channel "scene,endpoint,slack_ps"
foreach scene $scenes {
    with_output_to_variable text {
        report_checks -path_delay min -scenes $scene -format end -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 1000 -digits 2
    }
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^(\S+)(?:\s+\([^)]*\))?\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)} $line -> name slack]} {
            puts $channel "$scene,$name,$slack"
            incr count
        }
    }
    if {!$count} {
        error "no hold endpoints read in $scene"
    }
}
close $channel

# Scan hops
# The cell that drives a pin, passed back through buffers and delay cells
proc source_cell {iterm} {
    set net [$iterm getNet]
    set cells 0
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list "" $cells]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB\d)} $master]} {
            return [list $inst $cells]
        }
        incr cells
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $cells]
}

proc clock_driver {inst} {
    set clock [[$inst findITerm CLK] getNet]
    foreach iterm [$clock getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

set channel [open $out/scan_hops.csv w]
puts $channel "capture,launch,capture_leaf,launch_leaf,capture_arrival_ps,launch_arrival_ps,cells_between"
foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
    lassign [source_cell $scan_input] launch cells
    if {$launch eq "" || [$launch findITerm CLK] eq "NULL"} continue
    set capture_name [$inst getName]
    set launch_name [$launch getName]
    set capture_arrival [clock_arrival [get_pins $capture_name/CLK] shift_FF]
    set launch_arrival [clock_arrival [get_pins $launch_name/CLK] shift_FF]
    puts $channel [join [list $capture_name $launch_name [clock_driver $inst] [clock_driver $launch] \
        [format %.2f $capture_arrival] [format %.2f $launch_arrival] $cells] ,]
}
close $channel
