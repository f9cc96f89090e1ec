# STANDALONE CONSTRAINTS
# Each level's SDC counts its port budgets from the register nearest the mean
# clock arrival, which the sign-off helper finds in the session. Chip
# integration gets them as numbers instead: a file for each mode and corner,
# written from the final database and its parasitics (at the top with the
# tile's view of the corner), in which every port delay counts from the clock
# edge. The same session times both SDCs and stops when any port path's
# worst slack differs by more than 0.01 ps.
SDC_MODES := func shift
SDC_CORNERS := SS FF TT
SDC_HELPER := /opt/signoff/sdc.tcl
SDC_RUN := timeout 1h openroad -no_init -threads 4 -exit
sdc_view = $(TILE_VIEWS)/rename_tile_$(word 2,$(subst :, ,$(filter $(1):%,SS:slow FF:fast TT:typical))).lib

# $(call standalone_sdc,LEVEL,RESULTS,STAMPS,MODE,CORNER,TILE_VIEW) writes
# build/LEVEL/sdc/LEVEL_MODE_CORNER.sdc, with its log beside it.
define standalone_sdc
$(eval $(call stamp,$(3)/sdc_$(4)_$(5),$(2)/6_final.odb $(2)/6_final.spef flow/$(1)/$(4).sdc $(6) flow/common/standalone_sdc.tcl flow/common/open.tcl $(SDC_HELPER)))
build/$(1)/sdc/$(1)_$(4)_$(5).sdc: $(3)/sdc_$(4)_$(5)
	mkdir -p build/$(1)/sdc
	LEVEL=$(1) MODE=$(4) CORNER=$(5) OUTPUT=$$@ DATABASE=$(2)/6_final.odb SPEF=$(2)/6_final.spef \
	  $(if $(6),TILE_VIEW=$(6)) FLOW_HOME=$(FLOW_HOME) \
	  $(SDC_RUN) flow/common/standalone_sdc.tcl > build/$(1)/sdc/$(1)_$(4)_$(5).log 2>&1 \
	  || { grep -E '^(failure|Error)' build/$(1)/sdc/$(1)_$(4)_$(5).log | head -n 20; tail -n 5 build/$(1)/sdc/$(1)_$(4)_$(5).log; false; }
	grep -E '^(reference|worst_|port_checks|largest_difference)' build/$(1)/sdc/$(1)_$(4)_$(5).log
endef

TILE_SDCS := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),build/rename_tile/sdc/rename_tile_$(mode)_$(corner).sdc))
$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(eval $(call standalone_sdc,rename_tile,$(TILE_RESULTS),$(TILE_STAMPS),$(mode),$(corner)))))

.PHONY: rename_tile-sdc sdc-tests
rename_tile-sdc: $(TILE_SDCS)

ifneq ($(UNIT_RESULTS),)
UNIT_SDCS := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),build/rename_unit/sdc/rename_unit_$(mode)_$(corner).sdc))
$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(eval $(call standalone_sdc,rename_unit,$(UNIT_RESULTS),$(UNIT_STAMPS),$(mode),$(corner),$(call sdc_view,$(corner))))))

.PHONY: rename_unit-sdc
rename_unit-sdc: $(UNIT_SDCS)
endif

# TEST OF THE PROOF
# The tile's functional SS file with its first -max input delay 1 ps later
# must fail the comparison.
SDC_TEST := $(CHECKS)/tests/sdc
sdc-tests: build/rename_tile/sdc/rename_tile_func_SS.sdc
	mkdir -p $(SDC_TEST)
	awk '!done && $$1 == "set_input_delay" && $$4 == "-max" { $$5 = sprintf("%.4f", $$5 + 1); done = 1 } { print }' \
	  $< > $(SDC_TEST)/offset.sdc
	test "$$(diff $< $(SDC_TEST)/offset.sdc | grep -c '^>')" -eq 1
	! LEVEL=rename_tile MODE=func CORNER=SS STANDALONE_SDC=$(SDC_TEST)/offset.sdc \
	  DATABASE=$(TILE_RESULTS)/6_final.odb SPEF=$(TILE_RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	  $(SDC_RUN) flow/common/standalone_sdc.tcl > $(SDC_TEST)/offset.log 2>&1
	grep -m 5 '^failure' $(SDC_TEST)/offset.log
	grep '^STANDALONE SDC FAIL' $(SDC_TEST)/offset.log
