# xbar_core power grid: rails, M5 and M6 straps over the top's rows, M7 to M9 straps over the whole block

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Lays a pair of straps in the middle of each equal share, at most pitch wide, of the span from
# low to high (um). The grid counts the offset from origin, the core's corner.
proc add_shared_straps {layer width spacing pitch low high origin} {
    set count [expr {int(ceil(($high - $low) / $pitch - 1e-6))}]
    set share [expr {($high - $low) / $count}]
    set first [expr {$low + $share / 2.0 - $spacing / 2.0 - $width / 2.0 - $origin}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch [format %.3f $share] -offset [format %.3f $first] -number_of_straps $count
}

# Stretches of rows: the west strip, the spine and the east strip
set block [ord::get_db_block]
set core [$block getCoreArea]
set stretches {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set stretches [list [micron [$box xMin]] [micron [$box xMax]]] 1
}
set stretches [lsort -real -index 0 [dict keys $stretches]]
puts "rows stand in [llength $stretches] stretches: $stretches"

# M5 and M6 straps
# The rails take current only where M5 crosses them, so each stretch of rows gets its own M5
# pairs and no rail runs more than half a share from one. A pitch counted from the core's corner
# can leave a stretch's edge bare for almost a whole pitch, as it did the spine's west 10.5 um.
# M6 is shared out over the core height the same way.
foreach stretch $stretches {
    add_shared_straps M5 $m5_strap_width $m5_strap_spacing $m5_strap_pitch {*}$stretch \
        [micron [$core xMin]]
}
add_shared_straps M6 $m6_strap_width $m6_strap_spacing $m6_strap_pitch [micron [$core yMin]] \
    [micron [$core yMax]] [micron [$core yMin]]

# M7 straps
# Sign-off draws each partition's current at its centre column, on every one of its M6 supply
# pins, so a pair stands right over that column: a wire of 2 um on the 0.288 um pins cost 13 mV
# there. The outermost pairs stand over the middle of the two strips, where they meet the
# strips' M6 straps, and the pairs between these four lines share each distance evenly.
set anchors [list [expr {([lindex $stretches 0 0] + [lindex $stretches 0 1]) / 2.0}] \
    [expr {([lindex $stretches end 0] + [lindex $stretches end 1]) / 2.0}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    lappend anchors [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set anchors [lsort -unique -real $anchors]
for {set index 0} {$index < [llength $anchors] - 1} {incr index} {
    set low [lindex $anchors $index]
    set high [lindex $anchors [expr {$index + 1}]]
    set count [expr {int(ceil(($high - $low) / $m7_strap_pitch - 1e-6))}]
    set pitch [expr {($high - $low) / $count}]
    # The last span takes its far end as well.
    if {$index == [llength $anchors] - 2} {
        incr count
    }
    add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
        -pitch [format %.3f $pitch] -offset [format %.3f [expr {$low - ($m7_strap_spacing + $m7_strap_width) / 2.0 - [micron [$core xMin]]}]] \
        -number_of_straps $count
}

add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch $m9_strap_pitch -offset $m9_strap_offset

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Partition supply pins on M6, joined by the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
    -halo [list $partition_halo_x 0]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

# Resistance of the supply layers
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
