# Top level flow, included by the Makefile

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -threads 4 -exit
PYTHON ?= python3
SIGNOFF ?= signoff
STAMP ?= flow/common/stamp.sh
RUN ?= flow/common/run_stage.sh
EVAL_OUT ?= build/hsr_eval

TOP_OUT ?= build/hsr_top
TOP_RTL ?= rtl/hsr_pkg.sv $(filter-out rtl/hsr_pkg.sv $(wildcard rtl/hsr_eval*.sv),$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/hsr_top.sdc
EVAL_VIEWS ?= $(EVAL_OUT)/views
MACRO_LIB ?= build/views/fakeregfile_64x64.lib
TOP_VIEWS := $(EVAL_VIEWS)/hsr_eval.lef $(EVAL_VIEWS)/hsr_eval_ss.lib $(MACRO_LIB)
TOP_ENV := TOP_OUT=$(TOP_OUT) EVAL_VIEWS=$(EVAL_VIEWS) MACRO_LIB=$(MACRO_LIB)
TOP_LOGS := $(TOP_OUT)/logs
TOP_COMMON := flow/common/settings.tcl flow/common/procs.tcl flow/top/settings.tcl

.PHONY: top top-synth top-floorplan top-pins top-pdn top-place top-check top-check-bad \
  top-early top-ci top-times clean-top FORCE

top: top-place
top-synth: $(TOP_OUT)/1_synth.v
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-pins: $(TOP_OUT)/3_pins.odb
top-pdn: $(TOP_OUT)/4_pdn.odb
top-place: $(TOP_OUT)/5_place.odb

# Macro timing view without power tables
build/views/fakeregfile_64x64.hash: FORCE
	@$(STAMP) $@ scripts/macro_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

build/views/fakeregfile_64x64.lib: build/views/fakeregfile_64x64.hash
	$(PYTHON) scripts/macro_view.py $@

# Synthesis, with the partition and the macro as black boxes
$(TOP_OUT)/1_synth.hash: $(TOP_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_VIEWS) flow/top/1_synth.tcl flow/common/settings.tcl flow/common/abc_delay.script

$(TOP_OUT)/1_synth.v: $(TOP_OUT)/1_synth.hash
	@$(RUN) top-synth $(TOP_LOGS)/1_synth.log \
	  env $(TOP_ENV) TOP_RTL="$(TOP_RTL)" $(YOSYS) -q -c flow/top/1_synth.tcl

# Floorplan, pins and power grid
$(TOP_OUT)/2_floorplan.hash: $(TOP_OUT)/1_synth.v FORCE
	@$(STAMP) $@ $< $(TOP_VIEWS) flow/top/2_floorplan.tcl $(TOP_COMMON)

$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/2_floorplan.hash
	@$(RUN) top-floorplan $(TOP_LOGS)/2_floorplan.log env $(TOP_ENV) $(OPENROAD) flow/top/2_floorplan.tcl

$(TOP_OUT)/3_pins.hash: $(TOP_OUT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/top/3_pins.tcl $(TOP_COMMON)

$(TOP_OUT)/3_pins.odb: $(TOP_OUT)/3_pins.hash
	@$(RUN) top-pins $(TOP_LOGS)/3_pins.log env $(TOP_ENV) $(OPENROAD) flow/top/3_pins.tcl

$(TOP_OUT)/4_pdn.hash: $(TOP_OUT)/3_pins.odb FORCE
	@$(STAMP) $@ $< flow/top/4_pdn.tcl $(TOP_COMMON)

$(TOP_OUT)/4_pdn.odb: $(TOP_OUT)/4_pdn.hash
	@$(RUN) top-pdn $(TOP_LOGS)/4_pdn.log env $(TOP_ENV) $(OPENROAD) flow/top/4_pdn.tcl

# Placement and repair, reported at SS
$(TOP_OUT)/5_place.hash: $(TOP_OUT)/4_pdn.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) flow/top/5_place.tcl $(TOP_COMMON)

$(TOP_OUT)/5_place.odb: $(TOP_OUT)/5_place.hash
	@$(RUN) top-place $(TOP_LOGS)/5_place.log env $(TOP_ENV) $(OPENROAD) flow/top/5_place.tcl

# Floorplan check, on the flow's own output and on a bad case
top-check: $(TOP_OUT)/5_place.odb
	$(PYTHON) scripts/check_top_floorplan.py --def $(TOP_OUT)/5_place.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef --lef $(EVAL_VIEWS)/hsr_eval.lef \
	  --settings flow/common/settings.tcl --settings flow/top/settings.tcl

top-check-bad:
	$(PYTHON) tests/cases/top_floorplan_bad.py $(TOP_OUT)/check_bad
	@if $(PYTHON) scripts/check_top_floorplan.py --def $(TOP_OUT)/check_bad/placed.def \
	  --lef $(TOP_OUT)/check_bad/blocks.lef --settings $(TOP_OUT)/check_bad/settings.tcl; then \
	  echo "top-check-bad: the check passed a bad floorplan"; exit 1; \
	else \
	  echo "top-check-bad: the check failed the bad floorplan, as it must"; \
	fi

# Constraints by signoff's early run
top-early: $(TOP_OUT)/5_place.odb
	$(SIGNOFF) run signoff/hsr_top.toml --early $(TOP_OUT)/5_place.odb

top-times:
	@cat $(TOP_LOGS)/run_times.txt

top-ci: top-place top-check top-check-bad top-early

clean-top:
	rm -rf $(TOP_OUT)

FORCE:
