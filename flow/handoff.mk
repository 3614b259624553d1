# hand-off views of the signed block, for the chip. HANDOFF_DIR holds the
# views, HANDOFF_WORK the derived constraints, session logs and slacks.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(FLOW_DIR)/handoff
HANDOFF_PARASITICS ?= $(FLOW_DIR)/handoff_parasitics
HANDOFF_SLACK ?= $(HANDOFF_WORK)/slack
HANDOFF_CHECKED ?= $(HANDOFF_DIR)
HANDOFF_COMMITTED ?= handoff
HANDOFF_CONFIG ?= signoff/alc.toml
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_COMPARED := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_MODES := func shift

handoff_odb = $(abspath $(SIGNED_RESULTS))/6_final.odb
handoff_spefs = $(abspath $(HANDOFF_PARASITICS))/parasitics
handoff_keys = $(foreach corner,$(HANDOFF_CORNERS),$(firstword $(subst _, ,$(corner))))
handoff_run = $(ORFS) WORK_HOME=$(abspath $(HANDOFF_WORK))/orfs run
handoff_logs = $(HANDOFF_WORK)/orfs/logs/ihp-sg13g2/alc/base

.PHONY: handoff handoff-check handoff-commit

handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	signoff run $(HANDOFF_CONFIG) --only parasitics -D results=$(SIGNED_RESULTS) --out $(HANDOFF_PARASITICS)
	cp $(SIGNED_RESULTS)/6_final.gds $(HANDOFF_DIR)/alc.gds
	for corner in $(HANDOFF_CORNERS); do \
		cp $(handoff_spefs)/$$corner.spef $(HANDOFF_DIR)/alc_$$corner.spef || exit 1; \
	done
	cp flow/slice_map.csv flow/slices.tcl flow/slice_map.py $(HANDOFF_DIR)/

	$(handoff_run) RUN_SCRIPT=$(CURDIR)/flow/handoff/abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract \
		HANDOFF_ODB=$(handoff_odb) HANDOFF_OUT=$(abspath $(HANDOFF_DIR))/alc.lef
	grep -q "^ABSTRACT DONE" $(handoff_logs)/handoff_abstract.log

	$(handoff_run) RUN_SCRIPT=$(CURDIR)/flow/handoff/netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist \
		HANDOFF_ODB=$(handoff_odb) HANDOFF_OUT=$(abspath $(HANDOFF_DIR))
	grep -q "^NETLIST DONE" $(handoff_logs)/handoff_netlist.log

	python3 flow/handoff/model_sdc.py --mode func --out $(HANDOFF_WORK)/model_sdc
	for corner in $(HANDOFF_CORNERS); do \
		$(handoff_run) RUN_SCRIPT=$(CURDIR)/flow/handoff/timing_model.tcl RUN_LOG_NAME_STEM=handoff_model_$$corner \
			CORNERS=$${corner%%_*} HANDOFF_CORNER=$$corner HANDOFF_ODB=$(handoff_odb) \
			HANDOFF_SPEF=$(handoff_spefs)/$$corner.spef HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/model_sdc/func.sdc \
			HANDOFF_OUT=$(abspath $(HANDOFF_DIR))/alc_$$corner.lib || exit 1; \
		grep -q "^TIMING MODEL DONE" $(handoff_logs)/handoff_model_$$corner.log || exit 1; \
	done

	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			$(handoff_run) RUN_SCRIPT=$(CURDIR)/flow/handoff/constraints.tcl RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner \
				CORNERS=$${corner%%_*} HANDOFF_CORNERS=$$corner HANDOFF_SPEF_DIR=$(handoff_spefs) \
				HANDOFF_ODB=$(handoff_odb) HANDOFF_MODE=$$mode HANDOFF_OUT=$(abspath $(HANDOFF_DIR))/alc_$${mode}_$$corner.sdc || exit 1; \
			grep -q "^CONSTRAINTS DONE" $(handoff_logs)/handoff_sdc_$${mode}_$$corner.log || exit 1; \
		done; \
	done

	python3 flow/handoff/check_views.py --config $(HANDOFF_CONFIG) --views $(HANDOFF_DIR) --corners $(HANDOFF_CORNERS) | tee $(HANDOFF_WORK)/views.txt
	grep -q "^VIEWS CHECKED" $(HANDOFF_WORK)/views.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check

# the written SDC, timed in sta on the hand-off netlist, against the
# project's constraints in openroad on the database, as sign-off reads them.
# HANDOFF_CHECKED names another folder of written SDCs to time instead.
handoff-check:
	python3 flow/handoff/check_lef_pins.py --reference handoff/alc_pins_1.0.json $(HANDOFF_CHECKED)/alc.lef
	rm -rf $(HANDOFF_SLACK)
	mkdir -p $(HANDOFF_SLACK)/project $(HANDOFF_SLACK)/written
	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_COMPARED); do \
			$(handoff_run) RUN_SCRIPT=$(CURDIR)/flow/handoff/slack.tcl RUN_LOG_NAME_STEM=handoff_slack_project_$${mode}_$$corner \
				CORNERS=$${corner%%_*} HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_ODB=$(handoff_odb) \
				HANDOFF_SPEF=$(handoff_spefs)/$$corner.spef HANDOFF_SDC=constraints/$$mode.sdc \
				HANDOFF_OUT=$(abspath $(HANDOFF_SLACK))/project/$${mode}_$$corner.txt || exit 1; \
			$(handoff_run) RUN_SCRIPT=$(CURDIR)/flow/handoff/slack.tcl RUN_LOG_NAME_STEM=handoff_slack_written_$${mode}_$$corner \
				OPENROAD_EXE=$$(command -v sta) \
				CORNERS=$${corner%%_*} HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR))/alc.v \
				HANDOFF_SPEF=$(handoff_spefs)/$$corner.spef HANDOFF_SDC=$(abspath $(HANDOFF_CHECKED))/alc_$${mode}_$$corner.sdc \
				HANDOFF_OUT=$(abspath $(HANDOFF_SLACK))/written/$${mode}_$$corner.txt || exit 1; \
		done; \
	done
	python3 flow/handoff/compare_slack.py --project $(HANDOFF_SLACK)/project --written $(HANDOFF_SLACK)/written \
		--modes $(HANDOFF_MODES) --corners $(HANDOFF_COMPARED) > $(HANDOFF_SLACK)/comparison.txt; \
		status=$$?; cat $(HANDOFF_SLACK)/comparison.txt; exit $$status

# the views that sign-off's rebuilt check compares with build/handoff
handoff-commit:
	head -1 $(HANDOFF_DIR)/alc.lef | grep -q "^# generated by"
	for corner in $(HANDOFF_CORNERS); do \
		head -1 $(HANDOFF_DIR)/alc_$$corner.lib | grep -q "^/\* generated by" || exit 1; \
	done
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_DIR)/alc.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/alc_$(corner).lib) $(HANDOFF_COMMITTED)/
