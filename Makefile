FLOW_DIR := build/flow
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/alc/base
REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/alc/base
LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/alc/base
STAMPS := $(FLOW_DIR)/stamps
NUM_CORES ?= 8

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLICE_MAP ?= flow/slice_map.csv

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	VERILOG_FILES="$(abspath $(RTL))" NUM_CORES=$(NUM_CORES)

synth_inputs := design.json $(RTL) flow/config.mk flow/synth_keep.tcl $(wildcard constraints/*)
floorplan_inputs := $(STAMPS)/synth flow/floorplan.py flow/pins.tcl flow/scan_replace.tcl \
	flow/tapcell.tcl flow/pdn.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/set_rc.tcl
place_inputs := $(STAMPS)/floorplan flow/slices.tcl flow/global_place_pre.tcl flow/global_place_post.tcl flow/spares.tcl flow/tie_share.tcl flow/scan_stitch.tcl flow/fanout_trees.tcl flow/detail_place_post.tcl flow/check_place.tcl flow/check_floorplan.py \
	flow/check_slices.tcl flow/check_spares.tcl flow/macro_diodes.tcl $(wildcard $(SLICE_MAP))
cts_inputs := $(STAMPS)/place flow/backend.mk flow/cts_post.tcl flow/clock_tree_edits.tcl flow/port_buffers.tcl \
	flow/clock_report.tcl
grt_inputs := $(STAMPS)/cts flow/backend.mk flow/global_route_pre.tcl flow/global_route_post.tcl flow/sram_grt_lef.py \
	flow/mode_timing.tcl flow/macro_diodes.tcl
route_inputs := $(STAMPS)/grt flow/backend.mk flow/detail_route_pre.tcl
final_inputs := $(STAMPS)/route flow/clock_report.tcl flow/check_place.tcl flow/check_floorplan.py flow/check_slices.tcl \
	flow/mode_timing.tcl
eco_inputs := $(STAMPS)/final flow/eco.tcl flow/port_buffers.tcl flow/macro_diodes.tcl
eco2_inputs := $(STAMPS)/eco flow/eco.tcl flow/port_buffers.tcl flow/mode_timing.tcl flow/macro_diodes.tcl
ECO_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/alc/eco
ECO2_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/alc/eco2
# the block that sign-off judges
SIGNED_RESULTS := $(ECO2_RESULTS)

# A stage runs again only when the content of its inputs, the stamp of the
# stage before included, differs from what its own stamp recorded.
define stage
	@mkdir -p $(STAMPS)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(STAMPS)/$(1) && $(MAKE) --no-print-directory do-$(1) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place cts grt route final eco eco2 signoff do-synth do-floorplan do-place do-cts do-grt do-route do-final do-eco do-eco2

synth:
	$(call stage,synth,$(synth_inputs))

floorplan: synth
	$(call stage,floorplan,$(floorplan_inputs))

place: floorplan
	$(call stage,place,$(place_inputs))

cts: place
	$(call stage,cts,$(cts_inputs))

grt: cts
	$(call stage,grt,$(grt_inputs))

route: grt
	$(call stage,route,$(route_inputs))

final: route
	$(call stage,final,$(final_inputs))

eco: final
	$(call stage,eco,$(eco_inputs))

eco2: eco
	$(call stage,eco2,$(eco2_inputs))

do-synth:
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

do-floorplan:
	python3 flow/floorplan.py --stat $(REPORTS)/synth_stat.txt --netlist $(RESULTS)/1_2_yosys.v \
		--out $(FLOW_DIR)/floorplan
	$(ORFS) do-floorplan

# the placed design is checked in a fresh session with the committed SDC. The
# stage fails on any FAIL line, on a name in the SDC that matches nothing, and
# when the check did not run to its end.
do-place:
	$(ORFS) SLICE_MAP=$(abspath $(SLICE_MAP)) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_6_check \
		OUT=$(CURDIR)/$(REPORTS)/place_check
	grep -q "^CHECK DONE" $(LOGS)/3_6_check.log
	! grep -E "^FAIL|STA-[0-9]+.*not found" $(LOGS)/3_6_check.log
	python3 flow/check_floorplan.py --flow $(FLOW_DIR)
	python3 signoff/checks/scan_shift.py --netlist $(REPORTS)/place_check/netlist.v --top alc \
		--clock 0-6=clk_dsp --clock 7=clk_cfg --out $(FLOW_DIR)/checks/scan_shift_place
	ODB=$(RESULTS)/3_place.odb SLICE_MAP=$(SLICE_MAP) openroad -exit -no_init flow/check_slices.tcl
	ODB=$(RESULTS)/3_place.odb OUT=$(REPORTS)/spares_place openroad -exit -no_init flow/check_spares.tcl

# clock arrivals at both corners, one corner a session
clock_report = \
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=$(1)_clock_$$corner \
			CORNERS=$$corner ALC_REPORT_DB=$(CURDIR)/$(RESULTS)/$(2) ALC_REPORT_SPEF=$(3) \
			OUT=$(CURDIR)/$(REPORTS)/$(1)_clock_$$corner.txt || exit 1; \
		grep -q "^CLOCK REPORT DONE" $(LOGS)/$(1)_clock_$$corner.log || exit 1; \
	done

do-cts:
	$(ORFS) do-cts
	$(call clock_report,4,4_cts.odb,)

# func-mode slack at one corner a session, on a database and optionally its
# SPEF, whose path may hold $${corner}
mode_timing = \
	for corner in slow fast; do \
		spef=$(if $(3),$$(ls $(3)) || exit 1,); \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_timing.tcl RUN_LOG_NAME_STEM=$(1)_timing_$$corner \
			CORNERS=$$corner ALC_REPORT_DB=$(2) ALC_REPORT_SPEF=$$spef \
			OUT=$(CURDIR)/$(REPORTS)/$(1)_timing_$$corner.txt || exit 1; \
		head -1 $(REPORTS)/$(1)_timing_$$corner.txt | grep -q "^$$corner setup" || exit 1; \
	done

do-grt:
	$(ORFS) do-5_1_grt
	$(call mode_timing,5,$(CURDIR)/$(RESULTS)/5_1_grt.odb,)

do-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the final design is checked as the placed one was, in a fresh session.
do-final:
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(call clock_report,6,6_final.odb,$(CURDIR)/$(RESULTS)/6_final.spef)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=6_check \
		ALC_CHECK_DB=6_final.odb OUT=$(CURDIR)/$(REPORTS)/final_check
	grep -q "^CHECK DONE" $(LOGS)/6_check.log
	! grep -E "^FAIL|STA-[0-9]+.*not found" $(LOGS)/6_check.log
	signoff run signoff/alc.toml --only parasitics -D results=$(RESULTS) --out $(FLOW_DIR)/final_parasitics
	$(call mode_timing,6_flow,$(CURDIR)/$(RESULTS)/6_final.odb,$(CURDIR)/$(RESULTS)/6_final.spef)
	$(call mode_timing,6,$(CURDIR)/$(RESULTS)/6_final.odb,$(CURDIR)/$(FLOW_DIR)/final_parasitics/parasitics/$${corner}_*.spef)

# timing ECO on the routed block (flow/eco.tcl) with sign-off's extraction of
# it, written as the final database of the flow variant eco, with its own
# report and GDS.
do-eco:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(RESULTS)/clock_period.txt $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		ALC_ECO_SOURCE=$(CURDIR)/$(RESULTS) ALC_ECO_SPEF_DIR=$(CURDIR)/$(FLOW_DIR)/final_parasitics/parasitics
	grep -q "^ECO DONE" $(FLOW_DIR)/logs/ihp-sg13g2/alc/eco/6_eco.log
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# A second round of the same ECO on the first one's result, with sign-off's
# extraction of it: the first round's changed nets are only estimated until
# they are routed (clean-3: -0.006 ns on 1 endpoint at sign-off after repair
# to +0.157 ns). Its source folder holds the first round's database and SDC
# under the names that flow/eco.tcl reads.
do-eco2:
	mkdir -p $(ECO2_RESULTS) $(FLOW_DIR)/eco2_source
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_synth.sdc $(ECO_RESULTS)/clock_period.txt $(ECO2_RESULTS)/
	ln -sfn $(CURDIR)/$(ECO_RESULTS)/6_final.odb $(FLOW_DIR)/eco2_source/6_final.odb
	ln -sfn $(CURDIR)/$(ECO_RESULTS)/6_1_fill.sdc $(FLOW_DIR)/eco2_source/6_final.sdc
	signoff run signoff/alc.toml --only parasitics -D results=$(ECO_RESULTS) --out $(FLOW_DIR)/eco2_parasitics
	$(call mode_timing,6_eco,$(CURDIR)/$(ECO_RESULTS)/6_final.odb,$(CURDIR)/$(FLOW_DIR)/eco2_parasitics/parasitics/$${corner}_*.spef)
	$(ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		ALC_ECO_SOURCE=$(CURDIR)/$(FLOW_DIR)/eco2_source ALC_ECO_SPEF_DIR=$(CURDIR)/$(FLOW_DIR)/eco2_parasitics/parasitics
	grep -q "^ECO DONE" $(FLOW_DIR)/logs/ihp-sg13g2/alc/eco2/6_eco.log
	$(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds

# metal-only change on a copy of the signed block (flow/spare_trial.tcl), as
# a flow variant of its own, judged by a sign-off configuration that holds
# the base layers of the signed block
TRIAL_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/alc/trial
.PHONY: spare-trial
spare-trial:
	rm -rf $(TRIAL_RESULTS) $(FLOW_DIR)/logs/ihp-sg13g2/alc/trial $(FLOW_DIR)/trial_source
	mkdir -p $(TRIAL_RESULTS) $(FLOW_DIR)/trial_source
	cp $(ECO2_RESULTS)/1_2_yosys.v $(ECO2_RESULTS)/1_synth.sdc $(ECO2_RESULTS)/clock_period.txt $(TRIAL_RESULTS)/
	ln -sfn $(CURDIR)/$(ECO2_RESULTS)/6_final.odb $(FLOW_DIR)/trial_source/6_final.odb
	ln -sfn $(CURDIR)/$(ECO2_RESULTS)/6_1_fill.sdc $(FLOW_DIR)/trial_source/6_final.sdc
	$(ORFS) FLOW_VARIANT=trial run RUN_SCRIPT=$(CURDIR)/flow/spare_trial.tcl RUN_LOG_NAME_STEM=6_trial \
		ALC_TRIAL_SOURCE=$(CURDIR)/$(FLOW_DIR)/trial_source
	grep -q "^TRIAL DONE" $(FLOW_DIR)/logs/ihp-sg13g2/alc/trial/6_trial.log
	$(ORFS) FLOW_VARIANT=trial do-6_report do-gds
	signoff run signoff/spare_trial.toml -D results=$(TRIAL_RESULTS) \
		--only frozen,routing,antenna,electrical,slack,drc,lvs --out build/signoff/spare_trial

# The change of release 1.3 is made by metal only on the base block (the
# second timing ECO round), which release 1.3.1 took from release 1.2 and
# release 1.4 rebuilds with the SRAM diodes. The RTL, model, case generator, testbench and
# interface changes are patches in eco/, applied to a copy of the sources
# under build/, whose design description is eco/design.json.
ECO1_SRC := build/eco1/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco1-sources
eco1-sources:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/doc
	cp -r rtl tb tests model $(ECO1_SRC)/
	cp doc/interface.rst $(ECO1_SRC)/doc/
	rm -rf $(ECO1_SRC)/tests/cases
	for patch in $(ECO1_PATCHES); do \
		patch --directory=$(ECO1_SRC) --strip=1 --no-backup-if-mismatch --quiet --forward < $$patch || exit 1; \
	done
	python3 $(ECO1_SRC)/tests/gen_cases.py --out $(ECO1_SRC)/tests/cases

# the base's synthesis on the patched copy, the netlist that sign-off proves
# the changed layout against
eco1_synth_inputs := $(synth_inputs) eco/rtl.patch eco/design.json
.PHONY: eco1-synth do-eco1-synth
eco1-synth:
	$(call stage,eco1-synth,$(eco1_synth_inputs))

do-eco1-synth: eco1-sources
	$(ORFS) FLOW_VARIANT=eco1_synth VERILOG_FILES="$(abspath $(ECO1_RTL))" do-yosys-canonicalize do-yosys

# the change itself (flow/eco1.tcl) on the signed base block, with
# sign-off's extraction of it, written as the final database of the flow
# variant eco1 with its own report and GDS. The worst paths through the
# touched nets are then reported before and after, one corner a session.
ECO1_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/alc/eco1
ECO1_LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/alc/eco1
eco1_inputs := $(STAMPS)/eco2 flow/eco1.tcl flow/eco1_paths.tcl flow/eco1_table.py
.PHONY: eco1 do-eco1
eco1: eco2
	$(call stage,eco1,$(eco1_inputs))

do-eco1:
	rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) $(FLOW_DIR)/eco1_source $(FLOW_DIR)/eco1_paths
	mkdir -p $(ECO1_RESULTS) $(FLOW_DIR)/eco1_source $(FLOW_DIR)/eco1_paths
	cp $(ECO2_RESULTS)/1_2_yosys.v $(ECO2_RESULTS)/1_synth.sdc $(ECO2_RESULTS)/clock_period.txt $(ECO1_RESULTS)/
	ln -sfn $(CURDIR)/$(ECO2_RESULTS)/6_final.odb $(FLOW_DIR)/eco1_source/6_final.odb
	signoff run signoff/alc.toml --only parasitics -D results=$(ECO2_RESULTS) --out $(FLOW_DIR)/eco1_base_parasitics
	$(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_eco1 \
		ALC_ECO1_SOURCE=$(CURDIR)/$(FLOW_DIR)/eco1_source \
		ALC_ECO1_SPEF_DIR=$(CURDIR)/$(FLOW_DIR)/eco1_base_parasitics/parasitics
	grep -q "^ECO1 DONE" $(ECO1_LOGS)/6_eco1.log
	$(ORFS) FLOW_VARIANT=eco1 do-6_report do-gds
	signoff run signoff/alc.toml --only parasitics -D results=$(ECO1_RESULTS) --out $(FLOW_DIR)/eco1_parasitics
	for corner in slow fast; do \
		for side in base eco1; do \
			if [ $$side = base ]; then db=$(ECO2_RESULTS); spef=$(FLOW_DIR)/eco1_base_parasitics; \
			else db=$(ECO1_RESULTS); spef=$(FLOW_DIR)/eco1_parasitics; fi; \
			$(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/flow/eco1_paths.tcl \
				RUN_LOG_NAME_STEM=6_eco1_paths_$${side}_$$corner CORNERS=$$corner \
				ALC_REPORT_DB=$(CURDIR)/$$db/6_final.odb ALC_REPORT_SPEF=$$(ls $(CURDIR)/$$spef/parasitics/$${corner}_*.spef) \
				ALC_ECO1_NETS=$(CURDIR)/$(ECO1_RESULTS)/eco1_nets.txt ALC_ECO1_CHANGE=$(CURDIR)/$(ECO1_RESULTS)/eco1_change.txt \
				OUT=$(CURDIR)/$(FLOW_DIR)/eco1_paths/$${side}_$$corner.txt || exit 1; \
			grep -q "^PATHS DONE" $(ECO1_LOGS)/6_eco1_paths_$${side}_$$corner.log || exit 1; \
		done; \
	done
	python3 flow/eco1_table.py --paths $(FLOW_DIR)/eco1_paths --out $(FLOW_DIR)/eco1_paths/table.rst
	cat $(FLOW_DIR)/eco1_paths/table.rst

# hand-off views of the changed block, checked as the base block's
.PHONY: handoff-eco1 handoff-eco1-commit
HANDOFF_ECO1 = HANDOFF_CONFIG=signoff/alc_eco1.toml SIGNED_RESULTS=$(ECO1_RESULTS) HANDOFF_DIR=build/handoff_eco1 \
	HANDOFF_WORK=$(FLOW_DIR)/handoff_eco1 HANDOFF_PARASITICS=$(FLOW_DIR)/handoff_eco1_parasitics \
	HANDOFF_COMMITTED=handoff/eco1
handoff-eco1:
	$(MAKE) --no-print-directory handoff $(HANDOFF_ECO1)

handoff-eco1-commit:
	$(MAKE) --no-print-directory handoff-commit $(HANDOFF_ECO1)

# sign-off rebuilds the block from a clean flow folder, then runs the sign-off
# tool and the project's own checks. Every check runs, and the target fails at
# the end if any of them failed.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/alc
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(FLOW_DIR) $(SIGNOFF_OUT) $(SIGNOFF_ECO1_OUT) $(ECO1_SRC)
	$(MAKE) --no-print-directory signoff-checks

# the same on the flow folder as it stands, each stage redone only when its
# inputs changed, with the hand-off views that sign-off compares
.PHONY: signoff-checks signoff-checks-base signoff-checks-eco1
SIGNOFF_ECO1_OUT ?= build/signoff/alc-eco1
# the two sign-offs run side by side, each with its log in build/checks; the
# GDS antenna check of each (signoff/checks/antenna_gds.py) takes half of the
# threads
ANTENNA_THREADS ?= $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))
signoff-checks: eco2
	@mkdir -p build/checks
	@( $(MAKE) --no-print-directory signoff-checks-base > build/checks/signoff_base.log 2>&1; \
		echo $$? > build/checks/signoff_base.status ) & \
	( $(MAKE) --no-print-directory signoff-checks-eco1 > build/checks/signoff_eco1.log 2>&1; \
		echo $$? > build/checks/signoff_eco1.status ) & \
	wait; \
	cat build/checks/signoff_base.log build/checks/signoff_eco1.log; \
	failed=""; \
	[ "$$(cat build/checks/signoff_base.status)" = 0 ] || failed="$$failed base"; \
	[ "$$(cat build/checks/signoff_eco1.status)" = 0 ] || failed="$$failed eco1"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed on both"

signoff-checks-base: eco2
	@failed=""; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	signoff run signoff/alc.toml -D results=$(SIGNED_RESULTS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	python3 signoff/checks/four_state.py --netlist $(SIGNED_RESULTS)/6_final.v --out build/checks/four_state_final \
		|| failed="$$failed four_state_final"; \
	python3 signoff/checks/four_state.py --out build/checks/four_state_rtl || failed="$$failed four_state_rtl"; \
	python3 signoff/checks/scan_shift.py --netlist $(SIGNED_RESULTS)/6_final.v --top alc \
		--clock 0-6=clk_dsp --clock 7=clk_cfg --out build/checks/scan_shift || failed="$$failed scan_shift"; \
	python3 flow/check_floorplan.py --flow $(FLOW_DIR) --checks final_check || failed="$$failed check_floorplan"; \
	ODB=$(SIGNED_RESULTS)/6_final.odb SLICE_MAP=$(SLICE_MAP) openroad -exit -no_init flow/check_slices.tcl \
		|| failed="$$failed slices_routed"; \
	ODB=$(SIGNED_RESULTS)/6_final.odb OUT=build/checks/spares openroad -exit -no_init flow/check_spares.tcl \
		|| failed="$$failed spares"; \
	ODB=$(SIGNED_RESULTS)/6_final.odb CSV=build/checks/cell_classes.csv openroad -exit -no_init -threads 2 \
		flow/cell_classes.tcl || failed="$$failed cell_classes"; \
	python3 flow/check_targets.py --report $(SIGNOFF_OUT)/report.json --classes build/checks/cell_classes.csv \
		|| failed="$$failed targets"; \
	python3 signoff/checks/antenna_gds.py --gds $(SIGNED_RESULTS)/6_final.gds --threads $(ANTENNA_THREADS) \
		--out build/checks/antenna_gds || failed="$$failed antenna_gds"; \
	for corner in slow fast; do cat $(REPORTS)/6_clock_$$corner.txt; done; \
	if [ -n "$$failed" ]; then echo "signoff alc: failed:$$failed"; exit 1; fi; \
	echo "signoff alc: every check passed"

# the metal-only change of release 1.3, its sign-off and the own checks on it
signoff-checks-eco1: eco1 eco1-synth
	@mkdir -p build/checks/eco1; \
	failed=""; \
	$(MAKE) --no-print-directory handoff-eco1 || failed="$$failed handoff_eco1"; \
	signoff run signoff/alc_eco1.toml --out $(SIGNOFF_ECO1_OUT) $(SIGNOFF_FLAGS) || failed="$$failed signoff_eco1"; \
	python3 signoff/checks/four_state.py --id 414C4302 --netlist $(ECO1_RESULTS)/6_final.v \
		--out build/checks/eco1/four_state_final || failed="$$failed four_state_final"; \
	python3 signoff/checks/four_state.py --id 414C4302 --design eco/design.json --out build/checks/eco1/four_state_rtl \
		|| failed="$$failed four_state_rtl"; \
	python3 signoff/checks/scan_shift.py --netlist $(ECO1_RESULTS)/6_final.v --top alc \
		--clock 0-6=clk_dsp --clock 7=clk_cfg --out build/checks/eco1/scan_shift || failed="$$failed scan_shift"; \
	ODB=$(ECO1_RESULTS)/6_final.odb SLICE_MAP=$(SLICE_MAP) openroad -exit -no_init flow/check_slices.tcl \
		|| failed="$$failed slices_routed"; \
	SPARE_USED="$$(cat $(ECO1_RESULTS)/eco1_spares_used.txt)" ODB=$(ECO1_RESULTS)/6_final.odb \
		OUT=build/checks/eco1/spares openroad -exit -no_init flow/check_spares.tcl || failed="$$failed spares"; \
	ODB=$(ECO1_RESULTS)/6_final.odb CSV=build/checks/eco1/cell_classes.csv openroad -exit -no_init -threads 2 \
		flow/cell_classes.tcl || failed="$$failed cell_classes"; \
	python3 flow/check_targets.py --report $(SIGNOFF_ECO1_OUT)/report.json --classes build/checks/eco1/cell_classes.csv \
		|| failed="$$failed targets"; \
	python3 signoff/checks/antenna_gds.py --gds $(ECO1_RESULTS)/6_final.gds --threads $(ANTENNA_THREADS) \
		--out build/checks/eco1/antenna_gds || failed="$$failed antenna_gds"; \
	yosys -q -s signoff/checks/merged_registers.ys > build/checks/eco1/merged_registers.log 2>&1 \
		|| failed="$$failed merged_registers"; \
	cat $(FLOW_DIR)/eco1_paths/table.rst; \
	if [ -n "$$failed" ]; then echo "signoff alc-eco1: failed:$$failed"; exit 1; fi; \
	echo "signoff alc-eco1: every check passed"

include flow/handoff.mk

# worst slack of each interface in func mode on sign-off's extraction of the
# signed block, from the hand-off SPEFs
.PHONY: port-timing
PORT_TIMING_OUT ?= build/checks
port-timing:
	mkdir -p $(PORT_TIMING_OUT)
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port_timing.tcl RUN_LOG_NAME_STEM=port_timing_$$corner CORNERS=$$corner \
			ALC_REPORT_DB=$(abspath $(SIGNED_RESULTS))/6_final.odb ALC_REPORT_SPEF=$$(ls $(abspath $(HANDOFF_DIR))/alc_$${corner}_*.spef) \
			OUT=$(abspath $(PORT_TIMING_OUT))/port_timing_$$corner.txt || exit 1; \
		grep -q "^PORT TIMING DONE" $(LOGS)/port_timing_$$corner.log || exit 1; \
	done
	cat $(PORT_TIMING_OUT)/port_timing_slow.txt $(PORT_TIMING_OUT)/port_timing_fast.txt

# the figures of the integration notes for the block handed off (release
# 1.3.1), after make signoff: interface slack, SRAM clock pins, and hold at
# fast on the hand-off netlist with and without the antenna diodes, beside
# sign-off's own figures, in build/checks/eco1/handoff_figures.txt
FIGURES_WORK := build/checks/eco1/figures
.PHONY: handoff-figures
handoff-figures:
	rm -rf $(FIGURES_WORK)
	$(MAKE) --no-print-directory port-timing SIGNED_RESULTS=$(ECO1_RESULTS) HANDOFF_DIR=build/handoff_eco1 \
		PORT_TIMING_OUT=$(FIGURES_WORK)
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=figures_clock_$$corner CORNERS=$$corner \
			ALC_REPORT_DB=$(abspath $(ECO1_RESULTS))/6_final.odb \
			ALC_REPORT_SPEF=$$(ls $(abspath build/handoff_eco1)/alc_$${corner}_*.spef) \
			OUT=$(abspath $(FIGURES_WORK))/clock_$$corner.txt || exit 1; \
		grep -q "^CLOCK REPORT DONE" $(LOGS)/figures_clock_$$corner.log || exit 1; \
	done
	for netlist in $(abspath build/handoff_eco1)/alc.v $(abspath $(ECO1_RESULTS))/6_final.v; do \
		name=$$(basename $$netlist .v); \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff/slack.tcl RUN_LOG_NAME_STEM=figures_diodes_$$name \
			OPENROAD_EXE=$$(command -v sta) CORNERS=fast HANDOFF_CORNER=fast_1p32V_m40C HANDOFF_MODE=func \
			HANDOFF_NETLIST=$$netlist HANDOFF_SPEF=$(abspath build/handoff_eco1)/alc_fast_1p32V_m40C.spef \
			HANDOFF_SDC=$(abspath build/handoff_eco1)/alc_func_fast_1p32V_m40C.sdc \
			HANDOFF_OUT=$(abspath $(FIGURES_WORK))/diodes_$$name.txt || exit 1; \
	done
	python3 flow/handoff_figures.py --label "the changed block (alc-eco1), built from commit $$(git rev-parse --short HEAD)" \
		--signoff $(SIGNOFF_ECO1_OUT) --chains build/checks/eco1/scan_shift/chains.txt \
		--classes build/checks/eco1/cell_classes.csv --netlist build/handoff_eco1/alc.v \
		--views $(FLOW_DIR)/handoff_eco1/views.txt --comparison $(FLOW_DIR)/handoff_eco1/slack/comparison.txt \
		--work $(FIGURES_WORK) > build/checks/eco1/handoff_figures.txt
	cat build/checks/eco1/handoff_figures.txt

# the band-edge and old-tap figures of the loop, from the reference model in
# closed loop with a simulated observation path (about 3 minutes at 8 jobs)
.PHONY: loop-figures
loop-figures:
	mkdir -p build/loop
	cd model && python3 closed_loop.py --jobs $(NUM_CORES) > ../build/loop/closed_loop.txt
	cat build/loop/closed_loop.txt

# the sweep behind the band-edge table and the inner bins' rise: 1,834 runs
# of 100 updates over whole-sample delays, signs, gains and first-capture
# cases (87 minutes at 14 jobs in run loop-3); the summary, runs/loop_sweep.txt,
# fails where a check run exceeds a bound of the table or of the rise
.PHONY: loop-sweep
loop-sweep:
	mkdir -p build/loop
	cd model && python3 closed_loop.py --jobs $(NUM_CORES) --sweep ../build/loop/sweep.json
	cd model && python3 closed_loop.py --summary ../build/loop/sweep.json > ../build/loop/sweep.txt
	cat build/loop/sweep.txt

# the layout picture of the README, from the signed GDS and DEF
.PHONY: layout-image layout-image-eco1
layout-image:
	$(PYTHON_EXE) flow/layout_image.py $(SIGNED_RESULTS)/6_final.gds runs/alc_layout.png $(SIGNED_RESULTS)/6_final.def

# the changed block, with the spares that the change took marked
layout-image-eco1:
	$(PYTHON_EXE) flow/layout_image.py $(ECO1_RESULTS)/6_final.gds runs/alc_layout_1.4.png $(ECO1_RESULTS)/6_final.def \
		$(ECO1_RESULTS)/eco1_spares_used.txt

# continuous integration: model, sign-off of the sources, the flow through
# placement with its own checks, and the early sign-off of the placed design
.PHONY: test
test:
	python3 -m pytest -q model flow/handoff signoff/checks
	signoff run signoff/alc.toml --only lock,design,bench,coverage,mutants --out build/ci/function
	$(MAKE) --no-print-directory eco1-sources
	python3 -m pytest -q -p no:cacheprovider $(ECO1_SRC)/model
	yosys -q -s signoff/checks/merged_registers.ys
	signoff run signoff/alc_eco1.toml --only lock,design,bench --out build/ci/function_eco1
	$(MAKE) --no-print-directory place
	signoff run signoff/alc.toml --early $(RESULTS)/3_place.odb --out build/ci/early
