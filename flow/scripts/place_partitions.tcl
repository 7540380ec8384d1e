# The lower row holds u_part0 at the west and u_part1 at the east with the top region between them; the upper
# row holds u_part3, the spine and u_part2. The west partitions are R0 and the east ones MY, so every
# partition's pins face the top region or the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set channel $::env(PARTITION_CHANNEL)

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sic_carrier"} {
        lappend partitions [$inst getName]
    }
}
if {[lsort $partitions] ne {u_part0 u_part1 u_part2 u_part3}} {
    error "place_partitions.tcl: partitions [lsort $partitions], expected u_part0 to u_part3"
}
set master [[$block findInst u_part0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set upper_row [expr {$core_bottom + $height + $channel}]
set spine_end [expr {$core_left + $width + 2 * $channel + $::env(TOP_SPINE)}]

place_macro -macro_name u_part0 -location [list $core_left $core_bottom] -orientation R0 -exact
place_macro -macro_name u_part1 -location [list [expr {$core_right - $width}] $core_bottom] -orientation MY -exact
place_macro -macro_name u_part3 -location [list $core_left $upper_row] -orientation R0 -exact
place_macro -macro_name u_part2 -location [list $spine_end $upper_row] -orientation MY -exact

# the scheduler's tables sit at the north edge of the top region, pins down to its logic, next to the strip
# that holds the scheduler's burst input
set tables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        lappend tables [$inst getName]
    }
}
if {[llength $tables] != 2} {
    error "place_partitions.tcl: [llength $tables] table macros, expected 2"
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set table_master [[$block findInst [lindex $tables 0]] getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set table_top [expr {$core_bottom + $height - $halo_y}]
set table_right [expr {$core_right - $width - $channel}]
foreach name [lsort -dictionary -decreasing $tables] {
    set x [expr {round(($table_right - $table_width) / 0.48) * 0.48}]
    set y [expr {round(($table_top - $table_height) / 3.78) * 3.78}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    set table_right [expr {$x - 2 * $halo_x}]
}

foreach inst [concat $partitions $tables] {
    [$block findInst $inst] setPlacementStatus LOCKED
}

# decoder notch
lassign $::env(NOTCH_AREA) notch_left notch_bottom notch_right notch_top
set box [lmap value $::env(NOTCH_AREA) {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$box
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$box
    }
}
puts "place_partitions.tcl: notch from ($notch_left, $notch_bottom) to ($notch_right, $notch_top) um blocked"

# The strip under the notch reaches the rest of the top only through the channel above u_part1. Cells that
# the placer spread along it pulled their nets through that channel and over the partitions, and global
# routing overflowed (run T14). Only a pocket by the notch pins stays open for their buffers and registers.
set strip_left [expr {$notch_left + $::env(TOP_STRIP_POCKET)}]
set strip_bottom [expr {$core_bottom + $height}]
odb::dbBlockage_create $block [expr {round($strip_left * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
    [expr {round($core_right * $dbu)}] [lindex $box 1]
puts "place_partitions.tcl: strip from ($strip_left, $strip_bottom) to ($core_right, $notch_bottom) um blocked for cells"

# Rows that reach the notch lose their part under it. The top row of the strip ends at the notch's edge, and
# its upper rail there would straddle the edge, out of reach of the TopMetal1 straps that stop at it.
lassign $box box_left box_bottom
set cut 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] < $box_bottom || [$row_box xMax] <= $box_left} {
        continue
    }
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set keep [expr {($box_left - $x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$keep > 0} {
        odb::dbRow_create $block $name $site $x $y $orient $direction $keep $spacing
    }
    incr cut
}
puts "place_partitions.tcl: $cut rows cut at the notch"
