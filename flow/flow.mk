include tools/tools.mk

# SETTINGS
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_LEVELS := ibuf_port ibuf_top
FLOW_RTL := $(sort $(wildcard rtl/*.sv))
PORT_VIEWS := $(addprefix build/ibuf_port/views/,ibuf_port.lef ibuf_port_slow.lib ibuf_port_typical.lib ibuf_port_fast.lib)

export PLATFORM_DIR THREADS

.PHONY: flow synth floorplan place views FORCE
FORCE:

flow: place
synth: $(foreach level,$(FLOW_LEVELS),build/$(level)/synth.v)
floorplan: $(foreach level,$(FLOW_LEVELS),build/$(level)/1_floorplan.odb)
place: $(foreach level,$(FLOW_LEVELS),build/$(level)/5_place.odb)
views: $(PORT_VIEWS)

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
# $(call level_rules,LEVEL,EXTRA_FLOORPLAN_INPUTS)
define level_rules

build/$(1)/synth.sha: FORCE
	$$(call stamp,$$@,$(FLOW_RTL) constraints/$(1).sdc tools/synth.tcl)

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
	$$(call stamp,$$@,build/$(1)/4_scan.odb flow/place.tcl flow/regions.tcl $(call flow_common,$(1)))

build/$(1)/5_place.odb: build/$(1)/place.sha
	$$(call stage_env,$(1)) $$(call pnr_script,flow/place.tcl,build/$(1)/place.log)

build/$(1)/placed.def build/$(1)/placed.v: build/$(1)/5_place.odb

endef

$(eval $(call level_rules,ibuf_port,))
$(eval $(call level_rules,ibuf_top,$(PORT_VIEWS)))

# PARTITION VIEWS
# The top is floorplanned and placed against the placed partition's abstract
# and timing models, one session a corner.
build/ibuf_port/views.sha: build/ibuf_port/5_place.odb FORCE
	$(call stamp,$@,build/ibuf_port/5_place.odb flow/views.tcl flow/load.tcl constraints/ibuf_port.sdc)

build/ibuf_port/views/ibuf_port.lef build/ibuf_port/views/ibuf_port_slow.lib &: build/ibuf_port/views.sha
	VIEW_CORNER=slow VIEW_STAGE=5_place $(call stage_env,ibuf_port) $(call pnr_script,flow/views.tcl,build/ibuf_port/views_slow.log)

build/ibuf_port/views/ibuf_port_%.lib: build/ibuf_port/views.sha
	VIEW_CORNER=$* VIEW_STAGE=5_place $(call stage_env,ibuf_port) $(call pnr_script,flow/views.tcl,build/ibuf_port/views_$*.log)
