# Clock tree and repair after the tree

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/figures.tcl

# Load both corners, so that one repair sees setup at SS and hold at FF
read_corner_libraries
read_db $::env(INPUT)
read_sdc $::env(SDC)
set_wire_parasitics
set block [ord::get_db_block]
set_routing_layers -signal $tile_min_layer-$tile_max_layer -clock M4-$tile_max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4_ASAP7*}

# Build the tree from the clock pin on the south edge. The clock gates are
# sinks of the root tree, and each gets its own tree below it. Non-default
# rules are assigned after the tree, because the builder's own rule stops
# repair_timing later (ODB-0445).
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf $tile_clock_root_buffer \
    -buf_list $tile_clock_buffers \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets

# Give the trunk double spacing, at the layers' own width (a wider wire on
# a default via is a shape that the rect-only rule forbids, route_common.tcl).
# Trunk nets are the clock nets
# whose loads are all buffers or clock gates, which leaves the leaf nets at
# the default rule.
create_ndr -name clock_trunk -spacing {*2}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "Clock: double width and spacing on $trunk_nets trunk nets"

# Legalize the tree's buffers
detailed_placement

# Read the constraints again, so that the port budgets count from the mean
# register clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold with a margin for flat timing at the top
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $tile_hold_margin
detailed_placement

# Repair hold on the shift paths and on scan_en_in. With the enable free,
# the chains and the enable's fan-out are timed in the same session.
unset_case_analysis [get_ports scan_en_in]
estimate_parasitics -placement
repair_timing -hold -hold_margin $tile_hold_margin
set_case_analysis 0 [get_ports scan_en_in]
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUTPUT)

# Report the tree and timing
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $::env(REPORTS)/5_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORTS)/5_cts_skew.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -group_path_count 5 > $::env(REPORTS)/5_cts_setup.rpt
report_checks -path_delay min -digits 1 -group_path_count 5 > $::env(REPORTS)/5_cts_hold.rpt
write_stage_figures 5_cts
