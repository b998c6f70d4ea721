# own measurements on a built database: clock trees, bus plan figures, pin order and cell count

MEASURE_BUILD ?= build/measure
MEASURE_THREADS ?= 2
ODB ?= $(BLOCK_BUILD)/6_final.odb
CLOCK_CORNERS := SS TT FF
# Parasitics of each corner. Without a SPEF, a script estimates them from placement and says so.
SPEF_SS ?=
SPEF_TT ?=
SPEF_FF ?=
MEASURE = THREADS=$(MEASURE_THREADS) MEASURE_BUILD=$(MEASURE_BUILD) ODB=$(ODB) $(OPENROAD) -no_splash -exit -no_init

.PHONY: clock_report clock_report_bad bus_plan pin_order cell_census slvt_share slvt_share_bad

# One session for each corner. A corner passes only on its closing line, so that
# a crash or an early exit is a failure.
clock_report: $(ODB)
	@mkdir -p $(MEASURE_BUILD)
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS),\
	    CORNER=$(corner) SPEF=$(SPEF_$(corner)) $(MEASURE) scripts/clock_report.tcl \
	        > $(MEASURE_BUILD)/clock_report_$(corner).log 2>&1; \
	    grep -E '^(PASS|MISS|INFO|clock_report)' $(MEASURE_BUILD)/clock_report_$(corner).log; \
	    grep -q '^clock_report $(corner): all met' $(MEASURE_BUILD)/clock_report_$(corner).log || status=1;) \
	grep -hE '^(PASS|MISS|INFO|clock_report)' $(foreach corner,$(CLOCK_CORNERS),$(MEASURE_BUILD)/clock_report_$(corner).log) \
	    > $(MEASURE_BUILD)/clock_report.txt; \
	exit $$status

# The same report with a 1 ps bound on the port registers must fail, on that bound.
clock_report_bad: $(ODB)
	@mkdir -p $(MEASURE_BUILD)
	@if CLOCK_SETTINGS=tests/cases/clock_port_spread_tight.tcl CORNER=SS SPEF=$(SPEF_SS) $(MEASURE) scripts/clock_report.tcl \
	    > $(MEASURE_BUILD)/clock_report_bad.log 2>&1; then \
	    echo "clock_report passed with a 1 ps bound on the port registers"; exit 1; \
	fi
	@grep '^MISS SS port_spread_clk: .*bar 1.0 ps' $(MEASURE_BUILD)/clock_report_bad.log || \
	    { echo "clock_report failed, but not on the port registers"; tail -20 $(MEASURE_BUILD)/clock_report_bad.log; exit 1; }
	@echo "clock_report failed on the 1 ps bound, as it must"

bus_plan: $(ODB)
	@mkdir -p $(MEASURE_BUILD)
	@SPEF=$(SPEF_SS) $(MEASURE) scripts/bus_plan.tcl > $(MEASURE_BUILD)/bus_plan.log 2>&1 || \
	    { grep -E '^MISS' $(MEASURE_BUILD)/bus_plan.log; tail -20 $(MEASURE_BUILD)/bus_plan.log; exit 1; }
	@cat $(MEASURE_BUILD)/bus_plan.txt

pin_order: $(ODB)
	@mkdir -p $(MEASURE_BUILD)
	@$(MEASURE) scripts/pin_order.tcl > $(MEASURE_BUILD)/pin_order.rst 2> $(MEASURE_BUILD)/pin_order.log || \
	    { cat $(MEASURE_BUILD)/pin_order.log; exit 1; }
	@cat $(MEASURE_BUILD)/pin_order.rst

cell_census: $(ODB)
	@mkdir -p $(MEASURE_BUILD)
	@$(MEASURE) scripts/cell_census.tcl > $(MEASURE_BUILD)/cell_census.rst 2> $(MEASURE_BUILD)/cell_census.log || \
	    { cat $(MEASURE_BUILD)/cell_census.log; exit 1; }
	@cat $(MEASURE_BUILD)/cell_census.rst

# SLVT share on the final database, and the same database with every cell swapped to SLVT
slvt_share: $(ODB)
	@mkdir -p $(MEASURE_BUILD)
	@$(MEASURE) scripts/slvt_share.tcl > $(MEASURE_BUILD)/slvt_share.log 2>&1; status=$$?; \
	grep -E '^(PASS|MISS)' $(MEASURE_BUILD)/slvt_share.log || tail -20 $(MEASURE_BUILD)/slvt_share.log; \
	grep -q '^PASS slvt_share' $(MEASURE_BUILD)/slvt_share.log && exit $$status; exit 1

slvt_share_bad: $(ODB)
	@mkdir -p $(MEASURE_BUILD)
	@if SLVT_SWAP_ALL=1 $(MEASURE) scripts/slvt_share.tcl > $(MEASURE_BUILD)/slvt_share_bad.log 2>&1; then \
	    echo "slvt_share passed with every cell swapped to SLVT"; exit 1; \
	fi
	@grep '^MISS slvt_share: .* cap 28%' $(MEASURE_BUILD)/slvt_share_bad.log || \
	    { echo "slvt_share failed, but not on the cap"; tail -20 $(MEASURE_BUILD)/slvt_share_bad.log; exit 1; }
	@echo "slvt_share failed with every cell swapped to SLVT, as it must"
