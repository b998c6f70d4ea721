# Protocol models of msc_slice, checked with rumur

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= $(abspath $(MODEL_DIR)/../../build/model)
RUN = tclsh $(MODEL_DIR)/run_model.tcl $(BUILD)

MESSAGES = $(MODEL_DIR)/msc_messages.m
ARBITER = $(MODEL_DIR)/msc_arbiter.m
PIPELINE = $(MODEL_DIR)/msc_pipeline.m

.PHONY: all check counterexamples

all: check

# Every rule as specified: each run must end with no error.
check:
	$(RUN) messages_one_set $(MESSAGES) pass SETS=1 TAGS=3 RESETS=0
	$(RUN) messages_reset $(MESSAGES) pass SETS=1 TAGS=2 RESETS=1
	$(RUN) messages_two_sets $(MESSAGES) pass SETS=2 TAGS=2 REQUESTS=2 RESETS=0
	$(RUN) arbiter_queueing_channel $(ARBITER) pass
	$(RUN) arbiter_fixed_latency_hits $(ARBITER) pass FIXED_LATENCY=true MISPREDICTS=false RESPONSE_BOUND=8 PAYLOAD_BOUND=7 HOLD_LIMIT=0
	$(RUN) pipeline $(PIPELINE) pass
	$(RUN) pipeline_registered_check $(PIPELINE) pass CHECK_LAG=1 AHEAD=2

# Each rule taken out in turn: each run must report the error named here.
counterexamples:
	$(RUN) channel_reorders_one_unit $(MESSAGES) "read returned data other than the last write" SETS=1 TAGS=3 RESETS=0 CHAN_UNIT_ORDER=false
	$(RUN) memory_reorders_one_address $(MESSAGES) "read returned data other than the last write" SETS=1 TAGS=3 RESETS=0 MEM_ADDRESS_ORDER=false MEM_DEPTH=2
	$(RUN) reset_drops_accepted_victim $(MESSAGES) "read returned data other than the last write" SETS=1 TAGS=2 RESETS=1 MEM_VICTIMS_SURVIVE_RESET=false
	$(RUN) reset_drops_channel_write $(MESSAGES) "read returned data other than the last write" SETS=1 TAGS=2 RESETS=1 CHAN_WRITES_SURVIVE_RESET=false
	$(RUN) install_before_victim_accepted $(MESSAGES) "read returned data other than the last write" SETS=1 TAGS=2 RESETS=1 INSTALL_AFTER_VICTIM=false
	$(RUN) no_capture_lines $(MESSAGES) "deadlock" SETS=1 TAGS=3 RESETS=0 CAPTURE_LINES=0
	$(RUN) no_return_line_reservation $(MESSAGES) "deadlock" SETS=2 TAGS=2 REQUESTS=2 RESETS=0 RESERVE_RETURN_LINE=false
	$(RUN) reads_survive_reset $(MESSAGES) "read unit that the entry does not expect" SETS=1 TAGS=2 RESETS=1 CHAN_DROPS_READS_AT_RESET=false
	$(RUN) fills_survive_reset $(MESSAGES) "fill that the entry does not expect" SETS=1 TAGS=2 RESETS=1 MEM_DROPS_MISSES_AT_RESET=false
	$(RUN) arbiter_hold_after_16 $(ARBITER) "new reads held back within limit" FIXED_LATENCY=true MISPREDICTS=false EMPTY_SLOTS=false HOLD_AFTER=1 HOLD_LIMIT=2
	$(RUN) arbiter_no_empty_slots $(ARBITER) "wait within bound" EMPTY_SLOTS=false HOLD_AFTER=99
	$(RUN) arbiter_empty_slots_only $(ARBITER) "payload wait within bound" HOLD_AFTER=99
	$(RUN) arbiter_response_bound_tight $(ARBITER) "response wait within bound" RESPONSE_BOUND=19
	$(RUN) arbiter_payload_bound_tight $(ARBITER) "payload wait within bound" PAYLOAD_BOUND=25
	$(RUN) pipeline_no_requests_ahead $(PIPELINE) "south command passes an older request to the same set" AHEAD=0
	$(RUN) pipeline_registered_check_one_ahead $(PIPELINE) "south command passes an older request to the same set" CHECK_LAG=1 AHEAD=1
	$(RUN) pipeline_registered_check_early_reuse $(PIPELINE) "south command passes an older request to the same set" CHECK_LAG=1 AHEAD=2 REUSE_AFTER_SEEN=false
	$(RUN) pipeline_release_at_compare $(PIPELINE) "south command passes an older request to the same set" RELEASE_AT_COMPARE=true
	$(RUN) pipeline_request_data_unqueued $(PIPELINE) "two writers on the write-line write port" REQUEST_DATA_QUEUED=false
	$(RUN) pipeline_no_recent_installs $(PIPELINE) "install way differs within one region" RECENT_INSTALLS=false
