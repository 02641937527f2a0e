# Flat setup and hold of both levels in one mode at one corner

source [file join [file dirname [info script]] flat_design.tcl]
set out $::env(CHECK_OUT)
set scene ${mode}_$corner

# path classes
set classes {}
foreach instance $partitions {
    set others [get_cells -quiet $registers -filter "full_name =~ u_group* && full_name !~ $instance/*"]
    lappend classes "$instance internal" $partition_registers($instance) $partition_registers($instance)
    lappend classes "$instance to spine" $partition_registers($instance) $spine_registers
    lappend classes "spine to $instance" $spine_registers $partition_registers($instance)
    lappend classes "$instance to other partitions" $partition_registers($instance) $others
}
lappend classes "spine internal" $spine_registers $spine_registers
lappend classes "input ports" [all_inputs -no_clocks] {}
lappend classes "output ports" {} [all_outputs]

# worst path of each class
set channel [open $out/$scene.csv w]
puts $channel "mode,corner,class,check,slack_ps,failing_endpoints,startpoint,endpoint"
foreach {class from to} $classes {
    set range {}
    if {[llength $from]} {
        lappend range -from $from
    }
    if {[llength $to]} {
        lappend range -to $to
    }
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $delay {*}$range -sort_by_slack] 0]
        if {$path eq ""} {
            puts $channel "$mode,$corner,$class,$check,,,,"
            continue
        }
        puts $channel [format "%s,%s,%s,%s,%.1f,,%s,%s" $mode $corner $class $check \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
puts $channel [format "%s,%s,all,setup,%.1f,%d,," $mode $corner [worst_slack -max] \
    [sta::endpoint_violation_count max]]
puts $channel [format "%s,%s,all,hold,%.1f,%d,," $mode $corner [worst_slack -min] \
    [sta::endpoint_violation_count min]]
close $channel

# worst path through each partition interface
set interfaces {
    "ingress inputs" {ing?_valid ing?_dest* ing?_data*}
    "credit outputs" {ing?_ready ing?_credit_valid ing?_credit_dest*}
    "read data" {rd_data*}
    "read enables" {rd_en*}
    "buffer writes" {buf_wr*}
    "accept pulses" {ing_accept*}
    "port enables" {port_enable*}
    "scan and test inputs" {scan_en test_mode scan_in*}
    "scan outputs" {scan_out*}
    "core reset" {core_rst_n}
}
set channel [open $out/${scene}_interfaces.csv w]
puts $channel "mode,corner,instance,interface,check,slack_ps,startpoint,endpoint"
foreach instance $partitions {
    foreach {interface patterns} $interfaces {
        set pins [get_pins -quiet [lmap pattern $patterns {string cat $instance/ $pattern}]]
        foreach {check delay} {setup max hold min} {
            set path {}
            if {[llength $pins]} {
                set path [lindex [find_timing_paths -path_delay $delay -through $pins -sort_by_slack] 0]
            }
            if {$path eq ""} {
                puts $channel "$mode,$corner,$instance,$interface,$check,,,"
                continue
            }
            puts $channel [format "%s,%s,%s,%s,%s,%.1f,%s,%s" $mode $corner $instance $interface $check \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $channel

# port reference
# The port budgets count from the mean clock arrival of the registers that the timer sees. Flat,
# those are the partitions' flops and the spine's, while the top's own run sees the spine's
# alone. Both means are written, so that the difference between the two references shows.
source [file join [file dirname [info script]] .. common report.tcl]
set timer_scene [[lindex [sta::scenes] 0] name]
set flat_mean [mean_register_arrival $registers $timer_scene]
set spine_mean [mean_register_arrival $spine_registers $timer_scene]
set channel [open $out/${scene}_reference.csv w]
puts $channel "mode,corner,all_registers_ps,spine_registers_ps,difference_ps"
puts $channel [format "%s,%s,%.1f,%.1f,%.1f" $mode $corner $flat_mean $spine_mean [expr {$flat_mean - $spine_mean}]]
close $channel

# worst paths in full
set report [open $out/$scene.rpt w]
puts $report [format "port reference: mean clock arrival %.1f ps over every register, %.1f ps over the spine's" \
    $flat_mean $spine_mean]
puts $report [format "worst setup slack %.1f ps, total negative %.1f ps" [worst_slack -max] \
    [total_negative_slack -max]]
puts $report [format "worst hold slack %.1f ps, total negative %.1f ps" [worst_slack -min] \
    [total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/$scene.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/$scene.rpt
report_checks -path_delay min -format end -group_path_count 20 >> $out/$scene.rpt
