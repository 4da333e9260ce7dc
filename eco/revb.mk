# REVISION B
# Revision B is revision A's layout with one functional change made in metal only. Its RTL, model,
# testbench and vectors are revision A's with the patches below applied to a copy in build/revb/src;
# revision A's own files never change.
REVB_ROOT    := $(FLOW_ROOT)/build/revb
REVB_SRC     := $(REVB_ROOT)/src
REVB_PATCHES := $(wildcard $(FLOW_ROOT)/eco/*.patch)
REVB_COPIED  := rtl sim tb model tests

.PHONY: revb-src

revb-src: $(REVB_SRC)/.patched

# The copy is remade whenever a patch or a copied file changes.
$(REVB_SRC)/.patched: $(REVB_PATCHES) $(shell find $(addprefix $(FLOW_ROOT)/,$(REVB_COPIED)) -type f 2>/dev/null)
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cd $(FLOW_ROOT) && cp -r $(REVB_COPIED) $(REVB_SRC)/
	for patch in $(REVB_PATCHES); do patch -d $(REVB_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# Revision A's settings, run as the ORFS variant revb. The netlist is the reference that revision B's
# layout is compared with; no cell of it is placed.
REVB_ORFS = $(FLOW_ORFS) FLOW_VARIANT=revb VERILOG_FILES="$(sort $(wildcard $(REVB_SRC)/rtl/*.v))"
REVB_SYNTH_NETLIST = $(FLOW_ROOT)/build/orfs/results/asap7/pinios_cpr/revb/1_2_yosys.v

.PHONY: revb-synth
revb-synth: $(REVB_ROOT)/1_synth.v

$(REVB_ROOT)/%.inputs: FLOW_FORCE
	@mkdir -p $(@D)
	@sha256sum $(REVB_INPUTS_$*) $(FLOW_CONFIG) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

REVB_INPUTS_1_synth = $(wildcard $(REVB_SRC)/rtl/*.v) $(FLOW_SDC_FILES)

# The digest reads the patched files, so the copy is made first.
$(REVB_ROOT)/1_synth.inputs: $(REVB_SRC)/.patched
$(REVB_ROOT)/1_synth.v: $(REVB_ROOT)/1_synth.inputs
	$(REVB_ORFS) clean_synth
	$(FLOW_TIME) $(REVB_ORFS) $(REVB_SYNTH_NETLIST)
	cp $(REVB_SYNTH_NETLIST) $@
	cp $(FLOW_ROOT)/build/orfs/reports/asap7/pinios_cpr/revb/synth_stat.txt $(REVB_ROOT)/1_synth_stat.txt

# METAL-ONLY ECO ON REVISION A'S FINAL DATABASE
# The patch connects spare cells (eco/hold_patch.tcl, applied by eco/scripts/apply_patch.tcl), the
# router then routes only the changed nets on M2 to M5 with every other wire held
# (eco/scripts/route_held.py), and the new wires are spliced into the patched database
# (eco/scripts/splice_wires.py). Revision A's finishing and view scripts then run on the result.
REVB_LAYOUT  := $(REVB_ROOT)/layout
REVB_PATCH   := $(REVB_LAYOUT)/patch
REVB_VIEWS   := $(REVB_LAYOUT)/views
REVB_CHECKS  := $(REVB_LAYOUT)/checks
REVB_SCRIPTS := $(FLOW_ROOT)/eco/scripts
REVB_FINISH  = $(FINISH_ORFS) FLOW_VARIANT=revb BLOCK_DIR=$(REVB_LAYOUT)
REVB_LOGS    := $(FLOW_ROOT)/build/orfs/logs/asap7/pinios_cpr/revb

REVB_INPUTS_patch = $(FLOW_ROOT)/eco/hold_patch.tcl $(REVB_SCRIPTS)/apply_patch.tcl $(FLOW_BUILD)/final.odb
REVB_INPUTS_route = $(REVB_SCRIPTS)/trim_pins.py $(REVB_SCRIPTS)/route_held.py $(REVB_SCRIPTS)/splice_wires.py $(REVB_SCRIPTS)/wire_shapes.py

.PHONY: revb-eco revb-final revb-views
revb-eco: $(REVB_LAYOUT)/9_eco.odb
revb-final: $(REVB_LAYOUT)/final.odb
revb-views: $(REVB_VIEWS)/pinios_cpr.lef $(foreach corner,SS TT FF,$(REVB_VIEWS)/pinios_cpr_$(corner).lib $(REVB_VIEWS)/pinios_cpr_$(corner)_early.lib) \
  $(foreach kind,gds v spef sdc,$(REVB_VIEWS)/pinios_cpr.$(kind))

$(REVB_PATCH)/patched.odb: $(REVB_ROOT)/patch.inputs $(FLOW_BUILD)/final.odb
	@mkdir -p $(REVB_PATCH) $(REVB_LAYOUT)/reports
	$(FLOW_TIME) $(REVB_FINISH) run RUN_SCRIPT=$(REVB_SCRIPTS)/apply_patch.tcl RUN_LOG_NAME_STEM=12_patch \
	  ECO_START_DB=$(FLOW_BUILD)/final.odb ECO_PATCH=$(FLOW_ROOT)/eco/hold_patch.tcl ECO_OUT_DIR=$(REVB_PATCH)

# The nets that only lose a pin and run above M5 keep their wires less the via on that pin
# (eco/scripts/trim_pins.py); every other changed net is routed again from nothing in a scratch
# session, in which the router's incremental mode leaves every other wire as it is, and only the
# changed nets' wires are copied into the patched database.
$(REVB_LAYOUT)/9_eco.odb: $(REVB_PATCH)/patched.odb $(REVB_ROOT)/route.inputs
	$(FLOW_TIME) $(REVB_FINISH) run RUN_SCRIPT=$(REVB_SCRIPTS)/trim_pins.py RUN_LOG_NAME_STEM=12_trim \
	  ECO_PATCHED_DB=$(REVB_PATCH)/patched.odb ECO_TRIMMED_NETS=$(REVB_PATCH)/trimmed_nets.txt \
	  ECO_TRIMMED_DB=$(REVB_PATCH)/trimmed.odb
	$(FLOW_TIME) $(REVB_FINISH) run RUN_SCRIPT=$(REVB_SCRIPTS)/route_held.py RUN_LOG_NAME_STEM=12_route_held \
	  ECO_PATCHED_DB=$(REVB_PATCH)/trimmed.odb ECO_CHANGED_NETS=$(REVB_PATCH)/changed_nets.txt \
	  ECO_WORK_DIR=$(REVB_LAYOUT)/route
	$(FLOW_TIME) $(REVB_FINISH) run RUN_SCRIPT=$(REVB_SCRIPTS)/splice_wires.py RUN_LOG_NAME_STEM=12_splice \
	  ECO_PATCHED_DB=$(REVB_PATCH)/trimmed.odb ECO_CHANGED_NETS=$(REVB_PATCH)/changed_nets.txt \
	  ECO_SCRATCH_DB=$(REVB_LAYOUT)/route/scratch_routed.odb ECO_ROUTED_DB=$(REVB_LAYOUT)/9_eco.odb

# The GDS is streamed in the same step as the final database, so the two always agree.
$(REVB_LAYOUT)/final.odb $(REVB_LAYOUT)/final.gds $(REVB_LAYOUT)/final.v $(REVB_LAYOUT)/final.spef $(REVB_LAYOUT)/final.sdc &: $(REVB_LAYOUT)/9_eco.odb $(FLOW_BUILD)/final.inputs
	$(FLOW_TIME) $(REVB_FINISH) run RUN_SCRIPT=$(FLOW_SCRIPTS)/finish.tcl RUN_LOG_NAME_STEM=13_final

$(REVB_VIEWS)/pinios_cpr.model.sdc: $(FINISH_VIEWS)/pinios_cpr.model.sdc
	@mkdir -p $(@D)
	cp $< $@

define revb_view_corner
$(REVB_VIEWS)/pinios_cpr_$(1).lib $(REVB_VIEWS)/pinios_cpr_$(1)_early.lib &: $(REVB_LAYOUT)/final.odb $(REVB_LAYOUT)/final.v $(REVB_LAYOUT)/final.spef \
    $(REVB_VIEWS)/pinios_cpr.model.sdc $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/derate_views.py $(FLOW_ROOT)/scripts/check_liberty.tcl
	$(FLOW_TIME) $(REVB_FINISH) run RUN_SCRIPT=$(FLOW_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=14_views_$(1) \
	  VIEW_CORNER=$(1) VIEW_DIR=$(REVB_VIEWS)
	$(FLOW_TIME) $(PYTHON) $(FLOW_SCRIPTS)/derate_views.py --corner $(1) --views $(REVB_VIEWS) \
	  --netlist $(REVB_LAYOUT)/final.v --spef $(REVB_LAYOUT)/final.spef --work $(REVB_CHECKS)/derate
endef
$(foreach corner,SS TT FF,$(eval $(call revb_view_corner,$(corner))))

$(REVB_VIEWS)/pinios_cpr.lef: $(REVB_VIEWS)/pinios_cpr_SS.lib
	test -s $@

$(REVB_VIEWS)/pinios_cpr.%: $(REVB_LAYOUT)/final.%
	@mkdir -p $(@D)
	cp $< $@

# FUNCTION CHECKS OF THE PATCHED COPY
# Revision A's own check scripts and makefiles name rtl/, tb/, sim/, tests/ and design.json from
# the directory they run in, so revision B's copies of them run in a root of their own, whose
# folders point into the patched copy and whose design.json is revision B's.
REVB_RUN_ROOT := $(REVB_ROOT)/root
REVB_CORES ?= 4

.PHONY: revb-root revb-bench revb-xcheck revb-clock-gates revb-column

revb-root: $(REVB_RUN_ROOT)/.made

$(REVB_RUN_ROOT)/.made: $(REVB_SRC)/.patched $(FLOW_ROOT)/eco/design.json
	rm -rf $(REVB_RUN_ROOT)
	mkdir -p $(REVB_RUN_ROOT)/build/revb
	for folder in rtl sim tb tests model; do ln -s $(REVB_SRC)/$$folder $(REVB_RUN_ROOT)/$$folder; done
	ln -s $(REVB_SRC) $(REVB_RUN_ROOT)/build/revb/src
	cp $(FLOW_ROOT)/eco/design.json $(REVB_RUN_ROOT)/design.json
	touch $@

revb-bench: $(REVB_SRC)/.patched
	$(SIGNOFF) run signoff/pinios_cpr_revb.toml --only lock,design,bench -j $(REVB_CORES) --out build/signoff/revb_bench

revb-xcheck: revb-root
	cd $(REVB_RUN_ROOT) && sh $(FLOW_ROOT)/scripts/run_xcheck.sh

revb-clock-gates: revb-root
	$(MAKE) --no-print-directory -C $(REVB_RUN_ROOT) -f $(REVB_SRC)/tb/clock_gates.mk clock-gates PYTHON=$(PYTHON)

revb-column: revb-root
	$(MAKE) --no-print-directory -C $(REVB_RUN_ROOT) -f $(REVB_SRC)/tb/column.mk column COLUMN_REPORT=$(REVB_ROOT)/column.txt

# OWN CHECKS OF REVISION B
# Revision A's own checks on revision B's database, netlist, parasitics and views. The spare check
# takes the list of used spares that the patch stage wrote.
REVB_OWN_CHECKS = \
  $(REVB_FINISH) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=15_check_clock_tree \
    CHECK_DB=$(REVB_LAYOUT)/final.odb CHECK_SPEF=$(REVB_LAYOUT)/final.spef || status=1; \
  $(PYTHON) scripts/check_vt_share.py $(REVB_LAYOUT)/final.v || status=1; \
  $(PYTHON) scripts/check_liberty.py --views $(REVB_VIEWS) --netlist $(REVB_LAYOUT)/final.v \
    --spef $(REVB_LAYOUT)/final.spef --work $(REVB_CHECKS)/liberty || status=1; \
  $(PYTHON) scripts/check_scan.py --netlist $(REVB_LAYOUT)/final.v --work $(REVB_CHECKS)/scan || status=1; \
  CHECK_DB=$(REVB_LAYOUT)/final.odb CHECK_SPARES_USED=$(REVB_PATCH)/spares_used.txt \
    openroad -no_init -exit $(FLOW_ROOT)/scripts/check_spares.tcl || status=1; \
  CHECK_DB=$(REVB_LAYOUT)/final.odb CHECK_CONFIG=$(FLOW_CONFIG) CHECK_OUTLINE='$(FROZEN_OUTLINE)' \
    openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl || status=1; \
  $(MAKE) --no-print-directory revb-xcheck || status=1; \
  $(MAKE) --no-print-directory revb-clock-gates || status=1;

.PHONY: revb-own-checks revb-column-timing revb-touched revb-signoff

revb-own-checks: revb-final revb-views
	@mkdir -p $(REVB_CHECKS)
	@status=0; $(REVB_OWN_CHECKS) exit $$status

# Two abutted revision B sites timed flat and through revision B's views.
revb-column-timing: revb-final revb-views
	@mkdir -p $(REVB_CHECKS)
	$(PYTHON) scripts/check_column_timing.py $(REVB_CHECKS)/column_timing.tsv --work $(REVB_CHECKS)/column_timing \
	  --netlist $(REVB_LAYOUT)/final.v --spef $(REVB_LAYOUT)/final.spef --views $(REVB_VIEWS)

# Setup at the slow corner and hold at the fast corner at every existing load of the nets and clock
# leaves that the patch taps, in revision A and in revision B, one corner a session.
REVB_TOUCHED := $(REVB_CHECKS)/touched
# The update valid, whose reset input is rewired, and the read-back bit, whose D net is. The
# database keeps a backslash before each bracket of a register's name, which no get_cells pattern
# matches, so the brackets are matched by '?'.
REVB_ENDPOINTS = u_smoother/step_valid* u_ring/ring_out_data?5?*
revb-touched: revb-final
	@mkdir -p $(REVB_TOUCHED)
	for corner in slow fast; do \
	  $(REVB_FINISH) run RUN_SCRIPT=$(REVB_SCRIPTS)/report_touched.tcl RUN_LOG_NAME_STEM=15_touched_a_$$corner \
	    CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_SPEF=$(FLOW_BUILD)/final.spef CHECK_CORNER=$$corner \
	    TOUCHED_LIST=$(REVB_PATCH)/tapped_nets.csv TOUCHED_ENDPOINTS='$(REVB_ENDPOINTS)' TOUCHED_OUT=$(REVB_TOUCHED)/a_$$corner.csv || exit 1; \
	  $(REVB_FINISH) run RUN_SCRIPT=$(REVB_SCRIPTS)/report_touched.tcl RUN_LOG_NAME_STEM=15_touched_b_$$corner \
	    CHECK_DB=$(REVB_LAYOUT)/final.odb CHECK_SPEF=$(REVB_LAYOUT)/final.spef CHECK_CORNER=$$corner \
	    TOUCHED_LIST=$(REVB_PATCH)/tapped_nets.csv TOUCHED_ENDPOINTS='$(REVB_ENDPOINTS)' TOUCHED_OUT=$(REVB_TOUCHED)/b_$$corner.csv || exit 1; \
	done
	$(PYTHON) $(REVB_SCRIPTS)/compare_touched.py $(REVB_TOUCHED) > $(REVB_TOUCHED)/summary.txt
	cat $(REVB_TOUCHED)/summary.txt

# The sign-off run and the own checks of revision B; 'make signoff' runs this after revision A's.
revb-signoff: revb-final revb-views revb-synth revb-root
	@mkdir -p $(REVB_CHECKS)
	@status=0; $(SIGNOFF) run signoff/pinios_cpr_revb.toml -j $(FINISH_CORES) $(SIGNOFF_FLAGS) || status=1; \
	  $(REVB_OWN_CHECKS) exit $$status

FINISH_OWN_CHECKS += $(MAKE) --no-print-directory revb-signoff || status=1;

# The model's own tests in the patched copy, revision A's vectors and the new ones included.
.PHONY: revb-test-model
revb-test-model: $(REVB_SRC)/.patched
	cd $(REVB_SRC) && OMP_NUM_THREADS=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# Every net outside the patch's list keeps its wires, every shape on V5 and above stays, and each
# routed net's layers are listed (eco/scripts/compare_wires.py); the sign-off run's frozen check
# judges the same with its own comparison.
.PHONY: revb-compare
revb-compare: revb-final
	@mkdir -p $(REVB_CHECKS)
	cat $(REVB_PATCH)/changed_nets.txt > $(REVB_CHECKS)/compared_nets.txt
	cut -d' ' -f1 $(REVB_PATCH)/trimmed_nets.txt >> $(REVB_CHECKS)/compared_nets.txt
	$(REVB_FINISH) run RUN_SCRIPT=$(REVB_SCRIPTS)/compare_wires.py RUN_LOG_NAME_STEM=15_compare \
	  ECO_REFERENCE_DB=$(FLOW_BUILD)/final.odb ECO_ROUTED_DB=$(REVB_LAYOUT)/final.odb \
	  ECO_CHANGED_NETS=$(REVB_CHECKS)/compared_nets.txt

# LAYOUT PICTURE
# runs/img/revb_change.png: the used spares (squares) and the routed nets of revision B.
.PHONY: revb-picture
revb-picture: revb-final
	@mkdir -p $(REVB_CHECKS)
	cat $(REVB_PATCH)/changed_nets.txt $(REVB_PATCH)/trimmed_nets.txt > $(REVB_CHECKS)/picture_nets.txt
	QT_QPA_PLATFORM=offscreen BLOCK_DIR=$(REVB_LAYOUT) PICTURE_RESOLUTION=0.15 PICTURE_FILE=$(FLOW_ROOT)/runs/img/revb_change.png \
	  PICTURE_NETS=$(REVB_CHECKS)/picture_nets.txt PICTURE_SPARES=$(REVB_PATCH)/spares_used.txt \
	  openroad -no_init -exit $(REVB_SCRIPTS)/picture_revb.tcl
