# POWER AND IR REPORTS
# The figures that chip integration takes with the layouts. Neither report
# rebuilds what it reads. The power report needs the activity that make
# rename_unit-power left, and the IR report needs sign-off's output of both
# levels under build/signoff.
REPORTS := build/reports

.PHONY: reports rename_unit-power-report rename_unit-ir-report rename_unit-ir-picture

reports: rename_unit-power-report rename_unit-ir-report

rename_unit-power-report: rename_unit-power-groups
	$(PYTHON) scripts/power_report.py --work $(POWER) \
	  --top-netlist $(POWER_UNIT_RESULTS)/6_final.v --top-spef $(POWER_UNIT_RESULTS)/6_final.spef \
	  --tile-netlist $(POWER_TILE_RESULTS)/6_final.v --tile-spef $(POWER_TILE_RESULTS)/6_final.spef \
	  --report $(REPORTS)/rename_unit_power.txt

# The whole-block drop is judged at 1.25 times the larger full-load power of
# sign-off's workload and the power check's steady window.
rename_unit-ir-report:
	$(PYTHON) scripts/ir_report.py --top $(SIGNOFF_OUT)/rename_unit --tile $(SIGNOFF_OUT)/rename_tile \
	  --config signoff/rename_unit.toml --full-load $(POWER)/workload.txt \
	  --report $(REPORTS)/rename_unit_ir.txt

# IR MAPS
# The top's worst node drop in each 2 um square, in steps of 1.25 mV up to
# 10 mV, with sign-off's sources under the bumps. Drawn for the run records.
rename_unit-ir-picture:
	for rail in VDD VSS; do \
	  $(KLAYOUT_PYTHON) scripts/ir_picture.py $(SIGNOFF_OUT)/rename_unit runs/rename_unit_ir_$${rail,,}.png \
	    --rail $$rail --config signoff/rename_unit.toml --full-scale-mv 10; \
	done
