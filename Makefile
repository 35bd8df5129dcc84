# Henfield-DPP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
MAKEFLAGS += --no-print-directory

include tools/tools.mk

DESIGN   := dpp_chip
BUILD    := build
FLOW_DIR := flow
STAMP    := python3 scripts/stamp.py --dir $(BUILD)/stamps

# Design description
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
RTL_FILES    := $(call design_field," ".join(d["files"]))
MACROS       := $(call design_field," ".join(d["macros"]))
CLOCK_PORTS  := $(call design_field," ".join(c["port"] for c in d["clocks"]))
FIRST_PERIOD := $(call design_field,d["clocks"][0]["period_ns"])
SDC_FILES    := $(call design_field," ".join(d["flow"]["sdc"]))
BENCH_TOP    := $(call design_field,d["bench"]["top"])
BENCH_FILES  := $(call design_field," ".join(d["bench"]["files"]))
SDC_FUNC     := $(firstword $(SDC_FILES))

ifeq ($(RTL_FILES),)
$(error design.json could not be read)
endif

# Kit and platform
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR     := $(KIT_DIR)/sg13g2_sram
SIGNOFF_DIR  := /opt/signoff

TECH_LEF  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
             $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# Slow corner for synthesis, macros last
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Synthesis
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).synth.v
SYNTH_ENV      = DESIGN_NAME=$(DESIGN) RESULTS_DIR=$(SYNTH_DIR) NUM_CORES=$(SYNTH_THREADS) \
                 PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
                 LIB_FILES="$(SLOW_LIBS)" RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FUNC) \
                 SDC_READ_DIRS=$(SIGNOFF_DIR)

# Equivalence runs in the real folder, because the checker refuses a path through a link
EQUIV_ROOT  = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/equiv
EQUIV_LIBS := $(SLOW_LIBS)
SCAN_HOLD  := scan_en: 0, test_mode: 0

# Layout: each stage folder holds the stage's database, DEF, log and reports
STAGES     := floorplan place cts groute droute eco finish gds
CORNERS    := slow typ fast
KLAYOUT    := klayout -b
GDS_SCRIPT := $(firstword $(wildcard $(FLOW_DIR)/gds.py $(FLOW_DIR)/gds.tcl) $(FLOW_DIR)/gds.py)
GDS_FILE   := $(BUILD)/gds/$(DESIGN).gds

LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) THREADS=$(PNR_THREADS) SDC_FILE=$(SDC_FUNC) \
             STAGE_HOOKS="$(PNR_HOOKS)" QT_QPA_PLATFORM=offscreen
LAYOUT_INPUTS = $(wildcard $(FLOW_DIR)/*settings*.tcl $(FLOW_DIR)/layout_setup.tcl) $(PNR_HOOKS) $(SDC_FILES) $(wildcard constraints/*.tcl) tools/tools.mk

stage_env  = $(LAYOUT_ENV) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports
run_layout = env $(call stage_env,$(1)) $(2) $(PNR_RUN) -log $(BUILD)/$(1)/$(notdir $(basename $(3))).log $(3)
need       = @for file in $(1); do test -f $$file || { echo "$@: $$file does not exist yet" >&2; exit 1; }; done

# $(call layout_stage,STAGE,INPUTS,OUTPUTS,COMMANDS)
define layout_stage
	@echo "== $(1)"
	$(call need,$(filter $(FLOW_DIR)/%,$(2)))
	@mkdir -p $(BUILD)/$(1)/reports
	@$(STAMP) --stage $(1) --inputs $(2) $(LAYOUT_INPUTS) --settings '$(4)' --outputs $(3) -- bash -c '$(4)'
endef

# Simulation
SIM_DIR := $(BUILD)/sim
SIM_MODELS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)

# Signoff and own checks
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
# Coverage is held from RTL freeze on, which the outline has passed
RTL_FREEZE     := 1
comma          := ,
CI_CHECKS      := lock,design,bench,mutants$(if $(filter 1,$(RTL_FREEZE)),$(comma)coverage)
CHECK_FLOORPLAN := scripts/check_floorplan.py
CHECK_SCAN      := scripts/check_scan_targets.py
SCAN_SHIFT      := scripts/scan_shift_check.py
HANDOFF_DIR     := $(BUILD)/handoff

.PHONY: help model sim synth equiv equiv-synth equiv-place equiv-final equiv-selftest equiv-broken \
        $(STAGES) placed-checks views check-floorplan check-scan check-scan-shift checks \
        signoff early ci stamp-selftest signoff-functional clean

help:
	@echo "Targets: model sim synth $(STAGES) views equiv checks signoff early ci clean"

# Reference model and test cases
model:
	@echo "== model: generating tests/cases"
	python3 model/dpp_model.py --out tests/cases

# Testbench runs in the simulator
sim:
	@echo "== sim: $(BENCH_TOP) in four states"
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/files.f
	@python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' > $(SIM_DIR)/runs.txt
	@failed=0; total=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); total=$$((total + 1)); \
	    echo "sim: $$plusargs"; \
	    if $(SIM_RUN) -f $(SIM_DIR)/files.f --top $(BENCH_TOP) $$plusargs +period_ns=$(FIRST_PERIOD) \
	        > $(SIM_DIR)/$$name.log 2>&1 && [ "$$(tail -n 1 $(SIM_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	        echo "sim: $$name passed"; \
	    else \
	        echo "sim: $$name FAILED, see $(SIM_DIR)/$$name.log"; tail -n 5 $(SIM_DIR)/$$name.log; failed=$$((failed + 1)); \
	    fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "sim: $$((total - failed)) passed, $$failed failed"; \
	[ $$total -gt 0 ] && [ $$failed -eq 0 ]

# Synthesis
synth:
	@echo "== synth: $(DESIGN) at the slow corner"
	@test -f $(SDC_FUNC) || { echo "synth: $(SDC_FUNC) does not exist yet" >&2; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@$(STAMP) --stage synth --inputs $(RTL_FILES) $(SDC_FUNC) $(wildcard constraints/*.tcl) $(SYNTH_SCRIPT) tools/tools.mk design.json \
	    --settings '$(SYNTH_ENV)' --outputs $(SYNTH_NETLIST) $(SYNTH_DIR)/$(DESIGN).ref.v \
	    -- env $(SYNTH_ENV) $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@tail -n 1 $(SYNTH_DIR)/reports/units.txt

# Layout stages
floorplan: synth
	$(call layout_stage,floorplan,$(FLOW_DIR)/floorplan.tcl $(wildcard $(FLOW_DIR)/pad_ring.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/scan_replace.tcl) doc/pads.rst $(SYNTH_NETLIST),$(BUILD)/floorplan/floorplan.odb $(BUILD)/floorplan/floorplan.def,$(call run_layout,floorplan,NETLIST=$(SYNTH_NETLIST),$(FLOW_DIR)/floorplan.tcl))

place: floorplan
	$(call layout_stage,place,$(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(BUILD)/floorplan/floorplan.odb,$(BUILD)/place/place.odb $(BUILD)/place/place.def,$(call run_layout,place,FLOORPLAN_ODB=$(BUILD)/floorplan/floorplan.odb SCAN_STITCH_TCL=$(FLOW_DIR)/scan_stitch.tcl SCAN_CHAIN_REPORT=$(BUILD)/place/chains.txt,$(FLOW_DIR)/place.tcl))

# These stages read the database before them from their own folder, so it is linked there.
cts: place
	@mkdir -p $(BUILD)/cts && ln -sf ../place/place.odb $(BUILD)/cts/place.odb
	$(call layout_stage,cts,$(FLOW_DIR)/cts.tcl $(BUILD)/place/place.odb,$(BUILD)/cts/cts.odb $(BUILD)/cts/cts.def,$(call run_layout,cts,,$(FLOW_DIR)/cts.tcl))

groute: cts
	@mkdir -p $(BUILD)/groute && ln -sf ../cts/cts.odb $(BUILD)/groute/cts.odb
	$(call layout_stage,groute,$(FLOW_DIR)/groute.tcl $(BUILD)/cts/cts.odb,$(BUILD)/groute/groute.odb $(BUILD)/groute/groute.def,$(call run_layout,groute,,$(FLOW_DIR)/groute.tcl))

droute: groute
	@mkdir -p $(BUILD)/droute && ln -sf ../groute/groute.odb $(BUILD)/droute/groute.odb
	$(call layout_stage,droute,$(FLOW_DIR)/droute.tcl $(BUILD)/groute/groute.odb,$(BUILD)/droute/droute.odb $(BUILD)/droute/droute.def,$(call run_layout,droute,,$(FLOW_DIR)/droute.tcl))

# The repair reads parasitics, so the routed layout is extracted first in the same folder.
eco: droute
	$(call layout_stage,eco,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/finish.tcl $(BUILD)/droute/droute.odb,$(BUILD)/eco/eco.odb $(BUILD)/eco/eco.def,$(call run_layout,eco,FINISH_ODB=$(BUILD)/droute/droute.odb,$(FLOW_DIR)/finish.tcl) && $(call run_layout,eco,ECO_ODB=$(BUILD)/eco/final.odb ECO_SPEF=$(BUILD)/eco/final_CORNER.spef,$(FLOW_DIR)/eco.tcl))

# Timing views are written one corner to a session.
finish: eco
	$(call layout_stage,finish,$(FLOW_DIR)/finish.tcl $(FLOW_DIR)/views.tcl $(BUILD)/eco/eco.odb,$(BUILD)/finish/final.odb $(BUILD)/finish/final.def $(BUILD)/finish/final.v $(foreach corner,$(CORNERS),$(BUILD)/finish/$(DESIGN)_$(corner).lib),$(call run_layout,finish,FINISH_ODB=$(BUILD)/eco/eco.odb,$(FLOW_DIR)/finish.tcl)$(foreach corner,$(CORNERS), && $(call run_layout,finish,CORNERS=$(corner),$(FLOW_DIR)/views.tcl)))

gds: finish
	$(call layout_stage,gds,$(GDS_SCRIPT) $(BUILD)/finish/final.def,$(GDS_FILE),env $(call stage_env,gds) DEF_FILE=$(BUILD)/finish/final.def GDS_FILE=$(GDS_FILE) $(if $(filter %.py,$(GDS_SCRIPT)),$(KLAYOUT) -r,$(PNR_RUN)) $(GDS_SCRIPT))

# Placed design: timing, macros, supplies, and a netlist for equivalence
placed-checks: place
	@echo "== placed-checks"
	@mkdir -p $(BUILD)/checks
	env $(LAYOUT_ENV) STAGE_INPUT=$(BUILD)/place/place.odb NETLIST_OUT=$(BUILD)/checks/$(DESIGN).place.v \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(SDC_FUNC) \
	    $(PNR_CHECKS_RUN) $(BUILD)/checks/placed.run.json -log $(BUILD)/checks/placed.log $(PNR_CHECKS_SCRIPT)
	@echo "placed-checks: passed"

# Equivalence with the RTL
equiv: equiv-synth

equiv-synth: synth
	$(call equiv_check,synth,$(SYNTH_NETLIST),)

equiv-place: placed-checks
	$(call equiv_check,place,$(BUILD)/checks/$(DESIGN).place.v,$(SCAN_HOLD))

equiv-final: finish
	$(call equiv_check,final,$(BUILD)/finish/final.v,$(SCAN_HOLD))

# Swap one gate in a copy of the netlist and expect the check to fail
equiv-selftest: synth
	@echo "== equiv-selftest: a changed netlist must fail"
	@mkdir -p $(BUILD)/checks
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(SYNTH_NETLIST) > $(BUILD)/checks/$(DESIGN).broken.v
	@! cmp -s $(SYNTH_NETLIST) $(BUILD)/checks/$(DESIGN).broken.v || { echo "equiv-selftest: no gate to change" >&2; exit 1; }
	@if $(MAKE) equiv-broken; then echo "equiv-selftest: FAILED, the changed netlist passed"; exit 1; fi
	@echo "equiv-selftest: passed, the changed netlist was caught"

equiv-broken:
	$(call equiv_check,broken,$(BUILD)/checks/$(DESIGN).broken.v,)

# Hand-off views
views: finish gds
	@echo "== views: collecting into $(HANDOFF_DIR)"
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@set -e; for pair in gds/$(DESIGN).gds:$(DESIGN).gds finish/final.lef:$(DESIGN).lef finish/final.v:$(DESIGN).v \
	    $(foreach corner,$(CORNERS),finish/$(DESIGN)_$(corner).lib:$(DESIGN)_$(corner).lib finish/final_$(corner).spef:$(DESIGN)_$(corner).spef) \
	    $(foreach sdc,$(SDC_FILES),$(sdc):$(notdir $(sdc))); do \
	    source=$${pair%%:*}; target=$${pair#*:}; \
	    case $$source in constraints/*) ;; *) source=$(BUILD)/$$source ;; esac; \
	    if [ ! -s $$source ]; then echo "views: no $$source" >&2; exit 1; fi; \
	    cp $$source $(HANDOFF_DIR)/$$target && echo "views: $(HANDOFF_DIR)/$$target"; \
	done

# Own checks
check-floorplan: floorplan
	@echo "== check-floorplan"
	$(call need,$(CHECK_FLOORPLAN))
	env $(LAYOUT_ENV) openroad -python -no_splash -exit $(CHECK_FLOORPLAN) $(BUILD)/floorplan/floorplan.def

check-scan: place
	@echo "== check-scan"
	$(call need,$(CHECK_SCAN))
	python3 $(CHECK_SCAN) $(BUILD)/place/place.def

check-scan-shift: placed-checks
	@echo "== check-scan-shift"
	$(call need,$(SCAN_SHIFT))
	python3 $(SCAN_SHIFT) --netlist $(BUILD)/checks/$(DESIGN).place.v --chains $(BUILD)/place/chains.txt \
	    --work $(BUILD)/checks/scan_shift --simulator "sh $(CURDIR)/$(SIM_NETLIST)"

checks: check-floorplan check-scan check-scan-shift

# Full signoff from a clean build
signoff:
	@echo "== signoff: clean rebuild to GDS"
	$(MAKE) clean
	$(MAKE) views equiv-final
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) checks
	@echo "signoff: done"

early: place
	@echo "== early: constraints and taps on the placed design"
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/place.def

# What CI runs. Every step is tried, but the steps on the placed design are
# counted as failed without a run once the placement itself has failed.
CI_STEPS        := stamp-selftest signoff-functional equiv-synth equiv-selftest check-floorplan place
CI_LAYOUT_STEPS := placed-checks equiv-place early check-scan

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS) $(CI_LAYOUT_STEPS); do \
	    echo "== ci: $$step"; \
	    case " $$failures " in *" place "*) \
	        echo "ci: $$step not run, the placement failed"; failed=$$((failed + 1)); failures="$$failures $$step"; continue;; \
	    esac; \
	    if $(MAKE) $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "ci: failed:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

stamp-selftest:
	python3 scripts/stamp.py --self-test

signoff-functional:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)

# Stage folders may also hold a scratch folder of their own, which is kept.
clean:
	@echo "== clean"
	rm -rf $(SYNTH_DIR) $(BUILD)/stamps $(BUILD)/checks $(SIM_DIR) $(HANDOFF_DIR) $(EQUIV_ROOT)
	for stage in $(STAGES); do \
	    [ -d $(BUILD)/$$stage ] && find $(BUILD)/$$stage -mindepth 1 -maxdepth 1 ! -name scratch -exec rm -rf {} +; \
	done; true
