# METAL REVISIONS
# The base layout is built from rtl/ and the flow's scripts, which stay as frozen. Each revision is
# that layout with changes made in metal only. A change is a folder of eco/ with patches to the
# RTL, model, testbench and vectors and a file of gates that connect spare cells. A revision's
# copy of the sources in build/NAME/src has its changes' patches applied in order; the base's own
# files never change.
#   revision A: the reset gate on in_ready (eco/reset)
#   revision B: the adaptation hold and the reset gate (eco/hold, eco/reset)
ECO_SCRIPTS := $(FLOW_ROOT)/eco/scripts
ECO_COPIED  := rtl sim tb model tests
ECO_CORES   ?= 4

# Setup at the slow corner and hold at the fast corner are read at these registers as well as at
# every existing load of the nets and clock leaves that a patch taps. The database keeps a
# backslash before each bracket of a register's name, which no get_cells pattern matches, so the
# brackets are matched by '?'. In revision B they are the update valid, whose reset input is
# rewired, and the read-back bit, whose D net is.
reva_ENDPOINTS :=
revb_ENDPOINTS := u_smoother/step_valid* u_ring/ring_out_data?5?*

# $(1) revision, $(2) its changes in order, $(3) its sign-off configuration
define metal_revision
$(1)_ROOT    := $(FLOW_ROOT)/build/$(1)
$(1)_SRC     := $(FLOW_ROOT)/build/$(1)/src
$(1)_PATCHES := $(foreach change,$(2),$(sort $(wildcard $(FLOW_ROOT)/eco/$(change)/*.patch)))
$(1)_GATES   := $(foreach change,$(2),$(FLOW_ROOT)/eco/$(change)/gates.tcl)
$(1)_LAYOUT  := $(FLOW_ROOT)/build/$(1)/layout
$(1)_PATCH   := $(FLOW_ROOT)/build/$(1)/layout/patch
$(1)_VIEWS   := $(FLOW_ROOT)/build/$(1)/layout/views
$(1)_CHECKS  := $(FLOW_ROOT)/build/$(1)/layout/checks
$(1)_RUN     := $(FLOW_ROOT)/build/$(1)/root
$(1)_FINISH   = $$(FINISH_ORFS) FLOW_VARIANT=$(1) BLOCK_DIR=$$($(1)_LAYOUT)
$(1)_ORFS     = $$(FLOW_ORFS) FLOW_VARIANT=$(1) VERILOG_FILES="$$(sort $$(wildcard $$($(1)_SRC)/rtl/*.v))"
$(1)_CONFIG  := $(3)

.PHONY: $(1)-src $(1)-synth $(1)-eco $(1)-final $(1)-views $(1)-root $(1)-bench $(1)-xcheck $(1)-clock-gates \
  $(1)-column $(1)-own-checks $(1)-column-timing $(1)-touched $(1)-signoff $(1)-test-model $(1)-compare $(1)-picture

# COPY OF THE SOURCES
# The copy is remade whenever a patch or a copied file changes.
$(1)-src: $$($(1)_SRC)/.patched

$$($(1)_SRC)/.patched: $$($(1)_PATCHES) $$(shell find $$(addprefix $(FLOW_ROOT)/,$(ECO_COPIED)) -type f 2>/dev/null)
	rm -rf $$($(1)_SRC)
	mkdir -p $$($(1)_SRC)
	cd $(FLOW_ROOT) && cp -r $(ECO_COPIED) $$($(1)_SRC)/
	for patch in $$($(1)_PATCHES); do patch -d $$($(1)_SRC) -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	touch $$@

# SYNTHESIS OF THE PATCHED RTL
# The base's settings, run as the ORFS variant of the revision's name. The netlist is the
# reference that the revision's layout is compared with; no cell of it is placed.
$(1)-synth: $$($(1)_ROOT)/1_synth.v

$$($(1)_ROOT)/%.inputs: FLOW_FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_INPUTS_$$*) $$(FLOW_CONFIG) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)_INPUTS_1_synth = $$(wildcard $$($(1)_SRC)/rtl/*.v) $$(FLOW_SDC_FILES)
$(1)_INPUTS_patch   = $$($(1)_GATES) $(ECO_SCRIPTS)/apply_patch.tcl $$(FLOW_BUILD)/final.odb
$(1)_INPUTS_route   = $(ECO_SCRIPTS)/trim_pins.py $(ECO_SCRIPTS)/route_held.py $(ECO_SCRIPTS)/splice_wires.py $(ECO_SCRIPTS)/wire_shapes.py

# The digests read the patched files and the base's final database, so those are made first.
$$($(1)_ROOT)/1_synth.inputs: $$($(1)_SRC)/.patched
$$($(1)_ROOT)/patch.inputs: $$(FLOW_BUILD)/final.odb
$$($(1)_ROOT)/1_synth.v: $$($(1)_ROOT)/1_synth.inputs
	$$($(1)_ORFS) clean_synth
	$$(FLOW_TIME) $$($(1)_ORFS) $(FLOW_ROOT)/build/orfs/results/asap7/pinios_cpr/$(1)/1_2_yosys.v
	cp $(FLOW_ROOT)/build/orfs/results/asap7/pinios_cpr/$(1)/1_2_yosys.v $$@
	cp $(FLOW_ROOT)/build/orfs/reports/asap7/pinios_cpr/$(1)/synth_stat.txt $$($(1)_ROOT)/1_synth_stat.txt

# METAL-ONLY CHANGE ON THE BASE'S FINAL DATABASE
# The patch connects spare cells (the changes' gates.tcl, applied by eco/scripts/apply_patch.tcl),
# the router then routes only the changed nets on M2 to M5 with every other wire held
# (eco/scripts/route_held.py), and the new wires are spliced into the patched database
# (eco/scripts/splice_wires.py). The base's finishing and view scripts then run on the result.
$(1)-eco: $$($(1)_LAYOUT)/9_eco.odb
$(1)-final: $$($(1)_LAYOUT)/final.odb
$(1)-views: $$($(1)_VIEWS)/pinios_cpr.lef $$(foreach corner,SS TT FF,$$($(1)_VIEWS)/pinios_cpr_$$(corner).lib $$($(1)_VIEWS)/pinios_cpr_$$(corner)_early.lib) \
  $$(foreach kind,gds v spef sdc,$$($(1)_VIEWS)/pinios_cpr.$$(kind))

$$($(1)_PATCH)/patched.odb: $$($(1)_ROOT)/patch.inputs $$(FLOW_BUILD)/final.odb
	@mkdir -p $$($(1)_PATCH) $$($(1)_LAYOUT)/reports
	$$(FLOW_TIME) $$($(1)_FINISH) run RUN_SCRIPT=$(ECO_SCRIPTS)/apply_patch.tcl RUN_LOG_NAME_STEM=12_patch \
	  ECO_START_DB=$$(FLOW_BUILD)/final.odb ECO_PATCH='$$($(1)_GATES)' ECO_OUT_DIR=$$($(1)_PATCH)

# The nets that only lose a pin and run above M5 keep their wires less the via on that pin
# (eco/scripts/trim_pins.py); every other changed net is routed again from nothing in a scratch
# session, in which the router's incremental mode leaves every other wire as it is, and only the
# changed nets' wires are copied into the patched database.
$$($(1)_LAYOUT)/9_eco.odb: $$($(1)_PATCH)/patched.odb $$($(1)_ROOT)/route.inputs
	$$(FLOW_TIME) $$($(1)_FINISH) run RUN_SCRIPT=$(ECO_SCRIPTS)/trim_pins.py RUN_LOG_NAME_STEM=12_trim \
	  ECO_PATCHED_DB=$$($(1)_PATCH)/patched.odb ECO_TRIMMED_NETS=$$($(1)_PATCH)/trimmed_nets.txt \
	  ECO_TRIMMED_DB=$$($(1)_PATCH)/trimmed.odb
	$$(FLOW_TIME) $$($(1)_FINISH) run RUN_SCRIPT=$(ECO_SCRIPTS)/route_held.py RUN_LOG_NAME_STEM=12_route_held \
	  ECO_PATCHED_DB=$$($(1)_PATCH)/trimmed.odb ECO_CHANGED_NETS=$$($(1)_PATCH)/changed_nets.txt \
	  ECO_WORK_DIR=$$($(1)_LAYOUT)/route
	$$(FLOW_TIME) $$($(1)_FINISH) run RUN_SCRIPT=$(ECO_SCRIPTS)/splice_wires.py RUN_LOG_NAME_STEM=12_splice \
	  ECO_PATCHED_DB=$$($(1)_PATCH)/trimmed.odb ECO_CHANGED_NETS=$$($(1)_PATCH)/changed_nets.txt \
	  ECO_SCRATCH_DB=$$($(1)_LAYOUT)/route/scratch_routed.odb ECO_ROUTED_DB=$$($(1)_LAYOUT)/9_eco.odb

# The GDS is streamed in the same step as the final database, so the two always agree.
$$($(1)_LAYOUT)/final.odb $$($(1)_LAYOUT)/final.gds $$($(1)_LAYOUT)/final.v $$($(1)_LAYOUT)/final.spef $$($(1)_LAYOUT)/final.sdc &: $$($(1)_LAYOUT)/9_eco.odb $$(FLOW_BUILD)/final.inputs
	$$(FLOW_TIME) $$($(1)_FINISH) run RUN_SCRIPT=$$(FLOW_SCRIPTS)/finish.tcl RUN_LOG_NAME_STEM=13_final

# HAND-OFF VIEWS
$$($(1)_VIEWS)/pinios_cpr.model.sdc: $$(FINISH_VIEWS)/pinios_cpr.model.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$$(foreach corner,SS TT FF,$$(eval $$(call revision_view_corner,$(1),$$(corner))))

$$($(1)_VIEWS)/pinios_cpr.lef: $$($(1)_VIEWS)/pinios_cpr_SS.lib
	test -s $$@

$$($(1)_VIEWS)/pinios_cpr.%: $$($(1)_LAYOUT)/final.%
	@mkdir -p $$(@D)
	cp $$< $$@

# FUNCTION CHECKS OF THE PATCHED COPY
# The base's own check scripts and makefiles name rtl/, tb/, sim/, tests/ and design.json from the
# directory they run in, so a revision's copies of them run in a root of their own, whose folders
# point into the patched copy and whose design.json is the revision's.
$(1)-root: $$($(1)_RUN)/.made

$$($(1)_RUN)/.made: $$($(1)_SRC)/.patched $(FLOW_ROOT)/eco/$(1).json
	rm -rf $$($(1)_RUN)
	mkdir -p $$($(1)_RUN)/build/$(1)
	for folder in rtl sim tb tests model; do ln -s $$($(1)_SRC)/$$$$folder $$($(1)_RUN)/$$$$folder; done
	ln -s $$($(1)_SRC) $$($(1)_RUN)/build/$(1)/src
	cp $(FLOW_ROOT)/eco/$(1).json $$($(1)_RUN)/design.json
	touch $$@

$(1)-bench: $$($(1)_SRC)/.patched
	$$(SIGNOFF) run $(3) --only lock,design,bench -j $$(ECO_CORES) --out build/signoff/$(1)_bench

$(1)-xcheck: $(1)-root
	cd $$($(1)_RUN) && sh $(FLOW_ROOT)/scripts/run_xcheck.sh

$(1)-clock-gates: $(1)-root
	$$(MAKE) --no-print-directory -C $$($(1)_RUN) -f $$($(1)_SRC)/tb/clock_gates.mk clock-gates PYTHON=$$(PYTHON)

$(1)-column: $(1)-root
	$$(MAKE) --no-print-directory -C $$($(1)_RUN) -f $$($(1)_SRC)/tb/column.mk column COLUMN_REPORT=$$($(1)_ROOT)/column.txt

# The model's own tests in the patched copy.
$(1)-test-model: $$($(1)_SRC)/.patched
	cd $$($(1)_SRC) && OMP_NUM_THREADS=1 $$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# OWN CHECKS
# The base's own checks on the revision's database, netlist, parasitics and views. The spare
# check takes the list of used spares that the patch stage wrote. The reset gate's path from rst_n
# to in_ready is timed by eco/scripts/check_reset_ready.tcl.
$(1)_OWN_CHECKS = \
  $$($(1)_FINISH) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=15_check_clock_tree \
    CHECK_DB=$$($(1)_LAYOUT)/final.odb CHECK_SPEF=$$($(1)_LAYOUT)/final.spef || status=1; \
  $$(PYTHON) scripts/check_vt_share.py $$($(1)_LAYOUT)/final.v || status=1; \
  $$(PYTHON) scripts/check_liberty.py --views $$($(1)_VIEWS) --netlist $$($(1)_LAYOUT)/final.v \
    --spef $$($(1)_LAYOUT)/final.spef --work $$($(1)_CHECKS)/liberty || status=1; \
  $$(PYTHON) scripts/check_scan.py --netlist $$($(1)_LAYOUT)/final.v --work $$($(1)_CHECKS)/scan || status=1; \
  CHECK_DB=$$($(1)_LAYOUT)/final.odb CHECK_SPARES_USED=$$($(1)_PATCH)/spares_used.txt \
    openroad -no_init -exit $(FLOW_ROOT)/scripts/check_spares.tcl || status=1; \
  CHECK_DB=$$($(1)_LAYOUT)/final.odb CHECK_CONFIG=$$(FLOW_CONFIG) CHECK_OUTLINE='$$(FROZEN_OUTLINE)' \
    openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl || status=1; \
  $$($(1)_FINISH) run RUN_SCRIPT=$(ECO_SCRIPTS)/check_reset_ready.tcl RUN_LOG_NAME_STEM=15_check_reset_ready \
    CHECK_DB=$$($(1)_LAYOUT)/final.odb CHECK_SPEF=$$($(1)_LAYOUT)/final.spef || status=1; \
  $$(MAKE) --no-print-directory $(1)-xcheck || status=1; \
  $$(MAKE) --no-print-directory $(1)-clock-gates || status=1;

$(1)-own-checks: $(1)-final $(1)-views
	@mkdir -p $$($(1)_CHECKS)
	@status=0; $$($(1)_OWN_CHECKS) exit $$$$status

# Two abutted sites timed flat and through the revision's views.
$(1)-column-timing: $(1)-final $(1)-views
	@mkdir -p $$($(1)_CHECKS)
	$$(PYTHON) scripts/check_column_timing.py $$($(1)_CHECKS)/column_timing.tsv --work $$($(1)_CHECKS)/column_timing \
	  --netlist $$($(1)_LAYOUT)/final.v --spef $$($(1)_LAYOUT)/final.spef --views $$($(1)_VIEWS)

# Setup at the slow corner and hold at the fast corner at every existing load of the nets and
# clock leaves that the patch taps, in the base and in the revision, one corner a session.
$(1)-touched: $(1)-final
	@mkdir -p $$($(1)_CHECKS)/touched
	for corner in slow fast; do \
	  $$($(1)_FINISH) run RUN_SCRIPT=$(ECO_SCRIPTS)/report_touched.tcl RUN_LOG_NAME_STEM=15_touched_base_$$$$corner \
	    CHECK_DB=$$(FLOW_BUILD)/final.odb CHECK_SPEF=$$(FLOW_BUILD)/final.spef CHECK_CORNER=$$$$corner \
	    TOUCHED_LIST=$$($(1)_PATCH)/tapped_nets.csv TOUCHED_ENDPOINTS='$$($(1)_ENDPOINTS)' \
	    TOUCHED_OUT=$$($(1)_CHECKS)/touched/base_$$$$corner.csv || exit 1; \
	  $$($(1)_FINISH) run RUN_SCRIPT=$(ECO_SCRIPTS)/report_touched.tcl RUN_LOG_NAME_STEM=15_touched_$(1)_$$$$corner \
	    CHECK_DB=$$($(1)_LAYOUT)/final.odb CHECK_SPEF=$$($(1)_LAYOUT)/final.spef CHECK_CORNER=$$$$corner \
	    TOUCHED_LIST=$$($(1)_PATCH)/tapped_nets.csv TOUCHED_ENDPOINTS='$$($(1)_ENDPOINTS)' \
	    TOUCHED_OUT=$$($(1)_CHECKS)/touched/revision_$$$$corner.csv || exit 1; \
	done
	$$(PYTHON) $(ECO_SCRIPTS)/compare_touched.py $$($(1)_CHECKS)/touched > $$($(1)_CHECKS)/touched/summary.txt
	cat $$($(1)_CHECKS)/touched/summary.txt

# The sign-off run and the own checks; 'make signoff' runs them for every revision.
$(1)-signoff: $(1)-final $(1)-views $(1)-synth $(1)-root
	@mkdir -p $$($(1)_CHECKS)
	@status=0; $$(SIGNOFF) run $(3) -j $$(FINISH_CORES) $$(SIGNOFF_FLAGS) || status=1; \
	  $$($(1)_OWN_CHECKS) exit $$$$status

# Every net outside the patch's list keeps its wires, every shape on V5 and above stays, and each
# routed net's layers are listed (eco/scripts/compare_wires.py); the sign-off run's frozen check
# judges the same with its own comparison.
$(1)-compare: $(1)-final
	@mkdir -p $$($(1)_CHECKS)
	cat $$($(1)_PATCH)/changed_nets.txt > $$($(1)_CHECKS)/compared_nets.txt
	cut -d' ' -f1 $$($(1)_PATCH)/trimmed_nets.txt >> $$($(1)_CHECKS)/compared_nets.txt
	$$($(1)_FINISH) run RUN_SCRIPT=$(ECO_SCRIPTS)/compare_wires.py RUN_LOG_NAME_STEM=15_compare \
	  ECO_REFERENCE_DB=$$(FLOW_BUILD)/final.odb ECO_ROUTED_DB=$$($(1)_LAYOUT)/final.odb \
	  ECO_CHANGED_NETS=$$($(1)_CHECKS)/compared_nets.txt

# LAYOUT PICTURE
# runs/img/NAME_change.png: the used spares (squares) and the routed nets of the revision.
$(1)-picture: $(1)-final
	@mkdir -p $$($(1)_CHECKS)
	cat $$($(1)_PATCH)/changed_nets.txt $$($(1)_PATCH)/trimmed_nets.txt > $$($(1)_CHECKS)/picture_nets.txt
	QT_QPA_PLATFORM=offscreen BLOCK_DIR=$$($(1)_LAYOUT) PICTURE_RESOLUTION=0.15 PICTURE_FILE=$(FLOW_ROOT)/runs/img/$(1)_change.png \
	  PICTURE_NETS=$$($(1)_CHECKS)/picture_nets.txt PICTURE_SPARES=$$($(1)_PATCH)/spares_used.txt \
	  openroad -no_init -exit $(ECO_SCRIPTS)/picture_change.tcl
endef

# Each corner gives a late view and an early one, both moved onto the block's timing with the
# sign-off derates. $(1) revision, $(2) corner
define revision_view_corner
$$($(1)_VIEWS)/pinios_cpr_$(2).lib $$($(1)_VIEWS)/pinios_cpr_$(2)_early.lib &: $$($(1)_LAYOUT)/final.odb $$($(1)_LAYOUT)/final.v $$($(1)_LAYOUT)/final.spef \
    $$($(1)_VIEWS)/pinios_cpr.model.sdc $$(FLOW_SCRIPTS)/views.tcl $$(FLOW_SCRIPTS)/derate_views.py $$(FLOW_ROOT)/scripts/check_liberty.tcl
	$$(FLOW_TIME) $$($(1)_FINISH) run RUN_SCRIPT=$$(FLOW_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=14_views_$(2) \
	  VIEW_CORNER=$(2) VIEW_DIR=$$($(1)_VIEWS)
	$$(FLOW_TIME) $$(PYTHON) $$(FLOW_SCRIPTS)/derate_views.py --corner $(2) --views $$($(1)_VIEWS) \
	  --netlist $$($(1)_LAYOUT)/final.v --spef $$($(1)_LAYOUT)/final.spef --work $$($(1)_CHECKS)/derate
endef

$(eval $(call metal_revision,reva,reset,signoff/pinios_cpr.toml))
$(eval $(call metal_revision,revb,hold reset,signoff/pinios_cpr_revb.toml))
