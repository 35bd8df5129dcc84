# Tool commands and options

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# Layout results depend on the thread count, so every recorded run uses these
SYNTH_THREADS := 4
PNR_THREADS   := 8
EQUIV_THREADS := 4
SIM_SEED      := 1

# Synthesis, inputs passed in the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT)

# Layout stage runner, followed by the stage script
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)

# Scripts with the router's own commands, sourced by every stage after its database is read
PNR_HOOKS :=

# Options of the router's own, passed to the stage scripts. The tree builder spends no skew on
# timing, and hold repair pads only the ends that miss the margin, not those that meet it narrowly.
PNR_CTS_ARGS  := -no_timing
PNR_HOLD_ARGS := -hold_missed_only

# Checks on a placed design, under a run record so that any failed check ends the run
PNR_CHECKS_SCRIPT := tools/hooks/placed_checks.tcl
PNR_CHECKS_RUN     = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS) --no-guess --run-record

# Four-state simulation, followed by plusargs
SIM_RUN = $(SIM) sim -nospecify --threads 1 --seed $(SIM_SEED)

# Netlist simulation, called with a file list and the top module
SIM_NETLIST := tools/hooks/simulate_netlist.sh

# Netlist simulation with SDF delays and timing checks, called the same way
SIM_TIMED := tools/hooks/simulate_timed.sh

# Equivalence of a netlist with the synthesis reference
EQUIV_TEMPLATE := tools/equiv.yaml.in
EQUIV_BUDGET_S := 1800

# Only exit 0 passes, because a real fault can also end as 2 (no answer).
# $(call equiv_check,JOB,NETLIST,CONSTANTS)
define equiv_check
	@echo "equiv: $(1): $(2) against the RTL"
	rm -rf $(EQUIV_ROOT)/$(1)
	mkdir -p $(EQUIV_ROOT)/$(1)/in
	cp $(SYNTH_DIR)/$(DESIGN).ref.v $(SYNTH_DIR)/$(DESIGN).ref.v.boxes $(2) $(EQUIV_LIBS) $(EQUIV_ROOT)/$(1)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_ROOT)/$(1)/in/stages
	python3 tools/hooks/pads_as_buffers.py $(EQUIV_ROOT)/$(1)/in/$(DESIGN).ref.v $(EQUIV_ROOT)/$(1)/in/$(notdir $(2))
	sed -e 's|@DESIGN@|$(DESIGN)|g' \
	    -e 's|@NETLIST@|$(notdir $(2))|' \
	    -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'in/$(notdir $(lib))',)|" \
	    -e "s|@CLOCKS@|$(foreach clock,$(CLOCK_PORTS),'$(clock)',)|" \
	    -e 's|@CONSTANTS@|$(if $(3),constants: {$(3)})|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	    -e 's|,\]|]|g' \
	    $(EQUIV_TEMPLATE) > $(EQUIV_ROOT)/$(1)/job.yaml
	cd $(EQUIV_ROOT)/$(1) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h "Verdict" run.log; \
	    if [ $$status -ne 0 ]; then tail -20 run.log; echo "equiv: $(1) FAILED (exit $$status)"; exit 1; fi
	@echo "equiv: $(1) passed"
endef
