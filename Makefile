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
	flow/tapcell.tcl flow/pdn.tcl flow/make_tracks.tcl flow/fastroute.tcl
place_inputs := $(STAMPS)/floorplan flow/slices.tcl flow/global_place_pre.tcl flow/global_place_post.tcl flow/detail_place_post.tcl flow/check_place.tcl flow/check_floorplan.py \
	$(wildcard $(SLICE_MAP))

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

.PHONY: synth floorplan place cts route signoff do-synth do-floorplan do-place

synth:
	$(call stage,synth,$(synth_inputs))

floorplan: synth
	$(call stage,floorplan,$(floorplan_inputs))

place: floorplan
	$(call stage,place,$(place_inputs))

cts route signoff:
	@echo "$@: not yet"; exit 1

do-synth:
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

do-floorplan:
	python3 flow/floorplan.py --stat $(REPORTS)/synth_stat.txt --netlist $(RESULTS)/1_2_yosys.v \
		--out $(FLOW_DIR)/floorplan
	$(ORFS) do-floorplan

# The placed design is checked in a fresh session with the committed SDC. The
# stage fails on any FAIL line, on a name in the SDC that matches nothing, and
# when the check did not run to its end.
do-place:
	$(ORFS) SLICE_MAP=$(abspath $(SLICE_MAP)) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_6_check \
		OUT=$(CURDIR)/$(REPORTS)/place_check
	grep -q "^CHECK DONE" $(LOGS)/3_6_check.log
	! grep -E "^FAIL|STA-[0-9]+.*not found" $(LOGS)/3_6_check.log
	python3 flow/check_floorplan.py --flow $(FLOW_DIR)

# continuous integration: model, sign-off of the sources, the flow through
# placement with its own checks, and the early sign-off of the placed design
.PHONY: test
test:
	python3 -m pytest -q model
	signoff run signoff/alc.toml --only lock,design,bench,coverage,mutants --out build/ci/function
	$(MAKE) --no-print-directory place
	signoff run signoff/alc.toml --early $(RESULTS)/3_place.odb --out build/ci/early
