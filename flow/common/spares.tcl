# Spare cell clusters for metal-only changes, created and fixed before global placement

# Logic of a cluster: kind, master and count
# AO22 rather than AOI22, because a change takes it as a mux bit of read data or next state,
# which needs the true polarity, and the inverters stay free for other uses.
set spare_logic {
    inv INVx1_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 2
    nand NAND2x1_ASAP7_75t_R 2
    nor NOR2x1_ASAP7_75t_R 2
    ao AO22x1_ASAP7_75t_R 2
    xor XOR2x1_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_flop_count 2
set spare_pattern spare_*

# Master that most cells of a kind use, such as the registers' scan flop
proc most_common_master {pattern} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match $pattern $name]} {
            dict incr counts $name
        }
    }
    if {![dict size $counts]} {
        error "no cell of a master matching $pattern"
    }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

# One cluster at a point (um), its flops behind its own clock gate on clock_net. Every input is
# tied low and every data output is left open. The flops shift in the chains that scan_stitch
# builds later.
proc spare_cluster {index x y clock_net flop_master gate_master} {
    global spare_logic spare_tie_low spare_tie_high spare_flop_count scan_enable_port test_mode_port
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format spare_%02d $index]
    set held {}

    # Ties
    set low [odb::dbNet_create $block ${prefix}_low]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${prefix}_tielo0]
    [$tie findITerm L] connect $low
    lappend held $tie
    set high [odb::dbNet_create $block ${prefix}_high]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${prefix}_tiehi0]
    [$tie findITerm H] connect $high
    lappend held $tie

    # Logic
    # The buffers' inputs are tied high, so that the tie-high cell has loads in the base and a
    # change that re-ties a pin high only moves that pin.
    foreach {kind master count} $spare_logic {
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind$n]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [expr {$kind eq "buf" ? $high : $low}]
                }
            }
            lappend held $inst
        }
    }

    # Clock gate and flops
    set gate [odb::dbInst_create $block [$db findMaster $gate_master] ${prefix}_gate0]
    set gated [odb::dbNet_create $block ${prefix}_clock]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm ENA] connect $low
    [$gate findITerm SE] connect [[$block findBTerm $test_mode_port] getNet]
    [$gate findITerm GCLK] connect $gated
    set flops {}
    for {set n 0} {$n < $spare_flop_count} {incr n} {
        set flop [odb::dbInst_create $block [$db findMaster $flop_master] ${prefix}_flop$n]
        [$flop findITerm CLK] connect $gated
        [$flop findITerm D] connect $low
        [$flop findITerm SE] connect [[$block findBTerm $scan_enable_port] getNet]
        lappend flops $flop
    }

    # Repair and buffering leave the logic and its tie net alone. The gate and flops stay free,
    # because the tree builder stops on a clock sink that it may not touch.
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    spare_place [concat $held [list $gate] $flops] $x $y
}

# Places cells side by side, half in the row nearest a point and half in the next nearest,
# around its x and clear of every cell placed before. They are fixed there.
proc spare_place {cells x y} {
    global spare_row_cells
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set x [expr {round($x * $unit)}]
    set y [expr {round($y * $unit)}]
    if {![info exists spare_row_cells]} {
        set spare_row_cells {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            dict lappend spare_row_cells [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x && $x <= [$box xMax]} {
            lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
        }
    }
    set rows [lmap entry [lsort -integer -index 1 $rows] {lindex $entry 0}]
    set half [expr {([llength $cells] + 1) / 2}]
    foreach group [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] {
        while {1} {
            if {![llength $rows]} {
                error "no row near [expr {$x / $unit}] [expr {$y / $unit}] takes the spare cells [lmap cell $group {$cell getName}]"
            }
            set row [lindex $rows 0]
            set rows [lrange $rows 1 end]
            set places [spare_row_places $row $group $x]
            if {[llength $places]} break
        }
        set box [$row getBBox]
        foreach cell $group place $places {
            $cell setOrient [$row getOrient]
            $cell setLocation $place [$box yMin]
            $cell setPlacementStatus FIRM
            dict lappend spare_row_cells [$box yMin] [list $place [expr {$place + [[$cell getMaster] getWidth]}]]
        }
    }
}

# Site-aligned x of each cell in one row, starting half the group's width left of x and
# stepping over placed cells. Empty when the row runs out.
proc spare_row_places {row cells x} {
    global spare_row_cells
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set width 0
    foreach cell $cells {
        incr width [[$cell getMaster] getWidth]
    }
    set origin [$box xMin]
    set cursor [expr {$origin + max(0, ($x - $width / 2 - $origin + $site - 1) / $site * $site)}]
    set taken {}
    if {[dict exists $spare_row_cells [$box yMin]]} {
        set taken [lsort -integer -index 0 [dict get $spare_row_cells [$box yMin]]]
    }
    set places {}
    foreach cell $cells {
        set cell_width [[$cell getMaster] getWidth]
        foreach span $taken {
            lassign $span low high
            if {$cursor < $high && $low < $cursor + $cell_width} {
                set cursor [expr {$origin + ($high - $origin + $site - 1) / $site * $site}]
            }
        }
        if {$cursor + $cell_width > [$box xMax]} {
            return {}
        }
        lappend places $cursor
        incr cursor $cell_width
    }
    return $places
}
