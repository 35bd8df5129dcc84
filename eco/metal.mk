# Release 1.4.1, a metal-only change on release 1.4's layout

REV141_SYNTH  := $(REV141_DIR)/synth
REV141_BASE   := $(REV141_DIR)/base
REV141_EDITS  := $(REV141_DIR)/edits
REV141_FINISH := $(REV141_DIR)/finish
REV141_GDS    := $(REV141_DIR)/gds/$(DESIGN).gds

# Release 1.4's final layout with its spare cells, from this build, copied before use so
# that a later run of the base stages cannot change it under a running change
BASE_FILES := $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.def $(FINAL_DIR)/final.v

.PHONY: rev141-base rev141-base-gds rev141-synth rev141-eco rev141-gds rev141-layers rev141-equiv rev141-equiv-selftest rev141-equiv-base rev141-timing rev141-selftests

rev141-base: finish
	@echo "== rev141-base: release 1.4 layout from $(FINAL_DIR)"
	$(call need,$(BASE_FILES))
	@mkdir -p $(REV141_BASE)
	@$(STAMP) --stage rev141-base --inputs $(BASE_FILES) \
	    --outputs $(addprefix $(REV141_BASE)/,$(notdir $(BASE_FILES))) -- cp $(BASE_FILES) $(REV141_BASE)/
	@sha256sum $(addprefix $(REV141_BASE)/,$(notdir $(BASE_FILES))) | tee $(REV141_BASE)/sha256.txt

# Release 1.4's GDS, streamed by the same script from the same DEF as the change's
rev141-base-gds: rev141-base gds
	@echo "== rev141-base-gds: release 1.4's GDS"
	@cmp -s $(FINAL_DIR)/final.def $(REV141_BASE)/final.def || \
	    { echo "rev141-base-gds: $(FINAL_DIR)/final.def is not the base of the change" >&2; exit 1; }
	cp $(GDS_FILE) $(REV141_BASE)/$(DESIGN).gds

# Synthesis of the patched RTL, as the synth target does for the base, under the same
# constraints, which the change leaves as they are
rev141-synth: private SYNTH_DIR := $(REV141_SYNTH)
rev141-synth: private SYNTH_NETLIST := $(REV141_SYNTH)/$(DESIGN).synth.v
rev141-synth: private RTL_FILES := $(addprefix $(REV141_SRC)/,$(RTL_FILES))
rev141-synth: $(if $(wildcard eco/patch.mk),rev141-src)
	@echo "== rev141-synth: $(DESIGN) from $(REV141_SRC)"
	$(call need,$(RTL_FILES) $(SDC_FUNC))
	@mkdir -p $(SYNTH_DIR)
	@$(STAMP) --stage rev141-synth --inputs $(RTL_FILES) $(SDC_FUNC) $(wildcard constraints/*.tcl) $(SYNTH_SCRIPT) tools/tools.mk design.json \
	    --settings '$(SYNTH_ENV)' --outputs $(SYNTH_NETLIST) $(SYNTH_DIR)/$(DESIGN).ref.v \
	    -- env $(SYNTH_ENV) $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@tail -n 1 $(SYNTH_DIR)/reports/units.txt

# The netlist change on spares, then the route of the changed nets alone and the finish
# stage's outputs and checks on the result. A spare whose pins the route cannot reach is
# left out, and the change is mapped and routed again, up to three times.
REV141_RTL := $(REV141_SRC)/rtl/dpp_regs.sv
REV141_TOP_LAYER := Metal3
ECO_AVOID  := $(REV141_EDITS)/avoid_spares.txt
ECO_CHANGE  = python3 scripts/eco_change.py --rtl $(REV141_RTL) --netlist $(REV141_BASE)/final.v \
              --def $(REV141_BASE)/final.def --liberty $(SLOW_LIBS) --lef $(TECH_LEF) $(CELL_LEFS) --top-layer $(REV141_TOP_LAYER) \
              --edits $(REV141_EDITS)/edits.tcl --table $(REV141_EDITS)/gates.txt
ECO_ROUTE   = $(ECO_CHANGE) --avoid $(ECO_AVOID) && \
              $(call run_layout,rev141/eco,ECO_BASE_ODB=$(REV141_BASE)/final.odb ECO_EDITS=$(REV141_EDITS)/edits.tcl ECO_AVOID=$(ECO_AVOID) ECO_TOP_LAYER=$(REV141_TOP_LAYER),$(FLOW_DIR)/eco_metal.tcl)
ECO_FINISH  = $(call run_layout,rev141/finish,FINISH_ODB=$(REV141_DIR)/eco/eco_metal.odb,$(FLOW_DIR)/finish.tcl)$(foreach corner,$(CORNERS), && \
              $(call run_layout,rev141/finish,CORNERS=$(corner),$(FLOW_DIR)/views.tcl))
ECO_LAYOUT  = rm -f $(ECO_AVOID); for round in 1 2 3; do \
                  if $(ECO_ROUTE); then break; fi; \
                  if [ $$round -eq 3 ] || [ ! -s $(ECO_AVOID) ]; then exit 1; fi; \
                  echo "rev141-eco: mapping again without $$(tr "\n" " " < $(ECO_AVOID))"; \
              done && $(ECO_FINISH)
REV141_OUTPUTS := $(addprefix $(REV141_FINISH)/,final.odb final.def final.v final_pg.v \
                  $(foreach corner,$(CORNERS),final_$(corner).spef $(DESIGN)_$(corner).lib))

rev141-eco: rev141-base $(if $(wildcard eco/patch.mk),rev141-src)
	@echo "== rev141-eco: release 1.4.1 on the spares of release 1.4"
	$(call need,$(REV141_RTL) $(FLOW_DIR)/eco_metal.tcl)
	@mkdir -p $(REV141_EDITS) $(REV141_DIR)/eco/reports $(REV141_FINISH)/reports
	@$(STAMP) --stage rev141-eco --inputs $(addprefix $(REV141_BASE)/,final.odb final.def final.v) $(REV141_RTL) \
	    scripts/eco_change.py $(FLOW_DIR)/eco_metal.tcl $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/views.tcl $(LAYOUT_INPUTS) \
	    --settings '$(ECO_LAYOUT)' --outputs $(REV141_OUTPUTS) -- bash -c '$(ECO_LAYOUT)'
	@grep -h "^eco:" $(REV141_DIR)/eco/eco_metal.log
	@tail -n 4 $(REV141_EDITS)/gates.txt

rev141-gds: rev141-eco
	@echo "== rev141-gds"
	@mkdir -p $(dir $(REV141_GDS))
	@$(STAMP) --stage rev141-gds --inputs $(GDS_SCRIPT) $(REV141_FINISH)/final.def --outputs $(REV141_GDS) \
	    -- env $(call stage_env,rev141/gds) DEF_FILE=$(REV141_FINISH)/final.def GDS_FILE=$(REV141_GDS) $(KLAYOUT) -r $(GDS_SCRIPT)

# Every layer below Metal1 must match release 1.4's, and the list of changed masks is printed
rev141-layers: rev141-base-gds rev141-gds
	@echo "== rev141-layers: release 1.4.1 against release 1.4, layer by layer"
	$(PYTHON_EXE) scripts/gds_layers.py --threads $(PNR_THREADS) $(REV141_BASE)/$(DESIGN).gds $(REV141_GDS) \
	    | tee $(REV141_DIR)/layers.txt

# Equivalence of the changed layout with the patched RTL, scan held off as for the base
rev141-equiv: private SYNTH_DIR := $(REV141_SYNTH)
rev141-equiv: rev141-synth rev141-eco
	$(call equiv_check,rev141,$(REV141_FINISH)/final.v,$(SCAN_HOLD))

# Release 1.4's own netlist lacks the change, so the same check must fail on it
rev141-equiv-selftest: rev141-synth rev141-base
	@echo "== rev141-equiv-selftest: the unchanged base netlist must fail against the patched RTL"
	@if $(MAKE) rev141-equiv-base; then echo "rev141-equiv-selftest: FAILED, the unchanged netlist passed"; exit 1; fi
	@echo "rev141-equiv-selftest: passed, the unchanged netlist was caught"

rev141-equiv-base: private SYNTH_DIR := $(REV141_SYNTH)
rev141-equiv-base:
	$(call equiv_check,rev141-base,$(REV141_BASE)/final.v,$(SCAN_HOLD))

# Worst setup and hold slack through each spare that the change uses, one mode and corner a session
REV141_TIMING := $(REV141_DIR)/timing

rev141-timing: rev141-eco
	@echo "== rev141-timing: slack through the spares at the slow and fast corners, in both modes"
	@mkdir -p $(REV141_TIMING)
	@set -e; for sdc in $(SDC_FILES); do \
	    mode=$$(basename $$sdc .sdc); mode=$${mode##*.}; \
	    for corner in slow fast; do \
	        env $(call stage_env,rev141/timing) SDC_FILE=$$sdc CORNERS=$$corner TIMING_ODB=$(REV141_FINISH)/final.odb \
	            TIMING_SPEF=$(REV141_FINISH)/final_CORNER.spef ECO_EDITS=$(REV141_EDITS)/edits.tcl \
	            TIMING_REPORT=$(REV141_TIMING)/$${mode}_$$corner.txt \
	            $(PNR_RUN) -log $(REV141_TIMING)/$${mode}_$$corner.log scripts/eco_timing.tcl | grep "^timing:"; \
	    done; \
	done

rev141-selftests: rev141-base
	@echo "== rev141-selftests"
	$(PYTHON_EXE) scripts/gds_layers.py --self-test
	$(ECO_CHANGE) --self-test
	$(MAKE) rev141-equiv-selftest
