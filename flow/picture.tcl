# Layout picture

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$::env(SRAM_MASTER).lef
read_def $::env(PICTURE_DEF)

# Draw the SRAMs over a map of cell density, without wires or the grid
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_heatmap Placement GridX 40
    gui::set_heatmap Placement GridY 40
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} false
puts "picture: wrote $::env(PICTURE_FILE)"
