# Metal fill settings
# Kept apart from flow/config.mk, whose content every layout stage depends on, because fill follows routing.

# Keep the fill away from the wires that set the models' port timing: 2.5 um from each port's path to its register on
# its own layer and 2.0 um on the layers above and below, and 1.0 um and 0.6 um from the clock network, where the
# kit's 0.42 um holds elsewhere. Counted as grounded at the kit's spacing, the fill slowed the core clock's mean arrival
# by 0.22 ns at the slow corner and put the models up to 0.59 ns from flat timing. Wider keep-offs take Metal2 under
# the kit's 35% minimum density.
FILL_KEEP_OFF_PORTS := 2.5 2.0
FILL_KEEP_OFF_CLOCKS := 1.0 0.6
FILL_CLOCKS := core_clk hclk

# The scan enable, test mode and reset ports reach every register, so their paths keep the kit's spacing. Their
# budgets are 10 ns or asynchronous.
FILL_QUIET_PORTS := scan_en test_mode core_rst_n hresetn

# Reset trees and refill
# The test-mode reset tree is a long chain of small buffers whose delay follows its wires' load, so at the kit's spacing
# the fill moved the shift mode's core_rst_n arc by about 0.2 ns at the slow corner, past the models' 100 ps. The fill
# keeps off that tree on its own layer and on the layers above and below; the derivative's longer tree needs more. The
# keep-off costs Metal2 and Metal3 density, which pieces from three more grids, offset by half a pitch, win back. The
# run record "Fill and timing" gives the settings that were tried and what each gave.
FILL_RESETS := core_rst_n
FILL_KEEP_OFF_RESETS_bonham_mpd := 0.6 0.3
FILL_KEEP_OFF_RESETS_bonham_mpd8 := 0.8 0.4
FILL_KEEP_OFF_RESETS = $(FILL_KEEP_OFF_RESETS_$(DESIGN_NAME))
FILL_REFILL := Metal2 Metal3
