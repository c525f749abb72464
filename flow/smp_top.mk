# Top build targets

include flow/common/orfs.mk

TOP_RESULTS = build/smp_top/results/asap7/smp_top/base

# Tile views: from the placed tile until the routed tile's own views exist,
# with checks at the input slews of the routed tile's views
TILE_PLACED_VIEWS = build/smp_top/tileviews
VIEW_SLEWS = $(shell sed -n 's/^export VIEW_SLEWS = //p' flow/common/asap7.mk)
TILE_VIEW_STAGE ?= placed
ifeq ($(TILE_VIEW_STAGE),placed)
export TILE_LEF = $(TILE_PLACED_VIEWS)/smp_tile.lef
export TILE_SLOW_LIB = $(TILE_PLACED_VIEWS)/smp_tile_slow.lib
export TILE_FAST_LIB = $(TILE_PLACED_VIEWS)/smp_tile_fast.lib
export TILE_GDS =
else
# Name the routed tile's views here too, since a make that started with the
# placed views exports those to every make below it
export TILE_LEF = build/smp_tile/results/asap7/smp_tile/base/smp_tile.lef
export TILE_SLOW_LIB = build/smp_tile/views/smp_tile_slow.lib
export TILE_FAST_LIB = build/smp_tile/views/smp_tile_fast.lib
export TILE_GDS = build/smp_tile/results/asap7/smp_tile/base/6_final.gds
endif

.PHONY: top-tile-views top-synth top-floorplan top-place top-cts top-grt top-route top-final top-views top-write-views top-ir top-sources top-check

$(TILE_PLACED_VIEWS)/smp_tile_slow.lib: build/smp_tile/results/asap7/smp_tile/base/3_place.odb flow/smp_top/tile_views.tcl
	mkdir -p $(TILE_PLACED_VIEWS)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(TILE_PLACED_VIEWS) TILE_ODB=$< FLOW_HOME=$(FLOW_HOME) \
	    VIEW_SLEWS="$(VIEW_SLEWS)" openroad -exit -no_splash -threads 4 flow/smp_top/tile_views.tcl > $(TILE_PLACED_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done

top-tile-views: $(TILE_PLACED_VIEWS)/smp_tile_slow.lib

top-synth: $(if $(filter placed,$(TILE_VIEW_STAGE)),$(TILE_PLACED_VIEWS)/smp_tile_slow.lib)
	$(call orfs_make,smp_top,synth)

top-floorplan: top-synth
	$(call orfs_make,smp_top,floorplan)

top-place: top-floorplan
	$(call orfs_make,smp_top,place)

top-cts: top-place
	$(call orfs_make,smp_top,cts)

# Global route alone, to judge congestion before the detailed route
top-grt: top-cts
	$(call orfs_make,smp_top,grt)

top-route: top-grt
	$(call orfs_make,smp_top,route)

# Final stage: fill, the Vt moves chosen in a session of their own, then the
# final report (which applies them) and the GDS
top-final: top-route
	$(call orfs_make,smp_top,$(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc)
	if [ ! $(TOP_RESULTS)/vt_moves.tcl -nt $(TOP_RESULTS)/6_1_fill.odb ]; then \
	  rm -f build/smp_top/logs/asap7/smp_top/base/6_report.log; \
	  $(call orfs_make,smp_top,run RUN_SCRIPT=flow/common/vt_recover.tcl RUN_LOG_NAME_STEM=6_vt_recover) || exit 1; \
	fi
	$(call orfs_make,smp_top,finish)

# Timing views and abstract of the routed top, one corner a session.
# top-write-views reads the final database as it stands, and writes the views
# again only where one is missing or older than it; top-views makes the final
# database first. ORFS's finish target merges the GDS again at every call (its
# rule lists the phony check-klayout), so make handoff uses top-write-views
# where the final GDS is newer than the final database.
TOP_VIEWS = build/smp_top/views
top-views: top-final
	$(MAKE) --no-print-directory top-write-views

top-write-views:
	for corner in slow typical fast; do \
	  if [ -f $(TOP_VIEWS)/smp_top_$$corner.lib ] && [ $(TOP_VIEWS)/smp_top_$$corner.lib -nt $(TOP_RESULTS)/6_final.odb ]; then \
	    echo "top-write-views: $(TOP_VIEWS)/smp_top_$$corner.lib is newer than the final top, kept"; \
	    continue; \
	  fi; \
	  $(call orfs_make,smp_top,run RUN_SCRIPT=flow/common/write_views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$corner VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS)) || exit 1; \
	done

# Static IR drop of the placed top, fed at the bumps
top-ir: top-place
	$(call orfs_make,smp_top,run RUN_SCRIPT=flow/smp_top/ir.tcl RUN_LOG_NAME_STEM=3_ir \
	  IR_DATABASE=$(TOP_RESULTS)/3_place.odb)

# Bump feeds for signoff's IR check, written by the IR run
top-sources: top-ir
	cp $(TOP_RESULTS:results/asap7/smp_top/base=reports/asap7/smp_top/base)/ir_sources.toml signoff/smp_top.sources.toml

top-check: top-place
	openroad -python -exit scripts/check_placed.py smp_top $(TOP_RESULTS)/3_place.odb
