# msc_slice flow stages, each redone only when the content of its inputs changes

THREADS ?= 8
BLOCK_BUILD ?= build/msc_slice
RTL_FILES ?=
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
KIT_DIR = $(FLOW_HOME)/platforms/asap7
export THREADS BLOCK_BUILD RTL_FILES

SETUP := flow/msc_slice/setup.tcl flow/lib/kit.tcl
# wire estimates of the stages from placement to global route (generated, make rc_fit)
RC_FITTED := flow/msc_slice/rc_fitted.tcl
# design.json also holds the bench runs, so synthesis follows the RTL files alone.
SYNTH_SOURCES := $(if $(RTL_FILES),$(RTL_FILES),$(sort $(wildcard rtl/*.v rtl/*.sv)))

.PHONY: place_checks synth floorplan place cts grt route eco fix final gds image check_floorplan check_floorplan_bad check_floorplan_layers_bad grid_short_bad place_ir place_ir_budget place_image FORCE
.DELETE_ON_ERROR:

synth: $(BLOCK_BUILD)/1_synth.v
floorplan: $(BLOCK_BUILD)/2_floorplan.odb
place: $(BLOCK_BUILD)/3_place.odb
cts: $(BLOCK_BUILD)/4_cts.odb
grt: $(BLOCK_BUILD)/5_1_grt.odb
route: $(BLOCK_BUILD)/5_2_route.odb
eco: $(BLOCK_BUILD)/5_3_eco.odb
fix: $(BLOCK_BUILD)/5_5_shift.odb
final: $(BLOCK_BUILD)/6_final.odb
gds: $(BLOCK_BUILD)/6_final.gds

# A stage's stamp holds the checksums of its inputs and is rewritten only when
# they differ, so the stage runs again on a change of content, never of date.
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage with its log, shows its figures, and the log's end on failure.
define run_stage
	@echo "$(1): $(notdir $(2))"
	@$(2) > $(BLOCK_BUILD)/$(1).log 2>&1 || { tail -40 $(BLOCK_BUILD)/$(1).log; exit 1; }
	@grep '^metric' $(BLOCK_BUILD)/$(1).log || true
endef

$(BLOCK_BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_SOURCES) flow/msc_slice/synth.tcl $(SETUP),$(RTL_FILES))

$(BLOCK_BUILD)/1_synth.v: $(BLOCK_BUILD)/1_synth.stamp
	$(call run_stage,1_synth,$(YOSYS) -c flow/msc_slice/synth.tcl)
	@grep -A3 'Number of cells\|cells$$' $(BLOCK_BUILD)/1_synth.stat.txt | tail -4

$(BLOCK_BUILD)/2_floorplan.stamp: $(BLOCK_BUILD)/1_synth.v FORCE
	$(call stamp,$(BLOCK_BUILD)/1_synth.v flow/msc_slice/floorplan.tcl flow/msc_slice/pdn.tcl $(SETUP) \
	    flow/lib/session.tcl flow/lib/pins.tcl flow/lib/scan.tcl flow/lib/power.tcl)

$(BLOCK_BUILD)/2_floorplan.odb: $(BLOCK_BUILD)/2_floorplan.stamp
	$(call run_stage,2_floorplan,$(OPENROAD) -exit -no_init flow/msc_slice/floorplan.tcl)

$(BLOCK_BUILD)/3_place.stamp: $(BLOCK_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BLOCK_BUILD)/2_floorplan.odb flow/msc_slice/place.tcl flow/msc_slice/func.sdc $(SETUP) \
	    flow/lib/session.tcl flow/lib/scan.tcl flow/lib/stations.tcl $(RC_FITTED))

$(BLOCK_BUILD)/3_place.odb: $(BLOCK_BUILD)/3_place.stamp
	$(call run_stage,3_place,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/msc_slice/place.tcl)

# floorplan and scan targets on the placed design
check_floorplan: $(BLOCK_BUILD)/3_place.odb
	$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The same check against settings with a wrong aspect ratio must fail, on the aspect.
check_floorplan_bad: $(BLOCK_BUILD)/3_place.odb
	@if CHECK_SETTINGS=tests/cases/floorplan_wrong_aspect.tcl $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	    > $(BLOCK_BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed on a wrong aspect ratio"; exit 1; \
	fi
	@grep '^MISS aspect' $(BLOCK_BUILD)/check_floorplan_bad.log || { echo "check_floorplan failed, but not on the aspect"; tail -20 $(BLOCK_BUILD)/check_floorplan_bad.log; exit 1; }
	@echo "check_floorplan failed on the wrong aspect ratio, as it must"

# Settings that route signals on a grid layer, and settings that move the grid
# onto a signal layer, must each fail on their item.
check_floorplan_layers_bad: $(BLOCK_BUILD)/3_place.odb
	@for case in routing_layers_outside:routing_settings grid_layers_wrong:grid_layers; do \
	    name=$${case%%:*}; item=$${case##*:}; log=$(BLOCK_BUILD)/check_floorplan_$$name.log; \
	    if CHECK_SETTINGS=tests/cases/$$name.tcl $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "check_floorplan passed on $$name"; exit 1; \
	    fi; \
	    grep "^MISS $$item" $$log || { echo "check_floorplan failed on $$name, but not on $$item"; tail -20 $$log; exit 1; }; \
	    echo "check_floorplan failed on $$name, as it must"; \
	done

# The grid stage's short check must find a VSS box drawn over a VDD shape.
grid_short_bad: $(BLOCK_BUILD)/2_floorplan.odb
	@$(OPENROAD) -exit -no_init tests/cases/grid_short.tcl > $(BLOCK_BUILD)/grid_short_bad.log 2>&1 || \
	    { echo "grid_short_bad: the short check missed a drawn short"; tail -20 $(BLOCK_BUILD)/grid_short_bad.log; exit 1; }
	@grep '^grid_short:' $(BLOCK_BUILD)/grid_short_bad.log
	@echo "grid_short_bad: the drawn short is found, as it must be"

# static IR estimate on the placed design, with each macro's Liberty power as
# sign-off takes it
place_ir: $(BLOCK_BUILD)/3_place.odb
	$(call run_stage,3_place_ir,$(OPENROAD) -exit -no_init flow/msc_slice/ir.tcl)

# The same estimate at the specification's 2 and 3 mW a macro, against 3% of the
# supply on each rail. It fails on route_13's grid (run record pdn_01).
place_ir_budget: $(BLOCK_BUILD)/3_place.odb
	$(call run_stage,3_place_ir_budget,IR_MACRO_POWER=budget $(OPENROAD) -exit -no_init flow/msc_slice/ir.tcl)
	tclsh scripts/ir_per_rail.tcl $(BLOCK_BUILD)/3_place_ir_budget 0.70

# picture of a stage's design for the run records
IMAGE_STAGE ?= 3_place
place_image: $(BLOCK_BUILD)/3_place.odb
	$(MAKE) image IMAGE_STAGE=3_place

image:
	$(KLAYOUT) -zz -rd shapes=$(BLOCK_BUILD)/$(IMAGE_STAGE).shapes -rd png=$(BLOCK_BUILD)/$(IMAGE_STAGE).png -rd width=400 \
	    -r flow/lib/layout_image.py

# stage checks on the placed design: illegal macros and unconnected supplies
place_checks: $(BLOCK_BUILD)/3_place.odb
	$(OPENROAD) -exit -no_init flow/msc_slice/check_place.tcl > $(BLOCK_BUILD)/3_place_checks.log 2>&1 \
	    || { tail -20 $(BLOCK_BUILD)/3_place_checks.log; exit 1; }
	@grep '^check_place' $(BLOCK_BUILD)/3_place_checks.log

$(BLOCK_BUILD)/4_1_cts.stamp: $(BLOCK_BUILD)/3_place.odb FORCE
	$(call stamp,$(BLOCK_BUILD)/3_place.odb flow/msc_slice/cts.tcl flow/msc_slice/func.sdc $(SETUP) \
	    flow/lib/session.tcl flow/lib/scan.tcl flow/lib/clock.tcl $(RC_FITTED))

$(BLOCK_BUILD)/4_1_cts.odb: $(BLOCK_BUILD)/4_1_cts.stamp
	$(call run_stage,4_1_cts,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/msc_slice/cts.tcl)

$(BLOCK_BUILD)/4_cts.stamp: $(BLOCK_BUILD)/4_1_cts.odb FORCE
	$(call stamp,$(BLOCK_BUILD)/4_1_cts.odb flow/msc_slice/hold.tcl flow/msc_slice/func.sdc $(SETUP) flow/lib/session.tcl \
	    flow/lib/clock_leaf.tcl flow/lib/clock.tcl flow/lib/clock_ports.tcl flow/lib/scan.tcl flow/lib/scan_by_leaf.tcl $(RC_FITTED))

$(BLOCK_BUILD)/4_cts.odb: $(BLOCK_BUILD)/4_cts.stamp
	$(call run_stage,4_2_hold,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/msc_slice/hold.tcl)

$(BLOCK_BUILD)/5_1_grt.stamp: $(BLOCK_BUILD)/4_cts.odb FORCE
	$(call stamp,$(BLOCK_BUILD)/4_cts.odb flow/msc_slice/grt.tcl flow/msc_slice/func.sdc $(SETUP) flow/lib/session.tcl $(RC_FITTED))

$(BLOCK_BUILD)/5_1_grt.odb: $(BLOCK_BUILD)/5_1_grt.stamp
	$(call run_stage,5_1_grt,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/msc_slice/grt.tcl)

# The router's iteration bound is part of the stage's inputs. It counts from
# iteration 0 and includes its own number; the router stops earlier when no
# violation is left. route_07 (clock spacing rules off) ended with none after
# iteration 5, in 1 h 39 min at 14 threads, under a bound of 15. route_09 left
# 2 violations at that bound, after 28 at iterations 12 and 13; its iterations
# after the tenth took 18 s to 7 min each, so the bound is now 30. Before the
# clock stage took off the tree's spacing rules, the bound was 0 (first
# iteration only), since a full route did not fit in a run.
ROUTE_END_ITERATION ?= 30
export ROUTE_END_ITERATION
$(BLOCK_BUILD)/5_2_route.stamp: $(BLOCK_BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(BLOCK_BUILD)/5_1_grt.odb flow/msc_slice/drt.tcl $(SETUP) flow/lib/session.tcl,route_end_iteration=$(ROUTE_END_ITERATION))

$(BLOCK_BUILD)/5_2_route.odb: $(BLOCK_BUILD)/5_2_route.stamp
	$(call run_stage,5_2_route,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/msc_slice/drt.tcl)

# ECO on the routed database, scripted. With ECO_EDITS=1 (the default) it repairs
# setup, slew and hold against the kit's extraction and routes the edited design
# again, every unchanged wire kept; with ECO_EDITS=0 it writes the routed database
# unchanged. The setting is part of the stage's inputs. On route_12 the edits and
# their route completed clean (run record route_12, route_12e): +1.9 ps setup and
# +3.9 ps hold at sign-off's corners, no slew miss.
ECO_EDITS ?= 1
export ECO_EDITS
$(BLOCK_BUILD)/5_3_eco.stamp: $(BLOCK_BUILD)/5_2_route.odb FORCE
	$(call stamp,$(BLOCK_BUILD)/5_2_route.odb flow/msc_slice/eco.tcl flow/msc_slice/extract.tcl flow/msc_slice/func.sdc $(SETUP) flow/lib/session.tcl,eco_edits=$(ECO_EDITS))

$(BLOCK_BUILD)/5_3_eco.odb: $(BLOCK_BUILD)/5_3_eco.stamp
	$(call run_stage,5_3_eco,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/msc_slice/eco.tcl)

# Last ECO on the ECO's routed database, functional mode: nets named as
# instances renamed before extraction, a buffer for each net over the slew bound
# on that extraction, SLVT twins on the worst setup paths. Only the new buffers'
# nets are routed again. fix_shift.tcl and shift.sdc stay among the inputs so
# that route_15's stage stays valid: fix_shift.tcl, a two-corner shift session,
# stopped on RVT twins without a LEF master and is not run; 5_5_shift does its
# work.
$(BLOCK_BUILD)/5_4_fix.stamp: $(BLOCK_BUILD)/5_3_eco.odb FORCE
	$(call stamp,$(BLOCK_BUILD)/5_3_eco.odb flow/msc_slice/fix.tcl flow/msc_slice/fix_shift.tcl flow/lib/vt_swap.tcl \
	    flow/lib/names.tcl flow/msc_slice/extract.tcl flow/msc_slice/func.sdc flow/msc_slice/shift.sdc $(SETUP) flow/lib/session.tcl)

$(BLOCK_BUILD)/5_4_fix.func.odb: $(BLOCK_BUILD)/5_4_fix.stamp
	$(call run_stage,5_4_fix,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/msc_slice/fix.tcl)

# Shift-mode hold at FF, one corner loaded as sign-off does: slower twins on the
# worst hold paths, no routing.
$(BLOCK_BUILD)/5_5_shift.stamp: $(BLOCK_BUILD)/5_4_fix.func.odb FORCE
	$(call stamp,$(BLOCK_BUILD)/5_4_fix.func.odb $(BLOCK_BUILD)/5_4_fix.spef flow/msc_slice/shift_hold.tcl flow/lib/vt_swap.tcl \
	    flow/msc_slice/shift.sdc $(SETUP) flow/lib/session.tcl)

$(BLOCK_BUILD)/5_5_shift.odb: $(BLOCK_BUILD)/5_5_shift.stamp
	$(call run_stage,5_5_shift,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/msc_slice/shift_hold.tcl)

$(BLOCK_BUILD)/6_final.stamp: $(BLOCK_BUILD)/5_5_shift.odb FORCE
	$(call stamp,$(BLOCK_BUILD)/5_5_shift.odb flow/msc_slice/final.tcl flow/lib/names.tcl flow/msc_slice/func.sdc $(SETUP) flow/lib/session.tcl)

$(BLOCK_BUILD)/6_final.odb: $(BLOCK_BUILD)/6_final.stamp
	$(call run_stage,6_final,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/msc_slice/final.tcl)

# GDS streamed from the final DEF with the kit's layer map, cells kept as
# instances; the register-file macros have no layout and stay empty.
GDS_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS = $(foreach vt,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BLOCK_BUILD)/6_final.gds: $(BLOCK_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	    --output $(BLOCK_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BLOCK_BUILD) \
	    > $(BLOCK_BUILD)/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(KLAYOUT) -zz -rd design_name=msc_slice -rd in_def=$(BLOCK_BUILD)/6_final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BLOCK_BUILD)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(BLOCK_BUILD)/6_gds.log 2>&1 \
	    || { tail -30 $(BLOCK_BUILD)/6_gds.log; exit 1; }
	@grep -i 'error\|missing' $(BLOCK_BUILD)/6_gds.log | head -5 || true
	@ls -l $@
