# Worst setup path of every endpoint near failing, flat over both levels at one corner

source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] .. common report.tcl]
set out $::env(CHECK_OUT)
set scene ${mode}_$corner
set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 100.0}]

# paths with their clock paths, for scripts/path_classes.py
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_limit \
    -format json > $out/$scene.json

# worst path of every endpoint through the spine interface, for each partition
foreach instance $partitions {
    foreach {interface patterns} {outputs {rd_data* buf_wr* ing_accept*} inputs {rd_en* port_enable*}} {
        set pins [get_pins [lmap pattern $patterns {string cat $instance/ $pattern}]]
        report_checks -path_delay max -through $pins -group_path_count 1000000 -endpoint_path_count 1 \
            -format json > $out/${scene}_spine_${interface}_$instance.json
    }
}

# The partition budgets count from the mean clock arrival of the partition's registers.
set timer_scene [[lindex [sta::scenes] 0] name]
set channel [open $out/${scene}_means.csv w]
puts $channel "instance,mean_clock_arrival_ps"
foreach instance $partitions {
    puts $channel [format "%s,%.1f" $instance [mean_register_arrival $partition_registers($instance) $timer_scene]]
}
close $channel

set channel [open $out/${scene}_summary.txt w]
puts $channel [format "worst setup slack %.1f ps, total negative %.1f ps, failing endpoints %d" \
    [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max]]
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out/$scene.rpt
