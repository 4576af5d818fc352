# Project checks beside signoff, included by the Makefile

PYTHON ?= python3
EVAL_OUT ?= build/hsr_eval
TOP_OUT ?= build/hsr_top
CHECKS_OUT ?= build/checks
MACRO_LIB ?= build/views/fakeregfile_64x64.lib
CHECK_CASES := tests/cases/checks

# Databases read by the checks, the routed one once it exists
CHECK_EVAL_DB ?= $(firstword $(wildcard $(EVAL_OUT)/6_final.odb) $(EVAL_OUT)/6_place.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard $(TOP_OUT)/6_final.odb) $(TOP_OUT)/5_place.odb)
CHECK_SCAN_DB ?= $(CHECK_EVAL_DB)

.PHONY: checks checks-bad check-xprop check-xprop-bad check-busy check-busy-bad check-gating \
  check-gating-bad check-vt check-vt-bad check-scan check-scan-bad check-scan-top check-scan-top-bad \
  check-power check-power-bad check-flat check-flat-bad

checks: check-xprop check-busy check-gating check-vt check-scan check-scan-top check-power check-flat
checks-bad: check-xprop-bad check-busy-bad check-gating-bad check-vt-bad check-scan-bad check-scan-top-bad check-power-bad \
  check-flat-bad

# Run a check on a bad input and demand that it fails as a check
# Exit code 1 is a failed check. Any other failure means that the check did
# not run, which must not count as the expected failure.
define expect_failure
	@status=0; $(2) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "$(1): the check failed the bad input, as it must"; \
	elif [ $$status -eq 0 ]; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	else \
	  echo "$(1): the check could not run on the bad input (exit $$status)"; exit 1; \
	fi
endef

# Four-state reset simulation of the RTL top
check-xprop:
	$(PYTHON) scripts/check_xprop.py --work $(CHECKS_OUT)/xprop

check-xprop-bad:
	$(call expect_failure,check-xprop-bad,$(PYTHON) scripts/check_xprop.py \
	  --patch $(CHECK_CASES)/xprop_tag_last_unreset.patch --work $(CHECKS_OUT)/xprop_bad)

# STATUS.BUSY bench of the RTL top, its runs as in the top's sign-off configuration
check-busy:
	$(PYTHON) scripts/check_busy.py --work $(CHECKS_OUT)/busy

check-busy-bad:
	$(call expect_failure,check-busy-bad,$(PYTHON) scripts/check_busy.py \
	  --patch $(CHECK_CASES)/feeder_busy_hold.patch --work $(CHECKS_OUT)/busy_bad)

# Flops behind clock gates
check-gating:
	$(PYTHON) scripts/check_gating.py --eval $(CHECK_EVAL_DB) --top $(CHECK_TOP_DB) \
	  --work $(CHECKS_OUT)/gating

check-gating-bad:
	$(call expect_failure,check-gating-bad,$(PYTHON) scripts/check_gating.py \
	  --eval $(CHECK_CASES)/gating_bad.v --work $(CHECKS_OUT)/gating_bad)

# SLVT share
check-vt:
	$(PYTHON) scripts/check_vt_share.py --eval $(CHECK_EVAL_DB) --top $(CHECK_TOP_DB) \
	  --work $(CHECKS_OUT)/vt

check-vt-bad:
	$(call expect_failure,check-vt-bad,$(PYTHON) scripts/check_vt_share.py \
	  --eval $(CHECK_CASES)/vt_bad.v --work $(CHECKS_OUT)/vt_bad)

# Scan chains of the partition
check-scan:
	$(PYTHON) scripts/check_scan_shift.py $(CHECK_SCAN_DB) --work $(CHECKS_OUT)/scan

check-scan-bad:
	$(call expect_failure,check-scan-bad,$(PYTHON) scripts/check_scan_shift.py \
	  $(CHECK_CASES)/scan_bad.v --work $(CHECKS_OUT)/scan_bad)

# Scan chains of the top, traced and shifted through each partition's own chains
check-scan-top:
	$(PYTHON) scripts/check_scan_shift.py $(CHECK_TOP_DB) --partition $(EVAL_OUT)/6_final.v \
	  --work $(CHECKS_OUT)/scan_top

SCAN_TOP_BAD := $(CHECK_CASES)/scan_top_bad

check-scan-top-bad:
	$(call expect_failure,check-scan-top-bad,$(PYTHON) scripts/check_scan_shift.py \
	  $(SCAN_TOP_BAD)/top.v --partition $(SCAN_TOP_BAD)/block.v --work $(CHECKS_OUT)/scan_top_bad)

# Standard-cell power of the sustained, partial and idle runs at TT
# The run numbers name the databases in the generated table. POWER_ACTIVITY=rtl
# maps the RTL activity onto the netlists in place of simulating them.
EVAL_RUN_NUMBER ?=
TOP_RUN_NUMBER ?=
POWER_ACTIVITY ?= gate

check-power:
	$(PYTHON) scripts/power/check_power.py --eval $(CHECK_EVAL_DB) --top $(CHECK_TOP_DB) --activity $(POWER_ACTIVITY) \
	  --eval-run "$(EVAL_RUN_NUMBER)" --top-run "$(TOP_RUN_NUMBER)" --work $(CHECKS_OUT)/power

check-power-bad:
	$(call expect_failure,check-power-bad,$(PYTHON) scripts/power/check_power.py \
	  --reports $(CHECK_CASES)/power_bad)

# Flat timing of the top through the partitions' own cells and parasitics
check-flat:
	$(PYTHON) scripts/flat_timing.py --top-netlist $(TOP_OUT)/6_final.v --eval-netlist $(EVAL_OUT)/6_final.v \
	  --top-spef-ss $(TOP_OUT)/6_final.spef --top-spef-ff $(TOP_OUT)/6_final.spef \
	  --eval-spef-ss $(EVAL_OUT)/views/hsr_eval_ss.spef --eval-spef-ff $(EVAL_OUT)/views/hsr_eval_ff.spef \
	  --macro-lib $(MACRO_LIB) --work $(CHECKS_OUT)/flat

# The bad case needs only the kit and its own files, so it runs without a layout
FLAT_BAD := $(CHECK_CASES)/flat_bad

check-flat-bad:
	$(call expect_failure,check-flat-bad,$(PYTHON) scripts/flat_timing.py \
	  --top-netlist $(FLAT_BAD)/top.v --eval-netlist $(FLAT_BAD)/block.v \
	  --top-spef-ss $(FLAT_BAD)/top.spef --top-spef-ff $(FLAT_BAD)/top.spef \
	  --eval-spef-ss $(FLAT_BAD)/block.spef --eval-spef-ff $(FLAT_BAD)/block.spef \
	  --sdc $(FLAT_BAD)/constraints.sdc --partitions 2 --macros 0 --work $(CHECKS_OUT)/flat_bad)
