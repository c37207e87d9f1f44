# Strip M6 strap offset

# Choose the offset of the strip grid's M6 strap pairs so that each pair
# near a tile row stands as far as it can from the tiles' south and north
# edges. The M5 straps in a channel run from the rails up to the M6 pair
# there, and end where it ends. With the pairs at the tile's own offset
# (2.7 um) the pair under row 1 ended 0.15 um below the tiles, and the chain
# nets that enter the row-1 tiles' south pins on M5 met the M5 straps' ends
# there: 111 router markers, 34 DRC markers and one LVS short (run top-8).
# Rows that lie off the strap pitch from one to the next leave no offset
# that centres every channel; this one keeps the least clearance at its
# largest. It returns the offset to the centre line of the pair's first
# strap and that clearance. Each row is a list of its south and north edge.
proc strap_offset {rows core_y core_top} {
    global top_m6_width top_m6_pitch
    set rows [lsort -unique -real -index 0 $rows]
    if {[llength $rows] != 4} { error "Power: found [llength $rows] tile rows, not 4" }
    # The pair spans from below its first strap's centre to above its second
    set below [expr {$top_m6_width / 2}]
    set above [expr {$top_m6_width / 2 + 0.096 + $top_m6_width}]
    set best_offset ""
    set best_clearance -1e9
    for {set step 0} {$step * 0.004 < $top_m6_pitch} {incr step} {
        set offset [expr {$step * 0.004}]
        set clearance 1e9
        foreach row $rows {
            lassign $row bottom top
            # The nearest pair below the row's south edge, and above its north edge
            set k [expr {int(floor(($bottom - $above - $core_y - $offset) / $top_m6_pitch))}]
            set south [expr {$bottom - ($core_y + $offset + $k * $top_m6_pitch + $above)}]
            set k [expr {int(ceil(($top + $below - $core_y - $offset) / $top_m6_pitch))}]
            set pair_low [expr {$core_y + $offset + $k * $top_m6_pitch - $below}]
            set north [expr {$pair_low - $top}]
            # A pair that crosses the row's edge is cut short at the tiles
            set k [expr {int(ceil(($bottom - $above - $core_y - $offset) / $top_m6_pitch))}]
            while {$core_y + $offset + $k * $top_m6_pitch - $below < $top} {
                set low [expr {$core_y + $offset + $k * $top_m6_pitch - $below}]
                set high [expr {$low + $below + $above}]
                if {$high > $bottom && $low < $bottom || $high > $top && $low < $top} { set south -1.0 }
                incr k
            }
            set clearance [expr {min($clearance, $south)}]
            if {$pair_low + $below + $above <= $core_top} {
                set clearance [expr {min($clearance, $north)}]
            }
        }
        if {$clearance > $best_clearance + 1e-9} {
            set best_clearance $clearance
            set best_offset $offset
        }
    }
    return [list $best_offset $best_clearance]
}

# Centre an M5 strap pair in the channel between tile columns 1 and 2, where
# the clock trunk's node rows stand. Their rails reach the grid through no
# other strap, since the tile halos cut them off from the rows around them.
# It returns the offset from the core's west edge to the first strap's
# centre line, as add_pdn_stripe takes it.
proc strap_m5_offset {channel_low channel_high core_x} {
    global top_m5_width top_m5_spacing top_m5_pitch
    set first_centre [expr {($channel_low + $channel_high) / 2 - ($top_m5_width + $top_m5_spacing) / 2}]
    return [expr {fmod($first_centre - $core_x, $top_m5_pitch)}]
}
