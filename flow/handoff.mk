# Hand-off views of both levels, included by the Makefile

PYTHON ?= python3
EVAL_OUT ?= build/hsr_eval
TOP_OUT ?= build/hsr_top
MACRO_LIB ?= build/views/fakeregfile_64x64.lib
HANDOFF_OUT ?= build/handoff
HANDOFF_BAD_OUT ?= build/handoff_bad
EVAL_RUN_NUMBER ?=
TOP_RUN_NUMBER ?=

.PHONY: handoff handoff-views handoff-bad

# Write missing or stale views from the routed databases with the flow's own view stages
# The finishing stamps are held old, so that a flow script changed since the
# last run never starts a new route from here. Both databases and the top's
# abstract, which its finishing stage writes, must already exist.
handoff-views:
	@for file in $(EVAL_OUT)/6_final.odb $(TOP_OUT)/6_final.odb $(TOP_OUT)/views/hsr_top.lef $(MACRO_LIB); do \
	  if [ ! -f $$file ]; then echo "handoff: missing $$file, finish both levels first"; exit 1; fi; \
	done
	$(MAKE) --no-print-directory -o $(EVAL_OUT)/12_finish.hash -o $(TOP_OUT)/12_final.hash \
	  $(EVAL_OUT)/6_final.gds $(EVAL_OUT)/views/hsr_eval.lef \
	  $(foreach corner,ss tt ff,$(EVAL_OUT)/views/hsr_eval_$(corner).lib) \
	  $(TOP_OUT)/6_final.gds top-views

# Collect, write the constraints, read every view back and write the manifest
handoff: handoff-views
	$(PYTHON) scripts/handoff/handoff.py --eval $(EVAL_OUT) --top $(TOP_OUT) --macro-lib $(MACRO_LIB) \
	  --eval-run "$(EVAL_RUN_NUMBER)" --top-run "$(TOP_RUN_NUMBER)" --out $(HANDOFF_OUT)

# Read back a small block whose TT Liberty is cut short, a view whose check arcs
# were not derated, and hand-off constraints that lost the skew window
handoff-bad:
	$(PYTHON) tests/cases/handoff_bad.py $(HANDOFF_BAD_OUT)
	$(call expect_failure,handoff-bad,$(PYTHON) scripts/handoff/handoff.py \
	  --views $(HANDOFF_BAD_OUT) --block handoff_block)
	$(call expect_failure,handoff-arcs-bad,$(PYTHON) scripts/handoff/handoff.py \
	  --arcs tests/cases/view_arcs_bad.lib --transition 150 --clocks clk)
	$(call expect_failure,handoff-window-bad,$(PYTHON) scripts/handoff/handoff.py \
	  --window tests/cases/window_bad.sdc)
