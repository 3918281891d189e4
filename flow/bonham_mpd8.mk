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
SETTINGS_FILES += flow/bonham_mpd8.mk
