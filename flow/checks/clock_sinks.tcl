# Clock arrival at every flop and SRAM clock pin, and at both registers of each interface pair

# The spare flops are reported where their tree clocks them once a change opens their gate.
set ::clock_spare_flops 1
source [file join [file dirname [info script]] flat_design.tcl]
set out $::env(CHECK_OUT)

# Clock and arrival midway between early and late, from the clock's first rising edge, as
# sign-off measures the latency of a register
proc clock_arrival {pin} {
    global arrivals
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
        return [dict get $arrivals $name]
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set found {none {}}
    if {[regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
        set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
        set found [list $clock [format %.2f [expr {($early + $late) / 2.0 - $rise}]]]
    }
    dict set arrivals $name $found
    return $found
}

proc clock_pins {pins} {
    set found {}
    foreach cell [get_cells -quiet -of_objects $pins] {
        lappend found {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock == true"]
    }
    return $found
}

proc instance_of {name} {
    if {[regexp {^(u_group\d+)/} $name -> instance]} {
        return $instance
    }
    return spine
}

# port registers
set port_groups {
    ingress {ing*}
    egress {egr*}
    AXI {axi_aw* axi_w* axi_b* axi_ar* axi_rvalid axi_rready axi_rdata* axi_rresp*}
}
set role {}
foreach {label patterns} $port_groups {
    set ports [get_ports $patterns]
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
        [get_fanin -to $outputs -startpoints_only -flat]]
    foreach cell [get_cells -quiet -of_objects $pins] {
        dict set role [get_full_name $cell] $label
    }
}

# clock sources
# A register whose output reaches the source of a generated clock (the divider) is a
# clock source and not a sink of the tree. It is traced through disabled arcs as well, so
# that the divider counts as one in shift, where the test clock mux passes it by.
set clock_sources {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only -flat -trace_arcs all] {
        if {![get_property $pin is_port]} {
            dict set clock_sources [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}

# sinks
set sinks [all_registers -edge_triggered -clock_pins]
foreach sram [get_cells -hierarchical -filter "is_memory == true"] {
    lappend sinks {*}[get_pins -of_objects $sram -filter "is_clock == true"]
}
set arrivals {}
set channel [open $out/sinks_${mode}_$corner.csv w]
puts $channel "mode,corner,instance,pin,cell,kind,clock,arrival_ps,port"
foreach pin [lsort -unique $sinks] {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} continue
    set arrival [clock_arrival $pin]
    set cell [lindex [get_cells -of_objects $pin] 0]
    set cell_name [get_full_name $cell]
    set kind flop
    if {[get_property $cell is_memory]} {
        set kind SRAM
    } elseif {[dict exists $clock_sources $cell_name]} {
        set kind "clock source"
    } elseif {[string match spare_*_flop* [get_property $cell name]]} {
        set kind "spare flop"
    }
    set label [expr {[dict exists $role $cell_name] ? [dict get $role $cell_name] : ""}]
    puts $channel [format "%s,%s,%s,%s,%s,%s,%s,%s,%s" $mode $corner [instance_of $name] $name \
        [get_property $cell ref_name] $kind {*}$arrival $label]
}
close $channel

# interface pairs
set interfaces {rd_data output buf_wr output ing_accept output rd_en input port_enable input}
set channel [open $out/pairs_${mode}_$corner.csv w]
puts $channel "mode,corner,instance,interface,port,partition_pin,partition_ps,spine_pin,spine_ps"
foreach instance $partitions {
    foreach {interface direction} $interfaces {
        foreach port [get_pins $instance/$interface*] {
            set launch [clock_pins [get_fanin -to $port -startpoints_only -flat]]
            set capture [clock_pins [get_fanout -from $port -endpoints_only -flat]]
            if {$direction eq "output"} {
                set inside $launch
                set outside $capture
            } else {
                set inside $capture
                set outside $launch
            }
            foreach partition_pin $inside {
                foreach spine_pin $outside {
                    puts $channel [format "%s,%s,%s,%s,%s,%s,%s,%s,%s" $mode $corner $instance $interface \
                        [get_full_name $port] [get_full_name $partition_pin] \
                        [lindex [clock_arrival $partition_pin] 1] [get_full_name $spine_pin] \
                        [lindex [clock_arrival $spine_pin] 1]]
                }
            }
        }
    }
}
close $channel
