CHECKS := build/checks
CHECK_OPENROAD := timeout 10m openroad -no_init -threads 2 -exit
CHECK_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The stage whose databases the scan and Vt checks read. The final netlists
# are checked with CHECK_STAGE=6_final.
CHECK_STAGE ?= 3_place

CHECK_TILE_DB := build/rename_tile/results/$(CHECK_STAGE).odb
# The tile's tree stage stitches its chains again, so a placed tile has an
# order file of its own.
CHECK_TILE_CHAINS := build/rename_tile/results/$(if $(filter 3_place,$(CHECK_STAGE)),3_place.chains,rename_tile.chains)
CHECK_TILE_NETLIST := $(CHECKS)/rename_tile/$(CHECK_STAGE).v
CHECK_TILE_NETLIST_ALL := $(CHECKS)/rename_tile/$(CHECK_STAGE)_all.v

CHECK_UNIT_DB := build/rename_unit/results/$(CHECK_STAGE).odb
CHECK_UNIT_CHAINS := build/rename_unit/results/$(if $(filter 3_place,$(CHECK_STAGE)),3_scan_chains.txt,scan_chains.txt)
CHECK_UNIT_NETLIST := $(CHECKS)/rename_unit/$(CHECK_STAGE).v
CHECK_UNIT_NETLIST_ALL := $(CHECKS)/rename_unit/$(CHECK_STAGE)_all.v

.PHONY: checks rename_tile-checks rename_unit-checks checks-tests
.PHONY: rename_tile-scan-shift rename_tile-xprop rename_tile-vt-share
.PHONY: rename_unit-scan-shift rename_unit-xprop rename_unit-vt-share

checks: rename_tile-checks rename_unit-checks checks-tests
rename_tile-checks: rename_tile-scan-shift rename_tile-xprop rename_tile-vt-share rename_tile-utilization

# Flat timing reads the final netlists and parasitics, so it is one of the
# checks only at CHECK_STAGE=6_final.
rename_unit-checks: rename_unit-scan-shift rename_unit-xprop rename_unit-vt-share rename_unit-utilization \
  $(if $(filter 6_final,$(CHECK_STAGE)),rename_unit-flat-timing)
ifneq ($(CHECK_STAGE),6_final)
	@echo "rename_unit-flat-timing not run: it reads the final netlists and parasitics, with CHECK_STAGE=6_final"
endif

# NETLISTS FROM DATABASES
$(CHECK_TILE_NETLIST) $(CHECK_TILE_NETLIST_ALL) &: $(CHECK_TILE_DB) scripts/write_netlist.tcl
	mkdir -p $(CHECKS)/rename_tile
	DATABASE=$< NETLIST=$(CHECK_TILE_NETLIST) NETLIST_ALL=$(CHECK_TILE_NETLIST_ALL) \
	  $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(CHECKS)/rename_tile/write_netlist.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/rename_tile/write_netlist.log; false; }

$(CHECK_UNIT_NETLIST) $(CHECK_UNIT_NETLIST_ALL) &: $(CHECK_UNIT_DB) scripts/write_netlist.tcl
	mkdir -p $(CHECKS)/rename_unit
	DATABASE=$< NETLIST=$(CHECK_UNIT_NETLIST) NETLIST_ALL=$(CHECK_UNIT_NETLIST_ALL) \
	  $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(CHECKS)/rename_unit/write_netlist.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/rename_unit/write_netlist.log; false; }

# SCAN SHIFT
# The top is simulated with the tile's own netlist in each of its eight
# places, so chains 0 to 15 are shifted through the tiles' flops.
rename_tile-scan-shift: $(CHECK_TILE_NETLIST) $(CHECK_TILE_CHAINS)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_TILE_NETLIST) --chains $(CHECK_TILE_CHAINS) \
	  --clock clk --hold rst_n=1 --liberty-dir $(CHECK_LIBERTY) --work $(CHECKS)/rename_tile/scan \
	  | tee $(CHECKS)/rename_tile/scan_shift.txt

rename_unit-scan-shift: $(CHECK_UNIT_NETLIST) $(CHECK_UNIT_CHAINS) $(CHECK_TILE_NETLIST) $(CHECK_TILE_CHAINS)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_UNIT_NETLIST) --chains $(CHECK_UNIT_CHAINS) \
	  --macro rename_tile=$(CHECK_TILE_NETLIST),$(CHECK_TILE_CHAINS) \
	  --clock clk --clock axi_clk --hold rst_n=1 --hold axi_rst_n=1 \
	  --liberty-dir $(CHECK_LIBERTY) --work $(CHECKS)/rename_unit/scan \
	  | tee $(CHECKS)/rename_unit/scan_shift.txt

# FOUR-STATE RESET
rename_tile-xprop rename_unit-xprop: %-xprop:
	mkdir -p $(CHECKS)/$*
	$(PYTHON) scripts/xprop_reset.py --design designs/$*.json --bench tests/xprop/$*_xprop_tb.sv \
	  --work $(CHECKS)/$*/xprop | tee $(CHECKS)/$*/xprop.txt

# VT SHARE
rename_tile-vt-share: $(CHECK_TILE_NETLIST_ALL)
	$(PYTHON) scripts/vt_share.py $(CHECK_TILE_NETLIST_ALL) | tee $(CHECKS)/rename_tile/vt_share.txt

rename_unit-vt-share: $(CHECK_UNIT_NETLIST_ALL) $(CHECK_TILE_NETLIST_ALL)
	$(PYTHON) scripts/vt_share.py $(CHECK_UNIT_NETLIST_ALL) --macro rename_tile=$(CHECK_TILE_NETLIST_ALL) \
	  | tee $(CHECKS)/rename_unit/vt_share.txt

# UTILIZATION
# Standard-cell area over the core, with taps and fill counted apart, and
# for the top over the core less the tiles. The tile's placed figure is held
# to the specification's 52% starting utilization within 3 points: the
# floorplan sizes the die from the scan netlist's area at 52%, so a larger
# offset means the die was sized from the wrong area or placement repair
# grew the cells by more than about 6%. Later stages and the top are
# reported without a limit. The databases are read, never rebuilt, here.
UTILIZATION := $(CHECKS)/utilization
UTILIZATION_RUN := timeout 10m openroad -python -no_init -threads 1 -exit scripts/utilization.py
TILE_UTILIZATION_RANGE := 49:55
TILE_PLACED_DB := build/rename_tile/results/3_place.odb

.PHONY: rename_tile-utilization rename_unit-utilization

rename_tile-utilization:
	@for file in $(TILE_PLACED_DB) $(CHECK_TILE_DB); do \
	  test -f $$file || { echo "error: $$file is missing, and utilization reads it without building it"; exit 1; }; \
	done
	$(UTILIZATION_RUN) --level rename_tile --odb $(TILE_PLACED_DB) --range $(TILE_UTILIZATION_RANGE) \
	  --summary $(UTILIZATION)/rename_tile_3_place.txt
ifneq ($(CHECK_STAGE),3_place)
	$(UTILIZATION_RUN) --level rename_tile --odb $(CHECK_TILE_DB) --summary $(UTILIZATION)/rename_tile_$(CHECK_STAGE).txt
endif

rename_unit-utilization:
	@test -f $(CHECK_UNIT_DB) || { echo "error: $(CHECK_UNIT_DB) is missing, and utilization reads it without building it"; exit 1; }
	$(UTILIZATION_RUN) --level rename_unit --odb $(CHECK_UNIT_DB) --summary $(UTILIZATION)/rename_unit_$(CHECK_STAGE).txt

# FLAT TIMING
# The top's final netlist with the tile's netlist in each of its eight
# places, and each copy's own SPEF, in one timing graph. A session reads one
# corner and one mode: SS is judged for setup and FF for hold. The four
# sessions run two at a time, and every one is reported even when an
# earlier one fails. The final netlists and parasitics are read, never
# rebuilt, here. The constraints are the top's standalone SDCs of the same
# corners (flow/common/sdc.mk), whose port budgets count from the top's own
# registers as sign-off times them.
FLAT_TIMING := $(CHECKS)/flat_timing
FLAT_STA := timeout 1h sta -no_init -threads 2 -exit
FLAT_UNIT_RESULTS := build/rename_unit/results
FLAT_TILE_RESULTS := build/rename_tile/results
FLAT_FINAL := $(FLAT_UNIT_RESULTS)/6_final.v $(FLAT_UNIT_RESULTS)/6_final.spef \
  $(FLAT_TILE_RESULTS)/6_final.v $(FLAT_TILE_RESULTS)/6_final.spef
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,rename_unit-flat-timing-$(mode)-$(corner)))

# $(call flat_timing,MODE,CORNER) runs one session, whose summary, report
# and log are named rename_unit_MODE_CORNER.
define flat_timing
FLAT_TOP=rename_unit FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=build/rename_unit/sdc/rename_unit_$(1)_$(2).sdc \
  FLAT_NETLISTS='$(FLAT_UNIT_RESULTS)/6_final.v $(FLAT_TILE_RESULTS)/6_final.v' \
  FLAT_SPEF=$(FLAT_UNIT_RESULTS)/6_final.spef FLAT_BLOCK_SPEF=rename_tile=$(FLAT_TILE_RESULTS)/6_final.spef \
  FLAT_SUMMARY=$(FLAT_TIMING)/rename_unit_$(1)_$(2).txt FLAT_REPORT=$(FLAT_TIMING)/rename_unit_$(1)_$(2).rpt \
  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_TIMING)/rename_unit_$(1)_$(2).log 2>&1
endef

.PHONY: rename_unit-flat-timing rename_unit-flat-inputs $(FLAT_RUNS)

rename_unit-flat-timing: rename_unit-flat-inputs
	mkdir -p $(FLAT_TIMING)
	status=0; \
	for mode in func shift; do \
	  ( $(call flat_timing,$${mode},SS) ) & setup=$$!; \
	  ( $(call flat_timing,$${mode},FF) ) & hold=$$!; \
	  wait $$setup || status=1; \
	  wait $$hold || status=1; \
	done; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    summary=$(FLAT_TIMING)/rename_unit_$${mode}_$$corner.txt; \
	    echo "$$mode $$corner"; \
	    grep -E '^(judged|constraints|reference_clk_(late|early|flat_late|flat_early)_ps|setup_wns_ps|setup_tns_ps|setup_violating_endpoints|hold_wns_ps|hold_tns_ps|hold_violating_endpoints|boundary_(setup|hold)_wns_ps|failure|verdict) ' $$summary \
	      | sed 's/^/  /' || echo "  no summary, see $(FLAT_TIMING)/rename_unit_$${mode}_$$corner.log"; \
	  done; \
	done; \
	exit $$status

$(FLAT_RUNS): rename_unit-flat-timing-%: rename_unit-flat-inputs
	mkdir -p $(FLAT_TIMING)
	$(call flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  || { grep '^failure' $(FLAT_TIMING)/rename_unit_$(subst -,_,$*).txt; false; }

FLAT_SDCS := $(foreach mode,func shift,$(foreach corner,SS FF,build/rename_unit/sdc/rename_unit_$(mode)_$(corner).sdc))

rename_unit-flat-inputs: $(FLAT_SDCS)
	@for file in $(FLAT_FINAL); do \
	  test -f $$file || { echo "error: $$file is missing, and flat timing reads it without building it"; exit 1; }; \
	done

# VIEW MARGIN
# The worst slack through every tile pin, setup at SS and hold at FF, with
# the top timed through the tile's view and flat, and how much better the
# view reads each pin. The plan derives the views' margins from it, and they
# are given here to count the pins that keep less.
VIEW_MARGIN := $(CHECKS)/view_margin
PIN_SLACK = PIN_SLACK_CORNER=$(1) PIN_SLACK_SDC=build/rename_unit/sdc/rename_unit_func_$(1).sdc \
  PIN_SLACK_UNIT=$(FLAT_UNIT_RESULTS) PIN_SLACK_TILE=$(FLAT_TILE_RESULTS) FLOW_HOME=$(FLOW_HOME)

.PHONY: rename_unit-view-margin
rename_unit-view-margin: rename_unit-flat-inputs
	mkdir -p $(VIEW_MARGIN)
	for corner in SS FF; do \
	  view=$$(case $$corner in SS) echo slow;; FF) echo fast;; esac); \
	  margins=$$(case $$corner in SS) echo 1 0;; FF) echo 1 10;; esac); \
	  $(call PIN_SLACK,$$corner) PIN_SLACK_VIEW=1 PIN_SLACK_TILE_VIEW=$(TILE_VIEWS)/rename_tile_$$view.lib \
	    PIN_SLACK_OUTPUT=$(VIEW_MARGIN)/view_$$corner.txt \
	    timeout 1h openroad -no_init -threads 4 -exit scripts/tile_pin_slack.tcl > $(VIEW_MARGIN)/view_$$corner.log 2>&1 \
	    || { tail -n 5 $(VIEW_MARGIN)/view_$$corner.log; exit 1; }; \
	  $(call PIN_SLACK,$$corner) PIN_SLACK_VIEW=0 PIN_SLACK_OUTPUT=$(VIEW_MARGIN)/flat_$$corner.txt \
	    timeout 1h sta -no_init -threads 4 -exit scripts/tile_pin_slack.tcl > $(VIEW_MARGIN)/flat_$$corner.log 2>&1 \
	    || { tail -n 5 $(VIEW_MARGIN)/flat_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/view_margin.py --view $(VIEW_MARGIN)/view_$$corner.txt --flat $(VIEW_MARGIN)/flat_$$corner.txt \
	    --corner $$corner --margins $$margins; \
	done | tee $(VIEW_MARGIN)/view_margin.txt

# TESTS OF THE CHECKS
# Each check is given bad inputs and must fail on them. The broken chain is
# made in a copy of the tile's netlist.
checks-tests: $(CHECK_TILE_NETLIST) $(CHECK_TILE_CHAINS)
	CHECK_NETLIST=$(CHECK_TILE_NETLIST) CHECK_CHAINS=$(CHECK_TILE_CHAINS) CHECK_LIBERTY=$(CHECK_LIBERTY) \
	  CHECK_PLACED_DB=$(TILE_PLACED_DB) CHECK_WORK=$(CHECKS)/tests $(PYTHON) -m unittest discover -s tests/checks -v

# POWER RATIOS
# Workload, idle and integer-only power of the routed top from gate-level
# activity, with the tile's netlist and parasitics in each of its eight
# places. The final files are only read here and never rebuilt, so they are
# tested in the recipe rather than named as prerequisites.
POWER := $(CHECKS)/power
POWER_UNIT_RESULTS := build/rename_unit/results
POWER_TILE_RESULTS := build/rename_tile/results
POWER_FINAL := $(POWER_UNIT_RESULTS)/6_final.v $(POWER_UNIT_RESULTS)/6_final.spef \
  $(POWER_TILE_RESULTS)/6_final.v $(POWER_TILE_RESULTS)/6_final.spef
POWER_RATIO := $(PYTHON) scripts/power_ratio.py --sdc flow/rename_unit/func.sdc --liberty-dir $(CHECK_LIBERTY) \
  --threads 4 --jobs 3

.PHONY: rename_unit-power rename_unit-power-estimate

rename_unit-power:
	@for file in $(POWER_FINAL); do \
	  test -f $$file || { echo "error: $$file is missing, and power reads the routed top and tile without building them"; exit 1; }; \
	done
	mkdir -p $(POWER)
	$(POWER_RATIO) --top-netlist $(POWER_UNIT_RESULTS)/6_final.v --top-spef $(POWER_UNIT_RESULTS)/6_final.spef \
	  --tile-netlist $(POWER_TILE_RESULTS)/6_final.v --tile-spef $(POWER_TILE_RESULTS)/6_final.spef \
	  --work $(POWER) | tee $(POWER)/power_ratio.txt

# The routed power of each bench run by place (top, integer tiles, vector
# tiles) and kind of cell, from the activity that rename_unit-power left.
POWER_GROUP_RUNS := workload idle intonly
POWER_LIBERTY = $(foreach flavor,L SL,$(foreach family,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(CHECK_LIBERTY)/asap7sc7p5t_$(family)_$(flavor)VT_TT_nldm_*.lib*)))

.PHONY: rename_unit-power-groups
rename_unit-power-groups:
	@for run in $(POWER_GROUP_RUNS); do \
	  test -f $(POWER)/$$run.vcd || { echo "error: $(POWER)/$$run.vcd is missing; run make rename_unit-power first"; exit 1; }; \
	done
	pids=""; for run in $(POWER_GROUP_RUNS); do \
	  LIBERTY_FILES="$(strip $(POWER_LIBERTY))" STUBS=$(POWER)/physical_cells.v \
	  TOP_NETLIST=$(POWER_UNIT_RESULTS)/6_final.v TOP_SPEF=$(POWER_UNIT_RESULTS)/6_final.spef \
	  TILE_NETLIST=$(POWER_TILE_RESULTS)/6_final.v TILE_SPEF=$(POWER_TILE_RESULTS)/6_final.spef \
	  TILES="$(foreach number,0 1 2 3 4 5 6 7,u_tile_$(number))" SDC=flow/rename_unit/func.sdc \
	  SCOPE=power_window/bench/dut VCD=$(POWER)/$$run.vcd \
	  timeout 1h sta -no_init -no_splash -threads 1 -exit scripts/power_groups.tcl \
	    > $(POWER)/groups_$$run.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	for run in $(POWER_GROUP_RUNS); do \
	  grep -q '^total ' $(POWER)/groups_$$run.log || { tail -n 5 $(POWER)/groups_$$run.log; exit 1; }; \
	  echo "$$run"; sed -n '/^place /,/^total /p' $(POWER)/groups_$$run.log; \
	done | tee $(POWER)/groups.txt

# The estimate reads the databases of one earlier stage of both levels, with
# Steiner-tree wires, for use before the top is routed. Its figures are
# marked as such. Clocks are ideal until the trees are built.
POWER_ESTIMATE_STAGE ?= 3_place
POWER_ESTIMATE := $(POWER)/$(POWER_ESTIMATE_STAGE)
POWER_ESTIMATE_CLOCKS := $(if $(filter 3_place,$(POWER_ESTIMATE_STAGE)),ideal,propagated)

rename_unit-power-estimate:
	@for file in $(POWER_UNIT_RESULTS)/$(POWER_ESTIMATE_STAGE).odb $(POWER_TILE_RESULTS)/$(POWER_ESTIMATE_STAGE).odb; do \
	  test -f $$file || { echo "error: $$file is missing, and the estimate reads it without building it"; exit 1; }; \
	done
	mkdir -p $(POWER_ESTIMATE)
	DATABASE=$(POWER_TILE_RESULTS)/$(POWER_ESTIMATE_STAGE).odb SDC=flow/rename_tile/func.sdc \
	  NETLIST=$(POWER_ESTIMATE)/rename_tile.v SPEF=$(POWER_ESTIMATE)/rename_tile.spef \
	  $(CHECK_OPENROAD) scripts/power_estimate.tcl > $(POWER_ESTIMATE)/rename_tile_estimate.log 2>&1 \
	  || { tail -n 20 $(POWER_ESTIMATE)/rename_tile_estimate.log; false; }
	DATABASE=$(POWER_UNIT_RESULTS)/$(POWER_ESTIMATE_STAGE).odb SDC=flow/rename_unit/func.sdc \
	  NETLIST=$(POWER_ESTIMATE)/rename_unit.v SPEF=$(POWER_ESTIMATE)/rename_unit.spef \
	  $(CHECK_OPENROAD) scripts/power_estimate.tcl > $(POWER_ESTIMATE)/rename_unit_estimate.log 2>&1 \
	  || { tail -n 20 $(POWER_ESTIMATE)/rename_unit_estimate.log; false; }
	$(POWER_RATIO) --estimate --clocks $(POWER_ESTIMATE_CLOCKS) \
	  --top-netlist $(POWER_ESTIMATE)/rename_unit.v --top-spef $(POWER_ESTIMATE)/rename_unit.spef \
	  --tile-netlist $(POWER_ESTIMATE)/rename_tile.v --tile-spef $(POWER_ESTIMATE)/rename_tile.spef \
	  --work $(POWER_ESTIMATE) | tee $(POWER_ESTIMATE)/power_ratio.txt
