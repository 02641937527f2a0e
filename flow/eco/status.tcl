# STATUS register as a metal-only change: spare cells of the base top reconnected, no wire touched

read_db $::env(ECO_BASE_DATABASE)
source $::env(ECO_ANCHORS)
set block [ord::get_db_block]

# Spare table
# Cluster 1, beside the response registers, holds the register and its next state, cluster 0 the
# write decode and the two handshakes, and clusters 2 and 3, beside rdata_q[0], the read decode.
set spare_table {
    write_upper_n            spare_00_nand0
    write_execute_low_n      spare_00_nand1
    write_status_word        spare_00_nor0
    lane_0_set               spare_00_nor1
    b_accept                 spare_00_ao0
    r_accept                 spare_00_ao1
    clear_lane_n             spare_01_nand0
    status_d                 spare_01_nand1
    status_next_n            spare_01_nor0
    status_next              spare_01_inv0
    status_hold              spare_01_ao1
    status_set               spare_03_ao0
    status                   spare_01_flop0
    gate                     spare_01_gate0
    read_status_n            spare_02_nand0
    read_status_low          spare_02_nor0
    read_address_middle_zero spare_02_nor1
    rdata_0                  spare_02_ao0
    read_error_d             spare_02_ao1
    read_status              spare_03_nor0
}
set kinds {NAND2 NAND2x* NOR2 NOR2x* AO22 AO22x* INV INVx* SDFH SDFHx* ICG ICGx*}

# Pins that a spare keeps: its scan enable, its place in the chain and its clock
set kept {scan_en chain gate test_mode axi_clk}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# The base keeps its spares and tie nets dont_touch against repair. A metal change rewires them
# by hand, so the flag comes off the cells and nets that it touches.
# Every moved pin is a candidate for the layer listing of the base: a cut of its old net, and a
# tap of its new net where that net has wires in the base.
set candidates {}
proc move_pin {iterm net} {
    global candidates
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getNet] ne "NULL"} {
        lappend candidates $pin
    }
    if {[$net getWire] ne "NULL"} {
        lappend candidates "[$net getName]:$pin"
    }
    [$iterm getInst] setDoNotTouch 0
    foreach touched [list [$iterm getNet] $net] {
        if {$touched ne "NULL"} {
            $touched setDoNotTouch 0
        }
    }
    puts [format "  %-40s %s -> %s" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [expr {[$iterm getNet] eq "NULL" ? "open" : [[$iterm getNet] getName]}] [$net getName]]
    $iterm disconnect
    $iterm connect $net
}

# Taps, each the net at its instance pin before any pin moves
set tap_nets {}
foreach {name place} $eco_taps {
    lassign $place instance pin
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "tap $name: no instance $instance"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "tap $name: $instance/$pin is on no net"
    }
    dict set tap_nets $name $net
}

# Nets of the new cells. A flop's output stays on its net, which goes on to the next scan input,
# and the change's loads join that net.
set cell_nets {}
foreach {name cell} $eco_cells {
    if {[lindex $cell 0] eq "SDFH"} {
        dict set cell_nets $name [[[$block findInst [dict get $spare_table $name]] findITerm QN] getNet]
    } else {
        dict set cell_nets $name [eco_net eco_$name]
    }
}

# Spare cells
set moved 0
foreach {name cell} $eco_cells {
    lassign $cell kind pins
    if {![dict exists $spare_table $name]} {
        error "the spare table gives no cell for $name"
    }
    set spare [$block findInst [dict get $spare_table $name]]
    if {$spare eq "NULL" || ![string match [dict get $kinds $kind] [[$spare getMaster] getName]]} {
        error "$name: [dict get $spare_table $name] is no spare $kind"
    }
    regexp {^(spare_\d+)_} [$spare getName] -> cluster
    puts "$name on [$spare getName]"

    foreach {pin source} $pins {
        if {$source in $kept} continue
        if {$source eq "low"} {
            set net [$block findNet ${cluster}_low]
        } elseif {$source eq "high"} {
            set net [eco_net ${cluster}_high]
            set tie [[$block findInst ${cluster}_tiehi0] findITerm H]
            if {[$tie getNet] ne $net} {
                move_pin $tie $net
            }
        } elseif {[dict exists $tap_nets $source]} {
            set net [dict get $tap_nets $source]
        } else {
            set net [dict get $cell_nets $source]
        }
        if {[[$spare findITerm $pin] getNet] ne $net} {
            move_pin [$spare findITerm $pin] $net
            incr moved
        }
    }
    # Every spare output but a flop's was open.
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal] && $kind ni {ICG SDFH}} {
            move_pin $iterm [dict get $cell_nets $name]
            incr moved
        }
    }
}

# Cuts: base pins moved onto new nets
foreach {place source} $eco_cuts {
    lassign $place instance pin
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "cut: no instance $instance"
    }
    move_pin [$inst findITerm $pin] [dict get $cell_nets $source]
    incr moved
}
puts "$moved pins moved"
set channel [open $::env(ECO_CANDIDATES) w]
puts $channel [join $candidates "\n"]
close $channel

write_def $::env(ECO_EDITED_DEF)
