FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_CONFIG  := $(FLOW_ROOT)/flow/config.mk
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
FLOW_BUILD   := $(FLOW_ROOT)/build/pinios_cpr
FLOW_CORES   := 6
FLOW_HOME    ?= /opt/orfs/flow

# Every ORFS run sees the same settings and core count, so runs repeat exactly.
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
            NUM_CORES=$(FLOW_CORES) FLOW_SCRIPTS=$(FLOW_SCRIPTS)
FLOW_TIME = /usr/bin/time -f '%C: %e s, peak %M KB'
FLOW_SYNTH_NETLIST = $(FLOW_ROOT)/build/orfs/results/asap7/pinios_cpr/base/1_2_yosys.v

# RTL FREEZE
# The die outline (width and height in um) that every later layout keeps.
FROZEN_OUTLINE = 249.588 126.900

FLOW_SDC_FILES = $(FLOW_ROOT)/constraints/pinios_cpr.func.sdc $(FLOW_ROOT)/constraints/pinios_cpr.shift.sdc

.PHONY: synth floorplan place ci-place check-floorplan FLOW_FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/6_scan.odb
place: $(FLOW_BUILD)/7_place.odb

# INPUT DIGESTS
# A stage reruns when the content of its inputs changes, not their dates, so a fresh checkout
# or an untouched save does not start the flow again.
$(FLOW_BUILD)/%.inputs: FLOW_FORCE
	@mkdir -p $(@D)
	@sha256sum $(FLOW_INPUTS_$*) $(FLOW_CONFIG) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_INPUTS_1_synth      = $(wildcard $(FLOW_ROOT)/rtl/*.v) $(FLOW_SDC_FILES)
FLOW_INPUTS_2_floorplan  = $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC_FILES)
FLOW_INPUTS_3_macros     = $(FLOW_SCRIPTS)/macros.tcl
FLOW_INPUTS_4_pins       = $(FLOW_SCRIPTS)/pins.tcl
FLOW_INPUTS_5_pdn        = $(FLOW_SCRIPTS)/pdn.tcl
FLOW_INPUTS_6_scan       = $(FLOW_SCRIPTS)/scan.tcl
FLOW_INPUTS_7_1_global   = $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/stitch.tcl $(FLOW_SCRIPTS)/scan_util.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC_FILES)
FLOW_INPUTS_7_place      = $(FLOW_SCRIPTS)/detail_place.tcl $(FLOW_SCRIPTS)/spares.tcl $(FLOW_SCRIPTS)/spare_plan.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC_FILES)

# SYNTHESIS
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.inputs
	$(FLOW_ORFS) clean_synth
	$(FLOW_TIME) $(FLOW_ORFS) $(FLOW_SYNTH_NETLIST)
	cp $(FLOW_SYNTH_NETLIST) $@
	cp $(FLOW_ROOT)/build/orfs/reports/asap7/pinios_cpr/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt

# OPENROAD STAGES
# Each stage reads the database of the one before and saves its own.
define flow_stage
$(FLOW_BUILD)/$(1).odb: $(2) $(FLOW_BUILD)/$(1).inputs
	$(FLOW_TIME) $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/$(3).tcl RUN_LOG_NAME_STEM=$(1)
endef

$(eval $(call flow_stage,2_floorplan,$(FLOW_BUILD)/1_synth.v,floorplan))
$(eval $(call flow_stage,3_macros,$(FLOW_BUILD)/2_floorplan.odb,macros))
$(eval $(call flow_stage,4_pins,$(FLOW_BUILD)/3_macros.odb,pins))
$(eval $(call flow_stage,5_pdn,$(FLOW_BUILD)/4_pins.odb,pdn))
$(eval $(call flow_stage,6_scan,$(FLOW_BUILD)/5_pdn.odb,scan))
$(eval $(call flow_stage,7_1_global,$(FLOW_BUILD)/6_scan.odb,global_place))
$(eval $(call flow_stage,7_place,$(FLOW_BUILD)/7_1_global.odb,detail_place))

# CHECKS
check-floorplan: $(FLOW_BUILD)/7_place.odb
	CHECK_DB=$< CHECK_CONFIG=$(FLOW_CONFIG) CHECK_OUTLINE='$(FROZEN_OUTLINE)' openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

ci-place: $(FLOW_BUILD)/7_1_global.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_place.tcl RUN_LOG_NAME_STEM=7_check CHECK_DB=$< CHECK_SDC_FILES="$(FLOW_SDC_FILES)"
	CHECK_DB=$< CHECK_CONFIG=$(FLOW_CONFIG) CHECK_OUTLINE='$(FROZEN_OUTLINE)' openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl
