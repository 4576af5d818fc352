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
TOP_CORNER_VIEWS := $(TOP_VIEWS) $(EVAL_VIEWS)/hsr_eval_tt.lib $(EVAL_VIEWS)/hsr_eval_ff.lib
TOP_ENV := TOP_OUT=$(TOP_OUT) EVAL_VIEWS=$(EVAL_VIEWS) MACRO_LIB=$(MACRO_LIB)
TOP_LOGS := $(TOP_OUT)/logs
TOP_COMMON := flow/common/settings.tcl flow/common/procs.tcl flow/top/settings.tcl
TOP_BACKEND := $(TOP_COMMON) flow/top/backend.tcl

.PHONY: pictures top top-synth top-floorplan top-pins top-pdn top-place top-scan top-cts top-route \
  top-finish top-eco top-clear top-views top-bumps top-crossings top-signoff top-check top-check-bad top-early top-ci top-times clean-top FORCE

top: top-finish
top-synth: $(TOP_OUT)/1_synth.v
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-pins: $(TOP_OUT)/3_pins.odb
top-pdn: $(TOP_OUT)/4_pdn.odb
top-place: $(TOP_OUT)/5_place.odb
top-scan: $(TOP_OUT)/6_scan.odb
top-cts: $(TOP_OUT)/8_repair.odb
top-route: $(TOP_OUT)/10_route.odb
top-eco: $(TOP_OUT)/11_eco.odb
top-clear: $(TOP_OUT)/11_clear.odb
top-finish: $(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.gds top-views
top-views: $(TOP_OUT)/views/hsr_top.lef $(foreach corner,ss tt ff,$(TOP_OUT)/views/hsr_top_$(corner).lib)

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

# Scan flops and chains
$(TOP_OUT)/6_scan.hash: $(TOP_OUT)/5_place.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) flow/top/6_scan.tcl $(TOP_BACKEND)

$(TOP_OUT)/6_scan.odb: $(TOP_OUT)/6_scan.hash
	@$(RUN) top-scan $(TOP_LOGS)/6_scan.log env $(TOP_ENV) $(OPENROAD) flow/top/6_scan.tcl

# Clock tree, then repair at SS and FF
# PARTITION_TREE_PS=0 balances against partition views written before the
# partition's own tree, whose data arcs take an ideal clock.
$(TOP_OUT)/7_cts.hash: $(TOP_OUT)/6_scan.odb FORCE
	@$(STAMP) $@ $< $(TOP_VIEWS) $(TOP_SDC) flow/top/7_cts.tcl $(TOP_BACKEND) partition_tree_$(PARTITION_TREE_PS)

$(TOP_OUT)/7_cts.odb: $(TOP_OUT)/7_cts.hash
	@$(RUN) top-cts $(TOP_LOGS)/7_cts.log env $(TOP_ENV) $(OPENROAD) flow/top/7_cts.tcl

$(TOP_OUT)/8_repair.hash: $(TOP_OUT)/7_cts.odb FORCE
	@$(STAMP) $@ $< $(TOP_CORNER_VIEWS) $(TOP_SDC) flow/top/8_repair.tcl $(TOP_BACKEND) partition_tree_$(PARTITION_TREE_PS)

$(TOP_OUT)/8_repair.odb: $(TOP_OUT)/8_repair.hash
	@$(RUN) top-repair $(TOP_LOGS)/8_repair.log env $(TOP_ENV) $(OPENROAD) flow/top/8_repair.tcl

# Global routing with repair and fill, then detailed routing
$(TOP_OUT)/9_grt.hash: $(TOP_OUT)/8_repair.odb FORCE
	@$(STAMP) $@ $< $(TOP_CORNER_VIEWS) $(TOP_SDC) flow/top/9_grt.tcl $(TOP_BACKEND)

$(TOP_OUT)/9_grt.odb: $(TOP_OUT)/9_grt.hash
	@$(RUN) top-grt $(TOP_LOGS)/9_grt.log env $(TOP_ENV) $(OPENROAD) flow/top/9_grt.tcl

$(TOP_OUT)/10_route.hash: $(TOP_OUT)/9_grt.odb FORCE
	@$(STAMP) $@ $< $(TOP_CORNER_VIEWS) $(TOP_SDC) flow/top/10_route.tcl $(TOP_BACKEND)

$(TOP_OUT)/10_route.odb: $(TOP_OUT)/10_route.hash
	@$(RUN) top-route $(TOP_LOGS)/10_route.log env $(TOP_ENV) $(OPENROAD) flow/top/10_route.tcl

# Timing ECO on the routed database
$(TOP_OUT)/11_eco.hash: $(TOP_OUT)/10_route.odb FORCE
	@$(STAMP) $@ $< $(TOP_CORNER_VIEWS) $(TOP_SDC) flow/top/11_eco.tcl flow/common/eco.tcl $(TOP_BACKEND)

$(TOP_OUT)/11_eco.odb: $(TOP_OUT)/11_eco.hash
	@rm -f $(TOP_OUT)/reports/11_eco_*
	@$(RUN) top-eco $(TOP_LOGS)/11_eco.log env $(TOP_ENV) $(OPENROAD) flow/top/11_eco.tcl

# Signal nets of markers beside supply shapes, global-routed again around
# them and routed (run 53 left one M6 spacing marker at a via stack's pad)
$(TOP_OUT)/11_clear.hash: $(TOP_OUT)/11_eco.odb FORCE
	@$(STAMP) $@ $< flow/top/11_clear.tcl flow/common/eco.tcl $(TOP_BACKEND)

$(TOP_OUT)/11_clear.odb: $(TOP_OUT)/11_clear.hash
	@rm -f $(TOP_OUT)/11_clear_guides.txt $(TOP_OUT)/reports/11_clear_*
	@$(RUN) top-clear-guides $(TOP_LOGS)/11_clear_guides.log \
	  env $(TOP_ENV) CLEAR_STEP=guides $(OPENROAD) flow/top/11_clear.tcl
	@$(RUN) top-clear $(TOP_LOGS)/11_clear.log env $(TOP_ENV) CLEAR_STEP=route $(OPENROAD) flow/top/11_clear.tcl

# Final database, netlist, parasitics, abstract and constraints
# The repair round runs between the route and the finish (TOP_ECO=0 leaves
# it out). Run 43 missed hold by 8.4 ps at the partitions' scan inputs after
# routing; the round on its routed database inserted 96 hold buffers, routed
# them clean in 26 minutes and met hold (run 44). Where the routed top meets
# setup and hold, the round only routes away any marker left by the route.
TOP_ECO ?= 1
TOP_FINAL_SOURCE := $(if $(filter 0,$(TOP_ECO)),10_route,11_clear)

$(TOP_OUT)/12_final.hash: $(TOP_OUT)/$(TOP_FINAL_SOURCE).odb FORCE
	@$(STAMP) $@ $< $(TOP_CORNER_VIEWS) $(TOP_SDC) flow/top/12_final.tcl $(TOP_BACKEND)

$(TOP_OUT)/6_final.odb $(TOP_OUT)/views/hsr_top.lef: $(TOP_OUT)/12_final.hash
	@$(RUN) top-final $(TOP_LOGS)/12_final.log \
	  env $(TOP_ENV) FINAL_SOURCE=$(TOP_FINAL_SOURCE) $(OPENROAD) flow/top/12_final.tcl

# Timing views, one corner a session
$(TOP_OUT)/views/hsr_top_%.lib: $(TOP_OUT)/6_final.odb flow/top/12_views.tcl $(TOP_SDC) $(TOP_BACKEND)
	@$(RUN) top-views-$* $(TOP_LOGS)/12_views_$*.log \
	  env $(TOP_ENV) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) flow/top/12_views.tcl

# Stream out, merged with the cells' and the partition's layouts
# The kit ships no layout of the macro, so its cell may stay empty.
TOP_GDS_INPUTS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds $(EVAL_OUT)/6_final.gds
TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(EVAL_VIEWS)/hsr_eval.lef

$(TOP_OUT)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(TOP_LEFS)
	sed 's,<lef-files>.*</lef-files>,$(foreach file,$(TOP_LEFS),<lef-files>$(abspath $(file))</lef-files>),' $< > $@

$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.odb $(TOP_OUT)/klayout.lyt $(TOP_GDS_INPUTS)
	@$(RUN) top-gds $(TOP_LOGS)/12_gds.log env GDS_ALLOW_EMPTY='fakeregfile_64x64' \
	  klayout -zz -rd design_name=hsr_top -rd in_def=$(TOP_OUT)/6_final.def \
	  -rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(TOP_OUT)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py

# Supply bump sources for sign-off's drop analysis, written into
# signoff/hsr_top.toml from the top's power grid whenever the outline changes
top-bumps: $(TOP_OUT)/4_pdn.odb
	env TOP_DB=$< SIGNOFF_TOML=signoff/hsr_top.toml $(OPENROAD) scripts/bump_sources.tcl

# Worst slack of the paths between clk and aclk at each end of the skew
# window, at SS and FF, on the routed top; a report, not a check
top-crossings: $(TOP_OUT)/6_final.odb
	@for corner in SS FF; do \
	  env $(TOP_ENV) CROSSING_CORNER=$$corner $(OPENROAD) scripts/crossing_slack.tcl \
	    > $(TOP_OUT)/reports/crossings_$$corner.log 2>&1 \
	    || { echo "top-crossings: failed at $$corner, see $(TOP_OUT)/reports/crossings_$$corner.log"; exit 1; }; \
	  grep '^crossings:' $(TOP_OUT)/reports/crossings_$$corner.log; \
	done

# Full sign-off of the top, in its own folder
TOP_SIGNOFF_OUT ?= build/signoff/hsr_top
SIGNOFF_JOBS ?= 4

top-signoff: top-finish
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/hsr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(TOP_SIGNOFF_OUT) 2>&1 | tee build/signoff/hsr_top.log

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

# Layout pictures for runs/: the partition's cells by unit with its pins, and
# the routed top with its blocks, both from the final DEF
PICTURE_OUT ?= build/pictures
ASAP7_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef,$(subst $(eval) ,$(comma),$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_*.lef))
comma := ,

pictures: $(EVAL_OUT)/6_final.odb $(TOP_OUT)/6_final.odb
	@mkdir -p $(PICTURE_OUT)
	klayout -zz -r scripts/unit_picture.py -rd def_file=$(EVAL_OUT)/6_final.def \
	  -rd lef_files=$(ASAP7_LEFS) -rd out=$(PICTURE_OUT)/hsr_eval_units.png -rd width=160
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(TOP_OUT)/6_final.def \
	  -rd lef_files=$(ASAP7_LEFS),$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef,$(abspath $(EVAL_VIEWS))/hsr_eval.lef \
	  -rd hide=M7,M8,M9,V7,V8 -rd out=$(PICTURE_OUT)/hsr_top_routed.png -rd width=220
