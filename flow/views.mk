# msc_slice hand-off views

VIEWS_ODB ?= $(BLOCK_BUILD)/6_final.odb
VIEWS_GDS ?= $(BLOCK_BUILD)/6_final.gds
VIEWS_DIR ?= $(BLOCK_BUILD)/views
VIEWS_THREADS ?= 2
# name of the run in the manifest
RUN_NAME ?= $(shell git rev-parse --abbrev-ref HEAD)-$(shell git rev-parse --short HEAD)

VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/msc_slice,.lef .v .pg.v $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef))
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/msc_slice_$(corner).lib)
VIEWS_LIBERTY_MIN := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/msc_slice_$(corner)_min.lib)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/msc_slice_$(mode).sdc)
VIEWS_FILES := $(VIEWS_DIR)/msc_slice.gds $(VIEWS_LAYOUT) $(VIEWS_LIBERTY) $(VIEWS_LIBERTY_MIN) $(VIEWS_SDC)
VIEWS_ENV := VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS)
VIEWS_OPENROAD := $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_TIMING_SOURCES := flow/msc_slice/views_timing.tcl flow/msc_slice/views_port_tables.tcl flow/msc_slice/setup.tcl \
    flow/lib/kit.tcl flow/lib/session.tcl

.PHONY: views liberty_check liberty_check_bad pin_check pin_check_bad keepout_check keepout_check_bad

views: $(VIEWS_DIR)/manifest.txt

# Runs one openroad session with its log and its time in seconds.
define run_view
	@mkdir -p $(VIEWS_DIR)
	@echo "views: $(1)"
	@start=$$SECONDS; \
	$(VIEWS_ENV) $(2) $(VIEWS_OPENROAD) $(3) > $(VIEWS_DIR)/$(1).log 2>&1 || { tail -30 $(VIEWS_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$((SECONDS - start)) s" | tee $(VIEWS_DIR)/$(1).time
endef

$(VIEWS_DIR)/msc_slice.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# abstract, netlists and parasitics, then the abstract opened over the keep-out
VIEWS_ABSTRACT := $(VIEWS_DIR)/msc_slice_abstract.lef
VIEWS_KEEPOUT_SOURCES := scripts/lef_keepout.tcl flow/lib/keepout.tcl flow/msc_slice/setup.tcl
$(VIEWS_LAYOUT) $(VIEWS_ABSTRACT) &: $(VIEWS_ODB) flow/msc_slice/views.tcl $(VIEWS_KEEPOUT_SOURCES)
	$(call run_view,layout,,flow/msc_slice/views.tcl)
	@start=$$SECONDS; \
	tclsh scripts/lef_keepout.tcl $(VIEWS_ABSTRACT) $(VIEWS_DIR)/msc_slice.lef && \
	echo "lef_keepout $$((SECONDS - start)) s" | tee $(VIEWS_DIR)/lef_keepout.time

# write_timing_model counts the driving cell of the clock port into every arc, so
# the model is written from the functional constraints without the port drivers.
$(VIEWS_DIR)/func_model.sdc: flow/msc_slice/func.sdc
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell ' $< > $@
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 1 \
	    || { echo "views: func.sdc should have exactly one set_driving_cell line"; rm -f $@; exit 1; }

# Liberty, one corner a session, late and early model from the same session.
# Static patterns, since msc_slice_%.lib would match the early models as well.
$(VIEWS_LIBERTY): $(VIEWS_DIR)/msc_slice_%.lib: $(VIEWS_DIR)/msc_slice_%.spef $(VIEWS_DIR)/func_model.sdc $(VIEWS_ODB) $(VIEWS_TIMING_SOURCES)
	$(call run_view,liberty_$*,VIEW_CORNER=$* VIEW_SDC=$(VIEWS_DIR)/func_model.sdc VIEW_SPEF=$< VIEW_OUTPUT=$@,flow/msc_slice/views_timing.tcl)

$(VIEWS_LIBERTY_MIN): $(VIEWS_DIR)/msc_slice_%_min.lib: $(VIEWS_DIR)/msc_slice_%.lib
	@test -s $@ || { echo "views: $@ is missing, remove $< to write both again"; exit 1; }

# constraints of each mode after the tree, read at the slow corner
$(VIEWS_DIR)/msc_slice_%.sdc: flow/msc_slice/%.sdc $(VIEWS_DIR)/msc_slice_SS.spef $(VIEWS_ODB) $(VIEWS_TIMING_SOURCES)
	$(call run_view,sdc_$*,VIEW_CORNER=SS VIEW_SDC=$< VIEW_SPEF=$(VIEWS_DIR)/msc_slice_SS.spef VIEW_OUTPUT=$@,flow/msc_slice/views_timing.tcl)

# A view that is missing, empty or without its main statement fails the target.
$(VIEWS_DIR)/manifest.txt: $(VIEWS_FILES)
	@for file in $^; do \
	    case $$file in \
	        *.gds) pattern='' ;; \
	        *.lef) pattern='^MACRO msc_slice$$' ;; \
	        *.v) pattern='^module msc_slice ' ;; \
	        *.spef) pattern='^\*D_NET ' ;; \
	        *.lib) pattern='^ *cell *\( *"?msc_slice"? *\)' ;; \
	        *.sdc) pattern='^create_clock ' ;; \
	    esac; \
	    if [ ! -s $$file ]; then echo "views: $$file is missing or empty"; exit 1; fi; \
	    if [ -z "$$pattern" ] && [ "$$(head -c 4 $$file | od -A n -t x1 | tr -d ' ')" != 00060002 ]; then \
	        echo "views: $$file does not begin with a GDSII header record"; exit 1; \
	    fi; \
	    if [ -n "$$pattern" ] && ! grep -q -m1 -E "$$pattern" $$file; then \
	        echo "views: $$file has no line matching '$$pattern'"; exit 1; \
	    fi; \
	done
	@commit=$$(git rev-parse HEAD) || { echo "views: no git commit to record"; exit 1; }; \
	rtl_commit=$$(git log -1 --format=%H -- rtl) && [ -n "$$rtl_commit" ] || { echo "views: no RTL commit to record"; exit 1; }; \
	changed=$$(git status --porcelain | wc -l); \
	{ \
	    echo "msc_slice hand-off views from $(VIEWS_ODB), written by make views"; \
	    echo "run $(RUN_NAME), commit $$commit, RTL last changed in commit $$rtl_commit"; \
	    echo "The run's sign-off verdict, IR drop and interface bound figures are in its run record in runs/."; \
	    if [ $$changed -gt 0 ]; then \
	        echo "The tree was dirty, with $$changed files changed or untracked, so the views may differ from that commit:"; \
	        git status --porcelain | sed 's/^/    /'; \
	    fi; \
	    echo "func_model.sdc is flow/msc_slice/func.sdc without its set_driving_cell line."; \
	    echo "Each corner's Liberty models are write_timing_model's liberty_CORNER.model with the clock-to-output"; \
	    echo "tables measured at the ports by flow/msc_slice/views_port_tables.tcl in the same session,"; \
	    echo "the late figures in msc_slice_CORNER.lib and the early ones in msc_slice_CORNER_min.lib."; \
	    for file in $^; do \
	        name=$$(basename $$file); \
	        case $$name in \
	            *.gds) command="cp $(VIEWS_GDS) $$file" ;; \
	            *.lef) command="$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/msc_slice/views.tcl"; \
	                command="$$command; tclsh scripts/lef_keepout.tcl $(VIEWS_ABSTRACT) $$file" ;; \
	            *.v|*_SS.spef) command="$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/msc_slice/views.tcl" ;; \
	            *.spef) command="copy of msc_slice_SS.spef by the same session (the kit has one set of extraction rules)" ;; \
	            *_min.lib) corner=$${name#msc_slice_}; corner=$${corner%_min.lib}; \
	                command="written with msc_slice_$$corner.lib by the same session" ;; \
	            *.lib) corner=$${name#msc_slice_}; corner=$${corner%.lib}; \
	                command="$(VIEWS_ENV) VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS_DIR)/func_model.sdc"; \
	                command="$$command VIEW_SPEF=$(VIEWS_DIR)/msc_slice_$$corner.spef VIEW_OUTPUT=$$file"; \
	                command="$$command $(VIEWS_OPENROAD) flow/msc_slice/views_timing.tcl" ;; \
	            *.sdc) mode=$${name#msc_slice_}; mode=$${mode%.sdc}; \
	                command="$(VIEWS_ENV) VIEW_CORNER=SS VIEW_SDC=flow/msc_slice/$$mode.sdc"; \
	                command="$$command VIEW_SPEF=$(VIEWS_DIR)/msc_slice_SS.spef VIEW_OUTPUT=$$file"; \
	                command="$$command $(VIEWS_OPENROAD) flow/msc_slice/views_timing.tcl" ;; \
	        esac; \
	        echo; \
	        echo "$$(md5sum < $$file | cut -d' ' -f1)  $$name"; \
	        echo "    $$command"; \
	    done; \
	} > $@.new
	@mv $@.new $@
	@cat $@

# Checks of the views. Their results go to VIEWS_CHECK_DIR, so that VIEWS_DIR may
# name a folder of views that is only read.
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
LIBERTY_CHECK_CORNERS ?= SS TT FF
LIBERTY_CHECK_BOUND_PS := 2.0
LIBERTY_CHECK = THREADS=$(VIEWS_THREADS) ODB=$(VIEWS_ODB) BOUND_PS=$(LIBERTY_CHECK_BOUND_PS) $(VIEWS_OPENROAD) -no_splash

# Each corner's Liberty model against the block's own port timing, one session a
# corner. A corner passes only on its closing line.
liberty_check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	for corner in $(LIBERTY_CHECK_CORNERS); do \
	    log=$(VIEWS_CHECK_DIR)/liberty_check_$$corner.log; \
	    start=$$SECONDS; \
	    CORNER=$$corner LIBERTY=$(VIEWS_DIR)/msc_slice_$$corner.lib MIN_LIBERTY=$(VIEWS_DIR)/msc_slice_$${corner}_min.lib \
	        SPEF=$(VIEWS_DIR)/msc_slice_$$corner.spef \
	        $(LIBERTY_CHECK) scripts/liberty_check.tcl > $$log 2>&1; \
	    grep -m 20 '^MISS' $$log; \
	    grep -E '^(INFO|liberty_check)' $$log || tail -20 $$log; \
	    echo "liberty_check $$corner took $$((SECONDS - start)) s"; \
	    grep -q "^liberty_check $$corner: all within" $$log || status=1; \
	done; \
	exit $$status

# The slow corner's late model with one setup arc moved by 10 ps must fail, on that
# arc. So must its late model given as the early one, on the clock-to-output.
liberty_check_bad:
	@mkdir -p $(VIEWS_CHECK_DIR)
	tclsh tests/cases/liberty_arc_shifted.tcl $(VIEWS_DIR)/msc_slice_SS.lib $(VIEWS_CHECK_DIR)/shifted_SS.lib 'mesh_req_wdata[5]' 10
	@if CORNER=SS LIBERTY=$(VIEWS_CHECK_DIR)/shifted_SS.lib MIN_LIBERTY=$(VIEWS_DIR)/msc_slice_SS_min.lib \
	    SPEF=$(VIEWS_DIR)/msc_slice_SS.spef \
	    $(LIBERTY_CHECK) scripts/liberty_check.tcl > $(VIEWS_CHECK_DIR)/liberty_check_bad.log 2>&1; then \
	    echo "liberty_check passed on a model with a moved arc"; exit 1; \
	fi
	@grep '^MISS SS late mesh_req_wdata\[5\] setup rise: ' $(VIEWS_CHECK_DIR)/liberty_check_bad.log || \
	    { echo "liberty_check failed, but not on the moved arc"; tail -20 $(VIEWS_CHECK_DIR)/liberty_check_bad.log; exit 1; }
	@echo "liberty_check failed on the moved arc, as it must"
	@if CORNER=SS LIBERTY=$(VIEWS_DIR)/msc_slice_SS.lib MIN_LIBERTY=$(VIEWS_DIR)/msc_slice_SS.lib \
	    SPEF=$(VIEWS_DIR)/msc_slice_SS.spef \
	    $(LIBERTY_CHECK) scripts/liberty_check.tcl > $(VIEWS_CHECK_DIR)/liberty_check_early_bad.log 2>&1; then \
	    echo "liberty_check passed with the late model read for hold"; exit 1; \
	fi
	@grep -m 3 -E '^MISS SS early \S+ output (rise|fall): ' $(VIEWS_CHECK_DIR)/liberty_check_early_bad.log || \
	    { echo "liberty_check failed, but not on an early clock-to-output"; tail -20 $(VIEWS_CHECK_DIR)/liberty_check_early_bad.log; exit 1; }
	@grep -E '^(INFO SS early output|liberty_check)' $(VIEWS_CHECK_DIR)/liberty_check_early_bad.log
	@echo "liberty_check failed on the early clock-to-output, as it must"

# LEF pins, netlist ports and the integration notes' pin order
pin_check:
	@tclsh scripts/pin_check.tcl $(VIEWS_DIR)/msc_slice.lef $(VIEWS_DIR)/msc_slice.v doc/integration.rst

# A LEF with two east pins traded must fail, on their order.
pin_check_bad:
	@mkdir -p $(VIEWS_CHECK_DIR)
	tclsh tests/cases/lef_pins_swapped.tcl $(VIEWS_DIR)/msc_slice.lef $(VIEWS_CHECK_DIR)/swapped.lef
	@if tclsh scripts/pin_check.tcl $(VIEWS_CHECK_DIR)/swapped.lef $(VIEWS_DIR)/msc_slice.v doc/integration.rst \
	    > $(VIEWS_CHECK_DIR)/pin_check_bad.log 2>&1; then \
	    echo "pin_check passed on a LEF with two pins traded"; exit 1; \
	fi
	@grep '^MISS east .*mem_req_data\[10[01]\]' $(VIEWS_CHECK_DIR)/pin_check_bad.log || \
	    { echo "pin_check failed, but not on the traded pins"; cat $(VIEWS_CHECK_DIR)/pin_check_bad.log; exit 1; }
	@echo "pin_check failed on the traded pins, as it must"

# LEF obstructions open over the monitor keep-out on its layers, closed above
keepout_check:
	@tclsh scripts/keepout_check.tcl $(VIEWS_DIR)/msc_slice.lef

# A LEF in which M3 and M6 trade their obstructions must fail, on both layers.
keepout_check_bad:
	@mkdir -p $(VIEWS_CHECK_DIR)
	tclsh tests/cases/lef_obs_swapped.tcl $(VIEWS_DIR)/msc_slice.lef $(VIEWS_CHECK_DIR)/obs_swapped.lef M3 M6
	@if tclsh scripts/keepout_check.tcl $(VIEWS_CHECK_DIR)/obs_swapped.lef > $(VIEWS_CHECK_DIR)/keepout_check_bad.log 2>&1; then \
	    echo "keepout_check passed on a LEF with M3 and M6 traded"; exit 1; \
	fi
	@grep '^MISS M3: .* into the keep-out' $(VIEWS_CHECK_DIR)/keepout_check_bad.log && \
	    grep '^MISS M6: .* do not cover the keep-out' $(VIEWS_CHECK_DIR)/keepout_check_bad.log || \
	    { echo "keepout_check failed, but not on M3 and M6"; cat $(VIEWS_CHECK_DIR)/keepout_check_bad.log; exit 1; }
	@echo "keepout_check failed on M3 and M6, as it must"
