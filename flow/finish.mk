FINISH_CORES := 12
FINISH_CHECKS := $(FLOW_BUILD)/checks
FINISH_VIEWS  := $(FLOW_BUILD)/views
FINISH_LOGS   := $(FLOW_ROOT)/build/orfs/logs/asap7/pinios_cpr/base

# CLOCK TREE
# The trunk splits the core into strips of about this width, each fed from one tap.
CTS_STRIP_WIDTH       = 60
# The tree is built from SLVT cells. At 0.63 V they take about a fifth off every stage, and the
# few hundred of them leave the SLVT share well under its limit.
CTS_ROOT_BUFFER       = BUFx24_ASAP7_75t_SL
CTS_TRUNK_BUFFER      = BUFx16f_ASAP7_75t_SL
CTS_TAP_BUFFER        = BUFx12f_ASAP7_75t_SL
CTS_GATE_CELL         = ICGx4_ASAP7_75t_SL
CTS_LEAF_BUFFERS      = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_DELAY_BUFFER      = BUFx2_ASAP7_75t_SL
CTS_CLUSTER_SIZE      = 30
CTS_CLUSTER_DIAMETER  = 40
CTS_BALANCE_TOLERANCE = 8
CTS_BALANCE_ROUNDS    = 6
CTS_BALANCE_CEILING   = 290

# REPAIR
# Hold is repaired after global route, whose estimate lies closest to extraction. On the frozen
# RTL's layout, extracted hold at FF read up to 12.9 ps below the global-route figure at the 6,019
# endpoints within 30 ps of failing (median 1.1 ps, 1% beyond 5.5 ps), so the margin is 13 ps. The
# shift-mode repair after the tree uses the same margin.
HOLD_SLACK_MARGIN = 13
SLVT_SHARE_BUDGET = 25

# ROUTING
ROUTING_LAYER_ADJUSTMENT = 0.25
MIN_CLK_ROUTING_LAYER    = M4

# ECO
# A port still without its cell gets one here (ports.tcl). Hold that misses this margin at FF on
# the routed wires is repaired here.
ECO_HOLD_MARGIN = 3
# Slew and capacitance misses on the routed wires are repaired with this margin (percent), since the
# sign-off extraction reads them a little differently.
ECO_SLEW_MARGIN = 5

FINISH_VARIABLES = CTS_STRIP_WIDTH CTS_ROOT_BUFFER CTS_TRUNK_BUFFER CTS_TAP_BUFFER CTS_GATE_CELL CTS_LEAF_BUFFERS \
  CTS_DELAY_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BALANCE_TOLERANCE CTS_BALANCE_ROUNDS CTS_BALANCE_CEILING \
  HOLD_SLACK_MARGIN SLVT_SHARE_BUDGET ROUTING_LAYER_ADJUSTMENT MIN_CLK_ROUTING_LAYER
ECO_VARIABLES = ECO_HOLD_MARGIN ECO_SLEW_MARGIN

FINISH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  NUM_CORES=$(FINISH_CORES) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
  SHIFT_SDC_FILE=$(FLOW_ROOT)/constraints/pinios_cpr.shift.sdc \
  $(foreach name,$(FINISH_VARIABLES) $(ECO_VARIABLES),$(name)='$($(name))')

.PHONY: cts route eco final views own-checks column-timing signoff

cts: $(FLOW_BUILD)/8_cts.odb
route: $(FLOW_BUILD)/9_route.odb
eco: $(FLOW_BUILD)/9_eco.odb
final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds
views: $(FINISH_VIEWS)/pinios_cpr.lef $(foreach corner,SS TT FF,$(FINISH_VIEWS)/pinios_cpr_$(corner).lib $(FINISH_VIEWS)/pinios_cpr_$(corner)_early.lib) \
  $(foreach kind,gds v spef sdc,$(FINISH_VIEWS)/pinios_cpr.$(kind))

# The settings above and the thread count are written to files whose content the stages digest:
# a change to a clock tree or routing setting reruns the finishing stages from the tree, a change
# to an ECO setting reruns the ECO, and an edit elsewhere in this file reruns nothing.
FINISH_SETTINGS = $(FLOW_BUILD)/finish.settings
ECO_SETTINGS    = $(FLOW_BUILD)/eco.settings
$(FINISH_SETTINGS): FLOW_FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,FINISH_CORES $(FINISH_VARIABLES),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_SETTINGS): FLOW_FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$(ECO_VARIABLES),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/8_cts.inputs: $(FINISH_SETTINGS)
$(FLOW_BUILD)/9_eco.inputs: $(ECO_SETTINGS)

FLOW_INPUTS_8_cts   = $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/restitch.tcl $(FLOW_SCRIPTS)/scan_util.tcl $(FLOW_SCRIPTS)/shift_hold.tcl $(FLOW_SCRIPTS)/finish_util.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC_FILES) $(FINISH_SETTINGS)
FLOW_INPUTS_9_route = $(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/ports.tcl $(FLOW_SCRIPTS)/finish_util.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC_FILES)
FLOW_INPUTS_9_eco   = $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/ports.tcl $(FLOW_SCRIPTS)/finish_util.tcl $(FLOW_SDC_FILES) $(ECO_SETTINGS)
FLOW_INPUTS_final   = $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/finish_util.tcl $(FLOW_SDC_FILES)

# CLOCK TREE AND ROUTING
$(FLOW_BUILD)/8_cts.odb: $(FLOW_BUILD)/7_place.odb $(FLOW_BUILD)/8_cts.inputs
	$(FLOW_TIME) $(FINISH_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/cts.tcl RUN_LOG_NAME_STEM=8_cts
	$(FLOW_TIME) $(FINISH_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/shift_hold.tcl RUN_LOG_NAME_STEM=8_shift_hold

$(FLOW_BUILD)/9_route.odb: $(FLOW_BUILD)/8_cts.odb $(FLOW_BUILD)/9_route.inputs
	$(FLOW_TIME) $(FINISH_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/route.tcl RUN_LOG_NAME_STEM=9_route

# ECO ON THE ROUTED DATABASE
# The last fixes are made on the routed database, so that only the nets that they touch are
# routed again. The edits (eco.tcl) and the route (eco_route.tcl) run in sessions of their own.
# When the router stops with DRT-1231 on a pin, that pin's net is routed again from its guides in
# a new session (eco_route.tcl says why), at most three times.
$(FLOW_BUILD)/9_eco.odb: $(FLOW_BUILD)/9_route.odb $(FLOW_BUILD)/9_eco.inputs
	$(FLOW_TIME) $(FINISH_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=9_extract
	$(FLOW_TIME) $(FINISH_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=9_eco
	@rm -f $(FLOW_BUILD)/9_eco_reroute.txt; \
	for attempt in 1 2 3 4; do \
	  if $(FLOW_TIME) $(FINISH_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_route.tcl RUN_LOG_NAME_STEM=9_eco_route_$$attempt; then exit 0; fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point$$/\1/p' $(FINISH_LOGS)/9_eco_route_$$attempt.log | head -n 1); \
	  if [ -z "$$pin" ]; then exit 1; fi; \
	  echo "the router stopped at $$pin: routing its net again in a new session"; \
	  echo "$$pin" >> $(FLOW_BUILD)/9_eco_reroute.txt; \
	done; exit 1

# The GDS is streamed in the same step as the final database, so the two always agree.
$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/final.sdc &: $(FLOW_BUILD)/9_eco.odb $(FLOW_BUILD)/final.inputs
	$(FLOW_TIME) $(FINISH_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/finish.tcl RUN_LOG_NAME_STEM=10_final

# HAND-OFF VIEWS
# The timing models read constraints without the input driving cell, which the model writer
# would otherwise count into every arc.
$(FINISH_VIEWS)/pinios_cpr.model.sdc: $(FLOW_ROOT)/constraints/pinios_cpr.func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# Each corner gives a late view and an early one, both moved onto the block's timing with the
# sign-off derates.
define view_corner
$(FINISH_VIEWS)/pinios_cpr_$(1).lib $(FINISH_VIEWS)/pinios_cpr_$(1)_early.lib &: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef \
    $(FINISH_VIEWS)/pinios_cpr.model.sdc $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/derate_views.py $(FLOW_ROOT)/scripts/check_liberty.tcl
	$(FLOW_TIME) $(FINISH_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=11_views_$(1) \
	  VIEW_CORNER=$(1) VIEW_DIR=$(FINISH_VIEWS)
	$(FLOW_TIME) $(PYTHON) $(FLOW_SCRIPTS)/derate_views.py --corner $(1) --views $(FINISH_VIEWS) \
	  --netlist $(FLOW_BUILD)/final.v --spef $(FLOW_BUILD)/final.spef --work $(FINISH_CHECKS)/derate
endef
$(foreach corner,SS TT FF,$(eval $(call view_corner,$(corner))))

# The abstract is written in the slow corner's session.
$(FINISH_VIEWS)/pinios_cpr.lef: $(FINISH_VIEWS)/pinios_cpr_SS.lib
	test -s $@

$(FINISH_VIEWS)/pinios_cpr.%: $(FLOW_BUILD)/final.%
	@mkdir -p $(@D)
	cp $< $@

# OWN CHECKS
# Figures that signoff does not measure. Each check prints one PASS or FAIL line, and every one
# runs even when an earlier one fails.
FINISH_OWN_CHECKS = \
  $(FINISH_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=12_check_clock_tree \
    CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_SPEF=$(FLOW_BUILD)/final.spef || status=1; \
  $(PYTHON) scripts/check_vt_share.py $(FLOW_BUILD)/final.v || status=1; \
  $(PYTHON) scripts/check_liberty.py --views $(FINISH_VIEWS) --netlist $(FLOW_BUILD)/final.v \
    --spef $(FLOW_BUILD)/final.spef --work $(FINISH_CHECKS)/liberty || status=1; \
  $(PYTHON) scripts/check_scan.py --netlist $(FLOW_BUILD)/final.v --work $(FINISH_CHECKS)/scan || status=1; \
  CHECK_DB=$(FLOW_BUILD)/final.odb openroad -no_init -exit $(FLOW_ROOT)/scripts/check_spares.tcl || status=1;

own-checks: final views
	@mkdir -p $(FINISH_CHECKS)
	@status=0; $(FINISH_OWN_CHECKS) exit $$status

# COLUMN TIMING
# Two abutted sites timed flat and through the views, outside the own checks.
column-timing: final views
	@mkdir -p $(FINISH_CHECKS)
	$(PYTHON) scripts/check_column_timing.py $(FINISH_CHECKS)/column_timing.tsv --work $(FINISH_CHECKS)/column_timing \
	  --netlist $(FLOW_BUILD)/final.v --spef $(FLOW_BUILD)/final.spef --views $(FINISH_VIEWS)

# SIGN-OFF
# The base layout is signed off through the metal revisions made on it (eco/revisions.mk). Each
# revision's full signoff run and own checks run, and the target fails if any does.
# SIGNOFF_FLAGS takes --record, which renews runs/signoff.csv from the run, or --release.
# The revisions' layouts and views are built first, side by side under -j; the sign-off runs then
# go one at a time, since two together need more memory than the machine's 47 GB.
SIGNOFF_FLAGS ?=
SIGNOFF_INPUTS := $(foreach revision,reva revb,$(revision)-final $(revision)-views $(revision)-synth $(revision)-root)
signoff:
	@$(MAKE) --no-print-directory $(SIGNOFF_INPUTS)
	@status=0; \
	$(MAKE) --no-print-directory reva-signoff || status=1; \
	$(MAKE) --no-print-directory revb-signoff || status=1; \
	exit $$status

# SPARE CHECK ON FAULTY DATABASES
# The spare check of the own checks, seen failing on a copy of the final database with one cluster
# removed, on one with one spare connected, and on one with a ring register moved far from every
# cluster.
.PHONY: spare-check-faults
spare-check-faults: $(FLOW_BUILD)/final.odb
	sh scripts/spare_check_faults.sh $(FLOW_BUILD)/final.odb $(FINISH_CHECKS)/spare_faults

# SPARE REACH AND FIX COST
# Each clk control register's setup slack at the slow corner with its D net led through one and
# through two buffers of the nearest cluster, on placement-estimated parasitics of the final
# database (scripts/report_spare_reach.tcl). A report, not a check.
.PHONY: spare-reach
spare-reach: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FINISH_CHECKS)
	$(FINISH_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/report_spare_reach.tcl RUN_LOG_NAME_STEM=12_spare_reach \
	  CHECK_DB=$(FLOW_BUILD)/final.odb
	grep -A1000 '^spare fix cost' $(FINISH_LOGS)/12_spare_reach.log > $(FINISH_CHECKS)/spare_reach.txt
	grep -q '^non-negative setup slack:' $(FINISH_CHECKS)/spare_reach.txt

# SPARE MAP
# One line per spare cluster of the final database, for the integration notes.
.PHONY: spare-map
spare-map: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FINISH_CHECKS)
	CHECK_DB=$(FLOW_BUILD)/final.odb MAP_FILE=$(FINISH_CHECKS)/spare_map.csv \
	  openroad -no_init -exit $(FLOW_ROOT)/scripts/report_spare_map.tcl
