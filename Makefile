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
BACKEND := $(COMMON) flow/eval/backend.tcl

.PHONY: all ci ci-checks top-synth-early signoff-function eval eval-synth eval-floorplan eval-pins eval-pdn \
  eval-scan eval-place eval-cts eval-repair eval-grt eval-route eval-eco eval-swap eval-final eval-views eval-signoff eval-check eval-check-bad eval-early eval-ci \
  eval-times clean-eval signoff FORCE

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
eval-cts: $(EVAL_OUT)/7_cts.odb
eval-repair: $(EVAL_OUT)/8_repair.odb
eval-grt: $(EVAL_OUT)/9_grt.odb
eval-route: $(EVAL_OUT)/10_route.odb
eval-eco: $(EVAL_OUT)/11_eco.odb
eval-swap: $(EVAL_OUT)/11_swap.odb
eval-final: $(EVAL_OUT)/6_final.odb $(EVAL_OUT)/6_final.gds
EVAL_VIEW_FILES := $(EVAL_OUT)/views/hsr_eval.lef $(foreach corner,$(EVAL_CORNERS),$(EVAL_OUT)/views/hsr_eval_$(corner).lib)

eval-views: $(EVAL_OUT)/6_final.odb
	@$(MAKE) --no-print-directory $(EVAL_VIEW_FILES)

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

# Clock tree
$(EVAL_OUT)/7_cts.hash: $(EVAL_OUT)/6_place.odb FORCE
	@$(STAMP) $@ $< flow/eval/7_cts.tcl scripts/scan_restitch.tcl scripts/scan_stitch.tcl $(EVAL_SDC) $(BACKEND)

$(EVAL_OUT)/7_cts.odb: $(EVAL_OUT)/7_cts.hash
	@$(RUN) eval-cts $(EVAL_LOGS)/7_cts.log env $(EVAL_ENV) $(OPENROAD) flow/eval/7_cts.tcl

$(EVAL_OUT)/8_repair.hash: $(EVAL_OUT)/7_cts.odb FORCE
	@$(STAMP) $@ $< flow/eval/8_repair.tcl $(EVAL_SDC) $(BACKEND)

$(EVAL_OUT)/8_repair.odb: $(EVAL_OUT)/8_repair.hash
	@$(RUN) eval-repair $(EVAL_LOGS)/8_repair.log env $(EVAL_ENV) $(OPENROAD) flow/eval/8_repair.tcl

# Global and detailed routing
$(EVAL_OUT)/9_grt.hash: $(EVAL_OUT)/8_repair.odb FORCE
	@$(STAMP) $@ $< flow/eval/9_grt.tcl $(EVAL_SDC) $(BACKEND)

$(EVAL_OUT)/9_grt.odb: $(EVAL_OUT)/9_grt.hash
	@$(RUN) eval-grt $(EVAL_LOGS)/9_grt.log env $(EVAL_ENV) $(OPENROAD) flow/eval/9_grt.tcl

$(EVAL_OUT)/10_route.hash: $(EVAL_OUT)/9_grt.odb FORCE
	@$(STAMP) $@ $< flow/eval/10_route.tcl $(EVAL_SDC) $(BACKEND)

$(EVAL_OUT)/10_route.odb: $(EVAL_OUT)/10_route.hash
	@$(RUN) eval-route $(EVAL_LOGS)/10_route.log env $(EVAL_ENV) $(OPENROAD) flow/eval/10_route.tcl

# Repair of the last violations on the routed database
$(EVAL_OUT)/11_eco.hash: $(EVAL_OUT)/10_route.odb FORCE
	@$(STAMP) $@ $< flow/eval/11_eco.tcl flow/common/eco.tcl $(EVAL_SDC) $(BACKEND)

$(EVAL_OUT)/11_eco.odb: $(EVAL_OUT)/11_eco.hash
	@$(RUN) eval-eco $(EVAL_LOGS)/11_eco.log env $(EVAL_ENV) $(OPENROAD) flow/eval/11_eco.tcl

# Threshold-voltage swap on the routed database, which needs no new routing
# EVAL_ECO=1 puts the routed repair round ahead of it. The round's route has
# not converged on this partition (runs 11, 17 and 18), so it is off.
EVAL_ECO ?= 0
EVAL_SWAP_SOURCE := $(if $(filter 0,$(EVAL_ECO)),10_route,11_eco)
EVAL_FINISH_SOURCE := 11_swap

$(EVAL_OUT)/11_swap.hash: $(EVAL_OUT)/$(EVAL_SWAP_SOURCE).odb FORCE
	@$(STAMP) $@ $< flow/eval/11_swap.tcl $(EVAL_SDC) $(BACKEND)

$(EVAL_OUT)/11_swap.odb: $(EVAL_OUT)/11_swap.hash
	@$(RUN) eval-swap $(EVAL_LOGS)/11_swap.log \
	  env $(EVAL_ENV) SWAP_SOURCE=$(EVAL_SWAP_SOURCE) $(OPENROAD) flow/eval/11_swap.tcl

# Final database, netlist and GDS
$(EVAL_OUT)/12_finish.hash: $(EVAL_OUT)/$(EVAL_FINISH_SOURCE).odb FORCE
	@$(STAMP) $@ $< flow/eval/12_finish.tcl $(BACKEND)

$(EVAL_OUT)/6_final.odb: $(EVAL_OUT)/12_finish.hash
	@$(RUN) eval-finish $(EVAL_LOGS)/12_finish.log \
	  env $(EVAL_ENV) FINISH_SOURCE=$(EVAL_FINISH_SOURCE) $(OPENROAD) flow/eval/12_finish.tcl

# The technology file names its LEFs relative to the DEF's folder, as the
# platform's flow does, or the stream loses its vias with a warning only.
EVAL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
EVAL_CELL_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds

$(EVAL_OUT)/6_final.gds: $(EVAL_OUT)/6_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(EVAL_OUT)/klayout.lyt \
	  --lef-files $(EVAL_LEFS) --reference-dir $(EVAL_OUT)
	@$(RUN) eval-gds $(EVAL_LOGS)/12_gds.log klayout -zz -rd design_name=hsr_eval \
	  -rd in_def=$(EVAL_OUT)/6_final.def -rd in_files="$(EVAL_CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(EVAL_OUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py

# Views for the top from the routed database, one session a corner
# The rules stand only once the routed database exists, so that the top's
# stages read the earlier views and never start this back end themselves.
ifneq ($(wildcard $(EVAL_OUT)/6_final.odb),)
$(EVAL_OUT)/13_views.hash: $(EVAL_OUT)/6_final.odb FORCE
	@$(STAMP) $@ $< flow/eval/13_views.tcl flow/eval/13_abstract.tcl $(EVAL_SDC) $(BACKEND)

$(EVAL_OUT)/views/hsr_eval.lef: $(EVAL_OUT)/13_views.hash
	@$(RUN) eval-abstract $(EVAL_LOGS)/13_abstract.log env $(EVAL_ENV) $(OPENROAD) flow/eval/13_abstract.tcl

$(EVAL_OUT)/views/hsr_eval_%.lib: $(EVAL_OUT)/13_views.hash
	@$(RUN) eval-view-$* $(EVAL_LOGS)/13_views_$*.log \
	  env $(EVAL_ENV) VIEW_CORNER=$$(tr a-z A-Z <<< $*) $(OPENROAD) flow/eval/13_views.tcl
else
# Before the partition is routed, views come from its placement, which is
# what CI gives the top's synthesis and early run.
$(EVAL_OUT)/7_views.hash: $(EVAL_OUT)/6_place.odb FORCE
	@$(STAMP) $@ $< flow/eval/7_views.tcl flow/eval/7_abstract.tcl $(EVAL_SDC) $(COMMON)

$(EVAL_OUT)/views/hsr_eval.lef: $(EVAL_OUT)/7_views.hash
	@$(RUN) eval-abstract $(EVAL_LOGS)/7_abstract.log env $(EVAL_ENV) $(OPENROAD) flow/eval/7_abstract.tcl

$(EVAL_OUT)/views/hsr_eval_%.lib: $(EVAL_OUT)/7_views.hash
	@$(RUN) eval-view-$* $(EVAL_LOGS)/7_views_$*.log \
	  env $(EVAL_ENV) VIEW_CORNER=$$(tr a-z A-Z <<< $*) $(OPENROAD) flow/eval/7_views.tcl
endif

# Sign-off of the partition, in its own folder
EVAL_SIGNOFF_OUT ?= build/signoff/hsr_eval
SIGNOFF_JOBS ?= 4
# SIGNOFF_RECORD=--record renews runs/signoff.csv with the run's figures
SIGNOFF_RECORD ?=

eval-signoff: $(EVAL_OUT)/6_final.gds eval-views
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/hsr_eval.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(EVAL_SIGNOFF_OUT) 2>&1 | tee build/signoff/hsr_eval.log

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
	$(SIGNOFF) run signoff/hsr_eval.toml --early $(EVAL_OUT)/6_place.odb --out build/signoff/hsr_eval.early

eval-times:
	@cat $(EVAL_LOGS)/run_times.txt

eval-ci: eval-place eval-check eval-check-bad eval-early

clean-eval:
	rm -rf $(EVAL_OUT)

# Continuous integration
signoff-function:
	$(SIGNOFF) run signoff/hsr_eval.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/hsr_eval.function
	$(SIGNOFF) run signoff/hsr_top.toml --only lock,design,bench,coverage,mutants,faults -j 6 --out build/signoff/hsr_top.function

# Early run of the top on its synthesized netlist, which CI does not place
top-synth-early: build/hsr_top/1_synth.v $(foreach corner,tt ff,$(EVAL_OUT)/views/hsr_eval_$(corner).lib)
	$(SIGNOFF) run signoff/hsr_top.toml --early build/hsr_top/1_synth.v --out build/signoff/hsr_top.early

# Own checks that need no top layout, and their bad inputs
ci-checks: eval-place
	$(MAKE) check-xprop check-busy check-scan CHECK_SCAN_DB=$(EVAL_OUT)/6_place.odb
	$(MAKE) check-xprop-bad check-busy-bad check-gating-bad check-vt-bad check-scan-bad check-scan-top-bad check-flat-bad handoff-bad

ci: signoff-function eval-ci top-synth-early top-check-bad ci-checks
	@echo "ci: every step passed"

# Every level from the RTL to GDS and views, then sign-off and the own checks
# The partition is finished in a make of its own, so that the top's stages
# are read with the rules of the routed partition's views. The partition's
# sign-off runs while the top is built, and the top's sign-off while the own
# checks run; each writes only its own folder. Every step runs even when an
# earlier sign-off fails, and the target fails at the end.
signoff:
	$(MAKE) --no-print-directory eval-final
	$(MAKE) --no-print-directory eval-views
	@mkdir -p build/signoff; status=0; \
	$(MAKE) --no-print-directory eval-signoff > build/signoff/eval-signoff.out 2>&1 & eval_job=$$!; \
	$(MAKE) --no-print-directory top-finish || status=1; \
	wait $$eval_job || status=1; \
	echo "signoff: the partition's sign-off, from build/signoff/eval-signoff.out"; \
	tail -n 5 build/signoff/eval-signoff.out; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) --no-print-directory top-signoff > build/signoff/top-signoff.out 2>&1 & top_job=$$!; \
	  $(MAKE) --no-print-directory -k checks checks-bad eval-check top-check || status=1; \
	  wait $$top_job || status=1; \
	  echo "signoff: the top's sign-off, from build/signoff/top-signoff.out"; \
	  tail -n 5 build/signoff/top-signoff.out; \
	fi; \
	if [ $$status -ne 0 ]; then echo "signoff: a build step, a sign-off run or an own check failed"; exit 1; fi; \
	echo "signoff: both levels signed off or open, and every own check passed"

FORCE:

# Top level
-include flow/top.mk
-include flow/checks.mk
-include flow/handoff.mk
