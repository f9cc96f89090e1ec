LEVELS += rename_unit

UNIT := build/rename_unit
UNIT_RESULTS := $(UNIT)/results
UNIT_STAMPS := $(UNIT)/stamps
UNIT_RTL := designs/rename_unit.json \
  $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rename_unit.json"))["files"]))')

# The platform's config replaces DONT_USE_CELLS, so the list is given on
# make's command line. DFFHQx4 has no scan twin, and the ICG cells stay
# usable because clock_gate instantiates ICGx2_ASAP7_75t_L.
UNIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
UNIT_RUN := BUILD=$(UNIT) TILE_VIEWS=$(TILE_VIEWS) DONT_USE_CELLS='$(UNIT_DONT_USE)'

.PHONY: rename_unit rename_unit-synth rename_unit-floorplan rename_unit-place
.PHONY: rename_unit-congestion rename_unit-early rename_unit-picture rename_unit-clean
rename_unit: rename_unit-place

# SYNTHESIS
# The tile is a black box here, so the top synthesizes without its views.
rename_unit-synth: $(UNIT_RESULTS)/1_synth.v

$(eval $(call stamp,$(UNIT_STAMPS)/synth,$(UNIT_RTL) flow/rename_unit/config.mk flow/rename_unit/func.sdc flow/rename_unit/synth_tile.tcl,'DONT_USE_CELLS=$(UNIT_DONT_USE)'))

$(UNIT_RESULTS)/1_synth.v: $(UNIT_STAMPS)/synth
	rm -f $(UNIT_RESULTS)/1_*
	mkdir -p $(UNIT)/logs
	timeout 1h $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/rename_unit/config.mk \
	  WORK_HOME=$(CURDIR)/$(UNIT)/orfs \
	  RESULTS_DIR=$(CURDIR)/$(UNIT_RESULTS) \
	  LOG_DIR=$(CURDIR)/$(UNIT)/logs \
	  REPORTS_DIR=$(CURDIR)/$(UNIT)/reports \
	  OBJECTS_DIR=$(CURDIR)/$(UNIT)/objects \
	  DONT_USE_CELLS='$(UNIT_DONT_USE)' \
	  $(CURDIR)/$(UNIT_RESULTS)/1_2_yosys.v > $(UNIT)/logs/1_synth.log 2>&1 || { tail -n 30 $(UNIT)/logs/1_synth.log; false; }
	cp $(UNIT_RESULTS)/1_2_yosys.v $@
	$(PYTHON) scripts/cell_count.py $(UNIT)/reports/synth_stat.txt | tee $(UNIT)/reports/1_synth_cells.txt

# FLOORPLAN
rename_unit-floorplan: $(UNIT_RESULTS)/2_3_pdn.odb

$(eval $(call stamp,$(UNIT_STAMPS)/floorplan,$(UNIT_RESULTS)/1_synth.v $(TILE_VIEWS)/rename_tile.lef flow/rename_unit/floorplan.tcl flow/common/open.tcl flow/common/scan.tcl))
$(UNIT_RESULTS)/2_1_floorplan.odb: $(UNIT_STAMPS)/floorplan
	$(call run_openroad,flow/rename_unit/floorplan.tcl,$(UNIT)/logs/2_1_floorplan.log,$(UNIT_RUN))

$(eval $(call stamp,$(UNIT_STAMPS)/pins,$(UNIT_RESULTS)/2_1_floorplan.odb flow/rename_unit/pins.tcl flow/rename_unit/pin_edges.tcl))
$(UNIT_RESULTS)/2_2_pins.odb: $(UNIT_STAMPS)/pins
	$(call run_openroad,flow/rename_unit/pins.tcl,$(UNIT)/logs/2_2_pins.log,$(UNIT_RUN))

# The grid stage also compares the sign-off configuration's power sources
# with the bumps, so that file is one of its inputs.
$(eval $(call stamp,$(UNIT_STAMPS)/pdn,$(UNIT_RESULTS)/2_2_pins.odb flow/rename_unit/pdn.tcl signoff/rename_unit.toml))
$(UNIT_RESULTS)/2_3_pdn.odb: $(UNIT_STAMPS)/pdn
	$(call run_openroad,flow/rename_unit/pdn.tcl,$(UNIT)/logs/2_3_pdn.log,$(UNIT_RUN))

# PLACEMENT
rename_unit-place: $(UNIT_RESULTS)/3_place.odb

$(eval $(call stamp,$(UNIT_STAMPS)/place,$(UNIT_RESULTS)/2_3_pdn.odb $(TILE_VIEWS)/rename_tile_slow.lib flow/rename_unit/place.tcl flow/rename_unit/stitch.tcl flow/rename_unit/pin_edges.tcl flow/rename_unit/func.sdc flow/common/open.tcl flow/common/scan.tcl,'DONT_USE_CELLS=$(UNIT_DONT_USE)'))
$(UNIT_RESULTS)/3_place.odb $(UNIT_RESULTS)/3_1_place_global.odb $(UNIT_RESULTS)/scan_chains.txt &: $(UNIT_STAMPS)/place
	$(call run_openroad,flow/rename_unit/place.tcl,$(UNIT)/logs/3_place.log,$(UNIT_RUN))

# CHECKS AND RECORDS
$(eval $(call stamp,$(UNIT_STAMPS)/congestion,$(UNIT_RESULTS)/3_place.odb flow/rename_unit/congestion.tcl))
$(UNIT)/reports/3_spine_cut.rpt: $(UNIT_STAMPS)/congestion
	$(call run_openroad,flow/rename_unit/congestion.tcl,$(UNIT)/logs/3_congestion.log,$(UNIT_RUN))
rename_unit-congestion: $(UNIT)/reports/3_spine_cut.rpt

# CI builds the floorplan and grid, which stop on a tile off its tracks or
# an open supply, and holds its constraints and taps to the limits.
.PHONY: ci-unit
ci-unit: $(UNIT_RESULTS)/2_3_pdn.odb
	signoff run signoff/rename_unit.toml --early $(UNIT_RESULTS)/2_3_pdn.odb --out $(CI)/rename_unit.early

rename_unit-early: $(UNIT_RESULTS)/3_place.odb
	signoff run signoff/rename_unit.toml --early $(UNIT_RESULTS)/3_place.odb --out $(UNIT)/early

# The heat map needs the GUI, which runs off screen.
rename_unit-picture: $(UNIT_RESULTS)/3_place.odb
	mkdir -p $(UNIT)/logs
	$(UNIT_RUN) QT_QPA_PLATFORM=offscreen PICTURE=runs/rename_unit_place.png \
	  timeout 10m openroad -gui -no_init -exit flow/rename_unit/picture.tcl > $(UNIT)/logs/picture.log 2>&1 \
	  || { tail -n 30 $(UNIT)/logs/picture.log; false; }

rename_unit-clean:
	rm -rf $(UNIT)
