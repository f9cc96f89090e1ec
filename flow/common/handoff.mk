HANDOFF := build/handoff
HANDOFF_TILE := $(HANDOFF)/rename_tile
HANDOFF_UNIT := $(HANDOFF)/rename_unit
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF TT
HANDOFF_LIBS := slow fast typical

UNIT_VIEWS := $(UNIT)/views
UNIT_LIBS := $(addprefix $(UNIT_VIEWS)/rename_unit_,$(addsuffix .lib,$(HANDOFF_LIBS)))

# $(call handoff_level,LEVEL) lists the files that a level hands off.
handoff_level = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .spef .scan .lef \
  $(foreach lib,$(HANDOFF_LIBS),_$(lib).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))
HANDOFF_VIEWS := $(call handoff_level,rename_tile) $(call handoff_level,rename_unit)

.PHONY: handoff handoff-views handoff-check handoff-tests rename_unit-views

# HAND-OFF
# Every view is built first with -k, so that one that cannot be built still
# lets the others be built, and the check then names every view that is
# missing or empty.
handoff:
	status=0; $(MAKE) -k handoff-views || status=1; \
	$(MAKE) handoff-check || status=1; \
	exit $$status

handoff-views: $(HANDOFF_VIEWS)

handoff-check:
	$(PYTHON) scripts/handoff_check.py --bumps signoff/rename_unit.toml $(HANDOFF_VIEWS)

# $(call handoff_copy,TARGET,SOURCE). Every view also depends on this file,
# so that a changed rule writes the views again.
define handoff_copy
$(1): $(2) flow/common/handoff.mk
	mkdir -p $$(@D)
	cp $$< $$@
endef

# LAYOUT AND NETLISTS
$(foreach level,rename_tile rename_unit,\
  $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).gds,build/$(level)/results/6_final.gds))\
  $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).v,build/$(level)/results/6_final.v)))

# PARASITICS
# Sign-off extracts one RC set for ASAP7 and times every corner with it, so
# each level hands off one SPEF, the finish stage's, which is that set. The
# top is flat, but its net names hold slashes from its RTL hierarchy
# (g_column[3].u_merge/net45287), so its divider is set to a bar, as sign-off
# sets it, to keep a reader from looking for a module there.
$(eval $(call handoff_copy,$(HANDOFF_TILE)/rename_tile.spef,$(TILE_RESULTS)/6_final.spef))

$(HANDOFF_UNIT)/rename_unit.spef: $(UNIT_RESULTS)/6_final.spef flow/common/handoff.mk
	mkdir -p $(@D)
	sed '0,/^\*DIVIDER \/$$/s//*DIVIDER |/' $< > $@

# SCAN CHAIN ORDER
# Traced in the final netlists and compared with the order that placement
# stitched. The top's chains 0 to 15 run through the tiles.
SCAN_ORDER := scripts/scan_order.py scripts/verilog_netlist.py flow/common/handoff.mk

$(HANDOFF_TILE)/rename_tile.scan: $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/rename_tile.chains $(SCAN_ORDER)
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_order.py --level rename_tile --netlist $(TILE_RESULTS)/6_final.v \
	  --chains $(TILE_RESULTS)/rename_tile.chains --output $@

$(HANDOFF_UNIT)/rename_unit.scan: $(UNIT_RESULTS)/6_final.v $(UNIT_RESULTS)/scan_chains.txt \
  $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/rename_tile.chains $(SCAN_ORDER)
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_order.py --level rename_unit --netlist $(UNIT_RESULTS)/6_final.v \
	  --chains $(UNIT_RESULTS)/scan_chains.txt \
	  --macro rename_tile=$(TILE_RESULTS)/6_final.v,$(TILE_RESULTS)/rename_tile.chains --output $@

# CONSTRAINTS
# The stand-alone SDC of each mode and corner comes from each level's sdc
# target.
$(filter $(HANDOFF_TILE)/%.sdc,$(HANDOFF_VIEWS)): $(HANDOFF_TILE)/%.sdc: rename_tile-sdc $(TILE)/sdc/%.sdc
	mkdir -p $(@D)
	cp $(TILE)/sdc/$*.sdc $@

$(filter $(HANDOFF_UNIT)/%.sdc,$(HANDOFF_VIEWS)): $(HANDOFF_UNIT)/%.sdc: rename_unit-sdc $(UNIT)/sdc/%.sdc
	mkdir -p $(@D)
	cp $(UNIT)/sdc/$*.sdc $@

# TILE VIEWS
# The abstract and the Liberty that the top is built with, written by the
# tile's views rule with the outputs' own wire, the tile's derates and the
# input transition in their tables.
$(eval $(call handoff_copy,$(HANDOFF_TILE)/rename_tile.lef,$(TILE_VIEWS)/rename_tile.lef))
$(foreach lib,$(HANDOFF_LIBS),\
  $(eval $(call handoff_copy,$(HANDOFF_TILE)/rename_tile_$(lib).lib,$(TILE_VIEWS)/rename_tile_$(lib).lib)))

# TOP VIEWS
# The abstract and one timing model for each corner, every one in a session
# of its own, from the final database and its parasitics, with the tiles'
# view of the same corner. write_timing_model indexes an output's tables by
# the whole net's capacitance, the block's own wire to the pin included, and
# read the top's clock-to-output up to 2.24 ps early at SS against a 3 fF
# load (13.09 ps on the tile), so view_wire.py folds each output's own wire
# into its tables. Each view is then read against the design's own port
# timing at zero external delay.
UNIT_VIEW_TOLERANCE := 1
rename_unit-views: $(UNIT_VIEWS)/rename_unit.lef $(UNIT_LIBS)

$(eval $(call stamp,$(UNIT_STAMPS)/views,$(UNIT_RESULTS)/6_final.odb $(UNIT_RESULTS)/6_final.spef $(TILE_LIBS) flow/common/unit_views.tcl flow/common/unit_views.sdc flow/common/view_figures.tcl flow/common/open.tcl flow/rename_unit/corners.tcl))
$(UNIT_VIEWS)/rename_unit.lef: $(UNIT_STAMPS)/views
	$(call run_openroad,flow/common/unit_views.tcl,$(UNIT)/logs/views_lef.log,$(UNIT_RUN) \
	  DATABASE=$(UNIT_RESULTS)/6_final.odb VIEW=lef OUTPUT=$@)
$(UNIT_VIEWS)/rename_unit_%.lib: $(UNIT_STAMPS)/views scripts/view_wire.py scripts/view_compare.py
	$(call run_openroad,flow/common/unit_views.tcl,$(UNIT)/logs/views_$*.log,$(UNIT_RUN) \
	  DATABASE=$(UNIT_RESULTS)/6_final.odb SPEF=$(UNIT_RESULTS)/6_final.spef VIEW=$* \
	  OUTPUT=$(UNIT_VIEWS)/rename_unit_$*.model.lib FIGURES=$(UNIT_VIEWS)/rename_unit_$*.ports)
	$(PYTHON) scripts/view_wire.py --model $(UNIT_VIEWS)/rename_unit_$*.model.lib \
	  --figures $(UNIT_VIEWS)/rename_unit_$*.ports --output $@
	mkdir -p $(UNIT)/reports
	$(PYTHON) scripts/view_compare.py --model $@ --figures $(UNIT_VIEWS)/rename_unit_$*.ports \
	  --tolerance $(UNIT_VIEW_TOLERANCE) | tee $(UNIT)/reports/views_$*_compare.txt

$(eval $(call handoff_copy,$(HANDOFF_UNIT)/rename_unit.lef,$(UNIT_VIEWS)/rename_unit.lef))
$(foreach lib,$(HANDOFF_LIBS),\
  $(eval $(call handoff_copy,$(HANDOFF_UNIT)/rename_unit_$(lib).lib,$(UNIT_VIEWS)/rename_unit_$(lib).lib)))

# TILE VIEWS AGAINST THE TILE
# The tile's views read back against the figures of the sessions that wrote
# them: every input check at each transition of its table, with the tile's
# derates, and every clock-to-output at 3 fF, the fast view's early.
.PHONY: rename_tile-views-compare
rename_tile-views-compare: $(TILE_LIBS)
	status=0; for view in $(HANDOFF_LIBS); do \
	  $(PYTHON) scripts/view_calibrate.py --model $(TILE_VIEWS)/rename_tile_$$view.lib \
	    --calibration $(TILE_VIEWS)/rename_tile_$$view.calibration --figures $(TILE_VIEWS)/rename_tile_$$view.ports \
	    $$(test $$view = fast && echo --early-outputs) --tolerance $(TILE_VIEW_TOLERANCE) \
	    | tee $(TILE)/reports/views_$${view}_compare.txt || status=1; \
	done; exit $$status

# TESTS OF THE CHECKS
# Each check of the hand-off is given bad inputs, made from the built views in
# a folder of their own, and must fail on them.
HANDOFF_TEST_VIEWS := $(addprefix $(HANDOFF_TILE)/rename_tile,.v .lef) \
  $(addprefix $(HANDOFF_UNIT)/rename_unit,.lef _slow.lib _typical.lib)

handoff-tests: $(HANDOFF_TEST_VIEWS) $(UNIT_VIEWS)/rename_unit_slow.lib $(TILE_RESULTS)/6_final.v \
  $(TILE_RESULTS)/rename_tile.chains $(UNIT_RESULTS)/6_final.spef
	$(PYTHON) scripts/handoff_tests.py --handoff $(HANDOFF) --tile-results $(TILE_RESULTS) --unit-views $(UNIT_VIEWS) \
	  --unit-spef $(UNIT_RESULTS)/6_final.spef --bumps signoff/rename_unit.toml --work build/handoff_tests
