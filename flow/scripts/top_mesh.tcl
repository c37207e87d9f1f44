# Metal stage on the routed top: the M8 and M9 mesh on a 5 um pitch
#
# The top's grid carries each rail's current from the bumps on M9 through
# M8 pairs on a 20 um pitch and then down the M7 straps, which stand on the
# free tracks between the GPU's and are 0.032 um wide (12.5 ohm/um at
# sign-off's 0.401 ohm a square), to the strip and the tiles' M6 pins; and a
# 16 um bump pad covers one M9 strap of its net. This stage adds M8 and M9
# pairs between the grid's, on pitches of m8_pitch and m9_pitch, each pair
# as the grid's (VSS 1.6 um, 0.4 um, VDD 1.6 um). Each new M8 strap is
# joined to every M9 and M7 strap of its net that it crosses, and each new
# M9 strap, a pin of its net as the grid's are, to every M8 strap of its
# net, by the grid's own via arrays. The route uses no layer above M7, so
# no signal wire is touched. INPUT, OUTPUT.

source flow/settings.tcl

set m8_pitch 5.0
set m9_pitch 5.0

read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The grid's straps and via arrays, by net and layer
proc strap_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}
proc grid_via {net prefix} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via ne "NULL" && [string match $prefix* [$via getName]]} { return $via }
        }
    }
    error "Straps: no $prefix via on [$net getName]"
}

set vss [$block findNet VSS]
set vdd [$block findNet VDD]
set via78 [grid_via $vss via7_8_]
set via89 [grid_via $vss via8_9_]

# The grid's lowest M8 pair sets the period's origin: VSS below, VDD above
set vss_m8 [lsort -integer -index 1 [strap_boxes $vss M8]]
set vdd_m8 [lsort -integer -index 1 [strap_boxes $vdd M8]]
lassign [lindex $vss_m8 0] vss_x0 vss_y0 vss_x1 vss_y1
lassign [lindex $vdd_m8 0] vdd_x0 vdd_y0 vdd_x1 vdd_y1
set height [expr {$vss_y1 - $vss_y0}]
set grid_pitch [expr {round([lindex $vss_m8 1 1] - $vss_y0)}]
set step [expr {round($m8_pitch * 1000)}]
if {$grid_pitch % $step != 0} {
    error "Straps: the pitch of $m8_pitch um does not divide the grid's M8 pitch of [expr {$grid_pitch / 1000.0}] um"
}
# The new pairs stand between the grid's lowest and highest pairs
set vss_top [lindex $vss_m8 end 1]
puts [format "Straps: grid M8 pairs from y %.3f to %.3f um on a %.3f um pitch, new pairs every %.3f um between them" \
    [expr {$vss_y0 / 1000.0}] [expr {$vss_top / 1000.0}] [expr {$grid_pitch / 1000.0}] $m8_pitch]

set m8 [$tech findLayer M8]
set added 0
set vias 0
foreach {net x0 x1 offset} [list $vss $vss_x0 $vss_x1 0 $vdd $vdd_x0 $vdd_x1 [expr {$vdd_y0 - $vss_y0}]] {
    set swire [odb::dbSWire_create $net ROUTED]
    set m9 [strap_boxes $net M9]
    set m7 [strap_boxes $net M7]
    for {set y [expr {$vss_y0 + $step}]} {$y < $vss_top} {incr y $step} {
        if {($y - $vss_y0) % $grid_pitch == 0} continue
        set bottom [expr {$y + $offset}]
        set top [expr {$bottom + $height}]
        set centre [expr {($bottom + $top) / 2}]
        odb::dbSBox_create $swire $m8 $x0 $bottom $x1 $top STRIPE
        incr added
        foreach box $m9 {
            lassign $box bx0 by0 bx1 by1
            if {$by0 > $bottom || $by1 < $top} continue
            odb::dbSBox_create $swire $via89 [expr {($bx0 + $bx1) / 2}] $centre STRIPE
            incr vias
        }
        foreach box $m7 {
            lassign $box bx0 by0 bx1 by1
            if {$by0 > $bottom || $by1 < $top || $bx0 < $x0 || $bx1 > $x1} continue
            odb::dbSBox_create $swire $via78 [expr {($bx0 + $bx1) / 2}] $centre STRIPE
            incr vias
        }
    }
}
puts "Straps: $added M8 straps and $vias via arrays added"
if {$added == 0} { error "Straps: no strap added" }

# M9 pairs between the grid's on a pitch of m9_pitch, each as the grid's
# and a pin of its net as the grid's M9 straps are, joined to every M8
# strap of its net, the new ones included
if {[info exists m9_pitch]} {
    set m9 [$tech findLayer M9]
    set vss_m9 [lsort -integer -index 0 [strap_boxes $vss M9]]
    set vdd_m9 [lsort -integer -index 0 [strap_boxes $vdd M9]]
    lassign [lindex $vss_m9 0] vss_x0 vss_y0 vss_x1 vss_y1
    lassign [lindex $vdd_m9 0] vdd_x0 vdd_y0 vdd_x1 vdd_y1
    set width [expr {$vss_x1 - $vss_x0}]
    set grid_pitch [expr {round([lindex $vss_m9 1 0] - $vss_x0)}]
    set vss_last [lindex $vss_m9 end 0]
    set step [expr {round($m9_pitch * 1000)}]
    if {$grid_pitch % $step != 0} {
        error "Straps: the pitch of $m9_pitch um does not divide the grid's M9 pitch of [expr {$grid_pitch / 1000.0}] um"
    }
    set added 0
    set vias 0
    foreach {net y0 y1 offset} [list $vss $vss_y0 $vss_y1 0 $vdd $vdd_y0 $vdd_y1 [expr {$vdd_x0 - $vss_x0}]] {
        set swire [odb::dbSWire_create $net ROUTED]
        set m8 [strap_boxes $net M8]
        set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
        for {set x [expr {$vss_x0 + $step}]} {$x < $vss_last} {incr x $step} {
            if {($x - $vss_x0) % $grid_pitch == 0} continue
            set left [expr {$x + $offset}]
            set right [expr {$left + $width}]
            set centre [expr {($left + $right) / 2}]
            odb::dbSBox_create $swire $m9 $left $y0 $right $y1 STRIPE
            odb::dbBox_create $pin $m9 $left $y0 $right $y1
            incr added
            foreach box $m8 {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 > $left || $bx1 < $right} continue
                odb::dbSBox_create $swire $via89 $centre [expr {($by0 + $by1) / 2}] STRIPE
                incr vias
            }
        }
        $pin setPlacementStatus FIRM
    }
    puts "Straps: $added M9 straps, each a pin of its net, and $vias via arrays added"
}
write_db $::env(OUTPUT)
