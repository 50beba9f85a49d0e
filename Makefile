SHELL := /bin/bash
THREADS ?= 8
LEVELS := ibuf_port ibuf_top
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include model/murphi/model.mk

.PHONY: test ci layout floorplan-check flow-gate netlist-checks timing-checks ir-share lec sim cases signoff picture help

help:
	@echo "make test       the CI checks (README)"
	@echo "make sim        every bench run in the four-state simulator"
	@echo "make cases      the bench's inputs from the reference model"
	@echo "make model      the Murphi models (outside CI)"
	@echo "make place      both levels through placement"
	@echo "make gds        both levels through routing to GDS"
	@echo "make signoff    every level from a clean build, then the sign-off command"

test: ci

# CI
# Each step runs even when an earlier one failed, and the summary line
# counts them.
CI_STEPS := function-ibuf_port function-ibuf_top place early-ibuf_port early-ibuf_top floorplan-check layout flow-gate netlist-checks timing-checks lec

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
# The bench runs on the RTL at both levels, with the lock compared.
function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.function

# EARLY SIGN-OFF ON THE PLACED DESIGN
early-%: build/%/placed.def
	$(SIGNOFF) run signoff/$*.toml --early build/$*/placed.def --out build/signoff/$*.early

# LAYOUT
# Both levels through routing to GDS.
layout: gds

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
FINAL_NETLISTS := $(foreach level,$(LEVELS),build/$(level)/final.v)

# $(call own_check,KEY,COMMAND)
own_check = if ! $(2); then \
	  if grep -q "^$(1) " signoff/pending; then echo "$(1): failed (pending)"; else status=1; fi; \
	fi

netlist-checks: $(FINAL_NETLISTS)
	@status=0; \
	$(call own_check,ibuf_port.scan_shift,SIM=$(SIM) python3 checks/scan_shift.py ibuf_port build/ibuf_port/final.v); \
	$(call own_check,ibuf_top.scan_shift,SIM=$(SIM) python3 checks/scan_shift.py ibuf_top build/ibuf_top/final.v); \
	$(call own_check,ibuf_port.xcheck,SIM=$(SIM) python3 checks/xcheck.py ibuf_port build/ibuf_port/final.v); \
	$(call own_check,ibuf_top.xcheck,SIM=$(SIM) python3 checks/xcheck.py ibuf_top build/ibuf_top/final.v --partition build/ibuf_port/final.v); \
	exit $$status

timing-checks: $(FINAL_NETLISTS)
	@status=0; \
	$(call own_check,chip.flat_timing,TIMER=$(PNR) checks/flat_timing.sh); \
	$(call own_check,chip.clocks_slow,FLAT_CORNER=slow $(PNR) -no_init -no_splash -threads 4 -exit checks/clocks.tcl); \
	$(call own_check,chip.clocks_fast,FLAT_CORNER=fast $(PNR) -no_init -no_splash -threads 4 -exit checks/clocks.tcl); \
	exit $$status

# IR DROP OF BOTH LEVELS TOGETHER
ir-share:
	@status=0; $(call own_check,chip.ir_share,python3 checks/ir_share.py); exit $$status

# EQUIVALENCE OF THE LAST NETLIST WITH THE RTL
# Both levels run. A level that fails or ends without a proof fails the step
# unless signoff/pending lists it as LEVEL.lec with its reason.
lec: $(foreach level,$(LEVELS),build/$(level)/9_eco.odb)
	@status=0; for level in $(LEVELS); do \
	  if ! $(call lec_level,$$level); then \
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
	$(MAKE) --no-print-directory gds
	@status=0; \
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml --out build/signoff/$$level || status=1; done; \
	for check in netlist-checks timing-checks ir-share; do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# LAYOUT PICTURE
# The placed top for the README, cells and macros without nets.
picture: build/ibuf_top/placed.def
	LEVEL=ibuf_top PNG=build/ibuf_top/placed.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init checks/picture.tcl > build/ibuf_top/picture.log 2>&1
	convert build/ibuf_top/placed.png -resize 1100x -colors 32 doc/layout.png
