# synthesis: $(call synthesize,TOP,FILE_LIST,SDC,OUT,MORE_WORDS)
synthesize = gatesyn tools/synth.tcl top=$(1) files=$(2) sdc=$(3) out=$(4) threads=$(THREADS) $(5) \
	> $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# reference of the RTL for equivalence: $(call reference,TOP,FILE_LIST,OUT,MORE_WORDS)
reference = gatesyn ref --top $(1) $(addprefix --lib ,$(SS_LIBS)) --threads $(THREADS) \
	--remove-port scan_out --findings $(3).findings -o $(3) -f $(2) $(4)

# layout flow through global placement: $(call layout,CONFIG,TARGET)
ROUTER = $(shell command -v laypnr)
layout = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
	OPENROAD_EXE=$(ROUTER) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(abspath $(2))

# equivalence of a layout netlist with the reference: $(call equivalence,JOB_FOLDER)
equivalence = cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1 \
	|| { tail -5 run.log; exit 1; }
equivalence_job = python3 tools/equivalence_job.py $(addprefix --lib ,$(SS_LIBS)) --threads $(THREADS)

# a macro defined for every source of a simulation, among its files: $(call simulator_define,NAME=VALUE)
simulator_define = +define+$(1)

# simulation of one testbench run: $(call simulate,TOP,FILES,PLUSARGS,LOG)
simulate = poppy sim --threads $(THREADS) --top $(1) $(2) $(3) > $(4) 2>&1 \
	&& tail -1 $(4) | grep -qx 'BENCH PASS' || { tail -5 $(4); exit 1; }

# tile layout after global placement: $(call layout_from_placement,CONFIG,RESULTS,TARGET)
# The synthesized netlist and its SDC are taken as old, so the flow goes on from the stages
# already built instead of redoing every stage.
layout_from_placement = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
	OPENROAD_EXE=$(ROUTER) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	-o $(abspath $(2))/1_2_yosys.v -o $(abspath $(2))/1_2_yosys.sdc $(abspath $(3))

# one layout script in a session of its own: $(call layout_script,SCRIPT,LOG)
layout_script = $(ROUTER) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# own checks in the simulator, two threads each
CHECK_THREADS = 2
KIT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

# scan shift of a netlist, with {top} and {files} filled in by the script
shift_simulator = poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify \
	$(addprefix -v ,$(KIT_CELL_MODELS)) --top {top} {files}

# four-state run from an unknown start: $(call simulate_x,TOP,FILES,LOG)
simulate_x = poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --top $(1) $(2) > $(3) 2>&1 \
	&& tail -1 $(3) | grep -qx 'RESET X PASS' || { tail -20 $(3); exit 1; }

# top layout after global placement: $(call top_layout_from_placement,CONFIG,RESULTS,TARGET)
# The router's repair also buffers nets against crosstalk, which no limit asks for. At a top those
# buffers fill the routing tracks, so top_parts.tcl turns that part off when resizing starts.
top_layout_from_placement = $(call layout_from_placement,$(1),$(2),$(3)) PRE_RESIZE_TCL=$(abspath tools/top_parts.tcl)

# one testbench run whose log is read by a script, with no check of its last line:
# $(call simulate_log,TOP,FILES,PLUSARGS,LOG)
simulate_log = poppy sim --threads $(CHECK_THREADS) --top $(1) $(2) $(3) > $(4) 2>&1 || { tail -5 $(4); exit 1; }

# named steps of the layout flow on results already in place: $(call layout_steps,CONFIG,STEPS)
layout_steps = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
	OPENROAD_EXE=$(ROUTER) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(2) PRE_RESIZE_TCL=$(abspath tools/top_parts.tcl)

# the lane word of synthesis in the reference's options: lanes=N sets the parameter DEPOSIT_LANES of
# the top, define=NAME=VALUE defines a macro of the sources: $(call reference_lanes,WORD)
reference_lanes = $(if $(filter define=%,$(1)),-D $(patsubst define=%,%,$(1)),-G DEPOSIT_LANES=$(patsubst lanes=%,%,$(1)))

# reference of a top whose tiles and memories are compared at their pins:
# $(call box_reference,TOP,FILE_LIST,OUT,MACRO_LIBS,BOX,LANE_WORD)
box_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(SS_LIBS) $(4)) --blackbox $(5) --threads $(THREADS) \
	--remove-port scan_out --remove-port scan_apb_out $(call reference_lanes,$(6)) --findings $(3).findings -o $(3) -f $(2) \
	> $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
