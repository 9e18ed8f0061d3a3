FLOW_HOME ?= /opt/orfs/flow
THREADS := 4

# ORFS runs synthesis only
# The platform sets DONT_USE_CELLS itself, so the list with DFFHQx4, which has no scan twin,
# must be given on make's command line.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

# A stage runs when the content of its inputs changes: each stamp is rewritten only when the
# hashes of its inputs differ from the ones recorded, so a fresh checkout rebuilds nothing.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define openroad
	LEVEL=$(1) openroad -no_init -threads $(THREADS) -exit flow/scripts/$(2).tcl > build/$(1)/$(3).log 2>&1 \
	  || { tail -20 build/$(1)/$(3).log; exit 1; }
endef

# An ECO session that routes exits with status 3 when detailed routing stops on pins without
# access point, and flow/scripts/eco_resume.tcl routes its saved database again, twice at most.
# The resumption deletes the file that the stopped session wrote.
define openroad_routed
	LEVEL=$(1) openroad -no_init -threads $(THREADS) -exit flow/scripts/$(2).tcl > build/$(1)/$(3).log 2>&1; \
	  status=$$?; \
	  for try in 1 2; do \
	    [ $$status -eq 3 ] && [ -s build/$(1)/eco_resume.tcl ] || break; \
	    LEVEL=$(1) OUTPUT=$(4) openroad -no_init -threads $(THREADS) -exit flow/scripts/eco_resume.tcl \
	      > build/$(1)/$(3)_resume$$try.log 2>&1; \
	    status=$$?; \
	  done; \
	  [ $$status -eq 0 ] || { tail -20 build/$(1)/$(3).log; exit 1; }
endef

.PHONY: FORCE place lane stacker lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-report lane-abstract \
  stacker-synth stacker-floorplan stacker-macros stacker-pdn stacker-scan stacker-place stacker-report check-floorplan check-floorplan-stacker
FORCE:

lane: lane-report lane-abstract
stacker: stacker-report
place: lane stacker

# lane synthesis
LANE_RTL = rtl/ifs_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/lane/*.sv))

build/lane/synth.stamp: $(LANE_RTL) flow/lane/config.mk sdc/lane_func.sdc flow/scripts/synth_cells.py FORCE
	$(stamp)

build/lane/1_synth.odb: build/lane/synth.stamp
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(CURDIR)/build/lane clean_synth > /dev/null
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(CURDIR)/build/lane synth > build/lane/1_synth.log 2>&1 \
	  || { tail -20 build/lane/1_synth.log; exit 1; }
	cp build/lane/results/asap7/lane/base/1_2_yosys.v build/lane/1_synth.v
	python3 flow/scripts/synth_cells.py build/lane/1_synth.v lane > build/lane/1_synth_cells.txt
	cp build/lane/results/asap7/lane/base/1_synth.odb $@

build/lane/1_synth.v: build/lane/1_synth.odb
lane-synth: build/lane/1_synth.odb

# lane layout
build/lane/floorplan.stamp: flow/scripts/lane_floorplan.tcl flow/scripts/libraries.tcl FORCE
	$(stamp)
build/lane/2_floorplan.odb: build/lane/1_synth.odb build/lane/floorplan.stamp
	$(call openroad,lane,lane_floorplan,2_floorplan)

build/lane/pdn.stamp: flow/scripts/lane_pdn.tcl FORCE
	$(stamp)
build/lane/3_pdn.odb: build/lane/2_floorplan.odb build/lane/pdn.stamp
	$(call openroad,lane,lane_pdn,3_pdn)

build/lane/scan.stamp: flow/scripts/scan.tcl flow/scripts/libraries.tcl sdc/lane_func.sdc FORCE
	$(stamp)
build/lane/3_scan.odb: build/lane/3_pdn.odb build/lane/scan.stamp
	$(call openroad,lane,scan,3_scan)

build/lane/place.stamp: flow/scripts/place.tcl flow/scripts/libraries.tcl sdc/lane_func.sdc FORCE
	$(stamp)
build/lane/4_place.odb: build/lane/3_scan.odb build/lane/place.stamp
	$(call openroad,lane,place,4_place)

build/lane/report.stamp: flow/scripts/report.tcl flow/scripts/layout_picture.py FORCE
	$(stamp)
build/lane/4_place_report.txt: build/lane/4_place.odb build/lane/report.stamp
	$(call openroad,lane,report,4_place_report)
build/lane/4_place.png: build/lane/4_place_report.txt
	klayout -zz -r flow/scripts/layout_picture.py -rd definition=build/lane/4_place.def \
	  -rd picture=$@ -rd lefs="$(CELL_LEFS)" > /dev/null

lane-floorplan: build/lane/2_floorplan.odb
lane-pdn: build/lane/3_pdn.odb
lane-scan: build/lane/3_scan.odb
lane-place: build/lane/4_place.odb
lane-report: build/lane/4_place_report.txt build/lane/4_place.png

# lane views, one session a corner, from the routed lane (CI takes the placed one)
LANE_VIEW_DB ?= build/lane/6_final.odb
build/lane/abstract.stamp: flow/scripts/abstract.tcl flow/scripts/libraries.tcl sdc/lane_func.sdc FORCE
	$(stamp)
build/lane/lane_SS.lib build/lane/lane.lef &: $(LANE_VIEW_DB) build/lane/abstract.stamp
	VIEW_DB=$(LANE_VIEW_DB) CORNER=SS $(call openroad,lane,abstract,7_abstract_SS)
build/lane/lane_TT.lib: $(LANE_VIEW_DB) build/lane/abstract.stamp
	VIEW_DB=$(LANE_VIEW_DB) CORNER=TT $(call openroad,lane,abstract,7_abstract_TT)
build/lane/lane_FF.lib: $(LANE_VIEW_DB) build/lane/abstract.stamp
	VIEW_DB=$(LANE_VIEW_DB) CORNER=FF $(call openroad,lane,abstract,7_abstract_FF)

lane-abstract: build/lane/lane_SS.lib build/lane/lane_TT.lib build/lane/lane_FF.lib build/lane/lane.lef

# stacker synthesis, with the lane as a hardened block
STACKER_RTL = rtl/ifs_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/lane/*.sv rtl/top/*.sv))

build/stacker/synth.stamp: $(STACKER_RTL) flow/stacker/config.mk flow/scripts/synth_keep_names.tcl sdc/stacker_func.sdc \
  flow/scripts/synth_cells.py FORCE
	$(stamp)

build/stacker/1_synth.odb: build/stacker/synth.stamp build/lane/lane_SS.lib build/lane/lane.lef
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/stacker/config.mk WORK_HOME=$(CURDIR)/build/stacker clean_synth > /dev/null
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/stacker/config.mk WORK_HOME=$(CURDIR)/build/stacker synth > build/stacker/1_synth.log 2>&1 \
	  || { tail -20 build/stacker/1_synth.log; exit 1; }
	cp build/stacker/results/asap7/stacker/base/1_2_yosys.v build/stacker/1_synth.v
	python3 flow/scripts/synth_cells.py build/stacker/1_synth.v stacker > build/stacker/1_synth_cells.txt
	cp build/stacker/results/asap7/stacker/base/1_synth.odb $@

build/stacker/1_synth.v: build/stacker/1_synth.odb
stacker-synth: build/stacker/1_synth.odb

# stacker layout
build/stacker/floorplan.stamp: flow/scripts/stacker_floorplan.tcl flow/scripts/libraries.tcl FORCE
	$(stamp)
build/stacker/2_floorplan.odb: build/stacker/1_synth.odb build/stacker/floorplan.stamp
	$(call openroad,stacker,stacker_floorplan,2_floorplan)

build/stacker/macros.stamp: flow/scripts/stacker_macros.tcl FORCE
	$(stamp)
build/stacker/2_macros.odb: build/stacker/2_floorplan.odb build/stacker/macros.stamp
	$(call openroad,stacker,stacker_macros,2_macros)

build/stacker/pdn.stamp: flow/scripts/stacker_pdn.tcl FORCE
	$(stamp)
build/stacker/3_pdn.odb: build/stacker/2_macros.odb build/stacker/pdn.stamp
	$(call openroad,stacker,stacker_pdn,3_pdn)

build/stacker/scan.stamp: flow/scripts/scan.tcl flow/scripts/libraries.tcl sdc/stacker_func.sdc FORCE
	$(stamp)
build/stacker/3_scan.odb: build/stacker/3_pdn.odb build/stacker/scan.stamp
	$(call openroad,stacker,scan,3_scan)

build/stacker/place.stamp: flow/scripts/place.tcl flow/scripts/stacker_dac.tcl flow/scripts/libraries.tcl sdc/stacker_func.sdc FORCE
	$(stamp)
build/stacker/4_place.odb: build/stacker/3_scan.odb build/stacker/place.stamp
	$(call openroad,stacker,place,4_place)

build/stacker/report.stamp: flow/scripts/report.tcl flow/scripts/layout_picture.py FORCE
	$(stamp)
build/stacker/4_place_report.txt: build/stacker/4_place.odb build/stacker/report.stamp
	$(call openroad,stacker,report,4_place_report)
build/stacker/4_place.png: build/stacker/4_place_report.txt
	klayout -zz -r flow/scripts/layout_picture.py -rd definition=build/stacker/4_place.def \
	  -rd picture=$@ -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" > /dev/null

stacker-floorplan: build/stacker/2_floorplan.odb
stacker-macros: build/stacker/2_macros.odb
stacker-pdn: build/stacker/3_pdn.odb
stacker-scan: build/stacker/3_scan.odb
stacker-place: build/stacker/4_place.odb
stacker-report: build/stacker/4_place_report.txt build/stacker/4_place.png

# pictures read the cells as their LEF abstracts
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef build/lane/lane.lef

# floorplan and scan targets
check-floorplan: build/lane/4_place.odb
	openroad -no_init -threads $(THREADS) -python -exit flow/check_floorplan.py lane

check-floorplan-stacker: build/stacker/4_place.odb
	openroad -no_init -threads $(THREADS) -python -exit flow/check_floorplan.py stacker

# clock tree, routing, ECO and final views, both levels
# From the clock tree on, the top loads the lane's fast view beside its slow one, so the stacker's
# tree stamp carries it.
KLAYOUT_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_[LRS]*_220121a.gds)

define layout_stages
build/$(1)/cts.stamp: flow/scripts/cts.tcl flow/scripts/lane_downsize.tcl flow/scripts/libraries.tcl sdc/$(1)_func.sdc $(2) FORCE
	$$(stamp)
build/$(1)/5_cts.odb: build/$(1)/4_place.odb build/$(1)/cts.stamp
	$$(call openroad,$(1),cts,5_cts)

build/$(1)/route.stamp: flow/scripts/route.tcl flow/scripts/routing_layers.tcl flow/scripts/libraries.tcl sdc/$(1)_func.sdc FORCE
	$$(stamp)
build/$(1)/5_route.odb: build/$(1)/5_cts.odb build/$(1)/route.stamp
	$$(call openroad,$(1),route,5_route)

build/$(1)/eco.stamp: flow/scripts/eco.tcl flow/scripts/eco_edits.tcl flow/scripts/eco_resume.tcl flow/scripts/lane_crossing_margin.tcl flow/scripts/routing_layers.tcl flow/scripts/extract.tcl flow/scripts/libraries.tcl sdc/$(1)_func.sdc sdc/$(1)_shift.sdc FORCE
	$$(stamp)
build/$(1)/5_eco.odb: build/$(1)/5_route.odb build/$(1)/eco.stamp
	INPUT=build/$(1)/5_route.odb OUTPUT=build/$(1)/5_route.spef $$(call openroad,$(1),extract,5_route_extract)
	MODE=func $$(call openroad,$(1),eco,5_eco_func)
	MODE=shift $$(call openroad_routed,$(1),eco,5_eco,build/$(1)/5_eco.odb)

build/$(1)/final.stamp: flow/scripts/final.tcl flow/scripts/extract.tcl flow/scripts/final_sdc.tcl flow/scripts/libraries.tcl \
  sdc/$(1)_func.sdc sdc/$(1)_shift.sdc FORCE
	$$(stamp)
build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef \
  build/$(1)/6_final_func.sdc build/$(1)/6_final_shift.sdc &: $(FINAL_INPUT_$(1)) build/$(1)/final.stamp
	INPUT=$(FINAL_INPUT_$(1)) $$(call openroad,$(1),final,6_final)
	INPUT=build/$(1)/6_final.odb OUTPUT=build/$(1)/6_final.spef $$(call openroad,$(1),extract,6_final_extract)
	MODE=func $$(call openroad,$(1),final_sdc,6_final_sdc_func)
	MODE=shift $$(call openroad,$(1),final_sdc,6_final_sdc_shift)

build/$(1)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(3)
	$$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $$@ --lef-files $(KLAYOUT_LEFS) $(3) --reference-dir $(CURDIR)/build/$(1) > /dev/null

# The kit's RAM and unused DFFHQN views have no layout, and a RAM is a black box in the GDS.
build/$(1)/6_final.gds: build/$(1)/6_final.def build/$(1)/klayout.lyt $(4)
	GDS_ALLOW_EMPTY='fake.*|DFFHQN[VH][24].*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(4)" -rd seal_file="" -rd out_file=$$@ -rd tech_file=build/$(1)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/6_gds.log 2>&1 || { tail -20 build/$(1)/6_gds.log; exit 1; }

build/$(1)/6_final.png: build/$(1)/6_final.def build/$(1)/report.stamp
	klayout -zz -r flow/scripts/layout_picture.py -rd definition=build/$(1)/6_final.def -rd width=900 \
	  -rd picture=$$@ -rd lefs="$(CELL_LEFS) $(3)" > /dev/null

$(1)-cts: build/$(1)/5_cts.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-eco: build/$(1)/5_eco.odb
$(1)-final: build/$(1)/6_final.odb build/$(1)/6_final.gds build/$(1)/6_final.png
endef

# Each level takes a second ECO round on a full extraction of the first, and the top then a
# threshold-voltage step on a full extraction of its second.
FINAL_INPUT_lane = build/lane/5_eco_round.odb
FINAL_INPUT_stacker = build/stacker/5_eco_vt.odb

$(eval $(call layout_stages,lane,,,))
$(eval $(call layout_stages,stacker,flow/scripts/stacker_trunk.tcl flow/scripts/stacker_dac.tcl build/lane/lane_FF.lib,$(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef build/lane/lane.lef,build/lane/6_final.gds))
.PHONY: lane-cts lane-route lane-eco lane-final stacker-cts stacker-route stacker-eco stacker-final

build/lane/lane_round.stamp: flow/scripts/lane_round.tcl flow/scripts/eco_edits.tcl flow/scripts/eco_resume.tcl flow/scripts/lane_crossing_margin.tcl flow/scripts/routing_layers.tcl \
  flow/scripts/libraries.tcl sdc/lane_func.sdc sdc/lane_shift.sdc FORCE
	$(stamp)
build/lane/5_eco.spef: build/lane/5_eco.odb build/lane/eco.stamp
	INPUT=build/lane/5_eco.odb OUTPUT=$@ $(call openroad,lane,extract,5_eco_extract)
build/lane/5_eco_round.odb: build/lane/5_eco.odb build/lane/5_eco.spef build/lane/lane_round.stamp
	MODE=func $(call openroad,lane,lane_round,5_eco_round_func)
	MODE=shift $(call openroad_routed,lane,lane_round,5_eco_round,build/lane/5_eco_round.odb)
lane-eco-round: build/lane/5_eco_round.odb
.PHONY: lane-eco-round

build/stacker/eco_round.stamp: flow/scripts/eco_round.tcl flow/scripts/eco_edits.tcl flow/scripts/eco_resume.tcl flow/scripts/routing_layers.tcl flow/scripts/extract.tcl \
  flow/scripts/libraries.tcl sdc/stacker_func.sdc sdc/stacker_shift.sdc FORCE
	$(stamp)
# The top's first round is followed by a reroute of the nets that it left shorted into a lane.
build/stacker/eco_shorts.stamp: flow/scripts/eco_lane_shorts.tcl flow/scripts/eco_edits.tcl flow/scripts/eco_resume.tcl \
  flow/scripts/routing_layers.tcl FORCE
	$(stamp)
build/stacker/5_eco_shorts.odb: build/stacker/5_eco.odb build/stacker/eco_shorts.stamp
	INPUT=build/stacker/5_eco.odb REPORT=build/stacker/5_eco_drc.rpt OUTPUT=$@ \
	  $(call openroad_routed,stacker,eco_lane_shorts,5_eco_shorts,$@)
stacker-eco-shorts: build/stacker/5_eco_shorts.odb
.PHONY: stacker-eco-shorts

build/stacker/5_eco.spef: build/stacker/5_eco_shorts.odb build/stacker/eco.stamp
	INPUT=build/stacker/5_eco_shorts.odb OUTPUT=$@ $(call openroad,stacker,extract,5_eco_extract)
build/stacker/5_eco_round.odb: build/stacker/5_eco_shorts.odb build/stacker/5_eco.spef build/stacker/eco_round.stamp
	MODE=func $(call openroad,stacker,eco_round,5_eco_round_func)
	MODE=shift $(call openroad_routed,stacker,eco_round,5_eco_round,build/stacker/5_eco_round.odb)
stacker-eco-round: build/stacker/5_eco_round.odb
.PHONY: stacker-eco-round

build/stacker/eco_vt.stamp: flow/scripts/eco_vt.tcl flow/scripts/eco_edits.tcl flow/scripts/eco_resume.tcl flow/scripts/routing_layers.tcl \
  flow/scripts/libraries.tcl sdc/stacker_func.sdc FORCE
	$(stamp)
build/stacker/5_eco_round.spef: build/stacker/5_eco_round.odb build/stacker/eco_round.stamp
	INPUT=build/stacker/5_eco_round.odb OUTPUT=$@ $(call openroad,stacker,extract,5_eco_round_extract)
build/stacker/5_eco_vt.odb: build/stacker/5_eco_round.odb build/stacker/5_eco_round.spef build/stacker/eco_vt.stamp
	$(call openroad_routed,stacker,eco_vt,5_eco_vt,build/stacker/5_eco_vt.odb)
stacker-eco-vt: build/stacker/5_eco_vt.odb
.PHONY: stacker-eco-vt


# top views, one session a corner
build/stacker/abstract.stamp: flow/scripts/abstract.tcl flow/scripts/libraries.tcl sdc/stacker_func.sdc FORCE
	$(stamp)
build/stacker/stacker_SS.lib build/stacker/stacker.lef &: build/stacker/6_final.odb build/stacker/abstract.stamp
	VIEW_DB=build/stacker/6_final.odb CORNER=SS $(call openroad,stacker,abstract,7_abstract_SS)
build/stacker/stacker_TT.lib: build/stacker/6_final.odb build/stacker/abstract.stamp build/lane/lane_TT.lib
	VIEW_DB=build/stacker/6_final.odb CORNER=TT $(call openroad,stacker,abstract,7_abstract_TT)
build/stacker/stacker_FF.lib: build/stacker/6_final.odb build/stacker/abstract.stamp
	VIEW_DB=build/stacker/6_final.odb CORNER=FF $(call openroad,stacker,abstract,7_abstract_FF)
stacker-abstract: build/stacker/stacker_SS.lib build/stacker/stacker_TT.lib build/stacker/stacker_FF.lib build/stacker/stacker.lef
