# Layout settings of the eight-channel derivative
# flow/config.mk is read first; these lines replace what differs.

# Design
export DESIGN_NAME = bonham_mpd8
CHANNELS :=
DESIGN_JSON := design_bonham_mpd8.json
FLOW_DIR := build/bonham_mpd8/flow
VIEWS_DIR := build/bonham_mpd8/views
BUILD_DIR := build/bonham_mpd8
PLACED_PICTURE := runs/bonham_mpd8_placed.png
ROUTED_PICTURE := runs/bonham_mpd8_routed.png
CONGESTION_PICTURE := runs/bonham_mpd8_congestion.png
SETTINGS_FILES += flow/bonham_mpd8.mk

# Floorplan
# Share the rows by the area of all cells, each unnamed cell counted with the region of the registers that its output
# cone reaches. The multipliers of the rotation, the filter and the transform hold far more logic behind each register
# than the lanes do. Shares by named cells therefore gave the channelizer 1179 um of rows at eight channels, about 3,500
# of its cells were placed in band A and 1,900 beyond it, and the lanes were pushed across band B. The released
# four-channel layout keeps the shares by named cells.
export REGION_AREA_BASIS = cones

# Core outline frozen with the derivative's floorplan, where the netlist filled it to 61.96%
export CORE_WIDTH = 1325.28
export CORE_HEIGHT = 3976.56

# Macros
# Widen the gap between each SRAM and the core's side. The write data of the north rows and the read data of the south
# rows run past the SRAMs there, to and from the outer ends of their pin edges. A gap of 9.6 um left those routes on 92
# to 96% of the tracks that global routing may fill, beside both mouths of band A and east of band B.
export MACRO_SIDE_GAP = 19.2

# Views
# Hand off sign-off's extraction as the SPEF views and write the timing models from it. Written from the layout
# tool's extraction, which reads long nets lighter than sign-off's, the shift-mode model of hresetn came out 100 ps
# from flat timing on sign-off's SPEF at the slow corner, at the specification's bound. The view check then times
# the flat design on sign-off's SPEFs alone, since both would be the same files.
VIEWS_SPEF_SOURCE := signoff
VIEWS_EXTRACTIONS := signoff
