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

.PHONY: rename_unit rename_unit-synth rename_unit-floorplan rename_unit-place rename_unit-cts
.PHONY: rename_unit-grt rename_unit-route rename_unit-eco rename_unit-final rename_unit-reports
.PHONY: rename_unit-congestion rename_unit-early rename_unit-picture rename_unit-final-picture rename_unit-clean
rename_unit: rename_unit-final rename_unit-reports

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

# Placement stitches the scan chains by place. The tree stage stitches them
# again by clock leaf and writes scan_chains.txt, the final order.
$(eval $(call stamp,$(UNIT_STAMPS)/place,$(UNIT_RESULTS)/2_3_pdn.odb $(TILE_VIEWS)/rename_tile_slow.lib flow/rename_unit/place.tcl flow/rename_unit/stitch.tcl flow/rename_unit/chains.tcl flow/rename_unit/pin_edges.tcl flow/rename_unit/func.sdc flow/common/open.tcl flow/common/scan.tcl,'DONT_USE_CELLS=$(UNIT_DONT_USE)'))
$(UNIT_RESULTS)/3_place.odb $(UNIT_RESULTS)/3_1_place_global.odb $(UNIT_RESULTS)/3_scan_chains.txt &: $(UNIT_STAMPS)/place
	$(call run_openroad,flow/rename_unit/place.tcl,$(UNIT)/logs/3_place.log,$(UNIT_RUN))

# CLOCK TREE
# The stages from here on read the tile's view at each corner that they time.
rename_unit-cts: $(UNIT_RESULTS)/4_cts.odb

UNIT_CORNERS := flow/rename_unit/corners.tcl flow/rename_unit/func.sdc flow/common/open.tcl $(TILE_LIBS)

$(eval $(call stamp,$(UNIT_STAMPS)/cts,$(UNIT_RESULTS)/3_place.odb flow/rename_unit/cts.tcl flow/rename_unit/clock.tcl flow/rename_unit/chains.tcl flow/common/scan.tcl $(UNIT_CORNERS),'DONT_USE_CELLS=$(UNIT_DONT_USE)'))
$(UNIT_RESULTS)/4_cts.odb $(UNIT_RESULTS)/scan_chains.txt &: $(UNIT_STAMPS)/cts
	$(call run_openroad,flow/rename_unit/cts.tcl,$(UNIT)/logs/4_cts.log,$(UNIT_RUN))

# GLOBAL ROUTE
# The log ends with the digests of the stage's inputs and of its database,
# so that two builds can be compared from their logs alone.
rename_unit-grt: $(UNIT_RESULTS)/5_1_grt.odb

$(eval $(call stamp,$(UNIT_STAMPS)/grt,$(UNIT_RESULTS)/4_cts.odb flow/rename_unit/grt.tcl flow/rename_unit/clock.tcl $(UNIT_CORNERS),'DONT_USE_CELLS=$(UNIT_DONT_USE)'))
$(UNIT_RESULTS)/5_1_grt.odb: $(UNIT_STAMPS)/grt
	$(call run_openroad,flow/rename_unit/grt.tcl,$(UNIT)/logs/5_1_grt.log,$(UNIT_RUN))
	{ cat $(UNIT_STAMPS)/grt; sha256sum $@; } >> $(UNIT)/logs/5_1_grt.log

# DETAILED ROUTE
# The router runs on twelve threads, here and in the ECO, since nothing else
# runs beside the top's routing.
rename_unit-route: $(UNIT_RESULTS)/5_route.odb

$(eval $(call stamp,$(UNIT_STAMPS)/route,$(UNIT_RESULTS)/5_1_grt.odb flow/rename_unit/route.tcl flow/common/open.tcl))
$(UNIT_RESULTS)/5_route.odb: private OPENROAD := timeout 2h openroad -no_init -threads 12 -exit
$(UNIT_RESULTS)/5_route.odb: $(UNIT_STAMPS)/route
	$(call run_openroad,flow/rename_unit/route.tcl,$(UNIT)/logs/5_2_route.log,$(UNIT_RUN))

# ECO
# Repair on the routed database, timed with its extracted parasitics. Only
# the nets of touched cells and their neighbours are routed again.
rename_unit-eco: $(UNIT_RESULTS)/5_4_eco.odb

# $(call unit_extract,STAMP,STAGE) extracts a routed stage's parasitics in a
# session of its own.
define unit_extract
$(eval $(call stamp,$(UNIT_STAMPS)/$(1),$(UNIT_RESULTS)/$(2).odb flow/rename_unit/extract.tcl flow/common/open.tcl))
$(UNIT_RESULTS)/$(2).spef: $(UNIT_STAMPS)/$(1)
	$$(call run_openroad,flow/rename_unit/extract.tcl,$(UNIT)/logs/$(2)_extract.log,$(UNIT_RUN) \
	  DATABASE=$(UNIT_RESULTS)/$(2).odb SPEF=$$@)
endef

# $(call unit_eco,STAMP,INPUT,OUTPUT,SCRIPT,SETTINGS[,SOURCED]) is one ECO
# round from a routed stage and its parasitics to the next routed stage.
# SOURCED lists scripts that SCRIPT sources beyond the shared ones. A round that
# stops on a pin without an access point (DRT-1231) adds the pin to its
# access file and is run again, at most five times; each run's log is kept.
define unit_eco
$(eval $(call stamp,$(UNIT_STAMPS)/$(1),$(UNIT_RESULTS)/$(2).odb $(UNIT_RESULTS)/$(2).spef flow/rename_unit/$(4) $(6) $(UNIT_ECO),'DONT_USE_CELLS=$(UNIT_DONT_USE)' $(5)))
$(UNIT_RESULTS)/$(3).odb: private OPENROAD := timeout 2h openroad -no_init -threads 12 -exit
$(UNIT_RESULTS)/$(3).odb: $(UNIT_STAMPS)/$(1)
	mkdir -p $(UNIT)/logs
	rm -f $(UNIT)/logs/$(3)_run*.log
	: > $(UNIT_RESULTS)/$(3).access
	for run in 1 2 3 4 5; do \
	  lines=$$$$(wc -l < $(UNIT_RESULTS)/$(3).access); \
	  if $(UNIT_RUN) $(5) $$(OPENROAD) flow/rename_unit/$(4) > $(UNIT)/logs/$(3).log 2>&1; then break; fi; \
	  cp $(UNIT)/logs/$(3).log $(UNIT)/logs/$(3)_run$$$$run.log; \
	  tail -n 30 $(UNIT)/logs/$(3).log; \
	  test $$$$run -lt 5 || exit 1; \
	  test "$$$$(wc -l < $(UNIT_RESULTS)/$(3).access)" -gt "$$$$lines" || exit 1; \
	done
	grep -E '^\[INFO FLW|^\[ERROR' $(UNIT)/logs/$(3).log || true
endef

UNIT_ECO := flow/rename_unit/eco_route.tcl flow/rename_unit/clock.tcl $(UNIT_CORNERS)

# A clock round comes first. It reads the detailed route with its extracted
# parasitics and mends the clock where the routed wires miss sign-off's
# port skew or clock pin slew (eco_clock.tcl): a group of port registers
# more than ECO_CLOCK_LATE after the mean at WC is fed one level up the tree,
# and a register clock pin over ECO_CLOCK_SLEW of slew at WC gets a buffer
# beside it. It repairs no timing; the rounds after it do.
UNIT_ECO_CLOCK := ECO_INPUT=5_route ECO_OUTPUT=5_2_clock ECO_CLOCK_LATE=52 ECO_CLOCK_SLEW=60
$(eval $(call unit_extract,extract_route,5_route))
$(eval $(call unit_eco,eco_clock,5_route,5_2_clock,eco_clock.tcl,$(UNIT_ECO_CLOCK)))

# One round repairs slew, setup and hold on the detailed route's wires, with
# the parasitics read before the SDC, as sign-off reads them. It first takes
# hold buffers out of paths short of setup where hold keeps its margin
# without them, since the stages before it read the decode inputs' setup
# about 40 ps better than sign-off does. It runs eco.tcl through
# eco_fallback.tcl, which repeats a setup repair without buffering when the
# resizer cannot build a net's tree from the global routes (RSZ-0074). It
# edits no clock: the reset synchronizer's earlier clock, chains for early
# port registers and buffers for slow clock pins are made at the tree stage,
# and the clock round above mends what the routed wires move. Hold keeps a
# few ps in hand, since the tree and global-route stages repair it with
# 10 ps. Its
# route is incremental and keeps the wires that the repair was timed on,
# apart from the edited cells' nets, their neighbours' and the scan enable
# nets (eco_route.tcl).
UNIT_ECO_ROUND_1 := ECO_INPUT=5_2_clock ECO_OUTPUT=5_3_eco ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=8 ECO_SLEW_MARGIN=15 \
  ECO_UNBUFFER_SETUP_MARGIN=10 ECO_UNBUFFER_HOLD_MARGIN=10
$(eval $(call unit_extract,extract_clock,5_2_clock))
$(eval $(call unit_eco,eco,5_2_clock,5_3_eco,eco_fallback.tcl,$(UNIT_ECO_ROUND_1),flow/rename_unit/eco.tcl))

# A second round repairs on the first round's new wires. The first round
# times the pins that its pin swaps and load splits move with the old wires'
# parasitics, which leave those pins out, so a repaired path can read tens of
# ps better than it routes. The second round needs a few edits, and its
# route is incremental too.
UNIT_ECO_ROUND_2 := ECO_INPUT=5_3_eco ECO_OUTPUT=5_3_eco2 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=15 \
  ECO_UNBUFFER_SETUP_MARGIN=5 ECO_UNBUFFER_HOLD_MARGIN=10
$(eval $(call unit_extract,extract_eco,5_3_eco))
$(eval $(call unit_eco,eco2,5_3_eco,5_3_eco2,eco_fallback.tcl,$(UNIT_ECO_ROUND_2),flow/rename_unit/eco.tcl))

# A last round times the routed top flat, with the tile's netlist and
# parasitics in its eight places, and moves the top's cells on paths into the
# tiles that miss setup there to their SLVT twins (eco_flat.tcl). The tile's
# view reads those paths better than they are where its setup arc is
# negative. A swap keeps the footprint and the pins, so nothing is routed
# again.
UNIT_ECO_FLAT := BUILD=$(UNIT) TILE_NETLIST=$(TILE_RESULTS)/6_final.v TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
  ECO_INPUT=5_3_eco2 ECO_OUTPUT=5_4_eco ECO_NETLIST=$(UNIT_RESULTS)/5_3_eco2.v ECO_SPEF=$(UNIT_RESULTS)/5_3_eco2.spef \
  ECO_SWAPS=$(UNIT)/reports/5_4_eco_swaps.txt ECO_FLAT_SETUP_MARGIN=8 ECO_FLAT_HOLD_MARGIN=5
UNIT_FLAT_STA := timeout 1h sta -no_init -threads 4 -exit
$(eval $(call unit_extract,extract_eco2,5_3_eco2))
#
# The flat sessions read the top's stand-alone SDC of their corner, written
# from this database through the tiles' views as sign-off times the top
# (flow/common/standalone_sdc.tcl), so that every port budget counts from the
# top's own reference register. With func.sdc read in the flat graph, the
# mean arrival took in the tiles' registers as well: in the release run the
# round read +2.83 ps as the worst setup, while the final report and its
# sign-off read -8.9 ps from dec_valid to u_axi_regs.stall_event[0].
UNIT_ECO_SDC := $(UNIT)/eco
UNIT_ECO_SDC_RUN := LEVEL=rename_unit MODE=func DATABASE=$(UNIT_RESULTS)/5_3_eco2.odb SPEF=$(UNIT_RESULTS)/5_3_eco2.spef \
  FLOW_HOME=$(FLOW_HOME) timeout 1h openroad -no_init -threads 4 -exit flow/common/standalone_sdc.tcl
$(eval $(call stamp,$(UNIT_STAMPS)/eco_flat,$(UNIT_RESULTS)/5_3_eco2.odb $(UNIT_RESULTS)/5_3_eco2.spef $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef $(TILE_VIEWS)/rename_tile_slow.lib $(TILE_VIEWS)/rename_tile_fast.lib flow/rename_unit/eco_flat.tcl flow/rename_unit/eco_flat_db.tcl flow/rename_unit/func.sdc flow/common/standalone_sdc.tcl /opt/signoff/sdc.tcl flow/common/open.tcl,'$(UNIT_ECO_FLAT)'))
$(UNIT_RESULTS)/5_4_eco.odb: $(UNIT_STAMPS)/eco_flat
	$(call run_openroad,flow/rename_unit/eco_flat_db.tcl,$(UNIT)/logs/5_4_eco_netlist.log,$(UNIT_RUN) $(UNIT_ECO_FLAT) ECO_FLAT_STEP=netlist)
	mkdir -p $(UNIT)/reports $(UNIT_ECO_SDC)
	( CORNER=SS OUTPUT=$(UNIT_ECO_SDC)/5_3_eco2_func_SS.sdc TILE_VIEW=$(TILE_VIEWS)/rename_tile_slow.lib \
	    $(UNIT_ECO_SDC_RUN) > $(UNIT)/logs/5_4_eco_sdc_SS.log 2>&1 ) & slow=$$!; \
	( CORNER=FF OUTPUT=$(UNIT_ECO_SDC)/5_3_eco2_func_FF.sdc TILE_VIEW=$(TILE_VIEWS)/rename_tile_fast.lib \
	    $(UNIT_ECO_SDC_RUN) > $(UNIT)/logs/5_4_eco_sdc_FF.log 2>&1 ) & fast=$$!; \
	status=0; wait $$slow || status=1; wait $$fast || status=1; \
	grep -h -E '^(reference|worst_|largest_difference)' $(UNIT)/logs/5_4_eco_sdc_SS.log $(UNIT)/logs/5_4_eco_sdc_FF.log; \
	test $$status -eq 0 || { tail -n 5 $(UNIT)/logs/5_4_eco_sdc_SS.log $(UNIT)/logs/5_4_eco_sdc_FF.log; false; }
	$(UNIT_ECO_FLAT) ECO_CORNER=SS ECO_SDC=$(UNIT_ECO_SDC)/5_3_eco2_func_SS.sdc $(UNIT_FLAT_STA) flow/rename_unit/eco_flat.tcl \
	  > $(UNIT)/logs/5_4_eco_setup.log 2>&1 || { tail -n 30 $(UNIT)/logs/5_4_eco_setup.log; false; }
	grep -E '^(swaps|worst)' $(UNIT)/logs/5_4_eco_setup.log
	$(UNIT_ECO_FLAT) ECO_CORNER=FF ECO_SDC=$(UNIT_ECO_SDC)/5_3_eco2_func_FF.sdc $(UNIT_FLAT_STA) flow/rename_unit/eco_flat.tcl \
	  > $(UNIT)/logs/5_4_eco_hold.log 2>&1 || { tail -n 30 $(UNIT)/logs/5_4_eco_hold.log; false; }
	grep -E '^(swaps|worst)' $(UNIT)/logs/5_4_eco_hold.log
	$(call run_openroad,flow/rename_unit/eco_flat_db.tcl,$(UNIT)/logs/5_4_eco.log,$(UNIT_RUN) $(UNIT_ECO_FLAT) ECO_FLAT_STEP=swap)

# FINISH
# The flow's stream step merges the GDS from the DEF, the cell layouts and
# the tile's own GDS, with the tile's abstract among the LEFs.
rename_unit-final: $(UNIT_RESULTS)/6_final.odb $(UNIT_RESULTS)/6_final.gds

$(eval $(call stamp,$(UNIT_STAMPS)/finish,$(UNIT_RESULTS)/5_4_eco.odb flow/rename_unit/finish.tcl flow/common/open.tcl))
$(UNIT_RESULTS)/6_final.odb $(UNIT_RESULTS)/6_final.def $(UNIT_RESULTS)/6_final.v $(UNIT_RESULTS)/6_final.spef &: $(UNIT_STAMPS)/finish
	$(call run_openroad,flow/rename_unit/finish.tcl,$(UNIT)/logs/6_finish.log,$(UNIT_RUN))

# ADDITIONAL_LEFS on make's command line replaces the platform's list, which
# holds the SLVT cells' LEF, so it is named here with the tile's abstract.
# Without it the SLVT cells streamed as empty dummies.
UNIT_GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(CURDIR)/$(TILE_VIEWS)/rename_tile.lef

$(eval $(call stamp,$(UNIT_STAMPS)/gds,$(UNIT_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/rename_tile.lef,'ADDITIONAL_LEFS=$(UNIT_GDS_LEFS)'))
$(UNIT_RESULTS)/6_final.gds: $(UNIT_STAMPS)/gds
	rm -f $(UNIT_RESULTS)/6_1_merged.gds
	timeout 30m $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/rename_unit/config.mk \
	  WORK_HOME=$(CURDIR)/$(UNIT)/orfs \
	  RESULTS_DIR=$(CURDIR)/$(UNIT_RESULTS) \
	  LOG_DIR=$(CURDIR)/$(UNIT)/logs \
	  REPORTS_DIR=$(CURDIR)/$(UNIT)/reports \
	  OBJECTS_DIR=$(CURDIR)/$(UNIT)/objects \
	  ADDITIONAL_LEFS='$(UNIT_GDS_LEFS)' \
	  ADDITIONAL_GDS=$(CURDIR)/$(TILE_RESULTS)/6_final.gds \
	  do-gds > $(UNIT)/logs/6_gds.log 2>&1 || { tail -n 30 $(UNIT)/logs/6_gds.log; false; }
	! grep -E '^\[ERROR|Macro not found in LEF' $(UNIT)/logs/6_gds.log

# FINAL REPORTS
# One corner a session, with the extracted parasitics: WC for setup, BC for
# hold and TC for the clock-pin slew.
UNIT_REPORTS := $(addprefix $(UNIT)/reports/6_final_,WC.rpt BC.rpt TC.rpt)
rename_unit-reports: $(UNIT_REPORTS)

$(eval $(call stamp,$(UNIT_STAMPS)/final_report,$(UNIT_RESULTS)/6_final.odb $(UNIT_RESULTS)/6_final.spef flow/rename_unit/final_report.tcl flow/rename_unit/clock.tcl $(UNIT_CORNERS)))
$(UNIT)/reports/6_final_%.rpt: $(UNIT_STAMPS)/final_report
	$(call run_openroad,flow/rename_unit/final_report.tcl,$(UNIT)/logs/6_report_$*.log,$(UNIT_RUN) \
	  CORNER=$* REPORT=$@)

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
	$(UNIT_RUN) QT_QPA_PLATFORM=offscreen DATABASE=$< PICTURE=runs/rename_unit_place.png \
	  timeout 10m openroad -gui -no_init -exit flow/rename_unit/picture.tcl > $(UNIT)/logs/picture.log 2>&1 \
	  || { tail -n 30 $(UNIT)/logs/picture.log; false; }

# The routed picture is drawn from the database before fill, whose filler
# cells would fill the heat map.
rename_unit-final-picture: $(UNIT_RESULTS)/5_4_eco.odb
	mkdir -p $(UNIT)/logs
	$(UNIT_RUN) QT_QPA_PLATFORM=offscreen DATABASE=$< CLOCK_WIRES=1 PICTURE=runs/rename_unit_final.png \
	  timeout 10m openroad -gui -no_init -exit flow/rename_unit/picture.tcl > $(UNIT)/logs/final_picture.log 2>&1 \
	  || { tail -n 30 $(UNIT)/logs/final_picture.log; false; }

rename_unit-clean:
	rm -rf $(UNIT)
