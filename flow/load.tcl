# Design load

set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram $::env(SRAM_MASTER)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# Read the layout views, or the previous stage's database
if {[info exists ::env(STAGE_INPUT_DB)]} {
    puts "load: reading $::env(STAGE_INPUT_DB)"
    read_db $::env(STAGE_INPUT_DB)
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram.lef
}

# Read Liberty at each corner
source [file dirname [info script]]/corners.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    lassign $corner_libs($corner) cells macro
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner $sram_dir/lib/${sram}_$macro.lib
}

# Link the netlist at the first stage
if {![info exists ::env(STAGE_INPUT_DB)]} {
    puts "load: reading $::env(SYNTH_NETLIST)"
    read_verilog $::env(SYNTH_NETLIST)
    link_design $design
}

# Read the constraints of each mode, with a scene for each corner
# Stages before the clock tree time the functional mode alone; later ones also time shift mode, whose hold
# paths through the scan chains need repair of their own.
proc read_mode_constraints {modes} {
    global corner_libs platform sram_dir sram
    foreach mode $modes {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::env(SDC_FILE)
        if {$mode eq "func"} {
            continue
        }
        set scenes [lmap scene [sta::scenes] { $scene name }]
        foreach corner $::env(CORNERS) {
            if {"${mode}_$corner" in $scenes} {
                continue
            }
            lassign $corner_libs($corner) cells macro
            define_scene ${mode}_$corner -mode $mode -liberty [list $platform/lib/$cells.lib $sram_dir/lib/${sram}_$macro.lib]
        }
    }
    set ::SIGNOFF_MODE func
    set_mode func
}
if {![info exists ::timing_modes]} {
    set ::timing_modes func
}
read_mode_constraints $::timing_modes
source [file dirname [info script]]/wire_rc.tcl
if {[info exists ::env(STAGE_INPUT_DB)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Run the tools' own settings
if {[info exists ::env(LAYOUT_SETUP_HOOK)]} {
    source $::env(LAYOUT_SETUP_HOOK)
}
