include tools/tools.mk

# SETTINGS
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
FLOW_LEVELS := ibuf_port ibuf_top
FLOW_RTL := $(sort $(wildcard rtl/*.sv))

# The partition's own sources, so that a change in a unit of the top leaves
# the partition's stages alone.
PORT_UNITS := pkg crc_pkg port ingress rx_capture rx_fifo parse crc_check secded_encode write_control packet_end \
  queues vl_queue vl_arbiter request credit port_regs sync2 reset_sync clock_mux clock_gate
PORT_RTL := $(sort $(foreach unit,$(PORT_UNITS),rtl/ibuf_$(unit).sv))
PORT_VIEWS := $(addprefix build/ibuf_port/views/,ibuf_port.lef ibuf_port_slow.lib ibuf_port_typical.lib ibuf_port_fast.lib)
PORT_FINAL_VIEWS := $(addprefix build/ibuf_port/final_views/,ibuf_port.lef ibuf_port_slow.lib ibuf_port_typical.lib ibuf_port_fast.lib \
  ibuf_port_slow_arrivals.txt ibuf_port_typical_arrivals.txt ibuf_port_fast_arrivals.txt)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# HAND-OFF VIEWS
# $(call handoff_files,LEVEL)
handoff_files = build/$(1)/final.gds $(addprefix build/$(1)/final_views/,$(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib \
  $(1).v $(1)_slow.spef $(1)_fast.spef $(1)_func.sdc $(1)_shift.sdc $(1)_slow_arrivals.txt $(1)_typical_arrivals.txt $(1)_fast_arrivals.txt)
HANDOFF := $(foreach level,$(FLOW_LEVELS),$(call handoff_files,$(level)))

export PLATFORM_DIR THREADS

.PHONY: flow synth floorplan place cts groute route eco gds views final-views handoff FORCE
FORCE:

flow: gds
synth: $(foreach level,$(FLOW_LEVELS),build/$(level)/synth.v)
floorplan: $(foreach level,$(FLOW_LEVELS),build/$(level)/1_floorplan.odb)
place: $(foreach level,$(FLOW_LEVELS),build/$(level)/5_place.odb)
cts: $(foreach level,$(FLOW_LEVELS),build/$(level)/6_cts.odb)
groute: $(foreach level,$(FLOW_LEVELS),build/$(level)/7_groute.odb)
route: $(foreach level,$(FLOW_LEVELS),build/$(level)/8_route.odb)
eco: $(foreach level,$(FLOW_LEVELS),build/$(level)/9_eco.odb)
gds: $(foreach level,$(FLOW_LEVELS),build/$(level)/final.gds)
views: $(PORT_VIEWS)
final-views: $(PORT_FINAL_VIEWS)
handoff: $(HANDOFF)

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes. Its stamp
# holds their sha256 sums and is rewritten only when these differ.
# $(call stamp,STAMP,INPUTS)
stamp = @mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# $(call stage_env,LEVEL)
stage_env = LEVEL=$(1) BUILD_DIR=build/$(1)

# $(call flow_common,LEVEL)
flow_common = flow/load.tcl constraints/$(1).sdc flow/settings/$(1).tcl

# STAGES OF ONE LEVEL
# $(call level_rules,LEVEL,EXTRA_FLOORPLAN_INPUTS,SOURCES,EXTRA_CTS_INPUTS)
define level_rules

build/$(1)/synth.sha: FORCE
	$$(call stamp,$$@,$(3) constraints/$(1).sdc tools/synth.tcl)

build/$(1)/synth.v: build/$(1)/synth.sha
	$$(call synth_command,$(1),build/$(1),build/$(1)/synth.log)

build/$(1)/floorplan.sha: build/$(1)/synth.v $(2) FORCE
	$$(call stamp,$$@,build/$(1)/synth.v $(2) flow/floorplan.tcl $(call flow_common,$(1)))

build/$(1)/1_floorplan.odb: build/$(1)/floorplan.sha
	$$(call stage_env,$(1)) $$(call pnr_script,flow/floorplan.tcl,build/$(1)/floorplan.log)

build/$(1)/pins.sha: build/$(1)/1_floorplan.odb FORCE
	$$(call stamp,$$@,build/$(1)/1_floorplan.odb flow/pins.tcl $(call flow_common,$(1)))

build/$(1)/2_pins.odb: build/$(1)/pins.sha
	$$(call stage_env,$(1)) $$(call pnr_script,flow/pins.tcl,build/$(1)/pins.log)

build/$(1)/pdn.sha: build/$(1)/2_pins.odb FORCE
	$$(call stamp,$$@,build/$(1)/2_pins.odb flow/pdn.tcl $(call flow_common,$(1)))

build/$(1)/3_pdn.odb: build/$(1)/pdn.sha
	$$(call stage_env,$(1)) $$(call pnr_script,flow/pdn.tcl,build/$(1)/pdn.log)

build/$(1)/scan.sha: build/$(1)/3_pdn.odb FORCE
	$$(call stamp,$$@,build/$(1)/3_pdn.odb flow/scan.tcl flow/regions.tcl $(call flow_common,$(1)))

build/$(1)/4_scan.odb: build/$(1)/scan.sha
	$$(call stage_env,$(1)) $$(call pnr_script,flow/scan.tcl,build/$(1)/scan.log)

build/$(1)/place.sha: build/$(1)/4_scan.odb FORCE
	$$(call stamp,$$@,build/$(1)/4_scan.odb flow/place.tcl flow/regions.tcl flow/scan_mux.tcl $(call flow_common,$(1)))

build/$(1)/5_place.odb: build/$(1)/place.sha
	$$(call stage_env,$(1)) $$(call pnr_script,flow/place.tcl,build/$(1)/place.log)

build/$(1)/placed.def build/$(1)/placed.v: build/$(1)/5_place.odb

build/$(1)/cts.sha: build/$(1)/5_place.odb $(4) FORCE
	$$(call stamp,$$@,build/$(1)/5_place.odb $(4) flow/cts.tcl flow/scan_mux.tcl flow/sram_clock.tcl flow/scan_clock.tcl flow/clock_edges.tcl flow/port_buffers.tcl flow/corners.tcl tools/pnr_hooks.tcl $(call flow_common,$(1)))

build/$(1)/6_cts.odb: build/$(1)/cts.sha
	$$(call stage_env,$(1)) $$(call pnr_script,flow/cts.tcl,build/$(1)/cts.log)

build/$(1)/groute.sha: build/$(1)/6_cts.odb FORCE
	$$(call stamp,$$@,build/$(1)/6_cts.odb flow/groute.tcl flow/port_buffers.tcl flow/corners.tcl tools/pnr_hooks.tcl $(call flow_common,$(1)))

build/$(1)/7_groute.odb: build/$(1)/groute.sha
	$$(call stage_env,$(1)) $$(call pnr_script,flow/groute.tcl,build/$(1)/groute.log)

build/$(1)/route.sha: build/$(1)/7_groute.odb FORCE
	$$(call stamp,$$@,build/$(1)/7_groute.odb flow/route.tcl flow/corners.tcl tools/pnr_hooks.tcl $(call flow_common,$(1)))

build/$(1)/8_route.odb: build/$(1)/route.sha
	$$(call stage_env,$(1)) $$(call pnr_script,flow/route.tcl,build/$(1)/route.log)

build/$(1)/eco.sha: build/$(1)/8_route.odb FORCE
	$$(call stamp,$$@,build/$(1)/8_route.odb flow/eco.tcl flow/clock_edges.tcl flow/port_buffers.tcl flow/corners.tcl tools/pnr_hooks.tcl $(call flow_common,$(1)))

# The SPEF is left out of the stage's targets, since a layout with shorts
# gets none, and the flat timing check fails on its absence.
build/$(1)/9_eco.odb build/$(1)/final.def build/$(1)/final.v &: build/$(1)/eco.sha
	$$(call stage_env,$(1)) $$(call pnr_script,flow/eco.tcl,build/$(1)/eco.log)

endef

$(eval $(call level_rules,ibuf_port,,$(PORT_RTL),))
$(eval $(call level_rules,ibuf_top,$(PORT_VIEWS),$(FLOW_RTL),$(PORT_FINAL_VIEWS)))

# PARTITION VIEWS
# The top is floorplanned and placed against the placed partition's abstract
# and timing models, one session a corner.
build/ibuf_port/views.sha: build/ibuf_port/5_place.odb FORCE
	$(call stamp,$@,build/ibuf_port/5_place.odb flow/views.tcl flow/load.tcl constraints/ibuf_port.sdc)

build/ibuf_port/views/ibuf_port.lef build/ibuf_port/views/ibuf_port_slow.lib &: build/ibuf_port/views.sha
	VIEW_CORNER=slow VIEW_STAGE=5_place $(call stage_env,ibuf_port) $(call pnr_script,flow/views.tcl,build/ibuf_port/views_slow.log)

build/ibuf_port/views/ibuf_port_%.lib: build/ibuf_port/views.sha
	VIEW_CORNER=$* VIEW_STAGE=5_place $(call stage_env,ibuf_port) $(call pnr_script,flow/views.tcl,build/ibuf_port/views_$*.log)

# FINAL VIEWS
# From the routed level with extracted parasitics: the partition's feed the
# top's clock tree, routing and sign-off, and both levels' are handed over
# with the GDS. Timing views take one session a corner and the SDC one a
# mode.
# $(call final_view_rules,LEVEL,EXTRA_INPUTS)
define final_view_rules

build/$(1)/final_views.sha: build/$(1)/9_eco.odb $(2) FORCE
	$$(call stamp,$$@,build/$(1)/9_eco.odb $(2) flow/views.tcl flow/load.tcl constraints/$(1).sdc)

build/$(1)/final_views/$(1).lef build/$(1)/final_views/$(1)_slow.lib build/$(1)/final_views/$(1)_slow.spef build/$(1)/final_views/$(1).v \
  build/$(1)/final_views/$(1)_slow_arrivals.txt &: build/$(1)/final_views.sha
	VIEW_CORNER=slow VIEW_STAGE=9_eco VIEW_DIR=final_views $$(call stage_env,$(1)) $$(call pnr_script,flow/views.tcl,build/$(1)/final_views_slow.log)

build/$(1)/final_views/$(1)_typical.lib build/$(1)/final_views/$(1)_typical_arrivals.txt &: build/$(1)/final_views.sha
	VIEW_CORNER=typical VIEW_STAGE=9_eco VIEW_DIR=final_views $$(call stage_env,$(1)) $$(call pnr_script,flow/views.tcl,build/$(1)/final_views_typical.log)

build/$(1)/final_views/$(1)_fast.lib build/$(1)/final_views/$(1)_fast.spef build/$(1)/final_views/$(1)_fast_arrivals.txt &: build/$(1)/final_views.sha
	VIEW_CORNER=fast VIEW_STAGE=9_eco VIEW_DIR=final_views $$(call stage_env,$(1)) $$(call pnr_script,flow/views.tcl,build/$(1)/final_views_fast.log)

build/$(1)/final_sdc.sha: build/$(1)/final_views/$(1)_slow.spef $(2) FORCE
	$$(call stamp,$$@,build/$(1)/9_eco.odb build/$(1)/final_views/$(1)_slow.spef $(2) flow/view_sdc.tcl flow/load.tcl constraints/$(1).sdc)

build/$(1)/final_views/$(1)_func.sdc: build/$(1)/final_sdc.sha
	VIEW_MODE=func $$(call stage_env,$(1)) $$(call pnr_script,flow/view_sdc.tcl,build/$(1)/final_views_func.log)

build/$(1)/final_views/$(1)_shift.sdc: build/$(1)/final_sdc.sha
	VIEW_MODE=shift $$(call stage_env,$(1)) $$(call pnr_script,flow/view_sdc.tcl,build/$(1)/final_views_shift.log)

endef

$(eval $(call final_view_rules,ibuf_port,))
$(eval $(call final_view_rules,ibuf_top,$(PORT_FINAL_VIEWS)))

# GDS
# The cells' layouts are merged in by KLayout. The SRAMs have abstracts only.
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

build/ibuf_port/gds.sha: build/ibuf_port/final.def FORCE
	$(call stamp,$@,build/ibuf_port/final.def flow/gds.py)

build/ibuf_port/final.gds: build/ibuf_port/gds.sha
	$(PYTHON_EXE) flow/gds.py --def build/ibuf_port/final.def --top ibuf_port --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --out $@ > build/ibuf_port/gds.log 2>&1

build/ibuf_top/gds.sha: build/ibuf_top/final.def build/ibuf_port/final.gds FORCE
	$(call stamp,$@,build/ibuf_top/final.def build/ibuf_port/final.gds build/ibuf_port/final_views/ibuf_port.lef flow/gds.py)

build/ibuf_top/final.gds: build/ibuf_top/gds.sha
	$(PYTHON_EXE) flow/gds.py --def build/ibuf_top/final.def --top ibuf_top --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS) build/ibuf_port/final_views/ibuf_port.lef) \
	  $(addprefix --gds ,$(CELL_GDS) build/ibuf_port/final.gds) --abstract fakeram --abstract fakeregfile --out $@ > build/ibuf_top/gds.log 2>&1
