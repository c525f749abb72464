# Ettlingen-SMP build

SHELL := /bin/bash
SIGNOFF_CORES ?= 10

# Threads of the layout flow. Results repeat exactly only at the same count.
FLOW_CORES ?= 14
TILE_PLACED = build/smp_tile/results/asap7/smp_tile/base/3_place.odb
TOP_SYNTH = build/smp_top/results/asap7/smp_top/base/1_2_yosys.v

.PHONY: signoff signoff-build signoff-levels signoff-own handoff vt-report flat-timing scan-final check-final vt-final
.PHONY: all help model-test tables tables-check cases bench mutants formal-mutants fault-runs coverage early vt-mix check-tile reset-sim scan-tile ci ci-sources ci-flow

all: tile-place top-place

help:
	@echo "model-test  reference model tests"
	@echo "bench       signoff lock, design and bench at both levels"
	@echo "mutants     signoff mutants at both levels"
	@echo "tile-place  tile flow to detailed placement (tile-synth, tile-floorplan, ... tile-final)"
	@echo "top-place   top flow to detailed placement (top-synth, top-floorplan, ... top-final)"
	@echo "early       signoff --early on the placed tile and the synthesized top"
	@echo "ci          everything that continuous integration runs"
	@echo "signoff     both levels from synthesis to GDS, signoff at each level and the own checks"
	@echo "handoff     GDS, LEF, Liberty, netlist, SPEF, plain SDC and Vt report of both levels in build/handoff"

include flow/smp_tile.mk
include flow/smp_top.mk

# Model and generated inputs
model-test:
	python3 -m pytest -q model

tables:
	python3 scripts/gen_tables.py --write rtl/smp_tables_pkg.sv

tables-check:
	mkdir -p build
	python3 scripts/gen_tables.py --write build/smp_tables_pkg.sv >/dev/null
	cmp build/smp_tables_pkg.sv rtl/smp_tables_pkg.sv

cases:
	python3 tests/cases/gen_cases.py

# Sign-off checks on the sources
bench:
	signoff run signoff/smp_tile.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/smp_tile.bench
	signoff run signoff/smp_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/smp_top.bench

mutants:
	signoff run signoff/smp_tile.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/smp_tile.mutants
	signoff run signoff/smp_top.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/smp_top.mutants

# Equivalence proofs of the surviving control mutants, each beside a control mutant that must fail
formal-mutants:
	python3 tests/formal/run_mutant_proofs.py build/formal

# Known one-line faults, each against the bench runs that must catch it, after a self-test on a fault that changes nothing
fault-runs:
	python3 scripts/fault_runs.py --selftest
	python3 scripts/fault_runs.py

coverage:
	signoff run signoff/smp_tile.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff/smp_tile.coverage
	signoff run signoff/smp_top.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff/smp_top.coverage

# Constraints and taps before routing
early: tile-place top-synth
	signoff run signoff/smp_tile.toml --early $(TILE_PLACED) -j $(SIGNOFF_CORES)
	signoff run signoff/smp_top.toml --early $(TOP_SYNTH) -D tile_views=build/smp_top/tileviews -D tile_lef=build/smp_top/tileviews -j $(SIGNOFF_CORES)

# Own checks: four-state reset simulation and scan shift through every chain
reset-sim:
	python3 scripts/reset_sim.py --selftest
	python3 scripts/reset_sim.py

scan-tile: tile-place
	python3 scripts/scan_sim.py --selftest smp_tile $(TILE_PLACED)
	python3 scripts/scan_sim.py smp_tile $(TILE_PLACED)

# Vt mix and TT leakage of a level's database, against the specification's shares
VT_TILE_DB ?= build/smp_tile/results/asap7/smp_tile/base/3_place.odb
VT_TOP_DB ?= build/smp_top/results/asap7/smp_top/base/3_place.odb
VT_TOP_VIEWS ?= build/smp_top/tileviews
vt-mix:
	VT_DATABASE=$(VT_TILE_DB) openroad -exit -no_splash scripts/vt_mix.tcl
	VT_DATABASE=$(VT_TOP_DB) VT_EXTRA_LIBS=$(VT_TOP_VIEWS)/smp_tile_typical.lib \
	  openroad -exit -no_splash scripts/vt_mix.tcl

check-tile: tile-place
	openroad -python -exit scripts/check_placed.py --selftest smp_tile $(TILE_PLACED)
	openroad -python -exit scripts/check_placed.py smp_tile $(TILE_PLACED)

# Continuous integration: the source checks and the tile flow side by side
ci:
	$(MAKE) --no-print-directory ci-flow & flow=$$!; \
	$(MAKE) --no-print-directory ci-sources; sources=$$?; \
	wait $$flow; flow=$$?; \
	echo "ci: source checks exit $$sources, flow exit $$flow"; \
	test $$sources -eq 0 -a $$flow -eq 0

ci-sources: tables-check model-test reset-sim formal-mutants fault-runs bench mutants coverage

ci-flow: check-tile scan-tile early

# Sign-off from a clean checkout: every level to GDS, the signoff command at
# each level, and the own checks beside the top's sign-off, since they read the
# final databases and not sign-off's folder. The top takes the routed tile's
# views.
TILE_FINAL = build/smp_tile/results/asap7/smp_tile/base
TOP_FINAL = build/smp_top/results/asap7/smp_top/base

# signoff refuses --record beside --release (CI and releases compare figures
# with the record), so each level records its figures in a run of its own,
# with the checks that give them, and the release run then judges every check.
SIGNOFF_RECORD_CHECKS = bench,size,placement,routing,power,slack,constrained,exceptions,goals
signoff_level = signoff run signoff/$(1).toml --record --only $(SIGNOFF_RECORD_CHECKS) -j $(2) \
	  --out build/signoff/$(1).record && signoff run signoff/$(1).toml --release -j $(2)

signoff:
	@mkdir -p build/signoff; status=0; \
	$(MAKE) --no-print-directory tile-views ORFS_NUM_CORES=$(FLOW_CORES) || exit 1; \
	echo "signoff: smp_tile sign-off runs beside the top build, log in build/signoff/smp_tile.log"; \
	{ $(call signoff_level,smp_tile,4); } > build/signoff/smp_tile.log 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory top-final TILE_VIEW_STAGE=final ORFS_NUM_CORES=$(FLOW_CORES); build=$$?; \
	wait $$tile; tile_status=$$?; tail -40 build/signoff/smp_tile.log; \
	echo "signoff: smp_tile exit $$tile_status"; test $$tile_status -eq 0 || status=1; \
	test $$build -eq 0 || { echo "signoff: the top build failed"; exit 1; }; \
	echo "signoff: the own checks run beside the top's sign-off, log in build/signoff/own.log"; \
	$(MAKE) --no-print-directory -k signoff-own > build/signoff/own.log 2>&1 & own=$$!; \
	$(call signoff_level,smp_top,$(SIGNOFF_CORES)) || status=1; \
	wait $$own; own_status=$$?; tail -60 build/signoff/own.log; \
	echo "signoff: own checks exit $$own_status"; test $$own_status -eq 0 || status=1; \
	echo "signoff: exit $$status (0 only when both levels pass and every own check passes)"; \
	exit $$status

signoff-build:
	$(MAKE) --no-print-directory tile-views ORFS_NUM_CORES=$(FLOW_CORES)
	$(MAKE) --no-print-directory top-final TILE_VIEW_STAGE=final ORFS_NUM_CORES=$(FLOW_CORES)

signoff-levels:
	$(call signoff_level,smp_tile,$(SIGNOFF_CORES))
	$(call signoff_level,smp_top,$(SIGNOFF_CORES))

signoff-own: reset-sim formal-mutants flat-timing scan-final check-final vt-final

# Flat timing of the top with every tile's netlist and parasitics inside
flat-timing:
	python3 scripts/flat_timing.py --selftest
	python3 scripts/flat_timing.py

# Scan shift through every chain of the final netlists
scan-final:
	python3 scripts/scan_sim.py --selftest smp_tile $(TILE_FINAL)/6_final.odb
	python3 scripts/scan_sim.py smp_tile $(TILE_FINAL)/6_final.odb
	python3 scripts/scan_sim.py --block smp_tile=$(TILE_FINAL)/6_final.odb smp_top $(TOP_FINAL)/6_final.odb

# Utilization, channels, pins, orientation and chains of the routed levels
check-final:
	openroad -python -exit scripts/check_placed.py smp_tile $(TILE_FINAL)/6_final.odb
	openroad -python -exit scripts/check_placed.py smp_top $(TOP_FINAL)/6_final.odb

# Vt mix and TT leakage after recovery, against the specification's shares
vt-final:
	$(MAKE) --no-print-directory vt-mix VT_TILE_DB=$(TILE_FINAL)/6_final.odb VT_TOP_DB=$(TOP_FINAL)/6_final.odb \
	  VT_TOP_VIEWS=build/smp_tile/views

# Hand-off views of both levels, from the routed databases
# The top is built on the routed tile's views, as in make signoff: without
# TILE_VIEW_STAGE=final, make would rebuild the placed tile's views and the top.
# The tile's views are written only where they are missing, since the top's
# synthesis reads them and a new copy would make the whole top again.
HANDOFF = build/handoff
handoff:
	test -f build/smp_tile/views/smp_tile_slow.lib || $(MAKE) --no-print-directory tile-views ORFS_NUM_CORES=$(FLOW_CORES)
	if [ -f $(TOP_RESULTS)/6_final.gds ] && [ $(TOP_RESULTS)/6_final.gds -nt $(TOP_RESULTS)/6_final.odb ]; then \
	  echo "handoff: the top's final database and GDS are taken as they stand"; \
	  $(MAKE) --no-print-directory top-write-views TILE_VIEW_STAGE=final ORFS_NUM_CORES=$(FLOW_CORES); \
	else \
	  $(MAKE) --no-print-directory top-views TILE_VIEW_STAGE=final ORFS_NUM_CORES=$(FLOW_CORES); \
	fi
	python3 scripts/check_view_slew.py --selftest
	python3 scripts/check_view_slew.py $(foreach corner,slow typical fast,$(TOP_VIEWS)/smp_top_$(corner).lib) \
	  $(foreach corner,slow typical fast,$(TILE_VIEWS)/smp_tile_$(corner).lib)
	for level in smp_tile smp_top; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  results=build/$$level/results/asap7/$$level/base; \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds || exit 1; \
	  cp $$results/$$level.lef $(HANDOFF)/$$level/$$level.lef || exit 1; \
	  cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v || exit 1; \
	  cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef || exit 1; \
	  cp build/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/ || exit 1; \
	done
	for level in smp_tile smp_top; do \
	  results=build/$$level/results/asap7/$$level/base; \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      $(call orfs_make,$$level,run RUN_SCRIPT=scripts/write_plain_sdc.tcl RUN_LOG_NAME_STEM=8_plain_sdc_$${mode}_$$corner \
	        NUM_CORES=3 TILE_SLOW_LIB=$(TILE_VIEWS)/smp_tile_slow.lib TILE_FAST_LIB=$(TILE_VIEWS)/smp_tile_fast.lib \
	        HANDOFF_DATABASE=$$results/6_final.odb HANDOFF_SPEF=$$results/6_final.spef HANDOFF_MODE=$$mode \
	        HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/$$level/$${level}_$${mode}_$$corner.sdc) || exit 1; \
	    done; \
	  done; \
	done
	python3 scripts/check_plain_sdc.py --selftest $(HANDOFF) build/signoff --logs build/plain_sdc_check
	python3 scripts/check_plain_sdc.py $(HANDOFF) build/signoff --logs build/plain_sdc_check
	$(MAKE) --no-print-directory vt-report
	ls -l $(HANDOFF)/*

# Vt mix of each level before and after recovery, with TT leakage and worst slack
TILE_VIEWS = build/smp_tile/views
vt-report:
	python3 scripts/vt_report.py smp_tile $(HANDOFF)/smp_tile
	python3 scripts/vt_report.py smp_top $(HANDOFF)/smp_top
