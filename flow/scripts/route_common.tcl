# Procedures shared by the detailed-route stages of both levels

# Keep the clock trunk's rule at double spacing but give each layer its own
# default width. Every routing layer from M2 up allows only rectangles
# (LEF58_RECTONLY in the technology LEF), and a double-width wire that ends
# on a via of default enclosure is an L or T shape, which the router marks
# as a rect-only marker and cannot mend. Databases whose rule already has
# the default width are left as they are.
proc narrow_trunk_rules {block} {
    set changed 0
    set tech [[$block getDataBase] getTech]
    foreach rule [$block getNonDefaultRules] {
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING"} continue
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL" || $layer_rule eq ""} continue
            if {[$layer_rule getWidth] != [$layer getWidth]} {
                $layer_rule setWidth [$layer getWidth]
                incr changed
            }
        }
    }
    puts "Route: $changed non-default layer widths set to the layer default"
}

# ROUTE_PART=first stops after route_first_passes passes and writes the
# database without fill, so that the markers can be read part way. A second
# call on such a database (ROUTE_PART=second) redoes pin access: on the tile
# it left 1,054 markers at the pins and stopped on a pin without an access
# point (DRT-1231, run tile-8), so the flow routes in one call (ROUTE_PART
# unset).
proc route_part {} {
    if {[info exists ::env(ROUTE_PART)]} {
        return $::env(ROUTE_PART)
    }
    return whole
}

# Count the router's markers, and stop on a report that lists none in a
# form this count knows. A missing report is an error, since the router
# writes one on every call.
proc count_markers {report} {
    if {![file exists $report]} {
        error "Route: no marker report at $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set markers [regexp -all -line -nocase {^\s*violation type} $text]
    if {$markers == 0 && [string trim $text] ne ""} {
        error "Route: the marker report has text but no marker this count reads"
    }
    return $markers
}

# Markers by type and layer, for the run records
proc summarize_markers {report} {
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    array set count {}
    set type ""
    foreach line $lines {
        if {[regexp -nocase {^\s*violation type:\s*(.*)$} $line -> type]} continue
        if {$type ne "" && [regexp -nocase {on layer\s+(\S+)} $line -> layer]} {
            incr count([string trim $type],$layer)
            set type ""
        }
    }
    foreach key [lsort [array names count]] {
        puts "Route: markers $key $count($key)"
    }
}

# The top's trunk: the clock port's net and every net that a trunk buffer
# (clock_trunk_*, placed by top_cts.tcl) drives
proc top_trunk_net {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_trunk_* [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# Keep the non-default rule on the top's trunk alone. The strip's own trees
# route at the default rule: at double width and spacing their 1,433 nets
# overflowed the strip's global route. Databases whose rule is on the trunk
# alone pass unchanged.
proc keep_rule_on_top_trunk {block} {
    set cleared 0
    set kept 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        if {[top_trunk_net $net]} {
            incr kept
        } else {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "Clock: rule kept on $kept trunk nets, cleared from $cleared strip tree nets"
}
