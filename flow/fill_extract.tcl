# Extraction of the routed layout with its fill

set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set work $::env(FILL_FLOAT_DIR)
source [file dirname [info script]]/corner_parasitics.tcl

# Read the layout, with the fill pieces held as fill
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$::env(SRAM_MASTER).lef
read_def $::env(FILL_DEF)
puts "fill extract: [llength [[ord::get_db_block] getFills]] fill pieces"

# Extract once and scale the capacitance to each corner, as the views do
source $::env(EXTRACT_HOOK)
write_spef $work/nominal.spef
foreach corner {slow typ fast} {
    set scale [dict get $::env(CORNER_CAPACITANCE_SCALE) $corner]
    write_scaled_spef $work/nominal.spef $work/${design}_$corner.spef $scale
    puts "fill extract: wrote $work/${design}_$corner.spef, capacitance x $scale"
}
file delete $work/nominal.spef
