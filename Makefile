SHELL := /bin/bash
THREADS ?= 8
LEVELS := ibuf_port ibuf_top
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include model/murphi/model.mk

.PHONY: test ci mutants layout floorplan-check flow-gate netlist-checks timing-checks ir-share lec sim cases signoff picture help

help:
	@echo "make test       the CI checks (README)"
	@echo "make sim        every bench run in the four-state simulator"
	@echo "make cases      the bench's inputs from the reference model"
	@echo "make model      the Murphi models (outside CI)"
	@echo "make place      both levels through placement"
	@echo "make layout     both levels to GDS, with their hand-off views"
	@echo "make handoff    the hand-off views of both levels"
	@echo "make signoff    every level from a clean build, then the sign-off command"

test: ci

# CI
# Each step runs even when an earlier one failed, and the summary line
# counts them.
CI_STEPS := function-ibuf_port function-ibuf_top mutants place early-ibuf_port early-ibuf_top floorplan-check layout flow-gate netlist-checks timing-checks lec

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); failures="$$failures $$step"; fi; \
	done; \
	echo "failed steps:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FUNCTION
# The bench runs on the RTL at both levels, with the lock compared and the
# coverage of all runs together.
function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage --out build/signoff/$*.function

# MUTANTS
# The sign-off command's draw of mutants against the bench, at the top,
# where the bench runs (about 18 minutes on 4 cores).
mutants:
	$(SIGNOFF) run signoff/ibuf_top.toml -j 4 --only mutants --out build/signoff/ibuf_top.mutants

# EARLY SIGN-OFF ON THE PLACED DESIGN
early-%: build/%/placed.def
	$(SIGNOFF) run signoff/$*.toml --early build/$*/placed.def --out build/signoff/$*.early

# LAYOUT
# Both levels through routing and the ECO stage to GDS, partition first,
# with their hand-off views.
layout: build/ibuf_port/final.gds build/ibuf_top/final.gds handoff

# PLACED DESIGN AGAINST THE FLOORPLAN AND SCAN TARGETS
floorplan-check: $(foreach level,$(LEVELS),build/$(level)/placed.def)
	python3 checks/floorplan_check.py $(LEVELS)

# FLOW REPORTS AGAINST THE PENDING LIST
flow-gate:
	python3 checks/flow_gate.py $(LEVELS)

# OWN CHECKS OF THE FINAL NETLISTS
# Scan shift through every chain and the four-state reset check at each
# level, then flat timing and the clock targets across the hierarchy. A check
# that fails is a failure unless signoff/pending lists its key.
LAST_NETLIST_ibuf_port := build/ibuf_port/final.v
LAST_NETLIST_ibuf_top := build/ibuf_top/final.v

# $(call own_check,KEY,COMMAND)
own_check = if ! $(2); then \
	  if grep -q "^$(1) " signoff/pending; then echo "$(1): failed (pending)"; else status=1; fi; \
	fi

netlist-checks: $(LAST_NETLIST_ibuf_port) $(LAST_NETLIST_ibuf_top)
	@status=0; \
	$(call own_check,ibuf_port.scan_shift,SIM=$(SIM) python3 checks/scan_shift.py ibuf_port $(LAST_NETLIST_ibuf_port)); \
	$(call own_check,ibuf_top.scan_shift,SIM=$(SIM) python3 checks/scan_shift.py ibuf_top $(LAST_NETLIST_ibuf_top)); \
	$(call own_check,ibuf_port.xcheck,SIM=$(SIM) python3 checks/xcheck.py ibuf_port $(LAST_NETLIST_ibuf_port)); \
	$(call own_check,ibuf_top.xcheck,SIM=$(SIM) python3 checks/xcheck.py ibuf_top $(LAST_NETLIST_ibuf_top) --partition $(LAST_NETLIST_ibuf_port)); \
	exit $$status

# Flat timing reads both levels' final netlists and extracted parasitics.
timing-checks: $(LAST_NETLIST_ibuf_port) $(LAST_NETLIST_ibuf_top)
	@status=0; \
	$(call own_check,chip.flat_timing,TIMER=$(PNR) checks/flat_timing.sh); \
	$(call own_check,chip.clocks_slow,FLAT_CORNER=slow $(PNR) -no_init -no_splash -threads 4 -exit checks/clocks.tcl); \
	$(call own_check,chip.clocks_fast,FLAT_CORNER=fast $(PNR) -no_init -no_splash -threads 4 -exit checks/clocks.tcl); \
	exit $$status

# IR DROP OF BOTH LEVELS TOGETHER
ir-share:
	@status=0; $(call own_check,chip.ir_share,python3 checks/ir_share.py); exit $$status

# EQUIVALENCE OF THE LAST NETLIST WITH THE RTL
# Both levels run, each on the last database of its flow. A level that fails
# or ends without a proof fails the step unless signoff/pending lists it as
# LEVEL.lec with its reason.
LAST_STAGE_ibuf_port := 9_eco
LAST_STAGE_ibuf_top := 9_eco

lec: build/ibuf_port/9_eco.odb build/ibuf_top/9_eco.odb
	@status=0; for level in $(LEVELS); do \
	  case $$level in ibuf_top) stage=$(LAST_STAGE_ibuf_top) ;; *) stage=$(LAST_STAGE_ibuf_port) ;; esac; \
	  if ! LEC_STAGE=$$stage $(call lec_level,$$level); then \
	    if grep -q "^$$level.lec " signoff/pending; then echo "$$level equivalence not proved (pending)"; \
	    else status=1; fi; \
	  fi; \
	done; exit $$status

# BENCH INPUTS
# The cases are committed; this remakes them from the reference model.
cases:
	python3 model/generate_cases.py

# FOUR-STATE SIMULATION OF EVERY BENCH RUN
sim:
	$(call sim_all,designs/ibuf_top.json,build/sim)

# SIGN-OFF
# Every level from a clean build, partition first, then the command.
signoff:
	rm -rf $(foreach level,$(LEVELS),build/$(level))
	$(MAKE) --no-print-directory layout
	@status=0; \
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml --out build/signoff/$$level || status=1; done; \
	for check in netlist-checks timing-checks ir-share; do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# LAYOUT PICTURE
# The placed top for the README, cells and macros without nets.
picture: build/ibuf_top/placed.def
	LEVEL=ibuf_top PNG=build/ibuf_top/placed.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init checks/picture.tcl > build/ibuf_top/picture.log 2>&1
	convert build/ibuf_top/placed.png -resize 1100x -colors 32 doc/layout.png
