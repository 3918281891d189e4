# Routed layout picture

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$::env(SRAM_MASTER).lef
read_def $::env(PICTURE_DEF)

# Draw the signal wires and SRAMs, without the supply grid
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/TopMetal2" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} false
puts "picture: wrote $::env(PICTURE_FILE)"
