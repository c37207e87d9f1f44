# Join the first rail past each SRAM's halo to the strip's M5 straps
#
# pdngen ends the strip's M5 straps at the SRAMs' halos (sram_halo), and
# the end of a strap above an SRAM falls on the first rail of the rows
# above the halo, 0.018 um short of the via's enclosure, so that rail gets
# no via from M2 to M5 over the SRAM's width. Its cells then draw their
# current along the 0.018 um M1 and M2 rails from beyond the SRAM. On run
# top-26 sign-off read 14.2 mV of drop on VDD (2.02%, against 2%) at
# clkbuf_1_1_1_clk_strip on the rail at y 57.51 um over column 2's record
# SRAM, and 13.1 mV on the rail at y 52.65 um over column 3's stack SRAMs;
# the rails next to them read under 3 mV.
#
# This stage extends each such strap end by 0.2 um past the rail and copies
# the via stack that the strap has on the nearest joined rail of its net
# (VIA23, VIA34, VIA45 and the M3 pad) onto the rail. It runs on the ECO's
# database before its full route, which lays every signal wire again around
# the new shapes.

source flow/settings.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m2 [$tech findLayer M2]
set m5 [$tech findLayer M5]
set halo [expr {round($sram_halo * $dbu)}]
# How far past the halo a strap may end and still be taken as cut by it,
# and how far the strap is carried past the rail
set reach [expr {round(0.5 * $dbu)}]
set overhang [expr {round(0.2 * $dbu)}]
set rail_pitch [expr {round(0.54 * $dbu)}]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {fakeram7_64x256 fakeram_256x64}} { lappend srams $inst }
}
if {[llength $srams] != 12} { error "Rail vias: [llength $srams] SRAMs found, not 12" }

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set patched 0
set extended 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swire [lindex [$net getSWires] 0]
    set rails {}
    set straps {}
    set stack_boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                lappend stack_boxes $box
                continue
            }
            set layer [$box getTechLayer]
            if {$layer eq $m2} {
                lappend rails $box
            } elseif {$layer eq $m5} {
                lappend straps $box
            } elseif {[$layer getName] in {M3 M4}} {
                lappend stack_boxes $box
            }
        }
    }
    # Via stacks by strap centre line and rail centre line
    set stacks {}
    foreach box $stack_boxes {
        dict lappend stacks [centre $box] $box
    }

    foreach sram $srams {
        set sbox [$sram getBBox]
        set west [expr {[$sbox xMin] - $halo}]
        set east [expr {[$sbox xMax] + $halo}]
        set top [expr {[$sbox yMax] + $halo}]
        set bottom [expr {[$sbox yMin] - $halo}]
        foreach strap $straps {
            lassign [centre $strap] x y
            if {$x < $west || $x > $east} continue
            if {[$strap yMin] >= $top && [$strap yMin] <= $top + $reach} {
                set side top
                set end [$strap yMin]
            } elseif {[$strap yMax] <= $bottom && [$strap yMax] >= $bottom - $reach} {
                set side bottom
                set end [$strap yMax]
            } else {
                continue
            }
            # The net's rails across the strap near its end that have no via
            foreach rail $rails {
                if {[$rail xMin] > $x || [$rail xMax] < $x} continue
                set ry [lindex [centre $rail] 1]
                if {abs($ry - $end) > $overhang} continue
                if {$side eq "top" && $ry < $top} continue
                if {$side eq "bottom" && $ry > $bottom} continue
                if {[dict exists $stacks [list $x $ry]]} continue
                # Copy the stack of the next rail of the net into the strap
                set step [expr {$side eq "top" ? $rail_pitch : -$rail_pitch}]
                set ref [list $x [expr {$ry + $step}]]
                if {![dict exists $stacks $ref]} {
                    error "Rail vias: $name strap at x [expr {$x / double($dbu)}] um has no via stack on the rail at y [expr {($ry + $step) / double($dbu)}] um to copy"
                }
                foreach box [dict get $stacks $ref] {
                    if {[$box isVia]} {
                        lassign [$box getViaXY] vx vy
                        set via [$box getBlockVia]
                        if {$via eq "NULL"} { set via [$box getTechVia] }
                        odb::dbSBox_create $swire $via $vx [expr {$vy - $step}] STRIPE
                    } else {
                        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $step}] \
                            [$box xMax] [expr {[$box yMax] - $step}] [$box getWireShapeType]
                    }
                }
                if {$side eq "top"} {
                    odb::dbSBox_create $swire $m5 [$strap xMin] [expr {$ry - $overhang}] [$strap xMax] [expr {$end + $overhang}] STRIPE
                } else {
                    odb::dbSBox_create $swire $m5 [$strap xMin] [expr {$end - $overhang}] [$strap xMax] [expr {$ry + $overhang}] STRIPE
                }
                dict set stacks [list $x $ry] {}
                incr patched
                incr extended
                puts [format "Rail vias: %s rail at y %.3f um joined to the M5 strap at x %.3f um, %s of %s" \
                    $name [expr {$ry / double($dbu)}] [expr {$x / double($dbu)}] $side [$sram getName]]
            }
        }
    }
}
if {$patched == 0} { error "Rail vias: no rail joined" }
puts "Rail vias: $patched rails joined, $extended strap ends extended"
write_db $::env(OUTPUT)
