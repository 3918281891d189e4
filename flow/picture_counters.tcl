# Routed layout picture with the ECO's cells marked

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$::env(SRAM_MASTER).lef
read_def $::env(PICTURE_DEF)

# Read the released cells
set released [dict create]
set names [open $::env(PICTURE_RELEASED)]
foreach line [split [read $names] "\n"] {
    if {$line ne ""} {
        dict set released [lindex [split $line " "] 0] 1
    }
}
close $names

# Mark every logic cell that the released database did not hold
set ::marked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $released [$inst getName]] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    lappend ::marked [$inst getName]
}
puts "picture: [llength $::marked] cells of the ECO marked"

# Draw the SRAMs and the marked cells, without wires or the grid
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    foreach name $::marked {
        gui::highlight_inst $name 0
    }
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} false
puts "picture: wrote $::env(PICTURE_FILE)"
