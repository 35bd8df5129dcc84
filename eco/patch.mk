# Release 1.4.1 sources

REV141_DIR  := $(BUILD)/rev141
REV141_SRC  := $(REV141_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

REV141_TREES := rtl tb model tests
REV141_FILES := doc/interface.rst doc/specification.rst design.json
REV141_INPUTS = $(shell find $(REV141_TREES) -type f ! -path '*/__pycache__/*' | sort) \
                $(REV141_FILES) $(ECO_PATCHES) eco/patch.mk

# Release 1.4.1 cases, each run behind a chip reset in the run of a release 1.4 case
# (BASE:NEXT adds +then=NEXT to the run of +test=BASE), so that the bench keeps the twelve
# runs that the sign-off allows. The power runs (idle, two_channel, workload) stay alone.
REV141_FOLLOW := registers:counter_traffic commands:counter_clear resets:counter_resets \
                 backpressure:counter_cycle extremes:counter_saturation

.PHONY: rev141-src rev141-copy rev141-sim rev141-model rev141-sim-netlist rev141-selftest

# $(call apply_patches,FOLDER,PATCHES) applies each patch in turn, and stops at one that
# needs an offset or fuzz or does not apply at all
define apply_patches
for patch in $(2); do \
    report=$$(patch -d $(1) -p1 --dry-run --batch --forward --fuzz=0 < $$patch 2>&1); status=$$?; \
    if [ $$status -ne 0 ] || echo "$$report" | grep -Eq 'offset|fuzz|Reversed|ignored|Skipping|already exists'; then \
        echo "$$report"; echo "$$patch does not apply cleanly in $(1)" >&2; exit 1; \
    fi; \
    patch -d $(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --silent < $$patch || exit 1; \
    echo "applied $$patch in $(1)"; \
done
endef

# design.json of the copy, naming its own files from the project root, with the added cases
define REV141_DESIGN
import json, sys
folder, follow = sys.argv[1], [pair.split(":") for pair in sys.argv[2:]]
path = folder + "/design.json"
design = json.load(open(path))
runs = design["bench"]["plusargs"]
for base, case in follow:
    found = [n for n, run in enumerate(runs) if "+test=" + base in run.split()]
    if len(found) != 1 or "+then=" in runs[found[0]]:
        sys.exit("rev141-src: no single run of +test=%s to take +then=%s" % (base, case))
    runs[found[0]] += " +then=" + case
inside = lambda names: [folder + "/" + name for name in names]
design["files"] = inside(design["files"])
design["inc"] = inside(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = inside(design["bench"][key])
design["spec"], design["model"] = inside([design["spec"], design["model"]])
json.dump(design, open(path, "w"), indent=2)
print("rev141-src: %s with %d runs, %d of them with a second case" % (path, len(runs), len(follow)))
endef
export REV141_DESIGN

# Copy and patch only when a source, a patch or this file has changed
rev141-src:
	@echo "== rev141-src: $(ECO_PATCHES) on a copy in $(REV141_SRC)"
	@test -n "$(ECO_PATCHES)" || { echo "rev141-src: no patch in eco/" >&2; exit 1; }
	@$(STAMP) --stage rev141-src --inputs $(REV141_INPUTS) --settings '$(REV141_SRC) $(REV141_FOLLOW)' \
	    --outputs $(REV141_SRC)/design.json -- $(MAKE) rev141-copy

# The work of rev141-src, which only it calls
rev141-copy:
	rm -rf $(REV141_SRC)
	mkdir -p $(REV141_SRC)
	cp -r $(REV141_TREES) $(REV141_SRC)/
	cp --parents $(REV141_FILES) $(REV141_SRC)/
	find $(REV141_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@$(call apply_patches,$(REV141_SRC),$(ECO_PATCHES))
	@python3 -c "$$REV141_DESIGN" $(REV141_SRC) $(REV141_FOLLOW)

# $(call rev141_runs,FOLDER,COMMAND) runs each line of FOLDER/runs.txt, whose plusargs the
# command finds in $$plusargs. A run passes when the command exits with 0 and the last BENCH
# line of its log is BENCH PASS, since the simulator may print a summary of warnings after it.
define rev141_runs
	@python3 -c 'import json; [print(run) for run in json.load(open("$(REV141_SRC)/design.json"))["bench"]["plusargs"]]' \
	    > $(1)/runs.txt
	@failed=0; total=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); total=$$((total + 1)); \
	    echo "$@: $$plusargs"; \
	    if $(2) > $(1)/$$name.log 2>&1 && [ "$$(grep '^BENCH ' $(1)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	        echo "$@: $$name passed"; \
	    else \
	        echo "$@: $$name FAILED, see $(1)/$$name.log"; tail -n 5 $(1)/$$name.log; failed=$$((failed + 1)); \
	    fi; \
	done < $(1)/runs.txt; \
	echo "$@: $$((total - failed)) passed, $$failed failed"; \
	[ $$total -gt 0 ] && [ $$failed -eq 0 ]
endef

rev141_sources = python3 -c 'import json; d = json.load(open("$(REV141_SRC)/design.json")); print("\n".join($(1)))'

# The patched bench on the patched RTL, every run of the copy's design.json
REV141_SIM := $(REV141_DIR)/sim

rev141-sim: rev141-src
	@echo "== rev141-sim: $(BENCH_TOP) of release 1.4.1 in four states"
	@mkdir -p $(REV141_SIM)
	@{ printf '%s\n' $(SIM_MODELS); $(call rev141_sources,d["files"] + d["bench"]["files"]); } > $(REV141_SIM)/files.f
	$(call rev141_runs,$(REV141_SIM),$(SIM_RUN) -f $(REV141_SIM)/files.f --top $(BENCH_TOP) $$plusargs +period_ns=$(FIRST_PERIOD))

# The patched model writes the cases again, and they must equal the patched ones. A case
# that is missing on either side differs too.
REV141_MODEL := $(REV141_DIR)/model_cases
same_cases = diff -r $(1) $(2) > $(3)

rev141-model: rev141-src
	@echo "== rev141-model: the patched model against the patched cases"
	@rm -rf $(REV141_MODEL)
	python3 $(REV141_SRC)/model/dpp_model.py --out $(REV141_MODEL)
	@$(call same_cases,$(REV141_SRC)/tests/cases,$(REV141_MODEL),$(REV141_DIR)/model_cases.diff) || \
	    { head -n 20 $(REV141_DIR)/model_cases.diff; echo "rev141-model: FAILED, the cases differ from the model's"; exit 1; }
	@echo "rev141-model: passed, $$(ls $(REV141_MODEL) | wc -l) cases equal the model's"

# The patched bench on a gate netlist, with the plusargs of each run in its file list
NETLIST ?=
REV141_GATES := $(REV141_DIR)/sim_netlist
rev141_gate_run = { cat $(REV141_GATES)/files.f; printf '%s\n' $$plusargs +period_ns=$(FIRST_PERIOD); } \
                  > $(REV141_GATES)/$$name.f && sh $(SIM_NETLIST) $(REV141_GATES)/$$name.f $(BENCH_TOP)

rev141-sim-netlist: rev141-src
	@echo "== rev141-sim-netlist: $(BENCH_TOP) of release 1.4.1 on $(NETLIST)"
	@test -n "$(NETLIST)" || { echo "rev141-sim-netlist: give NETLIST=path of a gate netlist" >&2; exit 1; }
	$(call need,$(NETLIST))
	@rm -rf $(REV141_GATES) && mkdir -p $(REV141_GATES)
	@python3 -c 'import sys; from pathlib import Path; sys.path.insert(0, "scripts"); import bench_probe; \
	    [print(path) for path in bench_probe.bond_pad_models([Path(sys.argv[1])], Path(sys.argv[2]))]' \
	    $(NETLIST) $(REV141_GATES) > $(REV141_GATES)/pads.txt
	@{ printf '%s\n' $(SIM_MODELS) $(NETLIST); cat $(REV141_GATES)/pads.txt; \
	    $(call rev141_sources,d["bench"]["files"]); } > $(REV141_GATES)/files.f
	$(call rev141_runs,$(REV141_GATES),$(rev141_gate_run))

# A patch applied twice, a changed case and a second case with no run to follow must all fail
REV141_SELFTEST := $(REV141_DIR)/selftest

rev141-selftest: rev141-src
	@echo "== rev141-selftest: a patch that does not apply, a case the model does not make, a case with no run"
	@rm -rf $(REV141_SELFTEST) && mkdir -p $(REV141_SELFTEST)
	@cp -r $(REV141_SRC) $(REV141_SELFTEST)/src
	@if ( $(call apply_patches,$(REV141_SELFTEST)/src,$(ECO_PATCHES)) ) > $(REV141_SELFTEST)/patch.log 2>&1; then \
	    echo "rev141-selftest: FAILED, the patches applied twice"; exit 1; fi
	@grep -m 1 "does not apply cleanly" $(REV141_SELFTEST)/patch.log
	@cp -r $(REV141_SRC)/tests/cases $(REV141_SELFTEST)/cases
	@sed -i '0,/^3003/s/^3003/3013/' $(REV141_SELFTEST)/cases/registers.hex
	@if $(call same_cases,$(REV141_SELFTEST)/cases,$(REV141_SRC)/tests/cases,$(REV141_SELFTEST)/cases.diff); then \
	    echo "rev141-selftest: FAILED, a changed case equals the model's"; exit 1; fi
	@echo "rev141-selftest: a changed case differs from the model's"
	@if python3 -c "$$REV141_DESIGN" $(REV141_SELFTEST)/src missing:counter_traffic > $(REV141_SELFTEST)/follow.log 2>&1; then \
	    echo "rev141-selftest: FAILED, a case was added behind a run that does not exist"; exit 1; fi
	@cat $(REV141_SELFTEST)/follow.log
	@echo "rev141-selftest: passed, all three were caught"
