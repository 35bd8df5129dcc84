# Release 1.4.1: the release 1.4 targets measured again on the changed layout, with the
# changed bench in the three workloads

REV141_TARGETS := $(REV141_DIR)/targets
REV141_DESIGN_JSON := $(REV141_SRC)/design.json
REV141_NETLIST := $(REV141_FINISH)/final.v
REV141_SIM_ENV := DESIGN_JSON=$(REV141_DESIGN_JSON)

.PHONY: rev141-power rev141-gating rev141-history-enable rev141-output-states rev141-clock-report \
        rev141-keepout rev141-tm2 rev141-netlist-sim rev141-checks rev141-signoff-run rev141-signoff

rev141-power: rev141-eco rev141-src
	@echo "== rev141-power: idle and two-channel against full load, on the changed layout"
	env $(REV141_SIM_ENV) python3 scripts/power_ratios.py $(NETLIST_SIM) --netlist $(REV141_NETLIST) --sdc $(SDC_FUNC) \
	    --spef $(REV141_FINISH)/final_typ.spef --work $(REV141_TARGETS)/power --out $(REV141_TARGETS)/power.txt \
	    --jobs 3 --breakdown

rev141-gating: rev141-eco
	@echo "== rev141-gating: flops behind clock gates, on the changed layout"
	python3 scripts/gated_flops.py $(REV141_NETLIST)

rev141-history-enable: rev141-eco rev141-src
	@echo "== rev141-history-enable: SRAM enable duty, changed bench on the changed layout"
	env $(REV141_SIM_ENV) python3 scripts/history_enable.py $(NETLIST_SIM) --netlist $(REV141_NETLIST) \
	    --work $(REV141_TARGETS)/history_enable

rev141-output-states: rev141-eco rev141-src
	@echo "== rev141-output-states: four-state outputs after the power-up reset, on the changed layout"
	env $(REV141_SIM_ENV) python3 scripts/output_states.py $(NETLIST_SIM) --netlist $(REV141_NETLIST) \
	    --work $(REV141_TARGETS)/output_states

rev141-clock-report: rev141-eco
	@echo "== rev141-clock-report: clock trees of the changed layout at $(CORNERS)"
	@mkdir -p $(REV141_DIR)/clock
	@for corner in $(CORNERS); do \
	    env $(call stage_env,rev141/clock) CORNERS=$$corner CLOCK_ODB=$(REV141_FINISH)/final.odb \
	        $(PNR_RUN) -log $(REV141_DIR)/clock/clock_$$corner.log scripts/clock_report.tcl || exit 1; \
	done
	python3 scripts/clock_table.py --dir $(REV141_DIR)/clock --corners $(CORNERS) --out $(REV141_DIR)/clock_table.rst

rev141-keepout: rev141-gds
	@echo "== rev141-keepout: cells and wires in the keep-out, on the changed layout"
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_keepout.py $(REV141_GDS) $(REV141_FINISH)/final.def

rev141-tm2: rev141-gds
	@echo "== rev141-tm2: TopMetal2 spacing, on the changed layout"
	$(PYTHON_EXE) scripts/tm2_spacing.py $(REV141_GDS)

rev141-netlist-sim: rev141-eco
	$(MAKE) rev141-sim-netlist NETLIST=$(REV141_NETLIST)

rev141-checks: rev141-sim rev141-model rev141-selftest rev141-selftests rev141-layers rev141-equiv rev141-timing \
               rev141-netlist-sim rev141-power rev141-gating rev141-history-enable rev141-output-states \
               rev141-clock-report rev141-keepout rev141-tm2

REV141_CONFIG := signoff/$(DESIGN)_1_4_1.toml

rev141-signoff-run: rev141-gds rev141-synth rev141-src
	signoff run $(REV141_CONFIG) $(SIGNOFF_FLAGS)

# Release 1.4.1 from release 1.4's build: patch, change, sign-off and own checks
rev141-signoff:
	$(MAKE) rev141-gds rev141-layers rev141-equiv
	$(MAKE) rev141-signoff-run
	$(MAKE) rev141-checks
