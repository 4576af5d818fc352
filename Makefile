# Babahoyo-HSR build

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -threads 4 -exit
PYTHON ?= python3
SIGNOFF ?= signoff

STAMP := flow/common/stamp.sh
RUN := flow/common/run_stage.sh
COMMON := flow/common/settings.tcl flow/common/procs.tcl flow/eval/settings.tcl

.PHONY: all ci signoff-function eval eval-synth eval-floorplan eval-pins eval-pdn \
  eval-scan eval-place eval-views eval-check eval-check-bad eval-early eval-ci \
  eval-times clean-eval FORCE

all: eval-views

# Evaluator partition

EVAL_OUT ?= build/hsr_eval
EVAL_RTL ?= rtl/hsr_pkg.sv rtl/hsr_clock_gate.sv $(sort $(wildcard rtl/hsr_eval*.sv))
EVAL_SDC := constraints/hsr_eval_func.sdc constraints/hsr_eval_shift.sdc
EVAL_ENV := EVAL_OUT=$(EVAL_OUT)
EVAL_LOGS := $(EVAL_OUT)/logs
EVAL_CORNERS := ss tt ff

eval: eval-views
eval-synth: $(EVAL_OUT)/1_synth.v
eval-floorplan: $(EVAL_OUT)/2_floorplan.odb
eval-pins: $(EVAL_OUT)/3_pins.odb
eval-pdn: $(EVAL_OUT)/4_pdn.odb
eval-scan: $(EVAL_OUT)/5_scan.odb
eval-place: $(EVAL_OUT)/6_place.odb
eval-views: $(EVAL_OUT)/views/hsr_eval.lef $(foreach corner,$(EVAL_CORNERS),$(EVAL_OUT)/views/hsr_eval_$(corner).lib)

# Synthesis
$(EVAL_OUT)/1_synth.hash: FORCE
	@$(STAMP) $@ $(EVAL_RTL) flow/eval/1_synth.tcl flow/common/settings.tcl flow/common/abc_delay.script

$(EVAL_OUT)/1_synth.v: $(EVAL_OUT)/1_synth.hash
	@$(RUN) eval-synth $(EVAL_LOGS)/1_synth.log \
	  env $(EVAL_ENV) EVAL_RTL="$(EVAL_RTL)" $(YOSYS) -q -c flow/eval/1_synth.tcl

# Floorplan, pins and power grid
$(EVAL_OUT)/2_floorplan.hash: $(EVAL_OUT)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/eval/2_floorplan.tcl $(COMMON)

$(EVAL_OUT)/2_floorplan.odb: $(EVAL_OUT)/2_floorplan.hash
	@$(RUN) eval-floorplan $(EVAL_LOGS)/2_floorplan.log env $(EVAL_ENV) $(OPENROAD) flow/eval/2_floorplan.tcl

$(EVAL_OUT)/3_pins.hash: $(EVAL_OUT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/eval/3_pins.tcl $(COMMON)

$(EVAL_OUT)/3_pins.odb: $(EVAL_OUT)/3_pins.hash
	@$(RUN) eval-pins $(EVAL_LOGS)/3_pins.log env $(EVAL_ENV) $(OPENROAD) flow/eval/3_pins.tcl

$(EVAL_OUT)/4_pdn.hash: $(EVAL_OUT)/3_pins.odb FORCE
	@$(STAMP) $@ $< flow/eval/4_pdn.tcl $(COMMON)

$(EVAL_OUT)/4_pdn.odb: $(EVAL_OUT)/4_pdn.hash
	@$(RUN) eval-pdn $(EVAL_LOGS)/4_pdn.log env $(EVAL_ENV) $(OPENROAD) flow/eval/4_pdn.tcl

# Scan replacement and placement
$(EVAL_OUT)/5_scan.hash: $(EVAL_OUT)/4_pdn.odb FORCE
	@$(STAMP) $@ $< flow/eval/5_scan.tcl scripts/scan_stitch.tcl $(COMMON)

$(EVAL_OUT)/5_scan.odb: $(EVAL_OUT)/5_scan.hash
	@$(RUN) eval-scan $(EVAL_LOGS)/5_scan.log env $(EVAL_ENV) $(OPENROAD) flow/eval/5_scan.tcl

$(EVAL_OUT)/6_place.hash: $(EVAL_OUT)/5_scan.odb FORCE
	@$(STAMP) $@ $< flow/eval/6_place.tcl scripts/scan_stitch.tcl $(EVAL_SDC) $(COMMON)

$(EVAL_OUT)/6_place.odb: $(EVAL_OUT)/6_place.hash
	@$(RUN) eval-place $(EVAL_LOGS)/6_place.log env $(EVAL_ENV) $(OPENROAD) flow/eval/6_place.tcl

# Views for the top, one session a corner
$(EVAL_OUT)/7_views.hash: $(EVAL_OUT)/6_place.odb FORCE
	@$(STAMP) $@ $< flow/eval/7_views.tcl flow/eval/7_abstract.tcl $(EVAL_SDC) $(COMMON)

$(EVAL_OUT)/views/hsr_eval.lef: $(EVAL_OUT)/7_views.hash
	@$(RUN) eval-abstract $(EVAL_LOGS)/7_abstract.log env $(EVAL_ENV) $(OPENROAD) flow/eval/7_abstract.tcl

$(EVAL_OUT)/views/hsr_eval_%.lib: $(EVAL_OUT)/7_views.hash
	@$(RUN) eval-view-$* $(EVAL_LOGS)/7_views_$*.log \
	  env $(EVAL_ENV) VIEW_CORNER=$$(tr a-z A-Z <<< $*) $(OPENROAD) flow/eval/7_views.tcl

# Floorplan and scan check, on the flow's own output and on a bad case
eval-check: $(EVAL_OUT)/6_place.odb
	$(PYTHON) scripts/check_eval_floorplan.py --floorplan $(EVAL_OUT)/5_scan.def \
	  --placed $(EVAL_OUT)/6_place.def --settings flow/common/settings.tcl --settings flow/eval/settings.tcl

eval-check-bad:
	$(PYTHON) tests/cases/eval_floorplan_bad.py $(EVAL_OUT)/check_bad
	@if $(PYTHON) scripts/check_eval_floorplan.py --placed $(EVAL_OUT)/check_bad/placed.def \
	  --settings $(EVAL_OUT)/check_bad/settings.tcl; then \
	  echo "eval-check-bad: the check passed a bad floorplan"; exit 1; \
	else \
	  echo "eval-check-bad: the check failed the bad floorplan, as it must"; \
	fi

# Constraints and taps by signoff's early run
eval-early: $(EVAL_OUT)/6_place.odb
	$(SIGNOFF) run signoff/hsr_eval.toml --early $(EVAL_OUT)/6_place.odb

eval-times:
	@cat $(EVAL_LOGS)/run_times.txt

eval-ci: eval-place eval-check eval-check-bad eval-early

clean-eval:
	rm -rf $(EVAL_OUT)

# Continuous integration
signoff-function:
	$(SIGNOFF) run signoff/hsr_eval.toml --only lock,design,bench
	$(SIGNOFF) run signoff/hsr_top.toml --only lock,design,bench

ci: signoff-function eval-ci
	@echo "ci: every step passed"

FORCE:

# Top level
-include flow/top.mk
