# Henfield-DPP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
MAKEFLAGS += --no-print-directory

include tools/tools.mk

# The part: dpp_chip, or its small-die derivative dpp_chip_s (PART=dpp_chip_s). Both have the
# top module dpp_chip; each has its own design files, sign-off configurations and build folder.
PART     ?= dpp_chip
PARTS    := dpp_chip dpp_chip_s
DESIGN   := dpp_chip
ifeq ($(filter $(PART),$(PARTS)),)
$(error PART must be one of $(PARTS))
endif
PART_SUFFIX := $(patsubst $(DESIGN)%,%,$(PART))
DESIGN_FILE := design$(PART_SUFFIX).json
BUILD    := build$(if $(PART_SUFFIX),/$(PART))
FLOW_DIR := flow
STAMP    := python3 scripts/stamp.py --dir $(BUILD)/stamps

# Design description
design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); print($(1))')
RTL_FILES    := $(call design_field," ".join(d["files"]))
MACROS       := $(call design_field," ".join(d["macros"]))
CLOCK_PORTS  := $(call design_field," ".join(c["port"] for c in d["clocks"]))
FIRST_PERIOD := $(call design_field,d["clocks"][0]["period_ns"])
BENCH_TOP    := $(call design_field,d["bench"]["top"])
BENCH_FILES  := $(call design_field," ".join(d["bench"]["files"]))
# The part's history SRAM and depth, from its design file
RTL_DEFINES   := $(call design_field," ".join("%s=%s" % item for item in d["defines"].items()))
HISTORY_MACRO := $(call design_field,d["macros"][0])

# The checks' scripts and sub-makes read the part from the environment
export PART HISTORY_MACRO
export DESIGN_JSON := $(DESIGN_FILE)

# The layout is built against the faster grade's constraints and signed off at both grades
LAYOUT_DESIGN := design$(PART_SUFFIX)_150.json
SDC_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LAYOUT_DESIGN)"))["flow"]["sdc"]))')
SDC_FUNC      := $(firstword $(SDC_FILES))
SDC_SHIFT     := $(word 2,$(SDC_FILES))
SDC_GRADES    := $(wildcard constraints/*.sdc)

ifeq ($(RTL_FILES),)
$(error $(DESIGN_FILE) could not be read)
endif
ifeq ($(HISTORY_MACRO),)
$(error $(DESIGN_FILE) names no history SRAM)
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
                 SDC_READ_DIRS=$(SIGNOFF_DIR) RTL_DEFINES="$(RTL_DEFINES)"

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
FINAL_DIR  := $(BUILD)/finish

LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) PART=$(PART) HISTORY_MACRO=$(HISTORY_MACRO) THREADS=$(PNR_THREADS) SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) \
             STAGE_HOOKS="$(PNR_HOOKS)" CTS_EXTRA_ARGS="$(PNR_CTS_ARGS)" HOLD_REPAIR_ARGS="$(PNR_HOLD_ARGS)" \
             QT_QPA_PLATFORM=offscreen
LAYOUT_INPUTS = $(wildcard $(FLOW_DIR)/*settings*.tcl $(FLOW_DIR)/layout_setup.tcl) $(FLOW_DIR)/parts/$(PART).tcl $(PNR_HOOKS) $(SDC_FILES) $(wildcard constraints/*.tcl) tools/tools.mk

stage_env  = $(LAYOUT_ENV) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports
run_layout = env $(call stage_env,$(1)) $(2) $(PNR_RUN) -log $(BUILD)/$(1)/$(notdir $(basename $(3))).log $(3)
need       = @for file in $(1); do test -f $$file || { echo "$@: $$file does not exist yet" >&2; exit 1; }; done
# The timer links a cell without a Liberty view as a black box, with a warning only. Bond pads,
# pad fillers and corners have no logic and no view.
black_boxes = @! grep 'Creating black box' $(1) | grep -v -E 'module (bondpad_[0-9a-z_]+|sg13g2_Filler[0-9]+|sg13g2_Corner) not found' \
                | grep -m 1 . || { echo "$@: $(1) links an instance as a black box" >&2; exit 1; }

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

# Simulation of the part's history: its defines and SRAM model
HISTORY_DEFINES := $(foreach define,$(RTL_DEFINES),+define+$(define))
HISTORY_MODEL   := $(SRAM_DIR)/verilog/$(HISTORY_MACRO).v

# Signoff and own checks
SIGNOFF_CONFIG := signoff/$(PART).toml
# The 150 MHz grade: same sources, bench and layout, its own clocks
GRADE_CONFIG   := signoff/$(PART)_150.toml
GRADE_DESIGN   := $(LAYOUT_DESIGN)
GRADE_CHECKS   := lock,design,bench
EXTRA_CONFIG   := signoff/$(PART)_extra.toml
# Coverage is held from RTL freeze on, which the outline has passed
RTL_FREEZE     := 1
comma          := ,
CI_CHECKS      := lock,design,bench$(if $(PART_SUFFIX),,$(comma)mutants$(if $(filter 1,$(RTL_FREEZE)),$(comma)coverage))
CHECK_FLOORPLAN := scripts/check_floorplan.py
CHECK_SCAN      := scripts/check_scan_targets.py
SCAN_SHIFT      := scripts/scan_shift_check.py
HANDOFF_DIR     := $(BUILD)/handoff
PAD_TABLE       := doc/pad_table$(PART_SUFFIX).rst

# doc/layout.png for the README (doc/layout_s.png for the derivative, in the release history) is
# generated by this target and committed. Placed and routed design without fill, cells coloured by unit
picture: finish
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/placement_picture.py \
	    --def $(FINAL_DIR)/final.def --out doc/layout$(PART_SUFFIX).png

# The streamed GDS with fill and seal ring
picture-gds: gds
	GDS=$(GDS_FILE) IMAGE=doc/layout$(PART_SUFFIX)_gds.png $(PYTHON_EXE) scripts/layout_picture.py


.PHONY: check-history-enable-selftest pad-table check-power check-power-150 power-corners power-corners-150 power-glitch power-corners-selftest check-gating check-history-enable check-history-enable-150 check-tm2 check-output-states check-selftests \
        check-pads clock-report unit-slack picture-gds cell-report check-keepout signoff-release signoff-part signoff-build extra-drc
.PHONY: picture help model model-check model-check-selftest design-files design-files-check signoff-150 sim synth equiv equiv-synth equiv-place equiv-final equiv-selftest equiv-broken \
        $(STAGES) placed-checks views check-floorplan check-floorplan-selftest check-scan check-scan-shift checks \
        signoff early ci stamp-selftest signoff-functional clean

help:
	@echo "Targets: model model-check design-files signoff-150 sim synth $(STAGES) views equiv checks signoff early ci clean"

# Reference model and test cases
model:
	@echo "== model: generating tests/cases"
	python3 model/dpp_model.py --out tests/cases

# The model writes the cases again into the build folder, and they must equal the committed
# ones; a case that is missing on either side differs too
MODEL_DIR := $(BUILD)/model

model-check:
	@echo "== model-check: the committed cases against the model's"
	@rm -rf $(MODEL_DIR) && mkdir -p $(MODEL_DIR)
	python3 model/dpp_model.py --out $(MODEL_DIR)/cases > $(MODEL_DIR)/model.log
	@diff -r tests/cases $(MODEL_DIR)/cases > $(MODEL_DIR)/cases.diff || \
	    { head -n 20 $(MODEL_DIR)/cases.diff; echo "model-check: FAILED, the cases differ from the model's"; exit 1; }
	@echo "model-check: passed, $$(ls $(MODEL_DIR)/cases | wc -l) cases equal the model's"

# A changed case must differ from the model's
model-check-selftest: model-check
	@echo "== model-check-selftest: a changed case must fail"
	@rm -rf $(MODEL_DIR)/selftest && cp -r tests/cases $(MODEL_DIR)/selftest
	@sed -i '0,/^3003/s/^3003/3013/' $(MODEL_DIR)/selftest/registers.hex
	@! cmp -s tests/cases/registers.hex $(MODEL_DIR)/selftest/registers.hex || \
	    { echo "model-check-selftest: no line to change" >&2; exit 1; }
	@if diff -r $(MODEL_DIR)/selftest $(MODEL_DIR)/cases > $(MODEL_DIR)/selftest.diff; then \
	    echo "model-check-selftest: FAILED, a changed case equals the model's"; exit 1; fi
	@echo "model-check-selftest: passed, the changed case was caught"

# Testbench runs in the simulator
# SIM_PERIOD=6.667 runs the bench at the 150 MHz grade's clk_core period
SIM_PERIOD ?= $(FIRST_PERIOD)

sim:
	@echo "== sim: $(BENCH_TOP) in four states, clk_core at $(SIM_PERIOD) ns"
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/files.f
	@python3 -c 'import json; [print(run) for run in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]]' > $(SIM_DIR)/runs.txt
	@failed=0; total=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); total=$$((total + 1)); \
	    echo "sim: $$plusargs"; \
	    if $(SIM_RUN) $(HISTORY_DEFINES) -f $(SIM_DIR)/files.f --top $(BENCH_TOP) $$plusargs +period_ns=$(SIM_PERIOD) \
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
	@$(STAMP) --stage synth --inputs $(RTL_FILES) $(SDC_FUNC) $(wildcard constraints/*.tcl) $(SYNTH_SCRIPT) tools/tools.mk $(DESIGN_FILE) $(LAYOUT_DESIGN) \
	    --settings '$(SYNTH_ENV)' --outputs $(SYNTH_NETLIST) $(SYNTH_DIR)/$(DESIGN).ref.v \
	    -- env $(SYNTH_ENV) $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@tail -n 1 $(SYNTH_DIR)/reports/units.txt

# Layout stages
floorplan: synth
	$(call layout_stage,floorplan,$(FLOW_DIR)/floorplan.tcl $(wildcard $(FLOW_DIR)/pad_ring.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/scan_replace.tcl) doc/pads.rst $(SYNTH_NETLIST),$(BUILD)/floorplan/floorplan.odb $(BUILD)/floorplan/floorplan.def,$(call run_layout,floorplan,NETLIST=$(SYNTH_NETLIST),$(FLOW_DIR)/floorplan.tcl))

place: floorplan
	$(call layout_stage,place,$(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/fanout_trees.tcl $(BUILD)/floorplan/floorplan.odb,$(BUILD)/place/place.odb $(BUILD)/place/place.def,$(call run_layout,place,FLOORPLAN_ODB=$(BUILD)/floorplan/floorplan.odb SCAN_STITCH_TCL=$(FLOW_DIR)/scan_stitch.tcl SCAN_CHAIN_REPORT=$(BUILD)/place/chains.txt,$(FLOW_DIR)/place.tcl))

# These stages read the database before them from their own folder, so it is linked there.
cts: place
	@mkdir -p $(BUILD)/cts && ln -sf ../place/place.odb $(BUILD)/cts/place.odb
	$(call layout_stage,cts,$(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_balance.tcl $(BUILD)/place/place.odb,$(BUILD)/cts/cts.odb $(BUILD)/cts/cts.def,$(call run_layout,cts,,$(FLOW_DIR)/cts.tcl))

groute: cts
	@mkdir -p $(BUILD)/groute && ln -sf ../cts/cts.odb $(BUILD)/groute/cts.odb
	$(call layout_stage,groute,$(FLOW_DIR)/groute.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/spares.tcl $(BUILD)/cts/cts.odb,$(BUILD)/groute/groute.odb $(BUILD)/groute/groute.def,$(call run_layout,groute,,$(FLOW_DIR)/groute.tcl))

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

# Hand-off views of the final layout
views: gds
	@echo "== views: collecting into $(HANDOFF_DIR)"
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@set -e; for pair in gds/$(DESIGN).gds:$(PART).gds finish/final.lef:$(PART).lef finish/final.v:$(PART).v \
	    $(foreach corner,$(CORNERS),finish/$(DESIGN)_$(corner).lib:$(PART)_$(corner).lib finish/final_$(corner).spef:$(PART)_$(corner).spef) \
	    $(foreach sdc,$(SDC_GRADES) $(wildcard constraints/*.tcl),$(sdc):$(notdir $(sdc))); do \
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

# Each bad floorplan of the self-test must fail, the FIFO pair placed from an 833 x 480 um
# history block among them
check-floorplan-selftest: floorplan
	@echo "== check-floorplan-selftest"
	env $(LAYOUT_ENV) openroad -python -no_splash -exit $(CHECK_FLOORPLAN) $(BUILD)/floorplan/floorplan.def --self-test

check-pads: floorplan
	@echo "== check-pads: pad tables against the floorplan"
	python3 scripts/pad_map.py $(BUILD)/floorplan/floorplan.def --table $(PAD_TABLE) --check

# doc/pad_table.rst (doc/pad_table_s.rst for the derivative) is generated by this target and committed
pad-table: floorplan
	python3 scripts/pad_map.py $(BUILD)/floorplan/floorplan.def --table $(PAD_TABLE)

# Placed cells by origin, and where the rebuffers sit
CELL_DEF   ?= $(FINAL_DIR)/final.def
CELL_TABLE ?= doc/cell_table$(PART_SUFFIX).rst
CELL_COUNT ?=

cell-report:
	@echo "== cell-report: $(CELL_DEF)"
	$(call need,$(CELL_DEF) $(SYNTH_NETLIST))
	@mkdir -p $(BUILD)/checks
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) python3 scripts/cell_breakdown.py $(CELL_DEF) \
	    --netlist $(SYNTH_NETLIST) --rst $(CELL_TABLE) $(if $(CELL_COUNT),--expect-placed $(CELL_COUNT)) \
	    | tee $(BUILD)/checks/cell_report.txt

# Insertion delay and skew, one corner to a session
CLOCK_DIR := $(BUILD)/clock

clock-report: finish
	@echo "== clock-report: clock trees at $(CORNERS)"
	@mkdir -p $(CLOCK_DIR)
	@for corner in $(CORNERS); do \
	    env $(call stage_env,clock) CORNERS=$$corner CLOCK_ODB=$(FINAL_DIR)/final.odb \
	        $(PNR_RUN) -log $(CLOCK_DIR)/clock_$$corner.log scripts/clock_report.tcl || exit 1; \
	done
	python3 scripts/clock_table.py --dir $(CLOCK_DIR) --corners $(CORNERS) --out doc/clock_table$(PART_SUFFIX).rst

# Setup slack by unit on the placed design, against the layout grade's constraints
unit-slack: place
	@echo "== unit-slack: placed design at the slow corner"
	@mkdir -p $(BUILD)/checks
	env $(call stage_env,checks) CORNERS=slow UNIT_ODB=$(BUILD)/place/place.odb UNIT_REPORT=$(BUILD)/checks/unit_slack.txt \
	    $(PNR_RUN) -log $(BUILD)/checks/unit_slack.log scripts/unit_slack.tcl

check-scan: place
	@echo "== check-scan"
	$(call need,$(CHECK_SCAN))
	python3 $(CHECK_SCAN) $(BUILD)/place/place.def

check-scan-shift: placed-checks
	@echo "== check-scan-shift"
	$(call need,$(SCAN_SHIFT))
	python3 $(SCAN_SHIFT) --netlist $(BUILD)/checks/$(DESIGN).place.v --chains $(BUILD)/place/chains.txt \
	    --work $(BUILD)/checks/scan_shift --simulator "sh $(CURDIR)/$(SIM_NETLIST)"

# The checks below read the final layout
FINAL_NETLIST := $(FINAL_DIR)/final.v
NETLIST_SIM   := --simulator "sh $(CURDIR)/$(SIM_NETLIST)"

# Power and SRAM enables at each grade: the bench runs at the grade's periods
SDC_FUNC_120 := $(call design_field,d["flow"]["sdc"][0])
GRADE_ENV    := DESIGN_JSON=$(GRADE_DESIGN)

check-power: finish
	@echo "== check-power: idle and two-channel against full load, 120 MHz"
	python3 scripts/power_ratios.py $(NETLIST_SIM) --netlist $(FINAL_NETLIST) --sdc $(SDC_FUNC_120) \
	    --spef $(FINAL_DIR)/final_typ.spef --work $(BUILD)/targets/power --out $(BUILD)/targets/power.txt --jobs 3 \
	    --breakdown

check-power-150: finish
	@echo "== check-power-150: idle and two-channel against full load, 150 MHz"
	$(GRADE_ENV) python3 scripts/power_ratios.py $(NETLIST_SIM) --netlist $(FINAL_NETLIST) --sdc $(SDC_FUNC) \
	    --spef $(FINAL_DIR)/final_typ.spef --work $(BUILD)/targets/power_150 --out $(BUILD)/targets/power_150.txt --jobs 3 \
	    --breakdown

# Power at every corner: each workload simulated once at the grade's periods, its dump kept and
# reported with each corner's Liberty and SPEF. These read the released views without the layout's
# stamps, because a stamp whose inputs changed since the release would start the layout again.
POWER_JOBS    ?= 4
POWER_VIEWS   := $(FINAL_NETLIST) $(foreach corner,$(CORNERS),$(FINAL_DIR)/final_$(corner).spef)
POWER_CORNERS  = python3 scripts/power_ratios.py $(NETLIST_SIM) --netlist $(FINAL_NETLIST) \
                 --spef '$(FINAL_DIR)/final_{corner}.spef' --jobs $(POWER_JOBS)

power-corners:
	@echo "== power-corners: three workloads at the $(CORNERS) corners, 120 MHz, $(PART)"
	$(call need,$(POWER_VIEWS))
	$(POWER_CORNERS) --corners $(CORNERS) --sdc $(SDC_FUNC_120) --keep-vcd --timeout 2400 \
	    --work $(BUILD)/targets/power_corners --out $(BUILD)/targets/power_corners.txt

power-corners-150:
	@echo "== power-corners-150: three workloads at the $(CORNERS) corners, 150 MHz, $(PART)"
	$(call need,$(POWER_VIEWS))
	$(GRADE_ENV) $(POWER_CORNERS) --corners $(CORNERS) --sdc $(SDC_FUNC) --keep-vcd --timeout 2400 \
	    --work $(BUILD)/targets/power_corners_150 --out $(BUILD)/targets/power_corners_150.txt

# Glitch power: the timed simulation's dumps at 120 MHz, plain or packed, at the typical corner
# against power-corners. The timed simulation's target timed-typ writes TIMED_VCD_DIR, and it
# becomes the prerequisite here once both are merged.
TIMED_VCD_DIR ?= $(BUILD)/timed/typ_120

power-glitch: timed-typ
	@echo "== power-glitch: timed activity from $(TIMED_VCD_DIR) at the typical corner, 120 MHz, $(PART)"
	$(call need,$(POWER_VIEWS) $(BUILD)/targets/power_corners.txt)
	$(POWER_CORNERS) --corners typ --sdc $(SDC_FUNC_120) --vcd-dir $(TIMED_VCD_DIR) --timeout 7200 \
	    --against $(BUILD)/targets/power_corners --work $(BUILD)/targets/power_glitch --out $(BUILD)/targets/power_glitch.txt

# Unreadable report rows, a missing Liberty or SPEF, a dump that annotates half the pins and an SRAM
# without its Liberty view must fail
power-corners-selftest:
	@echo "== power-corners-selftest: bad inputs to the corner reports must fail, $(PART)"
	$(call need,$(POWER_VIEWS))
	$(POWER_CORNERS) --sdc $(SDC_FUNC_120) --input-self-test --work $(BUILD)/targets/power_corners

check-gating: finish
	@echo "== check-gating: flops behind clock gates"
	python3 scripts/gated_flops.py $(FINAL_NETLIST)

check-history-enable:
	@echo "== check-history-enable: SRAM enable duty, 120 MHz"
	python3 scripts/history_enable.py $(NETLIST_SIM)

check-history-enable-150:
	@echo "== check-history-enable-150: SRAM enable duty, 150 MHz"
	$(GRADE_ENV) python3 scripts/history_enable.py $(NETLIST_SIM) --work $(BUILD)/targets/history_enable_150

# The part's RTL with every history SRAM enable tied high must fail
check-history-enable-selftest:
	@echo "== check-history-enable-selftest: enables tied high must fail, $(PART)"
	python3 scripts/history_enable.py $(NETLIST_SIM) --self-test --work $(BUILD)/targets/history_enable

check-tm2: gds
	@echo "== check-tm2: TopMetal2 spacing"
	$(PYTHON_EXE) scripts/tm2_spacing.py $(GDS_FILE)

# No cell shape, wire or via below Metal5 in the northeast keep-out
check-keepout: gds
	@echo "== check-keepout: cells and wires in the keep-out"
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_keepout.py $(GDS_FILE) $(FINAL_DIR)/final.def

check-output-states: finish
	@echo "== check-output-states: four-state outputs after the power-up reset"
	python3 scripts/output_states.py $(NETLIST_SIM) --netlist $(FINAL_NETLIST)

# ADC receiver alone, with channel enables changing at any phase
ADC_CAPTURE_DIR   := $(BUILD)/targets/adc_capture
ADC_CAPTURE_FILES := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     rtl/dpp_clock_gate.sv rtl/dpp_sync.sv
ADC_CAPTURE_TB    := tests/adc_capture_tb.sv

# $(call adc_capture_run,NAME,RECEIVER) leaves NAME.log and passes on a clean exit with TEST PASS
adc_capture_run = printf '%s\n' $(ADC_CAPTURE_FILES) $(2) $(ADC_CAPTURE_TB) > $(ADC_CAPTURE_DIR)/$(1).f && \
    $(SIM_RUN) -f $(ADC_CAPTURE_DIR)/$(1).f --top adc_capture_tb > $(ADC_CAPTURE_DIR)/$(1).log 2>&1 && \
    grep -qx 'TEST PASS' $(ADC_CAPTURE_DIR)/$(1).log

.PHONY: check-adc-capture check-adc-capture-selftest

check-adc-capture:
	@echo "== check-adc-capture: stored samples against the bus pins"
	@mkdir -p $(ADC_CAPTURE_DIR)
	@if $(call adc_capture_run,rtl,rtl/dpp_adc_rx.sv); then \
	    tail -n 6 $(ADC_CAPTURE_DIR)/rtl.log; echo "check-adc-capture: passed"; \
	else \
	    tail -n 20 $(ADC_CAPTURE_DIR)/rtl.log; echo "check-adc-capture: FAILED, see $(ADC_CAPTURE_DIR)/rtl.log"; exit 1; \
	fi

# A receiver that stores lanes its pin register did not load must fail, and the real one pass.
# The changed copy must reach the bench's verdict, so a copy that does not compile is no catch.
check-adc-capture-selftest:
	@echo "== check-adc-capture-selftest: a receiver that stores stale samples must fail"
	@mkdir -p $(ADC_CAPTURE_DIR)
	sed "/assign lane_stored/s/&& pin_kept &&/\&\& 1'b1 \&\&/" rtl/dpp_adc_rx.sv > $(ADC_CAPTURE_DIR)/dpp_adc_rx_stale.sv
	@! cmp -s rtl/dpp_adc_rx.sv $(ADC_CAPTURE_DIR)/dpp_adc_rx_stale.sv || \
	    { echo "check-adc-capture-selftest: no pin_kept term to change" >&2; exit 1; }
	@if $(call adc_capture_run,stale,$(ADC_CAPTURE_DIR)/dpp_adc_rx_stale.sv); then \
	    echo "check-adc-capture-selftest: FAILED, the stale receiver passed"; exit 1; \
	fi
	@grep -qx 'TEST FAIL' $(ADC_CAPTURE_DIR)/stale.log || \
	    { tail -n 20 $(ADC_CAPTURE_DIR)/stale.log; echo "check-adc-capture-selftest: FAILED, the stale receiver did not run to a verdict"; exit 1; }
	@grep -m 3 '^ERROR' $(ADC_CAPTURE_DIR)/stale.log; true
	@$(MAKE) check-adc-capture
	@echo "check-adc-capture-selftest: passed, the stale receiver was caught"

# Refit readers, the divider and the event FIFO alone. The history bench watches each SRAM at
# its wrapper's pins, and a failed assertion in the history makes the simulator's exit unclean.
UNIT_DIR   := $(BUILD)/targets/units
UNIT_CELLS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              rtl/dpp_clock_gate.sv
HISTORY_UNIT_FILES := $(UNIT_CELLS) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(HISTORY_MODEL) rtl/dpp_sram_history.sv
HISTORY_UNIT_TB    := tests/history_tb.sv
DIVIDER_UNIT_FILES := $(UNIT_CELLS)
DIVIDER_UNIT_TB    := tests/divider_tb.sv
EVENT_FIFO_UNIT_FILES := $(UNIT_CELLS) $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                         $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v rtl/dpp_sram_event.sv rtl/dpp_sync.sv
EVENT_FIFO_UNIT_TB    := tests/event_fifo_tb.sv

# $(call unit_sim,NAME,FILES,TOP) runs a unit bench from NAME.f; the caller keeps its output in NAME.log.
# The part's history defines go to every unit bench, so that the history bench and the RTL
# take the depth of the SRAM model in the list.
unit_sim = printf '%s\n' $(2) > $(UNIT_DIR)/$(1).f && $(SIM_RUN) $(HISTORY_DEFINES) -f $(UNIT_DIR)/$(1).f --top $(3)

# $(call unit_check,TARGET,NAME,FILES,TOP) shows the bench's progress and passes on a clean exit with TEST PASS
define unit_check
	@mkdir -p $(UNIT_DIR)
	@if $(call unit_sim,$(2),$(3),$(4)) 2>&1 | tee $(UNIT_DIR)/$(2).log && grep -qx 'TEST PASS' $(UNIT_DIR)/$(2).log; then \
	    echo "$(1): passed"; \
	else \
	    echo "$(1): FAILED, see $(UNIT_DIR)/$(2).log"; exit 1; \
	fi
endef

# $(call unit_selftest,TARGET,NAME,FILES,TOP,WHAT) runs a changed unit, which must reach TEST FAIL.
# A changed copy that does not compile is no catch.
define unit_selftest
	@echo "$(1): running the $(5)"
	@if $(call unit_sim,$(2),$(3),$(4)) > $(UNIT_DIR)/$(2).log 2>&1 && grep -qx 'TEST PASS' $(UNIT_DIR)/$(2).log; then \
	    echo "$(1): FAILED, the $(5) passed"; exit 1; \
	fi
	@grep -qx 'TEST FAIL' $(UNIT_DIR)/$(2).log || \
	    { tail -n 20 $(UNIT_DIR)/$(2).log; echo "$(1): FAILED, the $(5) did not run to a verdict"; exit 1; }
	@grep -m 3 '^ERROR at' $(UNIT_DIR)/$(2).log; grep -m 1 -x '[a-z]*: [0-9]* errors' $(UNIT_DIR)/$(2).log; true
endef

.PHONY: check-history-unit check-history-unit-selftest check-divider-unit check-divider-unit-selftest

check-history-unit:
	@echo "== check-history-unit: refit sums against the samples written, refits cancelled against reads in flight, $(PART)"
	$(call unit_check,check-history-unit,history,$(HISTORY_UNIT_FILES) rtl/dpp_history.sv $(HISTORY_UNIT_TB),history_tb)

# A trunk enable without the term for SRAM reads still settling must fail, and the real one pass
check-history-unit-selftest:
	@echo "== check-history-unit-selftest: a trunk gate that shuts before a cancelled read's capture must fail, $(PART)"
	@mkdir -p $(UNIT_DIR)
	sed "/refit_enable <=/s/(|sram_settling)/1'b0/" rtl/dpp_history.sv > $(UNIT_DIR)/dpp_history_settling.sv
	@! cmp -s rtl/dpp_history.sv $(UNIT_DIR)/dpp_history_settling.sv || \
	    { echo "check-history-unit-selftest: no settling term to change" >&2; exit 1; }
	$(call unit_selftest,check-history-unit-selftest,settling,$(HISTORY_UNIT_FILES) $(UNIT_DIR)/dpp_history_settling.sv $(HISTORY_UNIT_TB),history_tb,history without the settling term)
	@$(MAKE) check-history-unit
	@echo "check-history-unit-selftest: passed, the history without the settling term was caught"

check-divider-unit:
	@echo "== check-divider-unit: quotients, queued jobs, cancels and cycles per job"
	$(call unit_check,check-divider-unit,divider,$(DIVIDER_UNIT_FILES) rtl/dpp_divider.sv $(DIVIDER_UNIT_TB),divider_tb)

# A divider whose result has bit 25 stuck at 0 must fail, and the real one pass
check-divider-unit-selftest:
	@echo "== check-divider-unit-selftest: a divider with result bit 25 stuck at 0 must fail"
	@mkdir -p $(UNIT_DIR)
	sed "/<= negative ? -work : work;/s/negative ? -work : work/(negative ? -work : work) \& ~32'h0200_0000/" \
	    rtl/dpp_divider.sv > $(UNIT_DIR)/dpp_divider_bit25.sv
	@! cmp -s rtl/dpp_divider.sv $(UNIT_DIR)/dpp_divider_bit25.sv || \
	    { echo "check-divider-unit-selftest: no sign select to change" >&2; exit 1; }
	$(call unit_selftest,check-divider-unit-selftest,bit25,$(DIVIDER_UNIT_FILES) $(UNIT_DIR)/dpp_divider_bit25.sv $(DIVIDER_UNIT_TB),divider_tb,divider with bit 25 stuck at 0)
	@$(MAKE) check-divider-unit
	@echo "check-divider-unit-selftest: passed, the divider with bit 25 stuck at 0 was caught"

.PHONY: check-event-fifo-unit check-event-fifo-unit-selftest

check-event-fifo-unit:
	@echo "== check-event-fifo-unit: words in order across unrelated clocks and link resets, known outputs, reset values"
	$(call unit_check,check-event-fifo-unit,event_fifo,$(EVENT_FIFO_UNIT_FILES) rtl/dpp_event_fifo.sv $(EVENT_FIFO_UNIT_TB),event_fifo_tb)

# A FIFO whose draining flag keeps its value through the read reset must fail, and the real
# one pass. The change must hit exactly the reset branch.
check-event-fifo-unit-selftest:
	@echo "== check-event-fifo-unit-selftest: a FIFO with draining not reset must fail"
	@mkdir -p $(UNIT_DIR)
	sed "/if (!read_rst_n) begin/{n;s/draining <= 1'b0;/draining <= draining;/}" \
	    rtl/dpp_event_fifo.sv > $(UNIT_DIR)/dpp_event_fifo_draining.sv
	@[ $$(diff rtl/dpp_event_fifo.sv $(UNIT_DIR)/dpp_event_fifo_draining.sv | grep -c '^>') -eq 1 ] || \
	    { echo "check-event-fifo-unit-selftest: no reset of draining to change" >&2; exit 1; }
	$(call unit_selftest,check-event-fifo-unit-selftest,draining,$(EVENT_FIFO_UNIT_FILES) $(UNIT_DIR)/dpp_event_fifo_draining.sv $(EVENT_FIFO_UNIT_TB),event_fifo_tb,FIFO with draining not reset)
	@$(MAKE) check-event-fifo-unit
	@echo "check-event-fifo-unit-selftest: passed, the FIFO with draining not reset was caught"

# Eight refits of 128 words started in one ADC frame at the shortest blanking, at the chip's
# pins, on the part's history at both grades' periods. The case is generated and committed, and
# must equal its generator's output.
REFIT_LOAD_DIR     := $(BUILD)/targets/refit_load
REFIT_LOAD_TB      := tests/refit_load_tb.sv
REFIT_LOAD_CASE    := tests/refit_load.hex
REFIT_LOAD_FILES   := $(SIM_MODELS) $(RTL_FILES) $(REFIT_LOAD_TB)
REFIT_LOAD_PERIODS := 8.333 6.667

# $(call refit_load_run,NAME,FILES,PERIOD) leaves NAME.log and passes on a clean exit with TEST PASS
refit_load_run = printf '%s\n' $(2) > $(REFIT_LOAD_DIR)/$(1).f && \
    $(SIM_RUN) $(HISTORY_DEFINES) -f $(REFIT_LOAD_DIR)/$(1).f --top refit_load_tb +period_ns=$(3) \
        > $(REFIT_LOAD_DIR)/$(1).log 2>&1 && \
    grep -qx 'TEST PASS' $(REFIT_LOAD_DIR)/$(1).log

.PHONY: check-refit-load check-refit-load-selftest

check-refit-load:
	@echo "== check-refit-load: eight refits of 128 words in one frame, $(PART), clk_core at $(REFIT_LOAD_PERIODS) ns"
	@mkdir -p $(REFIT_LOAD_DIR)
	@python3 tests/refit_load.py --out $(REFIT_LOAD_DIR)/refit_load.hex
	@cmp -s $(REFIT_LOAD_CASE) $(REFIT_LOAD_DIR)/refit_load.hex || \
	    { echo "check-refit-load: FAILED, $(REFIT_LOAD_CASE) differs from its generator's output"; exit 1; }
	@for period in $(REFIT_LOAD_PERIODS); do \
	    echo "check-refit-load: clk_core at $$period ns"; \
	    if $(call refit_load_run,rtl_$$period,$(REFIT_LOAD_FILES),$$period); then \
	        grep '^refit_load: [0-9]* \(refits\|events\)\|^refit_load: \(results\|worst\)' $(REFIT_LOAD_DIR)/rtl_$$period.log; \
	    else \
	        tail -n 20 $(REFIT_LOAD_DIR)/rtl_$$period.log; \
	        echo "check-refit-load: FAILED at $$period ns, see $(REFIT_LOAD_DIR)/rtl_$$period.log"; exit 1; \
	    fi; \
	done
	@echo "check-refit-load: passed"

# A divider that holds each job 24 cycles longer must fail through refit_in_blanking, and the real
# one pass. The bench's own verdict alone is no catch, so the assertion must be in the log.
check-refit-load-selftest:
	@echo "== check-refit-load-selftest: a divider 24 cycles slower a job must fail, $(PART)"
	@mkdir -p $(REFIT_LOAD_DIR)
	sed -e "s/^    assign dropped .*/&\n\n    logic [4:0] hold;\n\n    always_ff @(posedge divider_clk or negedge rst_n)\n        if (!rst_n) hold <= '0; else hold <= starting ? hold + 5'd1 : 5'd0;/" \
	    -e "s/^            if (starting) begin/            if (starting \&\& hold != 5'd24) begin\n                cancelled <= dropped;\n            end else if (starting) begin/" \
	    rtl/dpp_divider.sv > $(REFIT_LOAD_DIR)/dpp_divider_slow.sv
	@[ $$(diff rtl/dpp_divider.sv $(REFIT_LOAD_DIR)/dpp_divider_slow.sv | grep -c '^>') -eq 8 ] || \
	    { echo "check-refit-load-selftest: no job start to hold" >&2; exit 1; }
	@for period in $(REFIT_LOAD_PERIODS); do \
	    echo "check-refit-load-selftest: slow divider, clk_core at $$period ns"; \
	    if $(call refit_load_run,slow_$$period,$(filter-out rtl/dpp_divider.sv,$(REFIT_LOAD_FILES)) $(REFIT_LOAD_DIR)/dpp_divider_slow.sv,$$period); then \
	        echo "check-refit-load-selftest: FAILED, the slow divider passed at $$period ns"; exit 1; \
	    fi; \
	    grep -qx 'TEST FAIL' $(REFIT_LOAD_DIR)/slow_$$period.log || \
	        { tail -n 20 $(REFIT_LOAD_DIR)/slow_$$period.log; echo "check-refit-load-selftest: FAILED, the slow divider did not run to a verdict"; exit 1; }; \
	    grep -q 'refit_in_blanking' $(REFIT_LOAD_DIR)/slow_$$period.log || \
	        { echo "check-refit-load-selftest: FAILED, refit_in_blanking never fired at $$period ns"; exit 1; }; \
	    echo "check-refit-load-selftest: refit_in_blanking fired $$(grep -c 'refit_in_blanking' $(REFIT_LOAD_DIR)/slow_$$period.log) times"; \
	    grep -m 2 'refit_in_blanking' $(REFIT_LOAD_DIR)/slow_$$period.log; \
	    grep -m 2 '^ERROR at' $(REFIT_LOAD_DIR)/slow_$$period.log; \
	    grep '^refit_load: [0-9]* refits' $(REFIT_LOAD_DIR)/slow_$$period.log; \
	done
	@$(MAKE) check-refit-load
	@echo "check-refit-load-selftest: passed, the slow divider was caught by refit_in_blanking"

# The unit benches and the refit load bench built and run by Verilator, which runs the sign-off bench
UNIT_VERILATOR := verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style

# $(call unit_verilator,NAME,FILES,TOP[,FLAGS]) leaves NAME_verilator.log and passes with TEST PASS
unit_verilator = printf '%s\n' $(2) > $(UNIT_DIR)/$(1)_verilator.f && \
    $(UNIT_VERILATOR) $(HISTORY_DEFINES) $(4) --top-module $(3) -f $(UNIT_DIR)/$(1)_verilator.f --Mdir $(UNIT_DIR)/$(1)_verilator -o $(3) \
        > $(UNIT_DIR)/$(1)_verilator_build.log 2>&1 && \
    $(UNIT_DIR)/$(1)_verilator/$(3) > $(UNIT_DIR)/$(1)_verilator.log 2>&1 && \
    grep -qx 'TEST PASS' $(UNIT_DIR)/$(1)_verilator.log

# The kit's pad models have an inout pad on each input port of the chip, which Verilator takes
# for a write to an input unless told otherwise
REFIT_LOAD_VERILATOR_FLAGS := -Wno-ASSIGNIN

.PHONY: verilator-units

verilator-units:
	@echo "== verilator-units: the history, divider, event FIFO and refit load benches in Verilator, $(PART)"
	@mkdir -p $(UNIT_DIR)
	@echo "verilator-units: building history_tb"
	@$(call unit_verilator,history,$(HISTORY_UNIT_FILES) rtl/dpp_history.sv $(HISTORY_UNIT_TB),history_tb) || \
	    { tail -n 5 $(UNIT_DIR)/history_verilator*.log; echo "verilator-units: FAILED, history_tb"; exit 1; }
	@echo "verilator-units: history_tb passed"
	@echo "verilator-units: building divider_tb"
	@$(call unit_verilator,divider,$(DIVIDER_UNIT_FILES) rtl/dpp_divider.sv $(DIVIDER_UNIT_TB),divider_tb) || \
	    { tail -n 5 $(UNIT_DIR)/divider_verilator*.log; echo "verilator-units: FAILED, divider_tb"; exit 1; }
	@echo "verilator-units: divider_tb passed"
	@echo "verilator-units: building event_fifo_tb"
	@$(call unit_verilator,event_fifo,$(EVENT_FIFO_UNIT_FILES) rtl/dpp_event_fifo.sv $(EVENT_FIFO_UNIT_TB),event_fifo_tb) || \
	    { tail -n 5 $(UNIT_DIR)/event_fifo_verilator*.log; echo "verilator-units: FAILED, event_fifo_tb"; exit 1; }
	@echo "verilator-units: event_fifo_tb passed"
	@echo "verilator-units: building refit_load_tb"
	@$(call unit_verilator,refit_load,$(REFIT_LOAD_FILES),refit_load_tb,$(REFIT_LOAD_VERILATOR_FLAGS)) || \
	    { tail -n 5 $(UNIT_DIR)/refit_load_verilator*.log; echo "verilator-units: FAILED, refit_load_tb"; exit 1; }
	@grep '^refit_load: worst' $(UNIT_DIR)/refit_load_verilator.log
	@$(UNIT_DIR)/refit_load_verilator/refit_load_tb +period_ns=6.667 > $(UNIT_DIR)/refit_load_verilator_6.667.log 2>&1 && \
	    grep -qx 'TEST PASS' $(UNIT_DIR)/refit_load_verilator_6.667.log || \
	    { tail -n 5 $(UNIT_DIR)/refit_load_verilator_6.667.log; echo "verilator-units: FAILED, refit_load_tb at 6.667 ns"; exit 1; }
	@grep '^refit_load: worst' $(UNIT_DIR)/refit_load_verilator_6.667.log
	@echo "verilator-units: refit_load_tb passed"

# Electromigration of the core grid at full load, on the released layout. CORNER and GRADE pick the
# Liberty, parasitics and constraints, and VCD the activity (make em-vcd writes the grade's). The
# timer gives each instance its power, as in the power reports, and the grid is solved with it.
CORNER     ?= fast
GRADE      ?= 150
EM_DIR     := $(BUILD)/targets/em
EM_RUN     := $(EM_DIR)/$(CORNER)_$(GRADE)
EM_DESIGN  := design$(PART_SUFFIX)$(if $(filter 150,$(GRADE)),_150).json
EM_SDC      = $(shell python3 -c 'import json; print(json.load(open("$(EM_DESIGN)"))["flow"]["sdc"][0])')
VCD        ?= $(EM_DIR)/full_load_$(GRADE).vcd
EM_SCOPE   := probe_top/bench/dut
IO_SUPPLY  := scripts/io_supply.py
IO_LIBS    := slow:sg13g2_io_slow_1p08V_3p0V_125C typ:sg13g2_io_typ_1p2V_3p3V_25C fast:sg13g2_io_fast_1p32V_3p6V_m40C
IO_LIB     := $(PLATFORM_DIR)/lib/$(patsubst $(CORNER):%,%,$(filter $(CORNER):%,$(IO_LIBS))).lib

ifeq ($(filter $(GRADE),120 150),)
$(error GRADE must be 120 or 150)
endif
ifeq ($(filter $(CORNER),$(CORNERS)),)
$(error CORNER must be one of $(CORNERS))
endif

.PHONY: em-vcd check-em check-em-selftest io-supply io-supply-selftest

# The solver and the activity reader run on one thread
check-em: PNR_THREADS := 1

em-vcd:
	@echo "== em-vcd: full-load activity of the final netlist at $(GRADE) MHz, $(PART)"
	$(call need,$(FINAL_NETLIST))
	DESIGN_JSON=$(EM_DESIGN) python3 scripts/full_load_vcd.py $(NETLIST_SIM) --netlist $(FINAL_NETLIST) \
	    --work $(EM_DIR)/vcd_$(GRADE) --out $(VCD)

check-em:
	@echo "== check-em: core grid currents, $(PART), $(CORNER) corner, $(GRADE) MHz, activity $(VCD)"
	$(call need,$(FINAL_DIR)/final.odb $(FINAL_DIR)/final_$(CORNER).spef $(VCD) $(TECH_LEF))
	@rm -rf $(EM_RUN) && mkdir -p $(EM_RUN)
	python3 scripts/em_power.py --netlist $(FINAL_NETLIST) --vcd $(VCD) --corner $(CORNER) \
	    --spef $(FINAL_DIR)/final_$(CORNER).spef --sdc $(EM_SDC) --work $(EM_RUN)/instance_power
	env $(call stage_env,targets/em) CORNERS=$(CORNER) SDC_FILE=$(EM_SDC) EM_ODB=$(FINAL_DIR)/final.odb \
	    EM_SPEF=$(FINAL_DIR)/final_$(CORNER).spef EM_VCD=$(VCD) EM_SCOPE=$(EM_SCOPE) EM_DIR=$(EM_RUN) \
	    EM_INSTANCE_POWER=$(EM_RUN)/instance_power/full_load.$(CORNER).instances \
	    $(PNR_RUN) -log $(EM_RUN)/em_grid.log scripts/em_grid.tcl
	python3 scripts/em_report.py --run $(EM_RUN) --lef $(TECH_LEF) --out $(BUILD)/targets/em.txt \
	    --title "$(PART), $(CORNER) corner, $(GRADE) MHz constraints $(EM_SDC), activity $(VCD)"

# The check on the last run's currents must fail with every limit divided by 100, without
# TopMetal1's limit, with a broken current line and without a current file
check-em-selftest:
	@echo "== check-em-selftest: scaled and missing limits and broken currents must fail, $(PART)"
	$(call need,$(EM_RUN)/power.txt)
	python3 scripts/em_report.py --run $(EM_RUN) --lef $(TECH_LEF) --self-test --work $(EM_DIR)/selftest

# Switching current of the output pads on each IOVDD and IOVSS pad, at the corner's IOVDD
io-supply:
	@echo "== io-supply: output switching current per I/O supply pad, $(PART), $(CORNER) corner"
	python3 $(IO_SUPPLY) --pads $(PAD_TABLE) --design $(EM_DESIGN) --constraints constraints/dpp_chip.common.tcl \
	    --vcd $(VCD) --tech-lef $(TECH_LEF) --io-lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
	    --io-lib $(IO_LIB) --out $(BUILD)/targets/io_supply.txt

io-supply-selftest:
	@echo "== io-supply-selftest: missing and broken inputs must fail, $(PART)"
	python3 $(IO_SUPPLY) --pads $(PAD_TABLE) --design $(EM_DESIGN) --constraints constraints/dpp_chip.common.tcl \
	    --vcd $(VCD) --tech-lef $(TECH_LEF) --io-lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
	    --io-lib $(IO_LIB) --self-test --work $(EM_DIR)/io_selftest

# Timing-annotated runs of the final netlist, outside CI. Each corner's SDF is written from the
# final netlist and that corner's parasitics, and every run is one single-thread simulation, so
# TIMED_JOBS runs go side by side. Each run leaves its result, and the summary table fails if any
# run failed; remove $(TIMED_DIR)/results to run again.
TIMED_DIR     := $(BUILD)/timed
TIMED_NETLIST := $(TIMED_DIR)/netlist.v
TIMED_RESULTS := $(TIMED_DIR)/results
TIMED_RUN     := python3 scripts/timed_sim.py
TIMED_SIM     := --simulator "sh $(CURDIR)/$(SIM_TIMED)"
TIMED_JOBS    ?= 6
TIMED_CASES   := workload resets refit registers backpressure alignment
TIMED_POWER   := workload two_channel idle
TIMED_CORNERS := typ_120 slow_120 slow_150 fast_150

timed_design = $(if $(filter 150,$(1)),$(GRADE_DESIGN),$(DESIGN_FILE))
timed_sdf    = $(TIMED_DIR)/sdf/$(1)_$(if $(2),$(2),functional).sdf

$(TIMED_NETLIST): $(FINAL_NETLIST)
	@mkdir -p $(TIMED_DIR)
	$(TIMED_RUN) netlist --final $(FINAL_NETLIST) --out $@

# One corner to a session. Each mode's SDF is kept only once it covers the netlist.
.PRECIOUS: $(TIMED_DIR)/sdf/%.raw.sdf

$(TIMED_DIR)/sdf/%.raw.sdf: $(TIMED_NETLIST) $(FINAL_DIR)/final_%.spef scripts/write_sdf.tcl
	@mkdir -p $(TIMED_DIR)/sdf
	@echo "== sdf: $(PART) at the $* corner"
	env FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) SDF_CORNER=$* SDF_MACROS="$(MACROS)" SDF_NETLIST=$(TIMED_NETLIST) \
	    SDF_SDC=$(SDC_FUNC_120) SDF_SPEF=$(FINAL_DIR)/final_$*.spef SDF_FILE=$@.part \
	    sta -no_splash -threads 1 -exit scripts/write_sdf.tcl > $(TIMED_DIR)/sdf/$*.log 2>&1
	$(call black_boxes,$(TIMED_DIR)/sdf/$*.log)
	@grep '^sdf: \|unannotated' $(TIMED_DIR)/sdf/$*.log
	@mv $@.part $@

$(TIMED_DIR)/sdf/%_functional.sdf: $(TIMED_DIR)/sdf/%.raw.sdf
	$(TIMED_RUN) mode-sdf --mode functional --raw $< --out $@.part
	$(TIMED_RUN) check-sdf --sdf $@.part --netlist $(TIMED_NETLIST)
	@mv $@.part $@

$(TIMED_DIR)/sdf/%_shift.sdf: $(TIMED_DIR)/sdf/%.raw.sdf
	$(TIMED_RUN) mode-sdf --mode shift --raw $< --out $@.part
	$(TIMED_RUN) check-sdf --sdf $@.part --netlist $(TIMED_NETLIST)
	@mv $@.part $@

# $(call timed_bench,CORNER,GRADE,CASE,FLAGS) writes the rule of one bench run
define timed_bench
$(TIMED_RESULTS)/$(1)_$(2)_$(3).json: $(call timed_sdf,$(1)) $(SIM_TIMED)
	-$(TIMED_RUN) bench $(TIMED_SIM) --corner $(1) --grade $(2) --design $(call timed_design,$(2)) --case $(3) $(4) \
	    --sdf $(call timed_sdf,$(1)) --netlist $(TIMED_NETLIST) --work $(TIMED_DIR)/$(1)_$(2) --result $$@ \
	    > $(TIMED_DIR)/$(1)_$(2)_$(3).run.log 2>&1; tail -n 3 $(TIMED_DIR)/$(1)_$(2)_$(3).run.log
endef

define timed_refit_load
$(TIMED_RESULTS)/$(1)_$(2)_refit_load.json: $(call timed_sdf,$(1)) $(SIM_TIMED) $(REFIT_LOAD_TB)
	-$(TIMED_RUN) refit-load $(TIMED_SIM) --corner $(1) --grade $(2) --design $(call timed_design,$(2)) \
	    --sdf $(call timed_sdf,$(1)) --netlist $(TIMED_NETLIST) --work $(TIMED_DIR)/$(1)_$(2)/refit_load --result $$@ \
	    > $(TIMED_DIR)/$(1)_$(2)_refit_load.run.log 2>&1; tail -n 3 $(TIMED_DIR)/$(1)_$(2)_refit_load.run.log
endef

define timed_scan
$(TIMED_RESULTS)/$(1)_scan_shift.json: $(call timed_sdf,$(1),shift) $(SIM_TIMED) $(SCAN_SHIFT)
	-$(TIMED_RUN) scan $(TIMED_SIM) --corner $(1) --sdf $(call timed_sdf,$(1),shift) --netlist $(TIMED_NETLIST) \
	    --chains $(BUILD)/place/chains.txt --work $(TIMED_DIR)/$(1)_scan_shift --result $$@ \
	    > $(TIMED_DIR)/$(1)_scan_shift.run.log 2>&1; tail -n 3 $(TIMED_DIR)/$(1)_scan_shift.run.log
endef

$(foreach case,$(TIMED_POWER),$(eval $(call timed_bench,typ,120,$(case),--vcd)))
$(foreach corner,slow_120 slow_150 fast_150,$(foreach case,$(TIMED_CASES),\
    $(eval $(call timed_bench,$(word 1,$(subst _, ,$(corner))),$(word 2,$(subst _, ,$(corner))),$(case),))))
$(foreach corner,slow_120 slow_150 fast_150,\
    $(eval $(call timed_refit_load,$(word 1,$(subst _, ,$(corner))),$(word 2,$(subst _, ,$(corner))))))
$(foreach corner,slow fast,$(eval $(call timed_scan,$(corner))))

TIMED_TYP_RESULTS  := $(foreach case,$(TIMED_POWER),$(TIMED_RESULTS)/typ_120_$(case).json)
TIMED_RUN_RESULTS  := $(foreach corner,slow_120 slow_150 fast_150,$(foreach case,$(TIMED_CASES) refit_load,$(TIMED_RESULTS)/$(corner)_$(case).json))
TIMED_SCAN_RESULTS := $(foreach corner,slow fast,$(TIMED_RESULTS)/$(corner)_scan_shift.json)

.PHONY: timed timed-sdf timed-checks-selftest timed-typ timed-corners timed-scan timed-summary timed-selftest

timed-sdf: $(foreach corner,$(CORNERS),$(call timed_sdf,$(corner))) $(foreach corner,slow fast,$(call timed_sdf,$(corner),shift))

# An SDF without a flop's entry and without its wires must fail the coverage check, and the idle
# run's log and table must fail once a check is left unapplied or a flop out of reset violates
timed-checks-selftest: $(call timed_sdf,typ) $(TIMED_RESULTS)/typ_120_idle.json
	$(TIMED_RUN) check-sdf --self-test --sdf $(call timed_sdf,typ) --netlist $(TIMED_NETLIST) --work $(TIMED_DIR)/selftest
	$(TIMED_RUN) judge-selftest --log $(TIMED_DIR)/typ_120/idle.log --report $(TIMED_DIR)/typ_120/idle.violations.tsv \
	    --netlist $(TIMED_NETLIST) --work $(TIMED_DIR)/selftest

# The glitch-inclusive activity of the power runs, at the typical corner and 120 MHz
timed-typ: $(TIMED_TYP_RESULTS)
	@$(TIMED_RUN) summary --results $(TIMED_RESULTS) --out $(TIMED_DIR)/summary.txt

timed-corners: $(TIMED_RUN_RESULTS)
	@$(TIMED_RUN) summary --results $(TIMED_RESULTS) --out $(TIMED_DIR)/summary.txt

timed-scan: $(TIMED_SCAN_RESULTS)
	@$(TIMED_RUN) summary --results $(TIMED_RESULTS) --out $(TIMED_DIR)/summary.txt

# The power runs first, then the corners and the scan shift, TIMED_JOBS at a time
timed: timed-sdf
	$(MAKE) -j $(TIMED_JOBS) $(TIMED_TYP_RESULTS)
	$(MAKE) -j $(TIMED_JOBS) $(TIMED_RUN_RESULTS) $(TIMED_SCAN_RESULTS)
	$(MAKE) timed-summary

timed-summary:
	@echo "== timed-summary: $(TIMED_DIR)/summary.txt"
	@$(TIMED_RUN) summary --results $(TIMED_RESULTS) --out $(TIMED_DIR)/summary.txt

# The history SRAMs' clock-to-output raised past two core periods in a copy of the typical SDF must
# fail the workload run, and the target passes only then
timed-selftest: $(call timed_sdf,typ)
	@echo "== timed-selftest: history SRAMs read past two core periods must fail, $(PART)"
	$(TIMED_RUN) selftest $(TIMED_SIM) --corner typ --grade 120 --design $(DESIGN_FILE) --case workload \
	    --sdf $(call timed_sdf,typ) --netlist $(TIMED_NETLIST) --work $(TIMED_DIR)/selftest \
	    --result $(TIMED_DIR)/selftest/result.json

# Paths from the reset sources through clear and preset arcs, on the final netlist, outside CI.
# Each run reads one corner's parasitics with one grade's functional constraints, so
# RESET_JOBS runs of one thread each go side by side. The check fails on a class B endpoint
# (one that the path's reset does not hold in reset) with negative slack or reached from another
# clock domain. constraints/reset_paths.toml gives the SRAMs' rules and the multicycle exceptions,
# each with the assertions that prove it.
RESET_DIR      := $(BUILD)/targets/reset_paths
RESET_RUNS     := slow_150 slow_120 fast_150 fast_120
RESET_JOBS     ?= 2
RESET_REPORT   := $(BUILD)/targets/reset_paths.txt

reset_sdc = $(if $(filter 150,$(1)),$(SDC_FUNC),$(SDC_FUNC_120))

# $(call reset_run,CORNER_GRADE,ROWS,CLEAR_ARCS)
define reset_run
	@mkdir -p $(dir $(2))
	@echo "== reset-paths: $(PART), $(1)"
	env FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) RESET_CORNER=$(word 1,$(subst _, ,$(1))) RESET_MACROS="$(MACROS)" \
	    RESET_NETLIST=$(FINAL_NETLIST) RESET_SDC=$(call reset_sdc,$(word 2,$(subst _, ,$(1)))) \
	    RESET_SPEF=$(FINAL_DIR)/final_$(word 1,$(subst _, ,$(1))).spef RESET_CLEAR_ARCS=$(3) RESET_ROWS=$(2) \
	    sta -no_splash -threads 1 -exit scripts/reset_paths.tcl > $(basename $(2)).log 2>&1 || \
	    { tail -n 5 $(basename $(2)).log; echo "reset-paths: $(1) FAILED, see $(basename $(2)).log"; exit 1; }
	$(call black_boxes,$(basename $(2)).log)
	@grep '^reset paths: wrote' $(basename $(2)).log
endef

$(RESET_DIR)/%.tsv: $(FINAL_NETLIST) scripts/reset_paths.tcl $(SDC_FILES) $(SDC_FUNC_120)
	$(call reset_run,$*,$@,1)

.PHONY: reset-paths reset-paths-runs reset-paths-selftest

reset-paths-runs:
	$(MAKE) -j $(RESET_JOBS) $(foreach run,$(RESET_RUNS),$(RESET_DIR)/$(run).tsv)

reset-paths: reset-paths-runs
	python3 scripts/reset_paths.py $(foreach run,$(RESET_RUNS),$(RESET_DIR)/$(run).tsv) \
	    --out $(RESET_REPORT) --title "Paths through clear and preset arcs, $(PART), final netlist"

# A run with the clear arcs left off must give no paths, and a relabelled endpoint, a cut file,
# an unparsed slack and a missing run must each fail
reset-paths-selftest: $(RESET_DIR)/slow_150.tsv
	$(call reset_run,slow_150,$(RESET_DIR)/selftest/no_arcs.tsv,0)
	python3 scripts/reset_paths.py $(RESET_DIR)/slow_150.tsv --self-test --no-arcs $(RESET_DIR)/selftest/no_arcs.tsv \
	    --work $(RESET_DIR)/selftest

# Each own check must fail on its bad input
check-selftests:
	@echo "== check-selftests"
	$(MAKE) check-floorplan-selftest
	$(MAKE) check-history-enable-selftest
	python3 $(CHECK_SCAN) $(BUILD)/place/place.def --self-test
	python3 scripts/gated_flops.py --self-test
	python3 scripts/pad_map.py $(BUILD)/floorplan/floorplan.def --table $(PAD_TABLE) --self-test
	python3 scripts/power_breakdown.py --self-test
	python3 scripts/cell_breakdown.py --self-test
	python3 scripts/clock_table.py --self-test
	$(PYTHON_EXE) scripts/placement_picture.py --self-test
	$(PYTHON_EXE) scripts/tm2_spacing.py --self-test
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_keepout.py --self-test
	$(MAKE) check-adc-capture-selftest
	$(MAKE) check-history-unit-selftest
	$(MAKE) check-divider-unit-selftest
	$(MAKE) check-event-fifo-unit-selftest
	$(MAKE) check-refit-load-selftest

checks: check-floorplan check-pads check-scan check-scan-shift check-power check-power-150 check-gating \
        check-history-enable check-history-enable-150 \
        check-tm2 check-keepout check-output-states check-adc-capture check-history-unit check-divider-unit \
        check-event-fifo-unit check-refit-load \
        clock-report

# Full signoff from a clean build. SIGNOFF_FLAGS=--release runs it under the release bars.
SIGNOFF_FLAGS ?=

# Both parts, each from a clean build in its own folder, with its log kept there. The two
# layouts are built side by side. Sign-off runs go two at a time, one part's two grades, since
# four at once ran out of the machine's memory (run 25); each part's own checks run beside the
# next part's sign-off. Every step runs, and the target fails if any step failed.
signoff:
	@echo "== signoff: $(PARTS), each rebuilt to GDS and signed off at both grades"
	@mkdir -p build
	@: > build/signoff_dpp_chip.log; : > build/signoff_dpp_chip_s.log; failed=""; \
	$(MAKE) PART=dpp_chip signoff-build >> build/signoff_dpp_chip.log 2>&1 & first=$$!; \
	$(MAKE) PART=dpp_chip_s signoff-build >> build/signoff_dpp_chip_s.log 2>&1 & second=$$!; \
	wait $$first || failed="$$failed dpp_chip:build"; wait $$second || failed="$$failed dpp_chip_s:build"; \
	$(MAKE) PART=dpp_chip signoff-release >> build/signoff_dpp_chip.log 2>&1 || failed="$$failed dpp_chip:signoff"; \
	$(MAKE) PART=dpp_chip checks >> build/signoff_dpp_chip.log 2>&1 & first=$$!; \
	$(MAKE) PART=dpp_chip_s signoff-release >> build/signoff_dpp_chip_s.log 2>&1 || failed="$$failed dpp_chip_s:signoff"; \
	wait $$first || failed="$$failed dpp_chip:checks"; \
	$(MAKE) PART=dpp_chip_s checks >> build/signoff_dpp_chip_s.log 2>&1 || failed="$$failed dpp_chip_s:checks"; \
	cat build/signoff_dpp_chip.log build/signoff_dpp_chip_s.log; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: both parts built, signed off at both grades and checked"

# One part from a clean build: layout, hand-off views and the final netlist's equivalence
signoff-build:
	@echo "== signoff-build: $(PART), clean rebuild to GDS"
	$(MAKE) clean
	$(MAKE) gds views equiv-final

# One part alone: its clean build, sign-off at both grades and own checks
signoff-part: signoff-build
	$(MAKE) signoff-release
	$(MAKE) checks
	@echo "signoff-part: $(PART) done"

# One layout, signed off at both grades side by side; each run writes its own folder and log
signoff-release:
	@mkdir -p $(BUILD)/signoff
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$(PART).log 2>&1 & first=$$!; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$(PART)_150.log 2>&1 & second=$$!; \
	wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	cat $(BUILD)/signoff/$(PART).log $(BUILD)/signoff/$(PART)_150.log; \
	echo "signoff-release: $(SIGNOFF_CONFIG) exit $$first_status, $(GRADE_CONFIG) exit $$second_status"; \
	[ $$first_status -eq 0 ] && [ $$second_status -eq 0 ]

# The kit's extra DRC rules on the final layout, outside the sign-off run
extra-drc: gds
	signoff run $(EXTRA_CONFIG) --only drc

early: place
	@echo "== early: constraints and taps on the placed design, at both grades"
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/place.def --out $(BUILD)/signoff/early
	signoff run $(GRADE_CONFIG) --early $(BUILD)/place/place.def --out $(BUILD)/signoff/early_150

# What CI runs. Every step is tried, but the steps on the placed design are
# counted as failed without a run once the placement itself has failed.
CI_STEPS        := stamp-selftest signoff-functional check-adc-capture-selftest check-history-unit-selftest \
                   check-divider-unit-selftest check-event-fifo-unit-selftest check-refit-load-selftest model-check-selftest \
                   equiv-synth equiv-selftest \
                   check-floorplan check-pads place
CI_LAYOUT_STEPS := placed-checks equiv-place early check-scan
# The derivative: functional sign-off at both grades, its history and refit load at 256 words, its
# floorplan with the self-test's bad placements, and its flow through placement
CI_PART_STEPS        := signoff-functional check-history-unit-selftest check-refit-load-selftest check-floorplan-selftest place
CI_PART_LAYOUT_STEPS := early
CI_ENTRIES := $(addprefix dpp_chip:,$(CI_STEPS) $(CI_LAYOUT_STEPS)) \
              $(addprefix dpp_chip_s:,$(CI_PART_STEPS) $(CI_PART_LAYOUT_STEPS))

ci:
	@passed=0; failed=0; failures=""; \
	for entry in $(CI_ENTRIES); do \
	    part=$${entry%%:*}; step=$${entry#*:}; \
	    echo "== ci: $$part $$step"; \
	    case " $$failures " in *" $$part:place "*) \
	        echo "ci: $$part $$step not run, the placement failed"; failed=$$((failed + 1)); failures="$$failures $$entry"; continue;; \
	    esac; \
	    if $(MAKE) PART=$$part $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$entry"; fi; \
	done; \
	[ -z "$$failures" ] || echo "ci: failed:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

stamp-selftest:
	python3 scripts/stamp.py --self-test

signoff-functional: design-files-check
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/functional
	signoff run $(GRADE_CONFIG) --only $(GRADE_CHECKS) --out $(BUILD)/signoff/functional_150

# The 150 MHz grade's functional sign-off: its bench, coverage and mutants at its clocks
signoff-150: design-files-check
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/grade_150

# The design files of both parts and grades, the parts' sign-off macro lists and layout settings
# are generated from design.json and the part table of scripts/design_files.py, and committed
design-files:
	python3 scripts/design_files.py

design-files-check:
	python3 scripts/design_files.py --self-test
	python3 scripts/design_files.py --check

# Stage folders may also hold a scratch folder of their own, which is kept.
clean:
	@echo "== clean"
	rm -rf $(SYNTH_DIR) $(BUILD)/stamps $(BUILD)/checks $(SIM_DIR) $(HANDOFF_DIR) $(EQUIV_ROOT)
	for stage in $(STAGES); do \
	    [ -d $(BUILD)/$$stage ] && find $(BUILD)/$$stage -mindepth 1 -maxdepth 1 ! -name scratch -exec rm -rf {} +; \
	done; true
