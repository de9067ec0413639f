SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3

KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := build/platform/asap7
FLOW_WORK ?= build/flow
STAMPS := $(FLOW_WORK)/stamps
RESULTS := $(FLOW_WORK)/results/asap7/plover_rsu/base
LOGS := $(FLOW_WORK)/logs/asap7/plover_rsu/base
REPORTS := $(FLOW_WORK)/reports/asap7/plover_rsu/base

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# DFFHQx4 has no scan twin, and the kit's own list is set inside its config, so the list
# goes on the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) \
	RTL_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

# content hashes
# A stage's stamp is named by the hash of everything it reads, its upstream stage's hash
# included, so an edit anywhere upstream gives new stamp names and dates never matter.
hash_files = $(shell cat $(1) /dev/null | sha1sum | cut -c1-16)
hash_text = $(shell echo '$(1)' | sha1sum | cut -c1-16)

PLATFORM_HASH := $(call hash_text,$(call hash_files,scripts/make_platform.tcl) \
	$(shell cd $(KIT_PLATFORM) && find . -type f | sort | xargs sha1sum | sha1sum | cut -c1-16))
SYNTH_HASH := $(call hash_text,$(PLATFORM_HASH) $(RTL_FILES) $(DONT_USE_CELLS) \
	$(call hash_files,$(RTL_FILES) flow/config.mk flow/synth.mk flow/synth.tcl constraints/plover_rsu_func.sdc constraints/plover_rsu_flow.sdc))
FLOORPLAN_HASH := $(call hash_text,$(SYNTH_HASH) \
	$(call hash_files,flow/floorplan.mk flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl))
GLOBAL_HASH := $(call hash_text,$(FLOORPLAN_HASH) $(call hash_files,flow/place.mk flow/scan_stitch.tcl))
PLACE_HASH := $(call hash_text,$(GLOBAL_HASH) $(call hash_files,flow/place_timing.tcl))

# The set-up is shared by every flow folder, so its stamp lives beside it.
PLATFORM_STAMP := $(dir $(PLATFORM_DIR))stamp.$(PLATFORM_HASH)
SYNTH_STAMP := $(STAMPS)/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
GLOBAL_STAMP := $(STAMPS)/global.$(GLOBAL_HASH)
PLACE_STAMP := $(STAMPS)/place.$(PLACE_HASH)

# a stamp whose database has gone is stale
$(if $(wildcard $(PLATFORM_DIR)/config.mk),,$(shell rm -f $(dir $(PLATFORM_DIR))stamp.*))
$(if $(wildcard $(RESULTS)/1_synth.odb),,$(shell rm -f $(STAMPS)/synth.*))
$(if $(wildcard $(RESULTS)/2_floorplan.odb),,$(shell rm -f $(STAMPS)/floorplan.*))
$(if $(wildcard $(RESULTS)/3_3_place_gp.odb),,$(shell rm -f $(STAMPS)/global.*))
$(if $(wildcard $(RESULTS)/3_place.odb),,$(shell rm -f $(STAMPS)/place.*))

.PHONY: platform synth floorplan global-place place ci-flow check-flow check-floorplan feed-points placed-image routed-image clean-flow

platform: $(PLATFORM_STAMP)
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
global-place: $(GLOBAL_STAMP)
place: $(PLACE_STAMP)

# technology set-up
$(PLATFORM_STAMP):
	rm -f $(dir $(PLATFORM_DIR))stamp.*
	tclsh scripts/make_platform.tcl $(KIT_PLATFORM) $(PLATFORM_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -no_splash -exit scripts/check_platform.tcl
	mkdir -p $(STAMPS) && touch $@

# synthesis
$(SYNTH_STAMP): | $(PLATFORM_STAMP)
	rm -f $(STAMPS)/synth.* $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(STAMPS) && touch $@

# floorplan: outline, pins, scan flops, macros, taps and grid
$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -f $(STAMPS)/floorplan.* $(RESULTS)/2_*
	$(ORFS) do-floorplan
	mkdir -p $(STAMPS) && touch $@

# global placement and scan stitching
$(GLOBAL_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(STAMPS)/global.* $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(STAMPS) && touch $@

# buffering, detailed placement and the slow-corner report
$(PLACE_STAMP): | $(GLOBAL_STAMP)
	rm -f $(STAMPS)/place.* $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	mkdir -p $(STAMPS) && touch $@

# stages after placement

CTS_HASH := $(call hash_text,$(PLACE_HASH) \
	$(call hash_files,flow/cts.mk flow/clock_tree.tcl flow/cts_timing.tcl flow/macro_clocks.tcl flow/branch_balance.tcl \
	flow/scan_order.tcl flow/tree_sdc.tcl flow/corners.tcl))
GROUTE_HASH := $(call hash_text,$(CTS_HASH) $(call hash_files,flow/route.mk flow/route_layers.tcl flow/route_repair.tcl))
ROUTE_HASH := $(call hash_text,$(GROUTE_HASH))
# post-route timing ECO (flow/eco.tcl); PLOVER_ECO=0 passes the routed database through
# It is set ahead of the hash, so that a later stage run without it finds the same ECO stamp.
PLOVER_ECO ?= 1
# PLOVER_ECO_ROUND2 = 0 leaves out round 2 (slew, capacitance and hold on round 1's routed wires).
PLOVER_ECO_ROUND2 ?= 1
# The recipe's rounds are part of the stage's content.
ECO_ROUNDS := slew, capacitance, setup and hold; extraction; slew, capacitance and hold; extraction; threshold
ECO_HASH := $(call hash_text,$(ROUTE_HASH) $(PLOVER_ECO) $(PLOVER_ECO_ROUND2) $(ECO_ROUNDS) \
	$(call hash_files,flow/eco_extract.tcl flow/eco.tcl flow/eco_vt.tcl flow/route_layers.tcl flow/tree_sdc.tcl flow/corners.tcl))
FINAL_HASH := $(call hash_text,$(ECO_HASH) $(call hash_files,flow/final_timing.tcl scripts/def_wire_ends.py))

CTS_STAMP := $(STAMPS)/cts.$(CTS_HASH)
GROUTE_STAMP := $(STAMPS)/groute.$(GROUTE_HASH)
ROUTE_STAMP := $(STAMPS)/route.$(ROUTE_HASH)
ECO_STAMP := $(STAMPS)/eco.$(ECO_HASH)
FINAL_STAMP := $(STAMPS)/final.$(FINAL_HASH)

$(if $(wildcard $(RESULTS)/4_cts.odb),,$(shell rm -f $(STAMPS)/cts.*))
$(if $(wildcard $(RESULTS)/5_1_grt.odb),,$(shell rm -f $(STAMPS)/groute.*))
$(if $(wildcard $(RESULTS)/5_3_fillcell.odb),,$(shell rm -f $(STAMPS)/route.*))
$(if $(wildcard $(RESULTS)/5_4_eco.odb),,$(shell rm -f $(STAMPS)/eco.*))
$(if $(wildcard $(RESULTS)/6_final.odb),$(if $(wildcard $(RESULTS)/6_final.gds),,$(shell rm -f $(STAMPS)/final.*)),$(shell rm -f $(STAMPS)/final.*))

.PHONY: cts global-route route eco final signoff

cts: $(CTS_STAMP)
global-route: $(GROUTE_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
final: $(FINAL_STAMP)

# The SDC that the flow writes after the tree names, for each port budget, the register that
# it counts from. Each later stage reads the committed SDC over it, and OpenSTA fails some time
# after a delay with a reference pin is replaced, so the written copy loses its reference pins.
drop_reference_pins = sed -i 's/-reference_pin \[get_pins {[^}]*}\] //' $(1)

# clock trees, the SRAM clock pins on the register tree, setup and hold repair
$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(STAMPS)/cts.* $(RESULTS)/4_*
	$(ORFS) do-4_1_cts do-4_cts
	$(call drop_reference_pins,$(RESULTS)/4_cts.sdc)
	mkdir -p $(STAMPS) && touch $@

# global routing, repair and antennas
$(GROUTE_STAMP): | $(CTS_STAMP)
	rm -f $(STAMPS)/groute.* $(RESULTS)/5_* $(RESULTS)/route.guide
	$(ORFS) do-5_1_grt
	$(call drop_reference_pins,$(RESULTS)/5_1_grt.sdc)
	mkdir -p $(STAMPS) && touch $@

# detailed routing and filler cells
$(ROUTE_STAMP): | $(GROUTE_STAMP)
	rm -f $(STAMPS)/route.* $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(STAMPS) && touch $@

# timing repair on the extracted routed database (round 1), a slew, capacitance and hold round
# on round 1's routed and extracted database (round 2, flow/eco.tcl with ECO_ROUND=2), then the
# threshold round on the routed wires (flow/eco_vt.tcl), written over 5_route.odb for the final
# stage
$(ECO_STAMP): | $(ROUTE_STAMP)
	rm -f $(STAMPS)/eco.* $(RESULTS)/5_4_* $(RESULTS)/6_*
	PLOVER_ECO=$(PLOVER_ECO) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	PLOVER_ECO=$(PLOVER_ECO) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		CORNERS="slow fast"
	if [ "$(PLOVER_ECO)" = 1 ] && [ "$(PLOVER_ECO_ROUND2)" = 1 ]; then \
		PLOVER_ECO=1 ECO_EXTRACT_DB=5_4_eco.odb ECO_EXTRACT_SPEF=5_4_eco_1.spef \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_1 && \
		mv $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco_1.odb && \
		PLOVER_ECO=1 ECO_ROUND=2 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_2 \
			CORNERS="slow fast"; \
	fi
	PLOVER_ECO=$(PLOVER_ECO) ECO_EXTRACT_DB=5_4_eco.odb ECO_EXTRACT_SPEF=5_4_eco_after.spef \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_after
	PLOVER_ECO=$(PLOVER_ECO) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt \
		CORNERS="slow fast"
	cp $(RESULTS)/5_4_eco_vt.odb $(RESULTS)/5_route.odb
	mkdir -p $(STAMPS) && touch $@

# final netlist, extraction and report, and the GDS
# The ORFS target writes the KLayout technology with its LEF paths relative to the results
# folder and streams the DEF from there, so the vias keep their layers. Short wire ends of the
# DEF are first written as the metal that they hold (scripts/def_wire_ends.py): KLayout's reader
# left 26 of them short of the database's metal on final 39.
$(FINAL_STAMP): | $(ECO_STAMP)
	rm -f $(STAMPS)/final.* $(RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	python3 scripts/def_wire_ends.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(RESULTS)/6_final.def
	$(ORFS) do-gds
	mkdir -p $(STAMPS) && touch $@

# the whole flow to GDS, then the sign-off command and the project's own checks
# Both run whatever the other's result, so that one run shows every failure.
# The sub-make goes through SIGNOFF_MAKE, because make -n runs every recipe line that names
# $$(MAKE) itself, and this one would start the sign-off run.
SIGNOFF_MAKE = $(MAKE) --no-print-directory

signoff: final
	@[ "$(FLOW_WORK)" = build/flow ] || { echo "signoff: $(SIGNOFF_CONFIG) reads build/flow, not $(FLOW_WORK)" >&2; exit 1; }
	@signoff_status=0; checks_status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff/full $(SIGNOFF_ARGS) || signoff_status=$$?; \
	if grep -q '^checks:' flow/checks.mk 2>/dev/null; then \
		$(SIGNOFF_MAKE) checks || checks_status=$$?; \
	else \
		echo "signoff: no checks target, flow/checks.mk is missing or defines none" >&2; checks_status=1; \
	fi; \
	echo "signoff run: exit $$signoff_status, report in build/signoff/full"; \
	echo "make checks: exit $$checks_status"; \
	[ $$signoff_status -eq 0 ] && [ $$checks_status -eq 0 ]

# what continuous integration runs
ci-flow: global-place
	$(MAKE) --no-print-directory check-flow
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(RESULTS)/3_3_place_gp.odb

CHECK_DB ?= $(RESULTS)/3_place.odb

check-flow:
	for mode in func shift; do \
		CHECK_FREE=$$([ $$mode = shift ] && echo scan_en) \
		CHECK_DB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/constraints/plover_rsu_$$mode.sdc \
		FLOW_LOGS=$(CURDIR)/$(LOGS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl \
		RUN_LOG_NAME_STEM=check_flow_$$mode || exit 1; \
	done

check-floorplan:
	CHECK_DB=$(abspath $(CHECK_DB)) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan

# supply feed points for the drop analysis, as lines for [power]
feed-points: floorplan
	FEED_DB=$(CURDIR)/$(RESULTS)/2_floorplan.odb FEED_OUT=$(CURDIR)/$(FLOW_WORK)/feed_points.toml \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/feed_points.tcl RUN_LOG_NAME_STEM=feed_points
	cat $(FLOW_WORK)/feed_points.toml

LEFS := $(addprefix $(CURDIR)/$(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)

# picture of the placed block: macros grey, scan flops green, other cells blue, pins red
placed-image: place
	$(ORFS) 3_place.odb.def
	$(PYTHON_EXE) scripts/placed_image.py $(CURDIR)/$(RESULTS)/3_place.odb.def $(CURDIR)/$(FLOW_WORK)/placed.png $(LEFS)

# pictures of the final GDS: macros, cell rows and the M6 and M7 straps
routed-image: final
	$(PYTHON_EXE) scripts/layout_image.py $(RESULTS)/6_final.gds plover_rsu $(FLOW_WORK)/routed.png 1600 \
		$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	$(PYTHON_EXE) scripts/layout_image.py --without-straps $(RESULTS)/6_final.gds plover_rsu $(FLOW_WORK)/routed_small.png 640 \
		$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

clean-flow:
	rm -rf $(FLOW_WORK)

# what continuous integration runs, from a clean checkout
SIGNOFF_CONFIG := signoff/plover_rsu.toml

# flags for the whole sign-off run only (make signoff SIGNOFF_ARGS=--record renews runs/signoff.csv)
SIGNOFF_ARGS ?=

.PHONY: ci ci-function ci-early model mutant-proofs

# The function checks read only the sources, so they run beside the flow, each on its own share
# of NUM_CORES. The mutant check is the longest of them and keeps every thread that it gets
# busy, whereas synthesis and global placement use little more than one, so the function checks
# take two thirds. After global placement the flow checks run on one thread beside the early
# sign-off run, which takes the threads that the function checks have left. Every part runs to
# its end, its lines carry its name, and its exit status and time go to build/ci/times.txt.
CI_FUNCTION_CORES ?= $(shell echo $$(( $(NUM_CORES) * 2 / 3 > 1 ? $(NUM_CORES) * 2 / 3 : 1 )))
CI_FLOW_CORES ?= $(shell echo $$(( $(NUM_CORES) - $(CI_FUNCTION_CORES) > 1 ? $(NUM_CORES) - $(CI_FUNCTION_CORES) : 1 )))
CI_MAKE = $(MAKE) --no-print-directory

ci:
	@mkdir -p build/ci && rm -f build/ci/times.txt; \
	part() { \
		local name=$$1 start=$$(date +%s) status=0; shift; \
		"$$@" 2>&1 | sed -u "s/^/$$name| /" || status=$$?; \
		echo "$$name $$status $$(( $$(date +%s) - start ))" >> build/ci/times.txt; \
		echo "ci: $$name exit $$status, $$(( $$(date +%s) - start )) s"; \
		return $$status; \
	}; \
	begin=$$(date +%s); \
	echo "ci: threads: function checks $(CI_FUNCTION_CORES), flow $(CI_FLOW_CORES)"; \
	part function $(CI_MAKE) ci-function NUM_CORES=$(CI_FUNCTION_CORES) & function_pid=$$!; \
	if part place $(CI_MAKE) global-place NUM_CORES=$(CI_FLOW_CORES); then \
		early_cores=$$(( $(NUM_CORES) - 1 )); \
		kill -0 $$function_pid 2>/dev/null && early_cores=$$(( $(CI_FLOW_CORES) - 1 )); \
		[ $$early_cores -ge 1 ] || early_cores=1; \
		echo "ci: threads: early sign-off run $$early_cores, flow checks 1"; \
		part flow-checks $(CI_MAKE) ci-flow NUM_CORES=1 & checks_pid=$$!; \
		part early $(CI_MAKE) ci-early NUM_CORES=$$early_cores; \
		wait $$checks_pid; \
	fi; \
	wait $$function_pid; \
	echo "ci: $$(( $$(date +%s) - begin )) s in all"; \
	for name in function place flow-checks early; do \
		grep -q "^$$name 0 " build/ci/times.txt || { echo "ci: FAIL: $$name failed or did not run"; exit 1; }; \
	done; \
	echo "ci: PASS"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

ci-early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES)

model:
	python3 model/run_all.py

# Surviving mutants that no port shows are proved equivalent to the RTL, with the facts that their
# proofs assume, each beside a control that must fail (formal/mutants.tcl).
MUTANT_PROOFS := scheduler_wake_without_tracking scheduler_wake_without_busy input_radix_facts input_radix_facts_two_fetches \
	child_fields_load_inverted_facts child_fields_load_inverted_facts_free_pending child_fields_load_inverted_ends \
	child_fields_load_inverted child_fields_load_late \
	lane3_gate_queue_facts lane3_gate_queue_facts_without_abort lane3_gate_pass_facts lane3_gate_pass_facts_without_drain \
	lane3_gate_lane_facts lane3_gate_lane_facts_without_clear lane3_gate_first_stage_inverted lane3_gate_without_wake \
	sorter_beat_valid_register sorter_beat_valid_register_without_last \
	scheduler_wake_near scheduler_wake_near_converse lane3_gate_exact_queue_facts lane3_gate_exact_wake \
	lane3_gate_exact_wake_without_pass_states prefix_gate_exact_wake \
	prefix_gate_exact_wake_without_prefix_state

mutant-proofs:
	tclsh formal/mutant_proof.tcl build/mutant_proofs $(MUTANT_PROOFS)

ifeq ($(filter flow/checks.mk,$(MAKEFILE_LIST)),)
-include flow/checks.mk
endif

# hand-off views
include flow/views.mk
