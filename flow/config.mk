export DESIGN_NAME = alc
export PLATFORM = ihp-sg13g2

repo := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export ALC_FLOW_DIR = $(repo)/flow
sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
macros := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
stdlib = $(PLATFORM_DIR)/lib/sg13g2_stdcell

# sources
export VERILOG_FILES ?= $(addprefix $(repo)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(repo)/design.json"))["files"]))'))
export SDC_FILE = $(repo)/constraints/func.sdc
export ALC_SDC_FILE = $(SDC_FILE)

# macros and corners
export ADDITIONAL_LEFS = $(foreach m,$(macros),$(sram)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(macros),$(sram)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(macros),$(sram)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(stdlib)_slow_1p08V_125C.lib $(foreach m,$(macros),$(sram)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(stdlib)_fast_1p32V_m40C.lib $(foreach m,$(macros),$(sram)/lib/$(m)_fast_1p32V_m55C.lib)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(repo)/flow/synth_keep.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export DONT_USE_CELLS = sg13g2_IOPad*

# floorplan, sizes come from flow/floorplan.py
-include $(WORK_HOME)/floorplan/floorplan.mk
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(repo)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(repo)/flow/fastroute.tcl
export IO_CONSTRAINTS = $(repo)/flow/pins.tcl
export IO_PLACER_H = Metal5
export IO_PLACER_V = Metal4
export POST_FLOORPLAN_TCL = $(repo)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(repo)/flow/macro_place.tcl
export TAPCELL_TCL = $(repo)/flow/tapcell.tcl
export PDN_TCL = $(repo)/flow/pdn.tcl

# per-corner RC of every stage from the floorplan on, fitted to sign-off's
# extraction by flow/rc_triage.py
export LAYER_PARASITICS_FILE = $(repo)/flow/set_rc.tcl

# placement
export PLACE_DENSITY = 0.60
# pins at least 3 um apart, about the stream pins' even spacing. Packed at
# the placer's default of two tracks, they asked for more Metal5 tracks across
# the outer SRAM banks than global routing found there.
export PLACE_PINS_ARGS = -min_distance 3
# the port buffers go in ahead of global placement, in flow/global_place_pre.tcl
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(repo)/flow/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(repo)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(repo)/flow/detail_place_post.tcl
export HOLD_SLACK_MARGIN = 0.03
# the ECO's hold margin, which is what is left at sign-off once its cells are
# routed, less the few ps that the router moves the clock nets
export ALC_ECO_HOLD_MARGIN = 0.04
export SETUP_SLACK_MARGIN = 0.05

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# clock tree, routing and fill, kept apart so that a change there reruns only
# the stages from the clock tree on
include $(repo)/flow/backend.mk
