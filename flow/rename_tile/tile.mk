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

.PHONY: rename_tile rename_tile-synth rename_tile-floorplan rename_tile-place rename_tile-cts rename_tile-grt
.PHONY: rename_tile-route rename_tile-eco rename_tile-final rename_tile-views
.PHONY: rename_tile-abstract-early rename_tile-early rename_tile-picture rename_tile-final-picture rename_tile-clean
rename_tile: rename_tile-final rename_tile-views rename_tile-reports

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
$(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_1_place_gp.odb $(TILE_RESULTS)/3_place.chains &: $(TILE_STAMPS)/place
	$(call run_openroad,flow/rename_tile/place.tcl,$(TILE)/logs/3_place.log,$(TILE_RUN))

$(eval $(call stamp,$(TILE_STAMPS)/place_report,$(TILE_RESULTS)/3_place.odb flow/common/report.tcl flow/rename_tile/func.sdc flow/common/open.tcl))
$(TILE)/reports/3_place.rpt: $(TILE_STAMPS)/place_report
	$(call run_openroad,flow/common/report.tcl,$(TILE)/logs/3_place_report.log,$(TILE_RUN) \
	  DATABASE=$(TILE_RESULTS)/3_place.odb CORNER=WC SDC=flow/rename_tile/func.sdc ROUTING_LAYERS=M2-M6 REPORT=$@)

# CLOCK TREE
rename_tile-cts: $(TILE_RESULTS)/4_cts.odb

$(eval $(call stamp,$(TILE_STAMPS)/cts,$(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.chains flow/rename_tile/cts.tcl flow/rename_tile/corners.tcl flow/rename_tile/func.sdc flow/common/open.tcl flow/common/scan.tcl,'DONT_USE_CELLS=$(TILE_DONT_USE)'))
# The tree stage stitches the chains again by clock leaf and writes their
# final order.
$(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/rename_tile.chains &: $(TILE_STAMPS)/cts
	$(call run_openroad,flow/rename_tile/cts.tcl,$(TILE)/logs/4_cts.log,$(TILE_RUN))

# GLOBAL ROUTE
# The log ends with the digests of the stage's inputs and of its database,
# so that two builds can be compared from their logs alone.
rename_tile-grt: $(TILE_RESULTS)/5_1_grt.odb

$(eval $(call stamp,$(TILE_STAMPS)/grt,$(TILE_RESULTS)/4_cts.odb flow/rename_tile/grt.tcl flow/rename_tile/corners.tcl flow/rename_tile/func.sdc flow/common/open.tcl,'DONT_USE_CELLS=$(TILE_DONT_USE)'))
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/grt
	$(call run_openroad,flow/rename_tile/grt.tcl,$(TILE)/logs/5_1_grt.log,$(TILE_RUN))
	{ cat $(TILE_STAMPS)/grt; sha256sum $@; } >> $(TILE)/logs/5_1_grt.log

# DETAILED ROUTE
# The router runs on eight threads, here and in the ECO.
rename_tile-route: $(TILE_RESULTS)/5_route.odb

$(eval $(call stamp,$(TILE_STAMPS)/route,$(TILE_RESULTS)/5_1_grt.odb flow/rename_tile/route.tcl flow/common/open.tcl))
$(TILE_RESULTS)/5_route.odb: private OPENROAD := timeout 2h openroad -no_init -threads 8 -exit
$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/route
	$(call run_openroad,flow/rename_tile/route.tcl,$(TILE)/logs/5_2_route.log,$(TILE_RUN))

# ECO
# Fixes on the routed database: the last setup misses of the input gate's
# enable and any hold left after the route's parasitics. Only the nets of
# touched cells are routed again.
rename_tile-eco: $(TILE_RESULTS)/5_3_eco.odb

$(eval $(call stamp,$(TILE_STAMPS)/extract_route,$(TILE_RESULTS)/5_route.odb flow/rename_tile/extract.tcl flow/common/open.tcl))
$(TILE_RESULTS)/5_route.spef: $(TILE_STAMPS)/extract_route
	$(call run_openroad,flow/rename_tile/extract.tcl,$(TILE)/logs/5_route_extract.log,$(TILE_RUN) \
	  DATABASE=$(TILE_RESULTS)/5_route.odb SPEF=$@)

$(eval $(call stamp,$(TILE_STAMPS)/eco,$(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.spef flow/rename_tile/eco.tcl flow/rename_tile/corners.tcl flow/rename_tile/func.sdc flow/common/open.tcl,'DONT_USE_CELLS=$(TILE_DONT_USE)'))
$(TILE_RESULTS)/5_3_eco.odb: private OPENROAD := timeout 2h openroad -no_init -threads 8 -exit
# A run that stops on a pin without an access point (DRT-1231) adds the pin
# to 5_3_eco.access and is run again, at most five times; each run's log is
# kept.
$(TILE_RESULTS)/5_3_eco.odb: $(TILE_STAMPS)/eco
	rm -f $(TILE)/logs/5_3_eco_run*.log
	: > $(TILE_RESULTS)/5_3_eco.access
	for run in 1 2 3 4 5; do \
	  lines=$$(wc -l < $(TILE_RESULTS)/5_3_eco.access); \
	  if $(TILE_RUN) $(OPENROAD) flow/rename_tile/eco.tcl > $(TILE)/logs/5_3_eco.log 2>&1; then break; fi; \
	  cp $(TILE)/logs/5_3_eco.log $(TILE)/logs/5_3_eco_run$$run.log; \
	  tail -n 30 $(TILE)/logs/5_3_eco.log; \
	  test $$run -lt 5 || exit 1; \
	  test "$$(wc -l < $(TILE_RESULTS)/5_3_eco.access)" -gt "$$lines" || exit 1; \
	done
	grep -E '^\[INFO FLW|^\[ERROR' $(TILE)/logs/5_3_eco.log || true

# FINISH
# Fill, the final database with its DEF, netlist and parasitics, and the GDS,
# which the flow's own stream step merges from the DEF and the cell layouts.
rename_tile-final: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds

$(eval $(call stamp,$(TILE_STAMPS)/finish,$(TILE_RESULTS)/5_3_eco.odb flow/rename_tile/finish.tcl flow/common/open.tcl))
$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef &: $(TILE_STAMPS)/finish
	$(call run_openroad,flow/rename_tile/finish.tcl,$(TILE)/logs/6_finish.log,$(TILE_RUN))

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.def
	rm -f $(TILE_RESULTS)/6_1_merged.gds
	timeout 30m $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/rename_tile/config.mk \
	  WORK_HOME=$(CURDIR)/$(TILE)/orfs \
	  RESULTS_DIR=$(CURDIR)/$(TILE_RESULTS) \
	  LOG_DIR=$(CURDIR)/$(TILE)/logs \
	  REPORTS_DIR=$(CURDIR)/$(TILE)/reports \
	  OBJECTS_DIR=$(CURDIR)/$(TILE)/objects \
	  do-gds > $(TILE)/logs/6_gds.log 2>&1 || { tail -n 30 $(TILE)/logs/6_gds.log; false; }
	! grep -E '^\[ERROR' $(TILE)/logs/6_gds.log

# VIEWS
# The abstract and one timing model for each corner, every one in a session
# of its own, from the final database with its parasitics, so that the top
# sees the routed tile's clock latency and hold. TILE_VIEW_STAGE=place writes
# them from the placed database instead, with estimated wires and an ideal
# clock, so that CI and an early top need not route the tile.
# TILE_VIEW_STAGE=cts writes them from the clock tree's database, with
# estimated wires and the built tree, for a top that is taken only as far as
# its own tree. rename_tile-abstract-early writes the abstract from the
# floorplan.
#
# From the final database, each model then takes its outputs' own wire into
# its tables (view_wire.py), and view_calibrate.py writes the input checks as
# tables over the input transition, timed with the tile's derates, with
# max_transition at the table's end. It also moves each clock-to-output
# table onto the design at the compare load, the fast view's onto the early
# arrival, since hold is judged at FF. The view is then read back against
# the same figures within 1 ps. The placed and clock tree views are written
# as the model gives them.
TILE_VIEW_STAGE ?= final
TILE_LIBS := $(addprefix $(TILE_VIEWS)/rename_tile_,slow.lib fast.lib typical.lib)
TILE_VIEW_TOLERANCE := 1
TILE_VIEW_SCRIPTS := scripts/view_wire.py scripts/view_compare.py scripts/view_calibrate.py
ifeq ($(TILE_VIEW_STAGE),place)
TILE_VIEW_SOURCE := DATABASE=$(TILE_RESULTS)/3_place.odb
TILE_VIEW_INPUTS := $(TILE_RESULTS)/3_place.odb
else ifeq ($(TILE_VIEW_STAGE),cts)
TILE_VIEW_SOURCE := DATABASE=$(TILE_RESULTS)/4_cts.odb CLOCK_TREE=1
TILE_VIEW_INPUTS := $(TILE_RESULTS)/4_cts.odb
else
TILE_VIEW_SOURCE := DATABASE=$(TILE_RESULTS)/6_final.odb SPEF=$(TILE_RESULTS)/6_final.spef
TILE_VIEW_INPUTS := $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef
endif
rename_tile-views: $(TILE_VIEWS)/rename_tile.lef $(TILE_LIBS)

$(eval $(call stamp,$(TILE_STAMPS)/views,$(TILE_VIEW_INPUTS) flow/rename_tile/views.tcl flow/rename_tile/views.sdc flow/rename_tile/view_transitions.tcl flow/common/view_figures.tcl flow/common/open.tcl $(TILE_VIEW_SCRIPTS)))
$(TILE_VIEWS)/rename_tile.lef: $(TILE_STAMPS)/views
	$(call run_openroad,flow/rename_tile/views.tcl,$(TILE)/logs/views_lef.log,$(TILE_RUN) \
	  $(TILE_VIEW_SOURCE) VIEW=lef OUTPUT=$@)
ifeq ($(TILE_VIEW_STAGE),final)
$(TILE_VIEWS)/rename_tile_%.lib: $(TILE_STAMPS)/views
	$(call run_openroad,flow/rename_tile/views.tcl,$(TILE)/logs/views_$*.log,$(TILE_RUN) \
	  $(TILE_VIEW_SOURCE) VIEW=$* OUTPUT=$(TILE_VIEWS)/rename_tile_$*.model.lib FIGURES=$(TILE_VIEWS)/rename_tile_$*)
	$(PYTHON) scripts/view_wire.py --model $(TILE_VIEWS)/rename_tile_$*.model.lib \
	  --figures $(TILE_VIEWS)/rename_tile_$*.ports --output $(TILE_VIEWS)/rename_tile_$*.wire.lib
	$(PYTHON) scripts/view_calibrate.py --model $(TILE_VIEWS)/rename_tile_$*.wire.lib \
	  --calibration $(TILE_VIEWS)/rename_tile_$*.calibration --figures $(TILE_VIEWS)/rename_tile_$*.ports \
	  $(if $(filter fast,$*),--early-outputs) --output $@.new
	mkdir -p $(TILE)/reports
	$(PYTHON) scripts/view_calibrate.py --model $@.new --calibration $(TILE_VIEWS)/rename_tile_$*.calibration \
	  --figures $(TILE_VIEWS)/rename_tile_$*.ports $(if $(filter fast,$*),--early-outputs) \
	  --tolerance $(TILE_VIEW_TOLERANCE) | tee $(TILE)/reports/views_$*_compare.txt
	mv $@.new $@
else
$(TILE_VIEWS)/rename_tile_%.lib: $(TILE_STAMPS)/views
	$(call run_openroad,flow/rename_tile/views.tcl,$(TILE)/logs/views_$*.log,$(TILE_RUN) \
	  $(TILE_VIEW_SOURCE) VIEW=$* OUTPUT=$@)
endif

# The transitions that the routed top delivers at each tile pin group, at
# SS, FF and TT, timed through the tile's views with the top's standalone
# functional SDC. flow/rename_tile/view_transitions.tcl takes its index and
# clock transitions from these with margin. It reads the top's final
# database and parasitics and never builds them.
TILE_PIN_SLEW := build/checks/tile_pin_slew
TILE_PIN_SLEW_UNIT := build/rename_unit/results
.PHONY: rename_tile-pin-slew
rename_tile-pin-slew: $(TILE_LIBS) $(foreach corner,SS FF TT,build/rename_unit/sdc/rename_unit_func_$(corner).sdc)
	@for file in $(TILE_PIN_SLEW_UNIT)/6_final.odb $(TILE_PIN_SLEW_UNIT)/6_final.spef; do \
	  test -f $$file || { echo "error: $$file is missing, and the pin transitions read it without building it"; exit 1; }; \
	done
	mkdir -p $(TILE_PIN_SLEW)
	for corner in SS FF TT; do \
	  view=$$(case $$corner in SS) echo slow;; FF) echo fast;; TT) echo typical;; esac); \
	  PIN_SLEW_CORNER=$$corner PIN_SLEW_DATABASE=$(TILE_PIN_SLEW_UNIT)/6_final.odb PIN_SLEW_SPEF=$(TILE_PIN_SLEW_UNIT)/6_final.spef \
	    PIN_SLEW_TILE_VIEW=$(TILE_VIEWS)/rename_tile_$$view.lib PIN_SLEW_SDC=build/rename_unit/sdc/rename_unit_func_$$corner.sdc \
	    PIN_SLEW_OUTPUT=$(TILE_PIN_SLEW)/$$corner.txt FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) scripts/tile_pin_slew.tcl > $(TILE_PIN_SLEW)/$$corner.log 2>&1 \
	    || { tail -n 5 $(TILE_PIN_SLEW)/$$corner.log; exit 1; }; \
	  cat $(TILE_PIN_SLEW)/$$corner.txt; \
	done

# The views stamp is removed so that the next views build replaces this
# abstract.
rename_tile-abstract-early: $(TILE_RESULTS)/2_3_pdn.odb
	$(call run_openroad,flow/rename_tile/views.tcl,$(TILE)/logs/views_lef_early.log,$(TILE_RUN) \
	  DATABASE=$(TILE_RESULTS)/2_3_pdn.odb VIEW=lef OUTPUT=$(TILE_VIEWS)/rename_tile.lef)
	rm -f $(TILE_STAMPS)/views

# FINAL REPORTS
# One corner a session, with the extracted parasitics: WC for setup, BC for
# hold and TC for the clock-pin slew.
TILE_REPORTS := $(addprefix $(TILE)/reports/6_final_,WC.rpt BC.rpt TC.rpt)
.PHONY: rename_tile-reports
rename_tile-reports: $(TILE_REPORTS)

$(eval $(call stamp,$(TILE_STAMPS)/final_report,$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef flow/rename_tile/final_report.tcl flow/rename_tile/func.sdc flow/common/open.tcl))
$(TILE)/reports/6_final_%.rpt: $(TILE_STAMPS)/final_report
	$(call run_openroad,flow/rename_tile/final_report.tcl,$(TILE)/logs/6_report_$*.log,$(TILE_RUN) \
	  CORNER=$* REPORT=$@)

# CHECKS AND RECORDS
rename_tile-early: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/rename_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(TILE)/early

rename_tile-picture: $(TILE_RESULTS)/3_place.odb
	$(call run_openroad,flow/common/picture.tcl,$(TILE)/logs/picture.log,$(TILE_RUN) \
	  DATABASE=$(TILE_RESULTS)/3_place.odb BOXES=$(TILE)/reports/3_place.boxes \
	  PICTURE_GROUPS='checkpoint checkpoint_rows* committed g_committed* speculative g_speculative* result res_* input r_* input latest_before*')
	$(KLAYOUT_PYTHON) scripts/picture.py $(TILE)/reports/3_place.boxes runs/rename_tile_place.png

# The routed picture is drawn from the database before fill, whose filler
# cells would cover every gap.
rename_tile-final-picture: $(TILE_RESULTS)/5_3_eco.odb
	$(call run_openroad,flow/common/picture.tcl,$(TILE)/logs/final_picture.log,$(TILE_RUN) \
	  DATABASE=$(TILE_RESULTS)/5_3_eco.odb BOXES=$(TILE)/reports/5_3_eco.boxes \
	  PICTURE_GROUPS='checkpoint checkpoint_rows* committed g_committed* speculative g_speculative* result res_* input r_* input latest_before*')
	$(KLAYOUT_PYTHON) scripts/picture.py $(TILE)/reports/5_3_eco.boxes runs/rename_tile_final.png

rename_tile-clean:
	rm -rf $(TILE)
