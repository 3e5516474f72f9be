include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:

# the lane count is the RTL's default, so synthesis and sign-off build the same design
LANES ?= $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/pam.sv)
THREADS ?= 4
DESIGN ?= design.json
FLOW := build/flow
PDK_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("inc") or []))')

MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
# sign-off reads the layout with the open flow's views of the kit, so the layout is made with them too
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS),$(PDK_REF)/sg13g2_sram/lef/$(m).lef)
SLOW_LIBS := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(MACROS),$(PDK_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
# the SRAMs' fast view is characterized at -55 C
FAST_LIBS := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(MACROS),$(PDK_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
# typical views, for power
TYPICAL_LIBS := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,$(MACROS),$(PDK_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
CELL_GDS := $(PDK_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(PDK_REF)/sg13g2_sram/gds/$(m).gds)
SDC := constraints/func.sdc
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
SYNTH_OUT := $(FLOW)
PYTHON_EXE ?= python3

# synthesis and the equivalence reference read one copy of the sources, taken when synthesis starts
SOURCE := $(FLOW)/source
SOURCE_FILES := $(addprefix $(SOURCE)/,$(RTL_FILES))
SOURCE_INCLUDES := $(addprefix $(SOURCE)/,$(RTL_INCLUDES))

export TOP LANES THREADS SDC RTL_FILES RTL_INCLUDES TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS SYNTH_OUT FLOW

# a stage reruns when the hash of its inputs' contents changes, not their dates
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "LANES=$(LANES) THREADS=$(THREADS) TOP=$(TOP)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

.PHONY: all synth floorplan scan grid place cts global_route route repair final gds views balance balance-fault \
	ci-flow equiv early check check-fault picture clean FORCE
FORCE:

all: place

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/1_floorplan.odb
scan: $(FLOW)/2_scan.odb
grid: $(FLOW)/3_grid.odb
place: $(FLOW)/4_place.def
cts: $(FLOW)/5_cts.odb
global_route: $(FLOW)/6_global_route.odb
route: $(FLOW)/6_route.odb
repair: $(FLOW)/6_eco.odb
final: $(FLOW)/$(TOP).def
gds: $(FLOW)/$(TOP).gds

# synthesis
$(FLOW)/synth.hash: FORCE
	$(call input_hash,$(RTL_FILES) tools/synth.tcl $(SDC_FILES))

$(FLOW)/synth.v: $(FLOW)/synth.hash
	rm -rf $(SOURCE) && mkdir -p $(SOURCE)
	cp --parents -r $(RTL_FILES) $(RTL_INCLUDES) $(SOURCE)/
	RTL_FILES="$(SOURCE_FILES)" RTL_INCLUDES="$(SOURCE_INCLUDES)" $(SYNTH_RUN) > $(FLOW)/synth.log 2>&1 || { tail -20 $(FLOW)/synth.log; exit 1; }
	python3 scripts/count_cells.py $(FLOW)/synth.v > $(FLOW)/synth_cells.rpt
	cat $(FLOW)/synth_cells.rpt

# layout stages
LAYOUT_COMMON := flow/settings.tcl $(SDC_FILES)

$(FLOW)/floorplan.hash: $(FLOW)/synth.v FORCE
	$(call input_hash,$(FLOW)/synth.v flow/floorplan.tcl views/$(TOP).lef $(LAYOUT_COMMON))

$(FLOW)/1_floorplan.odb: $(FLOW)/floorplan.hash
	$(call LAYOUT_RUN,flow/floorplan.tcl) > $(FLOW)/1_floorplan.log 2>&1 || { tail -30 $(FLOW)/1_floorplan.log; exit 1; }

$(FLOW)/scan.hash: $(FLOW)/1_floorplan.odb FORCE
	$(call input_hash,$(FLOW)/1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON))

$(FLOW)/2_scan.odb: $(FLOW)/scan.hash
	$(call LAYOUT_RUN,flow/scan_swap.tcl) > $(FLOW)/2_scan.log 2>&1 || { tail -30 $(FLOW)/2_scan.log; exit 1; }

$(FLOW)/grid.hash: $(FLOW)/2_scan.odb FORCE
	$(call input_hash,$(FLOW)/2_scan.odb flow/grid.tcl $(LAYOUT_COMMON))

$(FLOW)/3_grid.odb: $(FLOW)/grid.hash
	$(call LAYOUT_RUN,flow/grid.tcl) > $(FLOW)/3_grid.log 2>&1 || { tail -30 $(FLOW)/3_grid.log; exit 1; }

$(FLOW)/place.hash: $(FLOW)/3_grid.odb FORCE
	$(call input_hash,$(FLOW)/3_grid.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/clock_gates.tcl $(LAYOUT_COMMON))

$(FLOW)/4_place.def: $(FLOW)/place.hash
	$(call LAYOUT_RUN,flow/place.tcl) > $(FLOW)/4_place.log 2>&1 || { tail -30 $(FLOW)/4_place.log; exit 1; }
	head -4 $(FLOW)/4_place_timing.rpt
	head -4 $(FLOW)/4_place_timing_shift.rpt

# power at the typical corner on a window of the workload, from the placed netlist with ideal clocks and
# from the netlist with its clock tree
export TYPICAL_LIBS
POWER_SCRIPTS := scripts/power_estimate.sh flow/power_estimate.tcl tests/power/power_window.sv tb/pam_tb.sv

$(FLOW)/power_place/power.rpt: $(FLOW)/4_place.def $(POWER_SCRIPTS)
	scripts/power_estimate.sh $(@D) $(FLOW)/4_place.v $(FLOW)/4_place.def 0

$(FLOW)/power_cts/power.rpt: $(FLOW)/5_cts.odb $(POWER_SCRIPTS)
	scripts/power_estimate.sh $(@D) $(FLOW)/5_cts.v $(FLOW)/5_cts.def 1

power-place: $(FLOW)/power_place/power.rpt
power-cts: $(FLOW)/power_cts/power.rpt
.PHONY: power-place power-cts

# each register's change duty in the RTL run of the workload, with its power from a sign-off power table
DUTY := build/duty
DUTY_NETLIST ?= $(FLOW)/synth.v
DUTY_POWER ?= build/signoff/$(TOP)/power/instances.tsv
DUTY_SIGNALS ?=

$(DUTY)/workload.vcd: $(RTL_FILES) tb/pam_tb.sv
	@mkdir -p $(@D)
	bash scripts/bench_files.sh > $(@D)/files.f
	$(RTL_SIM) +vcd_arrays -f $(@D)/files.f --top pam_tb +test=workload +period_ns=7.0 -vcd $@.part > $(@D)/sim.log 2>&1 \
	  || { tail -5 $(@D)/sim.log; exit 1; }
	grep -q "^BENCH PASS" $(@D)/sim.log
	mv $@.part $@

power-duty: $(DUTY)/workload.vcd
	python3 scripts/power_duty.py --vcd $< --netlist $(DUTY_NETLIST) --power $(DUTY_POWER) --signals "$(DUTY_SIGNALS)" > $(DUTY)/duty.tsv
	@head -2 $(DUTY)/duty.tsv

.PHONY: power-duty

# routing stages, on more threads
ROUTE_THREADS ?= 8

$(FLOW)/cts.hash: $(FLOW)/4_place.def FORCE
	$(call input_hash,$(FLOW)/4_place.odb flow/cts.tcl $(LAYOUT_COMMON))

$(FLOW)/5_cts.odb: $(FLOW)/cts.hash
	THREADS=$(ROUTE_THREADS) $(call LAYOUT_RUN,flow/cts.tcl) > $(FLOW)/5_cts.log 2>&1 || { tail -30 $(FLOW)/5_cts.log; exit 1; }
	head -4 $(FLOW)/5_cts_timing.rpt

$(FLOW)/global_route.hash: $(FLOW)/5_cts.odb FORCE
	$(call input_hash,$(FLOW)/5_cts.odb flow/global_route.tcl $(LAYOUT_COMMON))

$(FLOW)/6_global_route.odb: $(FLOW)/global_route.hash
	THREADS=$(ROUTE_THREADS) $(call LAYOUT_RUN,flow/global_route.tcl) > $(FLOW)/6_global_route.log 2>&1 || { tail -30 $(FLOW)/6_global_route.log; exit 1; }
	head -4 $(FLOW)/6_global_route_timing.rpt

$(FLOW)/route.hash: $(FLOW)/6_global_route.odb FORCE
	$(call input_hash,$(FLOW)/6_global_route.odb flow/route.tcl flow/decap.tcl $(LAYOUT_COMMON))

$(FLOW)/6_route.odb: $(FLOW)/route.hash
	THREADS=$(ROUTE_THREADS) $(call LAYOUT_RUN,flow/route.tcl) > $(FLOW)/6_route.log 2>&1 || { tail -30 $(FLOW)/6_route.log; exit 1; }

# repair on extracted parasitics, and the routing of what it changed
$(FLOW)/eco.hash: $(FLOW)/6_route.odb FORCE
	$(call input_hash,$(FLOW)/6_route.odb flow/eco.tcl $(LAYOUT_COMMON))

$(FLOW)/6_eco.odb: $(FLOW)/eco.hash
	THREADS=$(ROUTE_THREADS) $(call LAYOUT_RUN,flow/eco.tcl) > $(FLOW)/6_eco.log 2>&1 || { tail -30 $(FLOW)/6_eco.log; exit 1; }
	cat $(FLOW)/6_eco_timing.rpt | head -10

$(FLOW)/final.hash: $(FLOW)/6_eco.odb FORCE
	$(call input_hash,$(FLOW)/6_eco.odb flow/finish.tcl flow/fill.json flow/final_slack.tcl $(LAYOUT_COMMON))

$(FLOW)/$(TOP).def: $(FLOW)/final.hash
	THREADS=$(ROUTE_THREADS) $(call LAYOUT_RUN,flow/finish.tcl) > $(FLOW)/7_final.log 2>&1 || { tail -30 $(FLOW)/7_final.log; exit 1; }
	for corner in slow fast; do \
	  SLACK_CORNER=$$corner SLACK_OUT=$(FLOW)/7_final_slack_$$corner.rpt $(call LAYOUT_RUN,flow/final_slack.tcl) \
	    > $(FLOW)/7_final_slack_$$corner.log 2>&1 || { tail -20 $(FLOW)/7_final_slack_$$corner.log; exit 1; }; \
	done
	cat $(FLOW)/7_final_slack_slow.rpt $(FLOW)/7_final_slack_fast.rpt > $(FLOW)/7_final_slack.rpt
	cat $(FLOW)/7_final_slack.rpt

# the cells' and SRAMs' own layouts in place of their LEF views
%/$(TOP).gds: %/$(TOP).def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --tech $(PLATFORM)/sg13g2.lyt --lef $(TECH_LEF) $(CELL_LEFS) \
	  --gds $(CELL_GDS) --top $(TOP) --allow-empty '^RM_IHPSG13_1P_BITKIT_' --out $@.part > $*/gds.log 2>&1 \
	  || { tail -20 $*/gds.log; rm -f $@.part; exit 1; }
	mv $@.part $@
	tail -1 $*/gds.log

# release 1.0's commit; release 1.1's RTL is its RTL with the refit patch, and release 1.2 kept that RTL
RELEASE_COMMIT := ecb2e3a5de3be37c737bf3e430c49d653b1d3f0c
ECO_PATCH := eco/refit.patch
RELEASE_1_2_COMMIT := a9c74e2c8b4400c948c05f74d27eb23aca15c720
IDLE_PATCH := eco/idle.patch
# release 1.3 is release 1.2's RTL with the idle patch; the checks that belong to releases up to 1.3 run on
# its RTL, and the RTL of this commit adds the clock gates of release 1.4
RELEASE_1_3_COMMIT := 512b578935423c38cef16e2ffbafbcb2252ec0fe
RELEASE_1_3_RTL := build/release-1.3/rtl

$(RELEASE_1_3_RTL)/pam.sv:
	rm -rf $(dir $(RELEASE_1_3_RTL)) && mkdir -p $(dir $(RELEASE_1_3_RTL))
	git archive $(RELEASE_1_3_COMMIT) rtl | tar -x -C $(dir $(RELEASE_1_3_RTL))

# release 1.0's RTL with the refit patch is release 1.2's, and release 1.2's with the idle patch is this commit's
eco-source:
	rm -rf build/eco-source && mkdir -p build/eco-source/1.0 build/eco-source/1.2 build/eco-source/1.3
	git archive $(RELEASE_COMMIT) $(RTL_FILES) $(RTL_INCLUDES) | tar -x -C build/eco-source/1.0
	git archive $(RELEASE_1_2_COMMIT) $(RTL_FILES) $(RTL_INCLUDES) | tar -x -C build/eco-source/1.2
	patch -p1 --forward --no-backup-if-mismatch -d build/eco-source/1.0 < $(ECO_PATCH)
	diff -r build/eco-source/1.0/rtl build/eco-source/1.2/rtl
	patch -p1 --forward --no-backup-if-mismatch -d build/eco-source/1.2 < $(IDLE_PATCH)
	git archive $(RELEASE_1_3_COMMIT) $(RTL_FILES) $(RTL_INCLUDES) | tar -x -C build/eco-source/1.3
	diff -r build/eco-source/1.2/rtl build/eco-source/1.3/rtl
	@echo "PASS eco-source: release 1.0's RTL with $(ECO_PATCH) is release 1.2's, and with $(IDLE_PATCH) release 1.3's"

.PHONY: eco-source

# release 1.2, rebuilt from its own commit, is the start of release 1.3's metal ECO
START := build/start
START_FLOW := $(START)/src/build/flow
START_VIEWS := $(START)/src/build/views

$(START)/src/Makefile:
	git cat-file -e $(RELEASE_1_2_COMMIT)^{commit} || { echo "release 1.2's commit $(RELEASE_1_2_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(START)/src && mkdir -p $(START)/src
	git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(START)/src

# its own make, in a clean environment, with the threads of the release run
$(START_FLOW)/$(TOP).def $(START_FLOW)/7_final.odb $(START_FLOW)/$(TOP).gds $(START_VIEWS)/$(TOP).lef: $(START)/src/Makefile
	cd $(START)/src && env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" PDK="$$PDK" FLOW_HOME="$$FLOW_HOME" \
	  PYTHON_EXE="$(PYTHON_EXE)" make gds views THREADS=4 ROUTE_THREADS=8 > ../make.log 2>&1 || { tail -20 $(START)/make.log; exit 1; }

# the rebuilt start must be the signed-off layout: its database, DEF, netlist and Liberty views by hash against
# the signed-off build, its other views against those committed; the committed Liberty views came from an
# earlier build of the same layout and differ from the signed-off build in the fifth digit
start: $(START_FLOW)/$(TOP).def
	cd $(START_FLOW) && sha256sum --check $(CURDIR)/eco/release-1.2.sha256
	for view in $(TOP).lef $(TOP)_balance.rpt sdc/func.sdc sdc/shift.sdc sdc/common.sdc; do \
	  cmp $(START)/src/views/$$view $(START_VIEWS)/$$view || exit 1; done
	@echo "PASS start: release 1.2 rebuilt from $(RELEASE_1_2_COMMIT)"

.PHONY: start

# release 1.3: the idle fix as a metal ECO on release 1.2's spare cells, with cells, places and every other
# net left as they are; the choice of spare is its own stage, since its trials reorder tie nets' pins
ECO := build/eco
ECO_ATTEMPTS := 4

$(ECO)/choose.hash: $(START_FLOW)/$(TOP).def FORCE
	$(call input_hash,$(START_FLOW)/7_final.odb flow/eco_choose.tcl $(LAYOUT_COMMON))

$(ECO)/eco_choice.tcl: $(ECO)/choose.hash
	$(MAKE) start
	cp $(START_FLOW)/7_final.odb $(ECO)/start.odb
	FLOW=$(ECO) $(call LAYOUT_RUN,flow/eco_choose.tcl) > $(ECO)/choose.log 2>&1 || { tail -20 $(ECO)/choose.log; exit 1; }
	cat $(ECO)/choice.rpt

# the candidates in their order, the first whose route closes without moving another net taken
$(ECO)/patch.hash: $(ECO)/eco_choice.tcl FORCE
	$(call input_hash,$(ECO)/start.odb $(ECO)/eco_choice.tcl flow/eco_spare.tcl flow/fill.json flow/final_slack.tcl $(LAYOUT_COMMON))

$(ECO)/$(TOP).def: $(ECO)/patch.hash
	rm -f $@
	for attempt in $$(seq 0 $$(($(ECO_ATTEMPTS) - 1))); do \
	  FLOW=$(ECO) ECO_ATTEMPT=$$attempt THREADS=$(ROUTE_THREADS) $(call LAYOUT_RUN,flow/eco_spare.tcl) \
	    > $(ECO)/7_final_$$attempt.log 2>&1 && break; \
	  tail -3 $(ECO)/7_final_$$attempt.log; done
	test -s $@ || { echo "no candidate of $(ECO)/choice.rpt routed clean"; exit 1; }
	cat $(ECO)/patch.rpt
	for corner in slow fast; do \
	  FLOW=$(ECO) SLACK_CORNER=$$corner SLACK_OUT=$(ECO)/7_final_slack_$$corner.rpt $(call LAYOUT_RUN,flow/final_slack.tcl) \
	    > $(ECO)/7_final_slack_$$corner.log 2>&1 || { tail -20 $(ECO)/7_final_slack_$$corner.log; exit 1; }; \
	done
	cat $(ECO)/7_final_slack_slow.rpt $(ECO)/7_final_slack_fast.rpt > $(ECO)/7_final_slack.rpt
	cat $(ECO)/7_final_slack.rpt

# what the patch changed against the start, by cell, net and layer
$(ECO)/changes.rpt: $(ECO)/$(TOP).def scripts/def_changes.py
	python3 scripts/def_changes.py $(START_FLOW)/$(TOP).def $< --tech-lef $(TECH_LEF) --report $@.part > /dev/null
	mv $@.part $@
	cat $@

# the GDS of the start and of the patch, layer by layer, flattened: the masks that the patch changes
eco-masks: $(ECO)/masks.rpt

$(ECO)/masks.rpt: $(ECO)/$(TOP).gds scripts/gds_layers_changed.py
	$(PYTHON_EXE) scripts/gds_layers_changed.py $(START_FLOW)/$(TOP).gds $< --top $(TOP) > $@.part
	mv $@.part $@
	tail -1 $@

.PHONY: eco-masks

# the spare rules on the patched layout, with the cell that the patch used counted as logic; the scan
# checks take the same list
ECO_USED_SPARES = $(shell sed -n 's/^mux \([^ ]*\) .*/\1/p' $(ECO)/patch.rpt 2> /dev/null)

check-spares: $(ECO)/$(TOP).def
	mkdir -p $(OWN)
	CHECK_DEF=$(ECO)/$(TOP).def CHECK_PART=spares CHECK_USED_SPARES="$(ECO_USED_SPARES)" FLOW=$(ECO) \
	  $(call VIEW_RUN,scripts/check_floorplan.tcl) > $(OWN)/check_spares.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(OWN)/check_spares.log; test $$status -eq 0

# the patched region, with the changed nets drawn over it
picture-eco: $(ECO)/$(TOP)_patch.png

PATCH_KEYS := '\#7cfc00=next-state and tie nets' '\#ffff00=refit_start' '\#ff0000=spare mux2'

$(ECO)/$(TOP)_patch.png: $(ECO)/$(TOP).def flow/eco_picture.tcl scripts/legend.sh
	PICTURE_DEF=$< PICTURE=$(ECO)/patch_plain.png PICTURE_WIDTH=900 PICTURE_REPORT=$(ECO)/patch.rpt \
	  $(call PICTURE_RUN,flow/eco_picture.tcl) > $(ECO)/picture.log 2>&1 || { tail -20 $(ECO)/picture.log; exit 1; }
	scripts/legend.sh $(ECO)/patch_plain.png $@ $(PATCH_KEYS)

# the rebuilt ECO must be release 1.3's signed-off layout, by the hash of its DEF; the GDS carries the time
# it was written
eco: $(ECO)/$(TOP).gds $(ECO)/changes.rpt
	cd $(ECO) && sha256sum --check $(CURDIR)/eco/release-1.3.sha256

.PHONY: eco check-spares picture-eco

# release 1.4, rebuilt from its own commit with its own make, keeps release 1.3's outline, ports, pins and pin
# order, and is what sign-off's frozen comparison reads; release 1.3's metal ECO is no longer part of the build
RELEASE_1_4_COMMIT := 656790b2dd333b1089eff7c098bfb016ad5f207a
PREVIOUS := build/release-1.4
PREVIOUS_FLOW := $(PREVIOUS)/src/build/flow
PREVIOUS_VIEWS := $(PREVIOUS)/src/build/views

$(PREVIOUS)/src/Makefile:
	git cat-file -e $(RELEASE_1_4_COMMIT)^{commit} || { echo "release 1.4's commit $(RELEASE_1_4_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(PREVIOUS)/src && mkdir -p $(PREVIOUS)/src
	git archive $(RELEASE_1_4_COMMIT) | tar -x -C $(PREVIOUS)/src

$(PREVIOUS_FLOW)/$(TOP).def $(PREVIOUS_VIEWS)/$(TOP).lef: $(PREVIOUS)/src/Makefile
	cd $(PREVIOUS)/src && env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" PDK="$$PDK" FLOW_HOME="$$FLOW_HOME" \
	  PYTHON_EXE="$(PYTHON_EXE)" make gds views THREADS=4 ROUTE_THREADS=8 > ../make.log 2>&1 || { tail -20 $(PREVIOUS)/make.log; exit 1; }

# the rebuilt release must be the signed-off layout, so every view committed with it must come out the same
previous: $(PREVIOUS_FLOW)/$(TOP).def
	for view in $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_balance.rpt sdc/func.sdc sdc/shift.sdc sdc/common.sdc; do \
	  cmp $(PREVIOUS)/src/views/$$view $(PREVIOUS_VIEWS)/$$view || exit 1; done
	@echo "PASS previous: release 1.4 rebuilt from $(RELEASE_1_4_COMMIT), its committed views equal"

.PHONY: previous

# the layout that the views, the checks and sign-off read: release 1.4 is a new layout from the RTL, which
# uses no spare cell, and release 1.3's ECO layout is rebuilt only for the comparison of the chip's view
LAYOUT := $(FLOW)
STITCH_LOG := $(FLOW)/4_place.log
export USED_SPARES =

# hand-off views
VIEWS := build/views
VIEW_SDC := $(VIEWS)/model/func.sdc
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib \
	$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef $(addprefix $(VIEWS)/sdc/,$(notdir $(SDC_FILES))) \
	$(VIEWS)/$(TOP)_balance.rpt
export VIEWS VIEW_SDC

views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

$(VIEWS)/$(TOP).gds: $(LAYOUT)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# the netlist with supply connections, for the chip's LVS
$(VIEWS)/$(TOP).v: $(LAYOUT)/$(TOP).def
	@mkdir -p $(@D)
	cp $(LAYOUT)/$(TOP)_supply.v $@

$(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef: $(VIEWS)/%: $(LAYOUT)/$(TOP).def
	@mkdir -p $(@D)
	cp $(LAYOUT)/$* $@

$(VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).lef: $(LAYOUT)/$(TOP).def flow/abstract.tcl
	@mkdir -p $(@D)
	FLOW=$(LAYOUT) $(call LAYOUT_RUN,flow/abstract.tcl) > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	sed -i '1s|^.*generated-by:.*$$|# generated by make views from the routed layout|' $@

# the models' constraints leave out set_driving_cell
$(VIEWS)/model/common.sdc: constraints/common.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@

$(VIEW_SDC): constraints/func.sdc $(VIEWS)/model/common.sdc
	sed 's|constraints/common.sdc|$(VIEWS)/model/common.sdc|' $< > $@

$(VIEWS)/$(TOP)_%.lib: $(LAYOUT)/$(TOP).def $(VIEW_SDC) flow/timing_model.tcl
	VIEW_CORNER=$* FLOW=$(LAYOUT) $(call LAYOUT_RUN,flow/timing_model.tcl) > $(VIEWS)/model_$*.log 2>&1 || { tail -20 $(VIEWS)/model_$*.log; exit 1; }
	sed -i '1s|^.*generated-by:.*$$|/* generated by make views from the routed layout */|' $@

# normalizer balance on the routed netlist at the slow corner
BALANCE_RUN = BALANCE_NETLIST=$(1) BALANCE_SPEF=$(2) BALANCE_REPORT=$(3) $(TIMER) -no_init -no_splash -exit scripts/balance.tcl

balance: $(VIEWS)/$(TOP)_balance.rpt

$(VIEWS)/$(TOP)_balance.rpt: $(LAYOUT)/$(TOP).def scripts/balance.tcl
	@mkdir -p $(@D)
	$(call BALANCE_RUN,$(LAYOUT)/$(TOP).v,$(LAYOUT)/$(TOP)_slow.spef,$@) > $(VIEWS)/balance.log 2>&1; \
	  status=$$?; tail -12 $@ 2>/dev/null || tail -20 $(VIEWS)/balance.log; test $$status -eq 0

# the same report as an own check, written beside the other checks
balance-check:
	@mkdir -p $(OWN)
	$(call BALANCE_RUN,$(LAYOUT)/$(TOP).v,$(LAYOUT)/$(TOP)_slow.spef,$(OWN)/balance.rpt) > $(OWN)/balance.log 2>&1; \
	  status=$$?; tail -12 $(OWN)/balance.rpt 2>/dev/null || tail -20 $(OWN)/balance.log; test $$status -eq 0

.PHONY: balance-check

# the report must fail with 0.3 pF on each divisor output of stage 5, which pushes stage 6 past the period
balance-fault: $(LAYOUT)/$(TOP).def
	mkdir -p $(LAYOUT)/fault
	python3 scripts/load_nets.py $(LAYOUT)/$(TOP)_slow.spef 'u_normalizer\.stage5_divisor' 0.3 $(LAYOUT)/fault/heavy.spef
	$(call BALANCE_RUN,$(LAYOUT)/$(TOP).v,$(LAYOUT)/fault/heavy.spef,$(LAYOUT)/fault/balance.rpt) > $(LAYOUT)/fault/balance.log 2>&1; \
	  status=$$?; cat $(LAYOUT)/fault/balance.rpt; test $$status -eq 1 && grep -q "^FAIL" $(LAYOUT)/fault/balance.rpt

# checks
equiv: $(FLOW)/4_place.def
	$(call EQUIV_RUN,$(FLOW)/equiv,$(FLOW)/4_place.v)

# a clock gate clone whose enable comes from another net must not be folded into its gate
equiv-clone-fault: $(FLOW)/4_place.def
	mkdir -p $(FLOW)/equiv-fault
	perl -0pe 's/(sg13g2_slgcp_1 \S+_clone1\s+\(\.GATE\()[^)]*\)/$${1}rst_n)/' $(FLOW)/4_place.v > $(FLOW)/equiv-fault/netlist.v
	! cmp -s $(FLOW)/4_place.v $(FLOW)/equiv-fault/netlist.v
	$(call EQUIV_RUN,$(FLOW)/equiv-fault/run,$(FLOW)/equiv-fault/netlist.v) > $(FLOW)/equiv-fault/check.log 2>&1; \
	  status=$$?; grep -m 1 "clone" $(FLOW)/equiv-fault/check.log; test $$status -ne 0 \
	  && grep -q "GATE comes from rst_n" $(FLOW)/equiv-fault/check.log
	@echo "PASS equiv-clone-fault: a clone with another enable is refused, as it must be"

.PHONY: equiv-clone-fault

SIGNOFF_CONFIG ?= signoff/$(TOP).toml

early: $(FLOW)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/4_place.def

# floorplan and scan rules on the placed layout, by default release 1.2's, which the metal ECO keeps
CHECK_FLOW ?= $(FLOW)

check: $(CHECK_FLOW)/4_place.def
	CHECK_DEF=$(CHECK_FLOW)/2_scan.def CHECK_PART=floorplan $(call VIEW_RUN,scripts/check_floorplan.tcl) \
	  > $(CHECK_FLOW)/check_floorplan.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(CHECK_FLOW)/check_floorplan.log; test $$status -eq 0
	CHECK_DEF=$(CHECK_FLOW)/4_place.def CHECK_PART=placed $(call VIEW_RUN,scripts/check_floorplan.tcl) \
	  > $(CHECK_FLOW)/check_placed.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(CHECK_FLOW)/check_placed.log; test $$status -eq 0

# the check must reject a layout with one SRAM turned
check-fault: $(CHECK_FLOW)/4_place.def
	mkdir -p $(CHECK_FLOW)/fault
	python3 scripts/turn_macro.py $(CHECK_FLOW)/4_place.def $(CHECK_FLOW)/fault/turned_macro.def
	CHECK_DEF=$(CHECK_FLOW)/fault/turned_macro.def $(call VIEW_RUN,scripts/check_floorplan.tcl) > $(CHECK_FLOW)/fault/check.log 2>&1; \
	  status=$$?; grep "^FAIL" $(CHECK_FLOW)/fault/check.log; test $$status -eq 1 && grep -q "^FAIL macro u_full_mem0 orientation" $(CHECK_FLOW)/fault/check.log

# and one with a functional flip-flop under a spare cell's name
check-spare-fault: $(CHECK_FLOW)/4_place.def
	mkdir -p $(CHECK_FLOW)/fault
	python3 scripts/spare_name.py $(CHECK_FLOW)/4_place.def $(CHECK_FLOW)/fault/spare_named.def --instance 'engine_idle$$_DFF_PP1_'
	CHECK_DEF=$(CHECK_FLOW)/fault/spare_named.def $(call VIEW_RUN,scripts/check_floorplan.tcl) > $(CHECK_FLOW)/fault/spare.log 2>&1; \
	  status=$$?; grep "^FAIL" $(CHECK_FLOW)/fault/spare.log; test $$status -eq 1 && grep -q "^FAIL spare cells .* 1 spare-named cells drive logic" $(CHECK_FLOW)/fault/spare.log

.PHONY: check-spare-fault

# one make run, so every check reads the same placed layout
ci-flow: equiv equiv-clone-fault early
	$(MAKE) check check-fault check-spare-fault CHECK_FLOW=$(FLOW)

# the small text views are committed, and sign-off compares them with the ones just built
COMMITTED_VIEWS := views
update-views: views
	mkdir -p $(COMMITTED_VIEWS)/sdc
	cp $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib $(VIEWS)/$(TOP)_balance.rpt $(COMMITTED_VIEWS)/
	cp $(VIEWS)/sdc/*.sdc $(COMMITTED_VIEWS)/sdc/

.PHONY: update-views

picture: $(LAYOUT)/$(TOP).png

SPARE_KEY := '\#ff0000=spare modules'

$(LAYOUT)/$(TOP).png: $(LAYOUT)/$(TOP).def flow/picture.tcl scripts/legend.sh
	PICTURE_DEF=$< PICTURE=$(LAYOUT)/$(TOP)_plain.png PICTURE_WIDTH=900 PICTURE_SPARES='spare_*' \
	  $(call PICTURE_RUN,flow/picture.tcl) > $(LAYOUT)/picture.log 2>&1 || { tail -20 $(LAYOUT)/picture.log; exit 1; }
	scripts/legend.sh $(LAYOUT)/$(TOP)_plain.png $@ $(SPARE_KEY)

# placement with cells coloured by unit, the colours those of the viewer's highlight groups 0 to 7
UNIT_KEYS := '\#00ff00=lanes' '\#ffff00=window' '\#00ffff=sequencer' '\#ff00ff=pyramid and ingest' \
	'\#ff0000=normalizer' '\#008000=sorter' '\#800080=refit' '\#0000ff=host side'

picture-units: $(FLOW)/$(TOP)_units.png

$(FLOW)/$(TOP)_units.png: $(FLOW)/4_place.def flow/units_picture.tcl scripts/legend.sh
	PICTURE_DEF=$< PICTURE=$(FLOW)/units_plain.png PICTURE_WIDTH=900 $(call PICTURE_RUN,flow/units_picture.tcl) \
	  > $(FLOW)/units_picture.log 2>&1 || { tail -20 $(FLOW)/units_picture.log; exit 1; }
	scripts/legend.sh $(FLOW)/units_plain.png $@ $(UNIT_KEYS)

# read data of the memories that face band B, and the template row to the lanes, on the routed layout
measure: $(LAYOUT)/broadcast.rpt

$(LAYOUT)/broadcast.rpt: $(LAYOUT)/$(TOP).def flow/broadcast.tcl
	MEASURE_STAGE=7_final MEASURE_REPORT=$@ FLOW=$(LAYOUT) $(call LAYOUT_RUN,flow/broadcast.tcl) > $(LAYOUT)/broadcast.log 2>&1 \
	  || { tail -20 $(LAYOUT)/broadcast.log; rm -f $@; exit 1; }

# decap beside the cells' power, and the nets' own capacitance, on the routed layout
decap-report: $(LAYOUT)/decap.rpt

$(LAYOUT)/decap.rpt: $(LAYOUT)/$(TOP).def flow/decap_report.tcl
	TYPICAL_LIBS="$(TYPICAL_LIBS)" DECAP_REPORT=$@ FLOW=$(LAYOUT) $(call LAYOUT_RUN,flow/decap_report.tcl) \
	  > $(LAYOUT)/decap_report.log 2>&1 || { tail -20 $(LAYOUT)/decap_report.log; rm -f $@; exit 1; }
	cat $@

.PHONY: decap-report

RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# every net of the hand-off parasitics joins its pins in one piece
check-spef: $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef
	status=0; for corner in slow fast; do \
	  python3 scripts/spef_connected.py $(VIEWS)/$(TOP)_$$corner.spef || status=1; done; exit $$status

# the same check on OpenROAD's extraction of the finished layout read as DEF, with the same rules as the flow's
check-spef-def: $(LAYOUT)/$(TOP).def scripts/def_extract.tcl
	mkdir -p $(OWN)/spef-def
	EXTRACT_DEF=$< EXTRACT_SPEF=$(OWN)/spef-def/$(TOP).spef \
	  EXTRACTION_RULES=$(RCX_RULES) \
	  $(VIEWER) -exit -no_splash scripts/def_extract.tcl > $(OWN)/spef-def/extract.log 2>&1 \
	  || { tail -20 $(OWN)/spef-def/extract.log; exit 1; }
	python3 scripts/spef_connected.py $(OWN)/spef-def/$(TOP).spef

# a planted fault for the check: the first resistor of one spare tie net is taken out of the slow parasitics
plant-split-spef:
	awk 'BEGIN { id = "" } $$2 == "spare_x11_y06_low_5" && id == "" { id = $$1 } \
	  $$1 == "*D_NET" && $$2 == id { inside = 1 } inside && $$1 == "*RES" { res = 1; print; next } \
	  res && !done && NF >= 4 { done = 1; next } $$1 == "*END" { inside = 0; res = 0 } { print }' \
	  $(VIEWS)/$(TOP)_slow.spef > $(VIEWS)/split.spef && mv $(VIEWS)/split.spef $(VIEWS)/$(TOP)_slow.spef

# The finding behind release 1.3's parasitics tool item, made again from its layout, which make eco
# rebuilds; release 1.4's layout has no net that the extraction splits. The
# one net that OpenROAD's extraction of the DEF leaves in pieces is cut out alone, written once as the
# layout tool wrote it and once with its paths and vias in the opposite order, and each copy is
# extracted by OpenROAD and by the layout tool. Expected: OpenROAD splits the net as written and joins
# it reversed, and the layout tool joins it as written. A step that can't run fails; the four verdicts
# are printed either way and the target fails if the finding is not seen.
ORDER_NET := spare_x11_y06_low_5
ORDER := $(OWN)/extract-order
extract-order: $(ECO)/$(TOP).def scripts/def_one_net.py scripts/def_extract.tcl scripts/spef_connected.py
	rm -rf $(ORDER) && mkdir -p $(ORDER)
	python3 scripts/def_one_net.py $< $(ORDER_NET) $(ORDER)/written.def
	python3 scripts/def_one_net.py $< $(ORDER_NET) $(ORDER)/reversed.def --reverse
	for copy in written reversed; do \
	  EXTRACT_DEF=$(ORDER)/$$copy.def EXTRACT_SPEF=$(ORDER)/$$copy.openroad.spef EXTRACTION_RULES=$(RCX_RULES) \
	    $(VIEWER) -exit -no_splash scripts/def_extract.tcl > $(ORDER)/$$copy.openroad.log 2>&1 \
	    || { tail -5 $(ORDER)/$$copy.openroad.log; exit 1; }; \
	  EXTRACT_DEF=$(ORDER)/$$copy.def EXTRACT_SPEF=$(ORDER)/$$copy.layout.spef EXTRACTION_RULES=$(RCX_RULES) \
	    $(call LAYOUT_RUN,scripts/def_extract.tcl) > $(ORDER)/$$copy.layout.log 2>&1 \
	    || { tail -5 $(ORDER)/$$copy.layout.log; exit 1; }; \
	done
	for spef in written.openroad reversed.openroad written.layout reversed.layout; do \
	  python3 scripts/spef_connected.py $(ORDER)/$$spef.spef > $(ORDER)/$$spef.txt; \
	  grep -q '^[A-Z]* spef ' $(ORDER)/$$spef.txt || { cat $(ORDER)/$$spef.txt; exit 1; }; \
	  echo "$$spef: $$(tail -1 $(ORDER)/$$spef.txt)"; done | tee $(ORDER)/verdicts.txt
	grep -q '^written.openroad: FAIL' $(ORDER)/verdicts.txt && grep -q '^reversed.openroad: PASS' $(ORDER)/verdicts.txt \
	  && grep -q '^written.layout: PASS' $(ORDER)/verdicts.txt && grep -q '^reversed.layout: PASS' $(ORDER)/verdicts.txt \
	  || { echo "FAIL extract-order: the finding is not seen"; exit 1; }
	echo "PASS extract-order: OpenROAD's extraction of $(ORDER_NET) depends on the order of its paths in the DEF"

.PHONY: check-spef check-spef-def plant-split-spef extract-order

# an experiment beside the flow: decap placed into the routed layout's gaps after routing, checked by the
# router's checker and by the kit's Metal1 rules over the whole die, with the released GDS as the control
DECAP_AFTER := build/decap-after-route
decap-after-route: $(FLOW)/6_eco.odb $(FLOW)/$(TOP).gds flow/decap_after_route.tcl
	rm -rf $(DECAP_AFTER) && mkdir -p $(DECAP_AFTER)/fault
	DECAP_OUT=$(DECAP_AFTER) $(call LAYOUT_RUN,flow/decap_after_route.tcl) > $(DECAP_AFTER)/place.log 2>&1 \
	  || { tail -30 $(DECAP_AFTER)/place.log; exit 1; }
	grep "decap after routing" $(DECAP_AFTER)/place.log
	$(MAKE) $(DECAP_AFTER)/$(TOP).gds
	$(PYTHON_EXE) scripts/metal1_spacing_fault.py $(DECAP_AFTER)/fault/$(TOP).gds $(TOP)
	for gds in $(DECAP_AFTER)/$(TOP).gds $(FLOW)/$(TOP).gds $(DECAP_AFTER)/fault/$(TOP).gds; do \
	  run=$(DECAP_AFTER)/metal1_$$(basename $$(dirname $$gds)); \
	  $(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path $$gds --topcell $(TOP) \
	    --table metal1 --mp 4 --no_density --run_dir $$run > $$run.log 2>&1; \
	  ls $$run/*.lyrdb > /dev/null || exit 1; done
	$(PYTHON_EXE) scripts/lyrdb_count.py $(DECAP_AFTER)/metal1_*/*.lyrdb | tee $(DECAP_AFTER)/metal1.txt
	grep -q "M1.b: 1$$" $(DECAP_AFTER)/metal1.txt || { echo "FAIL the Metal1 run found no M1.b marker in its bad input"; exit 1; }

.PHONY: decap-after-route

# timing with the metal fill extracted as grounded wires, against the extraction that leaves it out
fill-timing: $(LAYOUT)/fill_timing.rpt

$(LAYOUT)/fill_timing.rpt: $(LAYOUT)/$(TOP).def flow/fill_timing.tcl
	FILL_REPORT=$@ FLOW=$(LAYOUT) THREADS=$(ROUTE_THREADS) $(call LAYOUT_RUN,flow/fill_timing.tcl) > $(LAYOUT)/fill_timing.log 2>&1 \
	  || { tail -20 $(LAYOUT)/fill_timing.log; rm -f $@; exit 1; }
	head -13 $@

.PHONY: fill-timing

# the ten worst setup paths at the slow corner and five worst hold paths at the fast one, with their units
paths: $(LAYOUT)/paths.rpt

$(LAYOUT)/paths.rpt: $(LAYOUT)/$(TOP).def flow/paths.tcl
	PATHS_REPORT=$@ FLOW=$(LAYOUT) $(call LAYOUT_RUN,flow/paths.tcl) > $(LAYOUT)/paths.log 2>&1 || { tail -20 $(LAYOUT)/paths.log; rm -f $@; exit 1; }

.PHONY: picture-units measure paths

clean:
	rm -rf $(FLOW)

# the landing checks; the last line counts passed and failed steps
ci:
	scripts/ci.sh
.PHONY: ci

# own checks: scan shift through the final netlist, reset from X, and the whole sign-off
OWN := build/own
CELL_MODELS := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(foreach m,$(MACROS),$(PDK_REF)/sg13g2_sram/verilog/$(m).v) \
	$(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
export CELL_MODELS SRAM_MODELS

# hand-off views against the routed layout
VIEW_CHECKS := $(OWN)/views

CHECK_LEF_RUN = python3 scripts/check_lef.py --lef $(1) --def $(LAYOUT)/$(TOP).def --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS)

check-lef: $(VIEWS)/$(TOP).lef $(LAYOUT)/$(TOP).def
	@mkdir -p $(VIEW_CHECKS)
	$(call CHECK_LEF_RUN,$(VIEWS)/$(TOP).lef) > $(VIEW_CHECKS)/lef.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(VIEW_CHECKS)/lef.log || tail -5 $(VIEW_CHECKS)/lef.log; test $$status -eq 0

# the check must reject a LEF with pix_valid two tracks along its edge
check-lef-fault: $(VIEWS)/$(TOP).lef $(LAYOUT)/$(TOP).def
	mkdir -p $(VIEW_CHECKS)/fault
	python3 scripts/move_lef_pin.py $(VIEWS)/$(TOP).lef $(VIEW_CHECKS)/fault/moved_pin.lef pix_valid --dy 0.84
	$(call CHECK_LEF_RUN,$(VIEW_CHECKS)/fault/moved_pin.lef) > $(VIEW_CHECKS)/fault/lef.log 2>&1; \
	  status=$$?; grep "^FAIL" $(VIEW_CHECKS)/fault/lef.log; test $$status -eq 1 \
	  && grep -q "^FAIL pin pix_valid shapes differ" $(VIEW_CHECKS)/fault/lef.log

# port figures of the routed netlist and of each Liberty view, one corner a session
PORTS_RUN = PORTS_CORNER=$(1) PORTS_NETLIST=$(2) PORTS_TOP=$(3) PORTS_SPEF=$(4) PORTS_LIBERTY=$(5) PORTS_FIGURES=$(6) \
	PORTS_SDC=$(VIEW_SDC) $(TIMER) -no_init -no_splash -exit scripts/port_timing.tcl

$(VIEW_CHECKS)/flat_%.txt: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_%.spef $(VIEW_SDC) scripts/port_timing.tcl
	@mkdir -p $(@D)
	$(call PORTS_RUN,$*,$(VIEWS)/$(TOP).v,$(TOP),$(VIEWS)/$(TOP)_$*.spef,,$@.part) > $(@D)/flat_$*.log 2>&1 \
	  || { tail -5 $(@D)/flat_$*.log; exit 1; }
	mv $@.part $@

$(VIEW_CHECKS)/$(TOP)_model.v: $(VIEWS)/$(TOP).v scripts/model_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/model_wrapper.py $< $(TOP) $@

$(VIEW_CHECKS)/model_%.txt: $(VIEW_CHECKS)/$(TOP)_model.v $(VIEWS)/$(TOP)_%.lib $(VIEW_SDC) scripts/port_timing.tcl
	$(call PORTS_RUN,$*,$<,$(TOP)_model,,$(VIEWS)/$(TOP)_$*.lib,$@.part) > $(@D)/model_$*.log 2>&1 \
	  || { tail -5 $(@D)/model_$*.log; exit 1; }
	mv $@.part $@

check-liberty: $(foreach corner,slow fast,$(VIEW_CHECKS)/flat_$(corner).txt $(VIEW_CHECKS)/model_$(corner).txt)
	status=0; for corner in slow fast; do \
	  python3 scripts/check_liberty.py --corner $$corner --flat $(VIEW_CHECKS)/flat_$$corner.txt \
	    --model $(VIEW_CHECKS)/model_$$corner.txt || status=1; \
	done; exit $$status

# the check must reject a slow view whose pix_valid setup is 20 ps off
check-liberty-fault: $(VIEW_CHECKS)/flat_slow.txt $(VIEW_CHECKS)/$(TOP)_model.v $(VIEWS)/$(TOP)_slow.lib
	mkdir -p $(VIEW_CHECKS)/fault
	python3 scripts/skew_liberty_arc.py $(VIEWS)/$(TOP)_slow.lib $(VIEW_CHECKS)/fault/skewed_slow.lib pix_valid setup_rising 0.02
	$(call PORTS_RUN,slow,$(VIEW_CHECKS)/$(TOP)_model.v,$(TOP)_model,,$(VIEW_CHECKS)/fault/skewed_slow.lib,$(VIEW_CHECKS)/fault/model_slow.txt) \
	  > $(VIEW_CHECKS)/fault/model_slow.log 2>&1
	python3 scripts/check_liberty.py --corner slow --flat $(VIEW_CHECKS)/flat_slow.txt --model $(VIEW_CHECKS)/fault/model_slow.txt \
	  > $(VIEW_CHECKS)/fault/liberty.log 2>&1; status=$$?; grep "pix_valid setup" $(VIEW_CHECKS)/fault/liberty.log; \
	  test $$status -eq 1 && grep -q "^FAIL slow input pix_valid setup" $(VIEW_CHECKS)/fault/liberty.log

# the hand-off netlist, SPEF and constraints in a fresh timer session against the flow's final report
SLACK_RUN = SLACK_CORNER=$(1) SLACK_MODE=$(2) SLACK_NETLIST=$(VIEWS)/$(TOP).v SLACK_SPEF=$(3) SLACK_SDC=$(VIEWS)/sdc/$(2).sdc \
	SLACK_REPORT=$(LAYOUT)/7_final_slack.rpt $(TIMER) -no_init -no_splash -exit scripts/check_slack.tcl

check-slack: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef $(addprefix $(VIEWS)/sdc/,$(notdir $(SDC_FILES)))
	@mkdir -p $(VIEW_CHECKS)
	status=0; for corner in slow fast; do for mode in func shift; do \
	  log=$(VIEW_CHECKS)/slack_$${mode}_$$corner.log; \
	  $(call SLACK_RUN,$$corner,$$mode,$(VIEWS)/$(TOP)_$$corner.spef) > $$log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $$log || tail -3 $$log; \
	done; done; exit $$status

# setup and hold at the clock gates' enables, at the slow and fast corners, in func mode
gate-slack: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef scripts/gate_slack.tcl
	@mkdir -p $(VIEW_CHECKS)
	for corner in slow fast; do \
	  GATE_CORNER=$$corner GATE_NETLIST=$(VIEWS)/$(TOP).v GATE_SPEF=$(VIEWS)/$(TOP)_$$corner.spef \
	    GATE_SDC=$(VIEWS)/sdc/func.sdc GATE_REPORT=$(VIEW_CHECKS)/gates_$$corner.rpt \
	    $(TIMER) -no_init -no_splash -exit scripts/gate_slack.tcl > $(VIEW_CHECKS)/gates_$$corner.log 2>&1 \
	    || { tail -5 $(VIEW_CHECKS)/gates_$$corner.log; exit 1; }; \
	done
	cat $(VIEW_CHECKS)/gates_slow.rpt $(VIEW_CHECKS)/gates_fast.rpt

.PHONY: gate-slack

# the check must reject parasitics in which the heaviest net of the worst setup path is twice as heavy
check-slack-fault: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/sdc/func.sdc
	mkdir -p $(VIEW_CHECKS)/fault
	python3 scripts/scale_spef_net.py --report $(LAYOUT)/7_final_timing.rpt --scene func_slow --factor 2 \
	  $(VIEWS)/$(TOP)_slow.spef $(VIEW_CHECKS)/fault/heavy_net.spef
	$(call SLACK_RUN,slow,func,$(VIEW_CHECKS)/fault/heavy_net.spef) > $(VIEW_CHECKS)/fault/slack.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(VIEW_CHECKS)/fault/slack.log; test $$status -eq 1 \
	  && grep -q "^FAIL func_slow setup" $(VIEW_CHECKS)/fault/slack.log

check-views: check-lef check-liberty check-slack
check-views-fault: check-lef-fault check-liberty-fault check-slack-fault

# the pin table of the integration notes
PIN_TABLE ?= doc/pins.rst

pin-table: $(VIEWS)/$(TOP).lef $(LAYOUT)/$(TOP).def
	python3 scripts/pin_table.py --lef $(VIEWS)/$(TOP).lef --def $(LAYOUT)/$(TOP).def --tech-lef $(TECH_LEF) \
	  --sdc constraints/func.sdc --out $(PIN_TABLE)

# the LEF against release 1.1's, whose outline, pins and pin order the chip is floorplanned around
RELEASE_1_1_COMMIT := cd6166fa4599d92757444ced9500f2aabb343388
RELEASE_LEF := build/release-1.1/$(TOP).lef

$(RELEASE_LEF):
	@mkdir -p $(@D)
	git show $(RELEASE_1_1_COMMIT):views/$(TOP).lef > $@.part
	mv $@.part $@

check-lef-release: $(VIEWS)/$(TOP).lef $(RELEASE_LEF)
	@mkdir -p $(VIEW_CHECKS)
	python3 scripts/lef_release.py --released $(RELEASE_LEF) --built $(VIEWS)/$(TOP).lef \
	  --list $(VIEW_CHECKS)/lef_antenna.txt > $(VIEW_CHECKS)/lef_release.log 2>&1; \
	  status=$$?; cat $(VIEW_CHECKS)/lef_release.log; test $$status -eq 0

# the comparison must reject a LEF with pix_valid two tracks along its edge
check-lef-release-fault: $(VIEWS)/$(TOP).lef $(RELEASE_LEF)
	mkdir -p $(VIEW_CHECKS)/fault
	python3 scripts/move_lef_pin.py $(VIEWS)/$(TOP).lef $(VIEW_CHECKS)/fault/moved_release_pin.lef pix_valid --dy 0.84
	python3 scripts/lef_release.py --released $(RELEASE_LEF) --built $(VIEW_CHECKS)/fault/moved_release_pin.lef \
	  > $(VIEW_CHECKS)/fault/lef_release.log 2>&1; status=$$?; grep "^FAIL" $(VIEW_CHECKS)/fault/lef_release.log; \
	  test $$status -eq 1 && grep -q "^FAIL statements differ .* in pin pix_valid" $(VIEW_CHECKS)/fault/lef_release.log

.PHONY: check-lef-release check-lef-release-fault

# IR drop fed only where TopMetal2 straps of a chip grid (the kit's stock grid: 75.6 um, first VDD strap
# 13.6 um up) would cross the block's TopMetal1 straps
FEED_PITCH ?= 75.6
FEED_OFFSET ?= 13.6

signoff/$(TOP)_feed.toml: $(LAYOUT)/$(TOP).def scripts/strap_feed.py
	python3 scripts/strap_feed.py --def $< --pitch $(FEED_PITCH) --offset $(FEED_OFFSET) --include $(SIGNOFF_CONFIG) --out $@

ir-feed: signoff/$(TOP)_feed.toml
	signoff run $< --only ir -D layout=$(LAYOUT) --out $(OWN)/ir-feed

.PHONY: check-lef check-lef-fault check-liberty check-liberty-fault check-slack check-slack-fault check-views \
	check-views-fault pin-table ir-feed

scan-sim: $(LAYOUT)/$(TOP).def
	scripts/scan_sim.sh $(LAYOUT)/$(TOP).v $(STITCH_LOG) $(OWN)/scan

# the check must reject a netlist with chain 3 cut in the middle
scan-sim-fault: $(LAYOUT)/$(TOP).def
	mkdir -p $(OWN)/scan-fault
	python3 scripts/scan_chains.py $(LAYOUT)/$(TOP).v --stitch-log $(STITCH_LOG) --plusargs /dev/null \
	  --order $(OWN)/scan-fault/good.order --report $(OWN)/scan-fault/good.rpt > /dev/null || true
	python3 scripts/break_chain.py $(LAYOUT)/$(TOP).v $(OWN)/scan-fault/good.order 3 $(OWN)/scan-fault/cut.v
	scripts/scan_sim.sh $(OWN)/scan-fault/cut.v $(STITCH_LOG) $(OWN)/scan-fault > $(OWN)/scan-fault/check.log 2>&1; \
	  status=$$?; grep -E "FAIL|chain 3" $(OWN)/scan-fault/check.log; test $$status -eq 1 \
	  && grep -q "^FAIL chain 3" $(OWN)/scan-fault/chains.rpt && grep -q "chain 3: .* bits wrong" $(OWN)/scan-fault/sim.log

# a planted fault for sign-off: chain 3 of the final netlist cut in the middle, in place
plant-cut-chain:
	mkdir -p $(OWN)/plant
	python3 scripts/scan_chains.py $(LAYOUT)/$(TOP).v --stitch-log $(STITCH_LOG) --plusargs /dev/null \
	  --order $(OWN)/plant/good.order --report $(OWN)/plant/good.rpt > /dev/null || true
	python3 scripts/break_chain.py $(LAYOUT)/$(TOP).v $(OWN)/plant/good.order 3 $(OWN)/plant/cut.v
	mv $(OWN)/plant/cut.v $(LAYOUT)/$(TOP).v

.PHONY: scan-sim scan-sim-fault plant-cut-chain

# the top-level testbench at four, five and six lanes, every record compared with the model
lanes:
	status=0; for count in 4 5 6; do tests/lanes/run.sh $$count || status=1; done; exit $$status

.PHONY: lanes

# the top-level testbench with a pixel source that lowers pix_valid between offers, at three and five lanes
PACING ?= build/pacing

pacing:
	status=0; for count in 3 5; do PACING_WORK=$(PACING)/$$count tests/pacing/run.sh $$count || status=1; done; exit $$status

# release 1.4's ingest takes beats 1 to 1,023 of a tile from such a source and never beat 1,024, at every
# period and phase, so the run must fail with that hang
pacing-release-1.4:
	mkdir -p $(PACING)/release-1.4
	git show $(RELEASE_1_4_COMMIT):rtl/pam_ingest.sv > $(PACING)/release-1.4/pam_ingest.sv
	PACING_WORK=$(PACING)/release-1.4 tests/pacing/run.sh 3 $(PACING)/release-1.4/pam_ingest.sv \
	  > $(PACING)/release-1.4/check.log 2>&1; status=$$?; cat $(PACING)/release-1.4/check.log; test $$status -eq 1 \
	  && grep -q "^BENCH FAIL period 2, phase 0: tile 0 (case 2) gave no record within 10048 clk cycles, 1023 of 1024 beats taken" \
	    $(PACING)/release-1.4/sim.log \
	  && test $$(grep -c "^PATTERN period .*: FAIL tile 0 (case [0-9]*) gave no record within [0-9]* clk cycles, 1023 of 1024 beats taken" \
	    $(PACING)/release-1.4/sim.log) -eq 12
	@echo "PASS pacing-release-1.4: the run fails on release 1.4's ingest with the hang, as it must"

.PHONY: pacing pacing-release-1.4

# release 1.4's normalizer compared out_valid with in_valid ten edges back from the first edge out of reset, so
# its assertion fires after a short clk reset; the short-reset unit bench must fail on that alone
UNIT_FAULTS := build/unit-faults

normalizer-reset-release-1.4:
	rm -rf $(UNIT_FAULTS)/normalizer-reset && mkdir -p $(UNIT_FAULTS)/normalizer-reset
	git show $(RELEASE_1_4_COMMIT):rtl/pam_normalizer.sv > $(UNIT_FAULTS)/normalizer-reset/pam_normalizer.sv
	tests/unit/run.sh pam_normalizer_reset "$(RTL_SIM)" $(UNIT_FAULTS)/normalizer-reset \
	  > $(UNIT_FAULTS)/normalizer-reset/check.log 2>&1; status=$$?; grep -m 2 "fixed_latency" $(UNIT_FAULTS)/normalizer-reset/check.log; \
	  test $$status -eq 1 && grep -q "fixed_latency" $(UNIT_FAULTS)/normalizer-reset/check.log \
	  && grep -q "^BENCH PASS" $(UNIT_FAULTS)/normalizer-reset/check.log
	@echo "PASS normalizer-reset-release-1.4: the assertion fails on release 1.4's normalizer after a short reset, as it must"

# release 1.4's front end sampled busy once after an hclk reset, and from 7 ns of delay between the two sides
# its first transfer can be completed by the withdrawn one
hold-back-release-1.4:
	rm -rf $(UNIT_FAULTS)/hold-back && mkdir -p $(UNIT_FAULTS)/hold-back
	git show $(RELEASE_1_4_COMMIT):rtl/pam_ahb.sv > $(UNIT_FAULTS)/hold-back/pam_ahb.sv
	tests/unit/run.sh pam_hold_back "$(RTL_SIM)" $(UNIT_FAULTS)/hold-back > $(UNIT_FAULTS)/hold-back/check.log 2>&1; \
	  status=$$?; grep -E "^(smallest|largest|BENCH)" $(UNIT_FAULTS)/hold-back/check.log; \
	  test $$status -eq 1 && grep -q "^smallest failing delay 7 ns" $(UNIT_FAULTS)/hold-back/check.log
	@echo "PASS hold-back-release-1.4: the bench fails on release 1.4's front end from 7 ns, as it must"

# with the request's address and control loaded in the address phase, a withdrawn request that the clk side
# takes up late performs a write that the manager never issued
hold-back-fault:
	rm -rf $(UNIT_FAULTS)/request-registers && mkdir -p $(UNIT_FAULTS)/request-registers
	cp -r rtl $(UNIT_FAULTS)/request-registers/
	patch -p1 --forward --no-backup-if-mismatch -d $(UNIT_FAULTS)/request-registers < tests/faults/request_registers.patch
	tests/unit/run.sh pam_hold_back "$(RTL_SIM)" $(UNIT_FAULTS)/request-registers/rtl \
	  > $(UNIT_FAULTS)/request-registers/check.log 2>&1; status=$$?; \
	  grep -E "^(smallest|largest|BENCH)" $(UNIT_FAULTS)/request-registers/check.log; \
	  test $$status -eq 1 && grep -q "^BENCH FAIL .*, [1-9][0-9]* stray writes" $(UNIT_FAULTS)/request-registers/check.log
	@echo "PASS hold-back-fault: the bench finds the stray writes, as it must"

.PHONY: normalizer-reset-release-1.4 hold-back-release-1.4 hold-back-fault

# the refit accuracy run, which judges records against true positions, on this RTL and on release 1.0's
# refit, where it must fail
accuracy:
	tests/accuracy/run.sh build/accuracy/current

accuracy-release-1.0: $(RELEASE_1_3_RTL)/pam.sv
	mkdir -p build/accuracy/release-1.0
	git show $(RELEASE_COMMIT):rtl/pam_refit.sv > build/accuracy/release-1.0/pam_refit.sv
	tests/accuracy/run.sh build/accuracy/release-1.0 build/accuracy/release-1.0/pam_refit.sv $(RELEASE_1_3_RTL) \
	  > build/accuracy/release-1.0/check.log 2>&1; status=$$?; cat build/accuracy/release-1.0/check.log; \
	  test $$status -eq 1 && grep -q "^BENCH FAIL 10 of 38 fits off the true position" build/accuracy/release-1.0/check.log
	@echo "PASS accuracy-release-1.0: the run fails on release 1.0's refit, as it must"

.PHONY: accuracy accuracy-release-1.0

# the refit_idle run, whose STATUS reads meet every clk cycle of the refit hand-over, and the assertion that
# engine_idle is 0 while a tile is in the engine, on this RTL and on release 1.2's sequencer, where both must fail
idle:
	tests/idle/run.sh build/idle/current

idle-release-1.2: $(RELEASE_1_3_RTL)/pam.sv
	mkdir -p build/idle/release-1.2
	git show $(RELEASE_1_2_COMMIT):rtl/pam_sequencer.sv > build/idle/release-1.2/pam_sequencer.sv
	tests/idle/run.sh build/idle/release-1.2 build/idle/release-1.2/pam_sequencer.sv $(RELEASE_1_3_RTL) \
	  > build/idle/release-1.2/check.log 2>&1; status=$$?; cat build/idle/release-1.2/check.log; \
	  test $$status -eq 1 && grep -q "^BENCH FAIL STATUS.IDLE 1 before the record of tile 14 reached the result port" build/idle/release-1.2/check.log \
	  && grep -q "^busy_never_idle failed 13 times" build/idle/release-1.2/check.log
	@echo "PASS idle-release-1.2: the run and the assertion fail on release 1.2's sequencer, as they must"

.PHONY: idle idle-release-1.2

# survivor 3 of sign-off's mutant draw: the coarse memory's read_pending stuck at 1 opens the read-data
# register's gate every cycle, which changes no output; the SRAM unit bench must see its clock run
SRAM_GATE_FAULT := build/sram-gate-fault

sram-gate-fault:
	rm -rf $(SRAM_GATE_FAULT) && mkdir -p $(SRAM_GATE_FAULT)/tests
	cp -r rtl design.json $(SRAM_GATE_FAULT)/
	cp -r tests/unit $(SRAM_GATE_FAULT)/tests/
	sed -i "s/read_pending <= enable \& ~write;/read_pending <= 1'b1;/" $(SRAM_GATE_FAULT)/rtl/pam_sram_64x64.sv
	grep -q "read_pending <= 1'b1;" $(SRAM_GATE_FAULT)/rtl/pam_sram_64x64.sv
	$(SRAM_GATE_FAULT)/tests/unit/run.sh pam_sram > $(SRAM_GATE_FAULT)/check.log 2>&1; status=$$?; \
	  grep -m 2 "read-data clock" $(SRAM_GATE_FAULT)/check.log; test $$status -ne 0 \
	  && grep -q "read-data clock 1 ran at" $(SRAM_GATE_FAULT)/check.log
	@echo "PASS sram-gate-fault: the SRAM bench sees the read-data clock run without a read, as it must"

.PHONY: sram-gate-fault

# survivor 107 of sign-off's mutant draw: the sequencer's second centre register loaded at every edge of
# its gated clock changes a record only where the second coarse candidate lies at x = 8 and its middle
# centre must clamp to 15; a tile found for that case must pass with this RTL and fail with the mutant
CENTRE := build/centre
CENTRE_FAULT := build/centre-fault

centre:
	tests/centre/run.sh $(CENTRE)

centre-fault:
	rm -rf $(CENTRE_FAULT) && mkdir -p $(CENTRE_FAULT)
	cp -r rtl $(CENTRE_FAULT)/
	patch -p1 --forward --no-backup-if-mismatch -d $(CENTRE_FAULT) < tests/faults/centre_load.patch
	tests/centre/run.sh $(CENTRE_FAULT)/work $(CENTRE_FAULT)/rtl > $(CENTRE_FAULT)/check.log 2>&1; status=$$?; \
	  grep -E "^(ERROR|BENCH|FAIL|PASS)" $(CENTRE_FAULT)/check.log | head -4; test $$status -ne 0 \
	  && grep -q "record 12 (case 34, template set 0): design 00e907a0b00c4000, model 010c05d0c00c0000" $(CENTRE_FAULT)/check.log
	@echo "PASS centre-fault: the edge-centre tile's record differs with the centre register loaded at every edge, as it must"

.PHONY: centre centre-fault

# the coarse memory is enabled for 88 of each tile's 100 coarse read requests in the workload run, and the
# count fails with the memory enabled for every request
READS ?= build/reads
READS_FAULT ?= build/reads-fault

coarse-reads:
	tests/reads/run.sh $(READS)

coarse-reads-fault:
	rm -rf $(READS_FAULT) && mkdir -p $(READS_FAULT)
	cp -r rtl $(READS_FAULT)/
	patch -p1 --forward --no-backup-if-mismatch -d $(READS_FAULT) < tests/faults/coarse_used.patch
	tests/reads/run.sh $(READS_FAULT)/work $(READS_FAULT)/rtl > $(READS_FAULT)/check.log 2>&1; status=$$?; \
	  grep -E "^(ERROR|BENCH|COARSE|FAIL|PASS)" $(READS_FAULT)/check.log | head -4; test $$status -ne 0 \
	  && grep -q "^FAIL coarse-reads: 1600 enabled coarse reads for 16 tiles, not 1408" $(READS_FAULT)/check.log
	@echo "PASS coarse-reads-fault: the count fails with the coarse memory enabled for every read request, as it must"

.PHONY: coarse-reads coarse-reads-fault

# every run of the top-level testbench with release 1.3's RTL bound beside this RTL, the two compared at
# every output port
SHADOW := build/shadow
SHADOW_FAULT := build/shadow-fault

shadow:
	tests/shadow/run.sh --work $(SHADOW)

# the comparison must catch bit 33 of res_data left unloaded when a record leaves a full result buffer,
# which the long_stall run meets once, and ahb_hrdata loaded on reads only, which the testbench itself passes
shadow-fault:
	rm -rf $(SHADOW_FAULT) && mkdir -p $(SHADOW_FAULT)/result $(SHADOW_FAULT)/ahb
	cp -r rtl $(SHADOW_FAULT)/result/
	cp -r rtl $(SHADOW_FAULT)/ahb/
	patch -p1 --forward --no-backup-if-mismatch -d $(SHADOW_FAULT)/result < tests/faults/result_data_load.patch
	patch -p1 --forward --no-backup-if-mismatch -d $(SHADOW_FAULT)/ahb < tests/faults/ahb_read_data_load.patch
	tests/shadow/run.sh --rtl $(SHADOW_FAULT)/result/rtl --work $(SHADOW_FAULT)/result --test +test=long_stall \
	  > $(SHADOW_FAULT)/result/check.log 2>&1; status=$$?; cat $(SHADOW_FAULT)/result/check.log; test $$status -eq 1 \
	  && grep -q "^SHADOW MISMATCH at 288760.500 ns: res_data working fa0f0b7dfb010000, release 1.3 fa0f0b7ffb010000" \
	    $(SHADOW_FAULT)/result/check.log \
	  && grep -q "^FAIL +test=long_stall, 1 mismatches" $(SHADOW_FAULT)/result/check.log
	tests/shadow/run.sh --rtl $(SHADOW_FAULT)/ahb/rtl --work $(SHADOW_FAULT)/ahb --test +test=registers \
	  > $(SHADOW_FAULT)/ahb/check.log 2>&1; status=$$?; cat $(SHADOW_FAULT)/ahb/check.log; test $$status -eq 1 \
	  && grep -q "^SHADOW MISMATCH at 107893.300 ns: ahb_hrdata working 948e8781, release 1.3 5041030a" \
	    $(SHADOW_FAULT)/ahb/check.log \
	  && grep -q "^FAIL +test=registers, [0-9]* mismatches" $(SHADOW_FAULT)/ahb/check.log
	@echo "PASS shadow-fault: the comparison reports both planted faults, as it must"

.PHONY: shadow shadow-fault

# the two surviving mutants of the last draw, each proved equal to the RTL in a miter
FORMAL := $(OWN)/formal
FORMAL_CASES ?= mutant16 mutant112

formal:
	tests/formal/run.sh $(FORMAL) $(FORMAL_CASES)

# the proofs must give counterexamples for a port release without the core term and an inverted group term
formal-fault:
	mkdir -p $(FORMAL)-fault
	tests/formal/run.sh $(FORMAL)-fault reset_sync_core lane_group > $(FORMAL)-fault/check.log 2>&1; \
	  status=$$?; cat $(FORMAL)-fault/check.log; test $$status -eq 1 \
	  && grep -q "^FAIL reset_sync_core: func:FAIL" $(FORMAL)-fault/check.log \
	  && grep -q "^FAIL lane_group: .*search:FAIL" $(FORMAL)-fault/check.log

# the watch of the reset sequencing flip-flops must reject a shift of zeros alone
scan-sim-zeros: $(LAYOUT)/$(TOP).def
	mkdir -p $(OWN)/scan-zeros
	scripts/scan_sim.sh $(LAYOUT)/$(TOP).v $(STITCH_LOG) $(OWN)/scan-zeros +zeros > $(OWN)/scan-zeros/check.log 2>&1; \
	  status=$$?; grep -E "hold|FAIL" $(OWN)/scan-zeros/check.log; test $$status -eq 1 \
	  && grep -q "^PASS structure" $(OWN)/scan-zeros/chains.rpt \
	  && grep -q "hold u_reset_sync.core_q: .* never 1" $(OWN)/scan-zeros/sim.log

.PHONY: formal formal-fault scan-sim-zeros

xcheck: $(LAYOUT)/$(TOP).def
	status=0; \
	scripts/xcheck.sh rtl $(OWN)/xcheck/rtl $(RTL_FILES) || status=1; \
	scripts/xcheck.sh gate $(OWN)/xcheck/netlist $(LAYOUT)/$(TOP).v || status=1; \
	exit $$status

# the check must reject RTL whose result buffer count has no reset
xcheck-fault:
	rm -rf $(OWN)/xcheck-fault
	python3 scripts/drop_reset.py --out $(OWN)/xcheck-fault/rtl --file rtl/pam_result.sv --line "count <= '0;" $(RTL_FILES)
	scripts/xcheck.sh rtl $(OWN)/xcheck-fault $$(cat $(OWN)/xcheck-fault/rtl/sources.f) > $(OWN)/xcheck-fault/check.log 2>&1; \
	  status=$$?; grep -m 3 -E "FAIL|res_valid is" $(OWN)/xcheck-fault/check.log; test $$status -eq 1 \
	  && grep -q "res_valid is x" $(OWN)/xcheck-fault/sim.log

# survivor 0 of sign-off's mutant draw: the sequencer's winner_held without its reset passes the testbench,
# whose two-state start chose 0 for it; the four-state run from X must reject it
winner-reset-fault:
	rm -rf $(OWN)/winner-reset-fault
	python3 scripts/drop_reset.py --out $(OWN)/winner-reset-fault/rtl --file rtl/pam_sequencer.sv --line "winner_held   <= 1'b0;" $(RTL_FILES)
	scripts/xcheck.sh rtl $(OWN)/winner-reset-fault $$(cat $(OWN)/winner-reset-fault/rtl/sources.f) > $(OWN)/winner-reset-fault/check.log 2>&1; \
	  status=$$?; grep -m 2 -E "FAIL|is [0-9A-Fa-f]*X" $(OWN)/winner-reset-fault/check.log; test $$status -eq 1 \
	  && grep -q "FAIL xcheck rtl" $(OWN)/winner-reset-fault/check.log

.PHONY: xcheck xcheck-fault winner-reset-fault

# every step runs, whatever the one before it gave, and the last line fails if any did
SIGNOFF_STEPS := $(OWN)/signoff_steps.txt

SIGNOFF_ARGS ?=
OWN_CHECKS := scan-sim xcheck balance-check check check-lef check-lef-release check-liberty check-slack check-spef

signoff:
	@mkdir -p $(OWN) && rm -f $(SIGNOFF_STEPS)
	$(MAKE) synth gds previous views measure paths fill-timing decap-report picture; echo "layout $$?" >> $(SIGNOFF_STEPS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); echo "signoff $$?" >> $(SIGNOFF_STEPS)
	for check in $(OWN_CHECKS); do $(MAKE) $$check; echo "$$check $$?" >> $(SIGNOFF_STEPS); done
	@awk '{ print ($$2 == 0 ? "PASS " : "FAIL ") $$1 } $$2 != 0 { failed++ } END { exit (NR != $(words layout signoff $(OWN_CHECKS)) || failed > 0) }' $(SIGNOFF_STEPS)

.PHONY: signoff
