CHECKS := build/checks
CHECK_OPENROAD := timeout 10m openroad -no_init -threads 2 -exit
CHECK_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The stage whose databases the scan and Vt checks read. The final netlists
# are checked with CHECK_STAGE=6_final.
CHECK_STAGE ?= 3_place

CHECK_TILE_DB := build/rename_tile/results/$(CHECK_STAGE).odb
CHECK_TILE_CHAINS := build/rename_tile/results/rename_tile.chains
CHECK_TILE_NETLIST := $(CHECKS)/rename_tile/$(CHECK_STAGE).v
CHECK_TILE_NETLIST_ALL := $(CHECKS)/rename_tile/$(CHECK_STAGE)_all.v

CHECK_UNIT_DB := build/rename_unit/results/$(CHECK_STAGE).odb
CHECK_UNIT_CHAINS := build/rename_unit/results/scan_chains.txt
CHECK_UNIT_NETLIST := $(CHECKS)/rename_unit/$(CHECK_STAGE).v
CHECK_UNIT_NETLIST_ALL := $(CHECKS)/rename_unit/$(CHECK_STAGE)_all.v

.PHONY: checks rename_tile-checks rename_unit-checks checks-tests
.PHONY: rename_tile-scan-shift rename_tile-xprop rename_tile-vt-share
.PHONY: rename_unit-scan-shift rename_unit-xprop rename_unit-vt-share

checks: rename_tile-checks rename_unit-checks checks-tests
rename_tile-checks: rename_tile-scan-shift rename_tile-xprop rename_tile-vt-share
rename_unit-checks: rename_unit-scan-shift rename_unit-xprop rename_unit-vt-share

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

# TESTS OF THE CHECKS
# Each check is given bad inputs and must fail on them. The broken chain is
# made in a copy of the tile's netlist.
checks-tests: $(CHECK_TILE_NETLIST) $(CHECK_TILE_CHAINS)
	CHECK_NETLIST=$(CHECK_TILE_NETLIST) CHECK_CHAINS=$(CHECK_TILE_CHAINS) CHECK_LIBERTY=$(CHECK_LIBERTY) \
	  CHECK_WORK=$(CHECKS)/tests $(PYTHON) -m unittest discover -s tests/checks -v
