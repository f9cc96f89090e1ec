TILE := build/rename_tile
TILE_RESULTS := $(TILE)/results
TILE_VIEWS := $(TILE)/views
TILE_STAMPS := $(TILE)/stamps
TILE_RTL := rtl/rename_pkg.sv rtl/clock_gate.sv rtl/rename_tile.sv

# The platform's config replaces DONT_USE_CELLS, so the list is given on
# make's command line. DFFHQx4 has no scan twin. The platform's ICG* is
# narrowed to the SLVT gates, because clock_gate instantiates ICGx2 and the
# clock path stays LVT.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICG*_ASAP7_75t_SL
TILE_RUN := BUILD=$(TILE) DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: rename_tile rename_tile-synth rename_tile-floorplan rename_tile-place rename_tile-views
.PHONY: rename_tile-abstract-early rename_tile-early rename_tile-picture rename_tile-clean
rename_tile: rename_tile-place rename_tile-views

# SYNTHESIS
rename_tile-synth: $(TILE_RESULTS)/1_synth.odb

$(eval $(call stamp,$(TILE_STAMPS)/synth,$(TILE_RTL) flow/rename_tile/config.mk flow/rename_tile/func.sdc,'DONT_USE_CELLS=$(TILE_DONT_USE)'))

$(TILE_RESULTS)/1_synth.odb $(TILE_RESULTS)/1_synth.v &: $(TILE_STAMPS)/synth
	rm -f $(TILE_RESULTS)/1_*
	mkdir -p $(TILE)/logs
	timeout 1h $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/rename_tile/config.mk \
	  WORK_HOME=$(CURDIR)/$(TILE)/orfs \
	  RESULTS_DIR=$(CURDIR)/$(TILE_RESULTS) \
	  LOG_DIR=$(CURDIR)/$(TILE)/logs \
	  REPORTS_DIR=$(CURDIR)/$(TILE)/reports \
	  OBJECTS_DIR=$(CURDIR)/$(TILE)/objects \
	  DONT_USE_CELLS='$(TILE_DONT_USE)' \
	  synth > $(TILE)/logs/1_synth.log 2>&1 || { tail -n 30 $(TILE)/logs/1_synth.log; false; }
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_synth.v
	$(PYTHON) scripts/cell_count.py $(TILE)/reports/synth_stat.txt | tee $(TILE)/reports/1_synth_cells.txt

# FLOORPLAN
rename_tile-floorplan: $(TILE_RESULTS)/2_3_pdn.odb

$(eval $(call stamp,$(TILE_STAMPS)/floorplan,$(TILE_RESULTS)/1_synth.odb flow/rename_tile/floorplan.tcl flow/common/open.tcl flow/common/scan.tcl))
$(TILE_RESULTS)/2_1_floorplan.odb: $(TILE_STAMPS)/floorplan
	$(call run_openroad,flow/rename_tile/floorplan.tcl,$(TILE)/logs/2_1_floorplan.log,$(TILE_RUN))

$(eval $(call stamp,$(TILE_STAMPS)/pins,$(TILE_RESULTS)/2_1_floorplan.odb flow/rename_tile/pins.tcl flow/common/open.tcl))
$(TILE_RESULTS)/2_2_pins.odb: $(TILE_STAMPS)/pins
	$(call run_openroad,flow/rename_tile/pins.tcl,$(TILE)/logs/2_2_pins.log,$(TILE_RUN))

$(eval $(call stamp,$(TILE_STAMPS)/pdn,$(TILE_RESULTS)/2_2_pins.odb flow/rename_tile/pdn.tcl flow/common/open.tcl))
$(TILE_RESULTS)/2_3_pdn.odb: $(TILE_STAMPS)/pdn
	$(call run_openroad,flow/rename_tile/pdn.tcl,$(TILE)/logs/2_3_pdn.log,$(TILE_RUN))

# PLACEMENT
rename_tile-place: $(TILE_RESULTS)/3_place.odb $(TILE)/reports/3_place.rpt

$(eval $(call stamp,$(TILE_STAMPS)/place,$(TILE_RESULTS)/2_3_pdn.odb flow/rename_tile/place.tcl flow/rename_tile/func.sdc flow/common/open.tcl flow/common/scan.tcl,'DONT_USE_CELLS=$(TILE_DONT_USE)'))
$(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_1_place_gp.odb $(TILE_RESULTS)/rename_tile.chains &: $(TILE_STAMPS)/place
	$(call run_openroad,flow/rename_tile/place.tcl,$(TILE)/logs/3_place.log,$(TILE_RUN))

$(eval $(call stamp,$(TILE_STAMPS)/place_report,$(TILE_RESULTS)/3_place.odb flow/common/report.tcl flow/rename_tile/func.sdc flow/common/open.tcl))
$(TILE)/reports/3_place.rpt: $(TILE_STAMPS)/place_report
	$(call run_openroad,flow/common/report.tcl,$(TILE)/logs/3_place_report.log,$(TILE_RUN) \
	  DATABASE=$(TILE_RESULTS)/3_place.odb CORNER=WC SDC=flow/rename_tile/func.sdc ROUTING_LAYERS=M2-M6 REPORT=$@)

# VIEWS
# The abstract and one timing model for each corner, every one in a session
# of its own. rename_tile-abstract-early writes the abstract from the
# floorplan, so that the top can start before the tile is placed.
TILE_LIBS := $(addprefix $(TILE_VIEWS)/rename_tile_,slow.lib fast.lib typical.lib)
rename_tile-views: $(TILE_VIEWS)/rename_tile.lef $(TILE_LIBS)

$(eval $(call stamp,$(TILE_STAMPS)/views,$(TILE_RESULTS)/3_place.odb flow/rename_tile/views.tcl flow/rename_tile/views.sdc flow/common/open.tcl))
$(TILE_VIEWS)/rename_tile.lef: $(TILE_STAMPS)/views
	$(call run_openroad,flow/rename_tile/views.tcl,$(TILE)/logs/views_lef.log,$(TILE_RUN) \
	  DATABASE=$(TILE_RESULTS)/3_place.odb VIEW=lef OUTPUT=$@)
$(TILE_VIEWS)/rename_tile_%.lib: $(TILE_STAMPS)/views
	$(call run_openroad,flow/rename_tile/views.tcl,$(TILE)/logs/views_$*.log,$(TILE_RUN) \
	  DATABASE=$(TILE_RESULTS)/3_place.odb VIEW=$* OUTPUT=$@)

# The views stamp is removed so that the next views build replaces this
# abstract.
rename_tile-abstract-early: $(TILE_RESULTS)/2_3_pdn.odb
	$(call run_openroad,flow/rename_tile/views.tcl,$(TILE)/logs/views_lef_early.log,$(TILE_RUN) \
	  DATABASE=$(TILE_RESULTS)/2_3_pdn.odb VIEW=lef OUTPUT=$(TILE_VIEWS)/rename_tile.lef)
	rm -f $(TILE_STAMPS)/views

# CHECKS AND RECORDS
rename_tile-early: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/rename_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(TILE)/early

rename_tile-picture: $(TILE_RESULTS)/3_place.odb
	$(call run_openroad,flow/common/picture.tcl,$(TILE)/logs/picture.log,$(TILE_RUN) \
	  DATABASE=$(TILE_RESULTS)/3_place.odb BOXES=$(TILE)/reports/3_place.boxes \
	  PICTURE_GROUPS='checkpoint checkpoint_rows* committed g_committed* speculative g_speculative* result res_* input r_* input latest_before*')
	$(KLAYOUT_PYTHON) scripts/picture.py $(TILE)/reports/3_place.boxes runs/rename_tile_place.png

rename_tile-clean:
	rm -rf $(TILE)
