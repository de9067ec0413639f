CHECKS_WORK := build/checks
CHECKS_DB ?= $(RESULTS)/6_final.odb
CHECKS_GDS ?= $(RESULTS)/6_final.gds
CHECKS_NETLIST ?= $(RESULTS)/6_final.v
CHECKS_SYNTH_DB ?= $(RESULTS)/1_synth.odb
CHECKS_CHAINS ?= $(RESULTS)/scan_chains.txt
CHECKS_RTL ?= rtl
CHECKS_CORNERS ?= slow fast
CHECKS_MODES ?= func shift
CHECKS_SPEF_slow ?= build/signoff/full/parasitics/SS.spef
CHECKS_SPEF_fast ?= build/signoff/full/parasitics/FF.spef
CHECKS_THREADS := 4

CHECKS_ORFS = $(ORFS) NUM_CORES=$(CHECKS_THREADS) WORK_HOME=$(CURDIR)/$(CHECKS_WORK)/orfs

.PHONY: checks check-reset-x check-scan-shift check-util check-vt check-grid-share check-clock-slew \
	check-skew check-gds-layers

# Every check runs even when an earlier one fails, and the target fails if any did.
CHECKS := check-reset-x check-scan-shift check-util check-vt check-grid-share check-clock-slew check-skew \
	check-gds-layers

checks:
	failed=""; \
	for check in $(CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS"

check-reset-x:
	scripts/check_reset_x.sh $(CHECKS_WORK)/reset_x $(CHECKS_RTL)

# a netlist written from any stage's database, for the scan shift
$(CHECKS_WORK)/%.v: $(RESULTS)/%.odb
	mkdir -p $(CHECKS_WORK)
	CHECK_NETLIST_DB=$(abspath $<) CHECK_NETLIST_OUT=$(abspath $@) \
		$(CHECKS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist

check-scan-shift: $(CHECKS_NETLIST)
	$(PYTHON_EXE) scripts/check_scan_shift.py $(CHECKS_NETLIST) $(CHECKS_CHAINS) \
		$(CHECKS_WORK)/scan/$(basename $(notdir $(CHECKS_NETLIST))) $(PLATFORM_DIR)

check-util:
	CHECK_DB=$(abspath $(CHECKS_DB)) CHECK_SYNTH_DB=$(abspath $(CHECKS_SYNTH_DB)) \
		$(CHECKS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_utilization.tcl RUN_LOG_NAME_STEM=check_utilization

check-vt:
	CHECK_DB=$(abspath $(CHECKS_DB)) \
		$(CHECKS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_vt_mix.tcl RUN_LOG_NAME_STEM=check_vt_mix

check-grid-share:
	CHECK_DB=$(abspath $(CHECKS_DB)) \
		$(CHECKS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_grid_share.tcl RUN_LOG_NAME_STEM=check_grid_share

# The skew targets are set on the clock tree stage's database with estimated parasitics.
check-skew: CHECKS_DB = $(RESULTS)/4_cts.odb
check-skew: CHECKS_SPEF_slow =
check-skew: CHECKS_SPEF_fast =

# one session a corner and mode
check-clock-slew check-skew:
	failed=0; \
	for corner in $(CHECKS_CORNERS); do \
		for mode in $(CHECKS_MODES); do \
			spef_slow="$(CHECKS_SPEF_slow)"; spef_fast="$(CHECKS_SPEF_fast)"; \
			spef=$$([ $$corner = slow ] && echo "$$spef_slow" || echo "$$spef_fast"); \
			CHECK_DB=$(abspath $(CHECKS_DB)) CHECK_SDC=$(CURDIR)/constraints/plover_rsu_$$mode.sdc \
			CHECK_CORNER=$$corner CHECK_SPEF=$$([ -n "$$spef" ] && realpath -m "$$spef") \
			$(CHECKS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/$(subst -,_,$@).tcl \
				RUN_LOG_NAME_STEM=$(subst -,_,$@)_$${corner}_$$mode || failed=1; \
		done; \
	done; \
	exit $$failed

check-gds-layers:
	$(PYTHON_EXE) scripts/check_gds_layers.py $(CHECKS_GDS) $(PLATFORM_DIR)/KLayout
