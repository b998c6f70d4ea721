# wire estimates fitted to the kit's extraction of one routed build

RC_FIT_BUILD ?= $(BUILD)/route_07
RC_FIT_DIR ?= $(BUILD)/rc_fit
RC_FIT_THREADS ?= 2
RC_FIT_PYTHON ?= python3
RC_FIT_REFERENCE ?= flow/msc_slice/rc_fitted.tcl
RC_FIT_INPUTS = $(addprefix $(RC_FIT_BUILD)/,5_2_route.odb 5_1_grt.odb 5_3_eco.before.spef)
RC_FIT_OPENROAD = RC_FIT_BUILD=$(abspath $(RC_FIT_BUILD)) RC_FIT_DIR=$(abspath $(RC_FIT_DIR)) THREADS=$(RC_FIT_THREADS) \
    $(OPENROAD) -exit -no_init -threads $(RC_FIT_THREADS)
RC_FIT_SCRIPTS = scripts/rc_fit

.PHONY: rc_fit rc_fit_check rc_fit_check_bad

rc_fit: $(RC_FIT_DIR)/rc_fitted.tcl

# Runs one step with its log and its time in seconds.
define rc_fit_step
	@mkdir -p $(RC_FIT_DIR)
	@echo "rc_fit: $(1)"
	@start=$$SECONDS; \
	$(2) > $(RC_FIT_DIR)/$(1).log 2>&1 || { tail -20 $(RC_FIT_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$((SECONDS - start)) s" | tee $(RC_FIT_DIR)/$(1).time
endef

# The input databases are read by content, not named as prerequisites, so that a
# build folder of the flow is never remade from here.
$(RC_FIT_DIR)/inputs.stamp: FORCE
	@mkdir -p $(RC_FIT_DIR)
	@md5sum $(abspath $(RC_FIT_INPUTS)) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RC_FIT_DIR)/routed_nets.tsv $(RC_FIT_DIR)/routed_paths.jsonl &: $(RC_FIT_DIR)/inputs.stamp $(RC_FIT_SCRIPTS)/routed_wires.py
	$(call rc_fit_step,routed_wires,$(RC_FIT_OPENROAD) -python $(RC_FIT_SCRIPTS)/routed_wires.py \
	    $(RC_FIT_BUILD)/5_2_route.odb $(RC_FIT_DIR))

$(RC_FIT_DIR)/extracted_nets.tsv $(RC_FIT_DIR)/extracted_paths.jsonl &: $(RC_FIT_DIR)/inputs.stamp $(RC_FIT_SCRIPTS)/parse_spef.py
	$(call rc_fit_step,parse_extracted,$(RC_FIT_PYTHON) $(RC_FIT_SCRIPTS)/parse_spef.py \
	    $(RC_FIT_BUILD)/5_3_eco.before.spef $(RC_FIT_DIR)/extracted)

$(RC_FIT_DIR)/layers.json $(RC_FIT_DIR)/layers_fitted.tcl &: $(RC_FIT_DIR)/routed_nets.tsv $(RC_FIT_DIR)/routed_paths.jsonl \
    $(RC_FIT_DIR)/extracted_nets.tsv $(RC_FIT_DIR)/extracted_paths.jsonl $(RC_FIT_SCRIPTS)/fit_layers.py
	$(call rc_fit_step,fit_layers,$(RC_FIT_PYTHON) $(RC_FIT_SCRIPTS)/fit_layers.py $(RC_FIT_DIR))

# The order-only prerequisites keep the OpenROAD sessions one at a time under make -j.
$(RC_FIT_DIR)/placement_wire.txt: $(RC_FIT_DIR)/inputs.stamp $(RC_FIT_SCRIPTS)/placement_wire.tcl $(SETUP) flow/lib/session.tcl \
    flow/msc_slice/func.sdc | $(RC_FIT_DIR)/routed_nets.tsv
	$(call rc_fit_step,placement_wire,$(RC_FIT_OPENROAD) $(RC_FIT_SCRIPTS)/placement_wire.tcl)

$(RC_FIT_DIR)/estimate.spef $(RC_FIT_DIR)/estimate_novia.spef &: $(RC_FIT_DIR)/inputs.stamp $(RC_FIT_DIR)/layers_fitted.tcl \
    $(RC_FIT_SCRIPTS)/estimate_spef.tcl $(SETUP) flow/lib/session.tcl flow/msc_slice/func.sdc | $(RC_FIT_DIR)/placement_wire.txt
	$(call rc_fit_step,estimate_spef,$(RC_FIT_OPENROAD) $(RC_FIT_SCRIPTS)/estimate_spef.tcl)

$(RC_FIT_DIR)/estimate_nets.tsv $(RC_FIT_DIR)/estimate_paths.jsonl &: $(RC_FIT_DIR)/estimate.spef $(RC_FIT_SCRIPTS)/parse_spef.py
	$(call rc_fit_step,parse_estimate,$(RC_FIT_PYTHON) $(RC_FIT_SCRIPTS)/parse_spef.py $< $(RC_FIT_DIR)/estimate)

$(RC_FIT_DIR)/estimate_novia_nets.tsv $(RC_FIT_DIR)/estimate_novia_paths.jsonl &: $(RC_FIT_DIR)/estimate_novia.spef \
    $(RC_FIT_SCRIPTS)/parse_spef.py
	$(call rc_fit_step,parse_estimate_novia,$(RC_FIT_PYTHON) $(RC_FIT_SCRIPTS)/parse_spef.py $< $(RC_FIT_DIR)/estimate_novia)

$(RC_FIT_DIR)/scale.json: $(RC_FIT_DIR)/extracted_paths.jsonl $(RC_FIT_DIR)/estimate_paths.jsonl \
    $(RC_FIT_DIR)/estimate_novia_paths.jsonl $(RC_FIT_SCRIPTS)/fit_scale.py
	$(call rc_fit_step,fit_scale,$(RC_FIT_PYTHON) $(RC_FIT_SCRIPTS)/fit_scale.py $(RC_FIT_DIR))

$(RC_FIT_DIR)/rc_fitted.tcl: $(RC_FIT_DIR)/layers.json $(RC_FIT_DIR)/scale.json $(RC_FIT_DIR)/placement_wire.txt \
    $(RC_FIT_DIR)/routed_nets.tsv $(RC_FIT_SCRIPTS)/write_rc.py
	$(RC_FIT_PYTHON) $(RC_FIT_SCRIPTS)/write_rc.py $(RC_FIT_DIR) $(KIT_DIR)/setRC.tcl $(notdir $(abspath $(RC_FIT_BUILD))) > $@
	@echo "rc_fit: $@ written; copying it to $(RC_FIT_REFERENCE) is done by hand"

# The generated file against the flow's copy
rc_fit_check: $(RC_FIT_DIR)/rc_fitted.tcl
	@diff -u $(RC_FIT_REFERENCE) $< > $(RC_FIT_DIR)/rc_fit_check.diff; status=$$?; \
	if [ $$status -eq 1 ]; then cat $(RC_FIT_DIR)/rc_fit_check.diff; echo "rc_fit_check: $< differs from $(RC_FIT_REFERENCE)"; exit 1; \
	elif [ $$status -ne 0 ]; then echo "rc_fit_check: no comparison of $< with $(RC_FIT_REFERENCE)"; exit 1; fi
	@echo "rc_fit_check: $< matches $(RC_FIT_REFERENCE)"

# The same check against a copy with one via value changed must fail, on that line.
rc_fit_check_bad: $(RC_FIT_DIR)/rc_fitted.tcl
	@sed 's/^\(set_layer_rc -via V3 -resistance \).*/\11.0000E-02/' $(RC_FIT_REFERENCE) > $(RC_FIT_DIR)/rc_fitted_altered.tcl
	@if cmp -s $(RC_FIT_REFERENCE) $(RC_FIT_DIR)/rc_fitted_altered.tcl; then echo "rc_fit_check_bad: the copy was not altered"; exit 1; fi
	@if $(MAKE) --no-print-directory rc_fit_check RC_FIT_REFERENCE=$(RC_FIT_DIR)/rc_fitted_altered.tcl \
	    > $(RC_FIT_DIR)/rc_fit_check_bad.log 2>&1; then echo "rc_fit_check passed on an altered copy"; exit 1; fi
	@grep '^[-+]set_layer_rc -via V3 ' $(RC_FIT_DIR)/rc_fit_check_bad.log || \
	    { echo "rc_fit_check failed, but not on the altered line"; tail -20 $(RC_FIT_DIR)/rc_fit_check_bad.log; exit 1; }
	@echo "rc_fit_check failed on the altered copy, as it must"
