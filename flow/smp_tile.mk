# Tile build targets

include flow/common/orfs.mk

TILE_RESULTS = build/smp_tile/results/asap7/smp_tile/base
TILE_VIEWS = build/smp_tile/views

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views tile-check

tile-synth:
	$(call orfs_make,smp_tile,synth)

tile-floorplan: tile-synth
	$(call orfs_make,smp_tile,floorplan)

tile-place: tile-floorplan
	$(call orfs_make,smp_tile,place)

tile-cts: tile-place
	$(call orfs_make,smp_tile,cts)

# Global route alone, to judge congestion before the detailed route
tile-grt: tile-cts
	$(call orfs_make,smp_tile,grt)

tile-route: tile-grt
	$(call orfs_make,smp_tile,route)

# Final stage: fill, the Vt moves chosen in a session of their own, then the
# final report (which applies them) and the GDS
tile-final: tile-route
	$(call orfs_make,smp_tile,$(TILE_RESULTS)/6_1_fill.odb $(TILE_RESULTS)/6_1_fill.sdc)
	if [ ! $(TILE_RESULTS)/vt_moves.tcl -nt $(TILE_RESULTS)/6_1_fill.odb ]; then \
	  rm -f build/smp_tile/logs/asap7/smp_tile/base/6_report.log; \
	  $(call orfs_make,smp_tile,run RUN_SCRIPT=flow/common/vt_recover.tcl RUN_LOG_NAME_STEM=6_vt_recover) || exit 1; \
	fi
	$(call orfs_make,smp_tile,finish)

# Timing views for the top: Liberty of each corner, each in a session of its
# own, and the abstract. They are written again only where one is missing or
# older than the final tile, since the top's synthesis reads them and new
# copies would make the whole top again: a make signoff that stopped in the
# top's flow then goes on from the stage where it stopped.
tile-views: tile-final
	stale=0; for corner in slow typical fast; do \
	  [ -f $(TILE_VIEWS)/smp_tile_$$corner.lib ] && [ $(TILE_VIEWS)/smp_tile_$$corner.lib -nt $(TILE_RESULTS)/6_final.odb ] || stale=1; \
	done; \
	if [ $$stale -eq 1 ]; then \
	  for corner in slow typical fast; do \
	    $(call orfs_make,smp_tile,run RUN_SCRIPT=flow/common/write_views.tcl \
	      RUN_LOG_NAME_STEM=7_views_$$corner VIEW_CORNER=$$corner VIEW_DIR=$(TILE_VIEWS)) || exit 1; \
	  done; \
	else \
	  echo "tile-views: the views in $(TILE_VIEWS) are newer than the final tile, kept"; \
	fi

tile-check: tile-place
	openroad -python -exit scripts/check_placed.py smp_tile $(TILE_RESULTS)/3_place.odb

# Remove one stage's results, so that it runs again with changed scripts
tile-clean-%:
	$(call orfs_make,smp_tile,clean_$*)
