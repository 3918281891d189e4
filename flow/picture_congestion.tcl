# Congestion picture

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$::env(SRAM_MASTER).lef
read_def $::env(PICTURE_DEF)

# Route once for the capacity of each gcell, with the layout's layers and adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 10 -allow_congestion

# Replace this session's usage with the layout's own routes, counted from its guides
# read_guides leaves the congestion map empty, so each guide box that spans gcells along its layer's direction adds one
# to every gcell edge it crosses, and a gcell takes the larger count of its two edges.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set layers {Metal2 vertical Metal3 horizontal Metal4 vertical Metal5 horizontal}
set guides [open $::env(PICTURE_GUIDES)]
array set edge {}
while {[gets $guides line] >= 0} {
    if {[llength $line] != 5} {
        continue
    }
    lassign $line x0 y0 x1 y1 layer
    if {![dict exists $layers $layer]} {
        continue
    }
    set i0 [expr {$x0 / $step_x}]
    set i1 [expr {$x1 / $step_x - 1}]
    set j0 [expr {$y0 / $step_y}]
    set j1 [expr {$y1 / $step_y - 1}]
    if {[dict get $layers $layer] eq "horizontal"} {
        for {set i $i0} {$i < $i1} {incr i} {
            incr edge($layer,$i,$j0)
        }
    } else {
        for {set j $j0} {$j < $j1} {incr j} {
            incr edge($layer,$i0,$j)
        }
    }
}
close $guides
if {![array size edge]} {
    error "picture: no routes in $::env(PICTURE_GUIDES)"
}
dict for {layer direction} $layers {
    set tech_layer [$tech findLayer $layer]
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
        for {set j 0} {$j < [llength $grid_y]} {incr j} {
            set here [expr {[info exists edge($layer,$i,$j)] ? $edge($layer,$i,$j) : 0}]
            set before [expr {$direction eq "horizontal" ? "$layer,[expr {$i - 1}],$j" : "$layer,$i,[expr {$j - 1}]"}]
            set before [expr {[info exists edge($before)] ? $edge($before) : 0}]
            $grid setUsage $tech_layer $i $j [expr {max($here, $before)}]
        }
    }
}
puts "picture: [array size edge] gcell edges in use from $::env(PICTURE_GUIDES)"

# Draw the SRAMs over the routing congestion map, without wires or the grid
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_heatmap Routing rebuild
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} false
puts "picture: wrote $::env(PICTURE_FILE)"
