# commands of the synthesis, layout and equivalence tools; the top-level Makefile holds no tool name

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
VIEWER := openroad

# synthesis: the environment carries TOP, LANES, THREADS, SDC, RTL_FILES, SLOW_LIBS, TECH_LEF, CELL_LEFS, SYNTH_OUT
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# reference for equivalence: $(call REFERENCE_RUN,output,removed ports)
REFERENCE_RUN = $(SYNTH_TOOL) ref --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	$(foreach port,$(2),--remove-port $(port)) --findings $(1).findings -o $(1) $(RTL_FILES)

# one layout stage: $(call LAYOUT_RUN,script)
LAYOUT_RUN = $(LAYOUT_TOOL) -exit $(1)

# equivalence of a placed netlist with the RTL: $(call EQUIV_RUN,folder,netlist)
EQUIV_RUN = python3 tools/equiv.py --folder $(1) --netlist $(2) --top $(TOP) --lanes $(LANES) \
	--threads $(THREADS) --stages $(SYNTH_OUT)/stages --libs "$(SLOW_LIBS)" --rtl "$(SOURCE_FILES)"

# openroad reads DEF only, for pictures and the floorplan check
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash $(1)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash -gui $(1)

# the static timer that reads the routed netlist for the balance report
TIMER := sta

# four-state simulation from X: the SRAM models run in their functional form, and a gate netlist
# runs without the cells' specify blocks, so with zero delay
SIM_TOOL := poppy
RTL_SIM = $(SIM_TOOL) sim --threads $(THREADS) --timescale 1ns/1ps -DFUNCTIONAL
GATE_SIM = $(SIM_TOOL) sim --threads $(THREADS) --timescale 1ns/1ps -DFUNCTIONAL -nospecify
export RTL_SIM GATE_SIM

# power of a placed netlist on a gate-level run of the workload; the open timer stands in for the layout
# tool here, whose power on a clocked flip-flop came out at half of sign-off's from the same run
POWER_RUN = $(VIEWER) -exit -no_splash -threads $(THREADS)
export POWER_RUN
