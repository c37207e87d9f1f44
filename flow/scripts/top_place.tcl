# Top placement: the levels' common placement script with the top's
# legalizer reach (use_top_legalizer, top_settings.tcl), the top's placement
# density, and the pin gap between column 1's and column 2's SRAM rows kept
# for the port logic.
#
# The job and hit pins stand at the foot of that gap, and the SRAMs on both
# sides block M1 to M4. With the gap's rows open to global placement, 6,942
# cells went there and 218 of their nets took detours on the global routes
# (run top-22). With the rows cut, the port buffers and the 637 port hold
# cells stood at the gap's top edge among the admission's, the hit return's
# and column 2's cells: bins of 10 x 5.4 um there held 91 to 101% of their
# rows in cells after the hold stage, against 61 to 81% after placement, and
# the detailed route stood at 16,418 markers after four passes, 98.7% of
# them around that spot (run top-23). Here a hard blockage keeps global
# placement out of the gap, and once it is lifted each port buffer of a gap
# pin is set at its pin. The legalizer then puts it in the gap's rows, and
# repair buffers and port hold chains, which stand along the nets from
# those buffers, fill the gap from the foot up.

source flow/settings.tcl
use_top_legalizer

# The pin gap: from column 1's SRAM row, halo included, to column 2's, and
# from the core's foot to the top of the SRAM rows' halos
proc top_pin_gap_box {block} {
    global sram_halo
    set dbu [$block getDefUnits]
    set halo [expr {round($sram_halo * $dbu)}]
    set west ""
    set east ""
    set top 0
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set top [expr {max($top, [$box yMax] + $halo)}]
        if {[string match column1* [$inst getName]]} {
            if {$west eq "" || [$box xMax] > $west} { set west [$box xMax] }
        } elseif {[string match column2* [$inst getName]]} {
            if {$east eq "" || [$box xMin] < $east} { set east [$box xMin] }
        }
    }
    if {$west eq "" || $east eq ""} { error "Placement: no SRAM row found in column 1 or column 2" }
    set core [$block getCoreArea]
    return [list [expr {$west + $halo}] [$core yMin] [expr {$east - $halo}] $top]
}

# Set each gap pin's port buffer at its pin, at the core's foot
proc move_gap_port_buffers {block box} {
    lassign $box x0 y0 x1 y1
    set moved 0
    set pins 0
    foreach bterm [$block getBTerms] {
        set pin [$bterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {$x < $x0 || $x > $x1 || [$pin yMax] > $y0} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        incr pins
        set buffer ""
        if {[$bterm getIoType] eq "INPUT"} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] == 1} { set buffer [[lindex $loads 0] getInst] }
        } else {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
            }
        }
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} continue
        set width [[$buffer getMaster] getWidth]
        $buffer setLocation [expr {($x - $width / 2) / 54 * 54}] $y0
        incr moved
    }
    puts "Placement: $moved port buffers of $pins pins in the pin gap set at their pins"
    if {$pins == 0} { error "Placement: no pin found in the pin gap" }
}

rename ::global_placement ::stock_global_placement
proc ::global_placement {args} {
    global top_place_density
    set index [lsearch -exact $args -density]
    if {$index >= 0} {
        lset args [expr {$index + 1}] $top_place_density
    } else {
        lappend args -density $top_place_density
    }
    set block [ord::get_db_block]
    set box [top_pin_gap_box $block]
    lassign $box x0 y0 x1 y1
    puts [format "Placement: pin gap from x %.3f to %.3f um, y %.3f to %.3f um, blocked for global placement" \
        [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}]]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    uplevel 1 [list ::stock_global_placement {*}$args]
    odb::dbBlockage_destroy $blockage
    move_gap_port_buffers $block $box
}

source flow/scripts/place.tcl
