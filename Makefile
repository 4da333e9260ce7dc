PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/pinios_cpr.toml
CORES ?= 4

.PHONY: all model test-model bench xcheck ci early signoff picture clean

all: ci

# REFERENCE MODEL
model:
	$(PYTHON) model/make_cases.py tests/cases

test-model:
	OMP_NUM_THREADS=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# FUNCTION
# Revision A's sign-off configuration reads its patched copy of the sources.
bench: reva-src
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(CORES) --out build/signoff/bench

xcheck:
	sh scripts/run_xcheck.sh

# LANDING CHECKS
ci:
	sh scripts/ci.sh

ci-function: reva-src
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(CORES) --out build/signoff/function

ci-early: build/pinios_cpr/7_1_global.odb
	$(SIGNOFF) run $(CONFIG) --early build/pinios_cpr/7_1_global.odb -j $(CORES) --out build/signoff/early

-include flow/flow.mk
-include flow/finish.mk
-include tb/column.mk
-include tb/clock_gates.mk

# The floorplan check on the routed database (frozen outline, keep-out free of cells and of M1 to M4
# metal, pin offsets, chains) joins the own checks of the base layout ('make own-checks').
FINISH_OWN_CHECKS += \
  CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_CONFIG=$(FLOW_CONFIG) CHECK_OUTLINE='$(FROZEN_OUTLINE)' \
    openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl || status=1;

# The metal revisions on the base layout (eco/revisions.mk).
-include eco/revisions.mk

# LAYOUT PICTURE
# runs/img/route.png (for the run records) and runs/img/route_small.png (for the README) are
# generated here from the routed database and committed with the run records, with
# runs/img/spares_grid.png (spare clusters marked over the supply grid up to M7) and
# runs/img/grid_top.png (the grid up to M9 around the register files).
picture: $(FLOW_BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen BLOCK_DIR=$(FLOW_BUILD) PICTURE_RESOLUTION=0.3 PICTURE_FILE=$(FLOW_ROOT)/runs/img/route.png \
	  openroad -no_init -exit $(FLOW_ROOT)/flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen BLOCK_DIR=$(FLOW_BUILD) PICTURE_RESOLUTION=0.8 PICTURE_FILE=$(FLOW_ROOT)/runs/img/route_small.png \
	  openroad -no_init -exit $(FLOW_ROOT)/flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen BLOCK_DIR=$(FLOW_BUILD) PICTURE_RESOLUTION=0.3 PICTURE_FILE=$(FLOW_ROOT)/runs/img/spares_grid.png \
	  PICTURE_TOP_RESOLUTION=0.08 PICTURE_TOP_FILE=$(FLOW_ROOT)/runs/img/grid_top.png openroad -no_init -exit $(FLOW_ROOT)/flow/scripts/picture_spares.tcl

clean:
	rm -rf build/*
