# functional ECO of release 1.2 on the routed top of release 1.1
# The frozen sources stay as they are; the patches in eco/ are applied to a copy, whose cases are
# written again by its own model.
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
# applied in this order, each on the result of those before it
ECO_PATCHES = $(addprefix eco/,model.patch rtl.patch tb.patch tile_lanes.patch tile_lanes_bench.patch)
ECO_FROZEN = $(sort $(wildcard rtl/* model/*.py tb/* tests/cases/*))

.PHONY: eco-src eco-synth eco-layout

$(ECO_SRC)/inputs.sum: FORCE
	$(call write_stamp,$(ECO_FROZEN) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $@
	cp -r rtl model tb tests $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$file || exit 1; done
	cd $(ECO_SRC) && python3 model/make_cases.py > cases.log
	touch $@

eco-src: $(ECO_SRC)/applied

# synthesis of the patched top, with the same script, tile views and words as the base but for the
# lane count, which the patched sources take as a define
ECO_RTL = $(call json_list,designs/pmd_top_eco.json,["files"])
ECO_SYNTH_WORDS = reset=rst_n$(comma)presetn $(PATCHED_LANE_WORD) $(TOP_BOX_WORDS)
ECO_SYNTH = $(ECO_BUILD)/synth

$(ECO_SYNTH)/inputs.sum: $(ECO_SRC)/applied FORCE | views-tile
	$(call write_stamp,$(ECO_RTL) $(TILE_BOX_VIEWS) constraints/pmd_top.func.sdc tools/synth.tcl tools/tools.mk,$(ECO_SYNTH_WORDS))

$(ECO_SYNTH)/pmd_top.v: $(ECO_SYNTH)/inputs.sum
	printf '%s\n' $(ECO_RTL) > $(ECO_SYNTH)/files.f
	$(call synthesize,pmd_top,$(ECO_SYNTH)/files.f,constraints/pmd_top.func.sdc,$(ECO_SYNTH),$(ECO_SYNTH_WORDS))

eco-synth: $(ECO_SYNTH)/pmd_top.v

# the patch: new and changed registers of the patched netlist, with their cones
ECO_NEW_REGISTERS = 112
ECO_PATCH = $(ECO_BUILD)/patch.tcl
TOP_MACRO_LEFS = $(KIT_LEFS)/fakeram_256x128.lef $(KIT_LEFS)/fakeram7_256x32.lef $(TILE_VIEWS)/pmd_tile.lef

$(ECO_PATCH): $(ECO_SYNTH)/pmd_top.v $(TOP_FINAL) scripts/eco_cones.py
	python3 scripts/eco_cones.py $(TOP_RESULTS)/1_2_yosys.v $(ECO_SYNTH)/pmd_top.v $(addprefix --lef ,$(TOP_MACRO_LEFS)) \
		--expect-new $(ECO_NEW_REGISTERS) --out $@.new > $(ECO_BUILD)/patch.log || { cat $(ECO_BUILD)/patch.log; exit 1; }
	mv $@.new $@
	head -1 $(ECO_BUILD)/patch.log

# the ECO on 1.1's routed top, then the base flow's final report and GDS
ECO_FLOW = $(ECO_BUILD)/flow
ECO_RESULTS = $(ECO_FLOW)/results/asap7/pmd_top/base
ECO_REPORTS = $(ECO_FLOW)/reports/asap7/pmd_top/base
ECO_SCRIPTS = $(addprefix flow/pmd_top_eco/,eco.tcl procs.tcl patch.tcl place.tcl scan.tcl fill.tcl hold.tcl)
# chain lengths of the frozen tile of 1.1, as its scan shift run traces them
ECO_TILE_CHAINS = 987 987 987 986
# new loads further than this from their register get a buffer beside it
ECO_BUFFER_UM = 10
# new flops on one leaf of the free clock at most
ECO_LEAF_SINKS = 2
# hold slack kept on the new flops' pins at the fast corner, in ps
ECO_HOLD_PS = 5
ECO_FLOW_ENV = WORK_HOME=$(abspath $(ECO_FLOW)) SYNTH_NETLIST_FILES=$(abspath $(TOP_BUILD))/synth/pmd_top.v \
	TILE_BUILD_DIR=$(abspath $(TILE_BUILD))

ECO_ENV = ECO_PLATFORM=$(FLOW_HOME)/platforms/asap7 ECO_TILE_LIB=$(TILE_VIEWS)/pmd_tile_slow.lib \
	ECO_TILE_FAST_LIB=$(TILE_VIEWS)/pmd_tile_fast.lib ECO_START=$(TOP_RESULTS)/6_final.odb \
	ECO_SDC=constraints/pmd_top.func.sdc ECO_PATCH=$(ECO_PATCH) ECO_OUT=$(ECO_RESULTS) \
	ECO_TILE_CHAINS="$(ECO_TILE_CHAINS)" ECO_BUFFER_UM=$(ECO_BUFFER_UM) ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) \
	ECO_HOLD_PS=$(ECO_HOLD_PS)

$(ECO_BUILD)/layout.sum: FORCE
	$(call write_stamp,$(ECO_SCRIPTS) $(ECO_PATCH) $(TOP_RESULTS)/6_final.odb constraints/pmd_top.func.sdc,$(ECO_TILE_CHAINS) $(ECO_BUFFER_UM) $(ECO_LEAF_SINKS) $(ECO_HOLD_PS))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PATCH) $(ECO_BUILD)/layout.sum
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_FLOW)/logs/asap7/pmd_top/base
	$(ECO_ENV) ECO_STAGE=routed ECO_FILL_PREFIX=ECO_FILL_ $(call layout_script,flow/pmd_top_eco/eco.tcl,$(ECO_FLOW)/eco.log)
	$(ECO_ENV) ECO_FILL_PREFIX=ECO_HOLD_FILL_ $(call layout_script,flow/pmd_top_eco/hold.tcl,$(ECO_FLOW)/hold.log)
	grep -h '^eco:' $(ECO_FLOW)/eco.log $(ECO_FLOW)/hold.log
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW_ENV) $(call layout_steps,flow/pmd_top/route.mk,do-6_report do-gds) \
		> $(ECO_FLOW)/final.log 2>&1 || { grep -B2 -A8 -m3 'rror' $(ECO_FLOW)/final.log; exit 1; }
	python3 scripts/gds_fixed_date.py $@
	cat $(ECO_REPORTS)/6_final_figures.rpt

eco-layout: $(ECO_RESULTS)/6_final.gds

# the ECO's sign-off and the own checks on its layout, with the tile of 1.1 inside
ECO_CHECKS ?= build/checks/eco

.PHONY: eco-function signoff-eco flat-timing-eco clock-figures-eco tile-ports-eco ir-split-eco scan-shift-eco \
	reset-x-eco

eco-function: eco-src
	signoff run signoff/pmd_top_eco.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/pmd_top_eco.function

signoff-eco: eco-src eco-synth eco-layout
	signoff run signoff/pmd_top_eco.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/pmd_top_eco

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RESULTS=$(ECO_RESULTS) FLAT_BUILD=$(ECO_CHECKS)/flat

clock-figures-eco:
	$(MAKE) --no-print-directory clock-figures CLOCK_TOP_RESULTS=$(ECO_RESULTS) CLOCK_BUILD=$(ECO_CHECKS)/clock

tile-ports-eco:
	$(MAKE) --no-print-directory tile-ports PORTS_TOP_RESULTS=$(ECO_RESULTS) PORTS_BUILD=$(ECO_CHECKS)/tile_ports

ir-split-eco:
	$(MAKE) --no-print-directory ir-split IR_TOP_REPORT=$(SIGNOFF_OUT)/pmd_top_eco/report.json \
		IR_TOP_CONFIG=signoff/pmd_top_eco.toml

scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v CHECKS_BUILD=$(ECO_CHECKS)

reset-x-eco: eco-src
	$(MAKE) --no-print-directory reset-x TOP_RTL="$(ECO_RTL)" CHECKS_BUILD=$(ECO_CHECKS)

# the new cells on the routed top: all of them, and the readout's channel between u_tile5 and u_tile6
ECO_PICTURE_AREA = 118 20 152 100
eco_picture = PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_CELLS=$(ECO_BUILD)/eco_cells.txt \
	PICTURE=$(1) PICTURE_RESOLUTION=$(2) $(3) QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash -exit flow/pmd_top_eco/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 \
	|| { tail -20 $(ECO_BUILD)/picture.log; exit 1; }

.PHONY: picture-eco overflow-eco

picture-eco: $(ECO_RESULTS)/6_final.gds
	awk '/^COMPONENTS/,/^END COMPONENTS/' $(ECO_RESULTS)/6_final.def \
		| awk '$$1 == "-" && $$2 ~ /^(u_readout\.[b-g]_node|u_readout\.brick_node|eco_)/ { print $$2 }' > $(ECO_BUILD)/eco_cells.txt
	test -s $(ECO_BUILD)/eco_cells.txt
	$(call eco_picture,$(ECO_BUILD)/eco_cells.png,0.25,)
	$(call eco_picture,$(ECO_BUILD)/eco_cells_zoom.png,0.06,PICTURE_AREA="$(ECO_PICTURE_AREA)")

# global-route overflow over the placed cells of 1.1's routed top and of the ECO, routed afresh
.PHONY: overflow-eco

overflow-eco: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_CHECKS)/overflow
	OVERFLOW_ODB=$(TOP_RESULTS)/6_final.odb OVERFLOW_REPORT=$(ECO_CHECKS)/overflow/base.rpt \
		$(call layout_script,scripts/route_overflow.tcl,$(ECO_CHECKS)/overflow/base.log)
	OVERFLOW_ODB=$(ECO_RESULTS)/6_final.odb OVERFLOW_REPORT=$(ECO_CHECKS)/overflow/eco.rpt \
		$(call layout_script,scripts/route_overflow.tcl,$(ECO_CHECKS)/overflow/eco.log)
	@for run in base eco; do \
		grep -A11 'Final congestion report' $(ECO_CHECKS)/overflow/$$run.log | grep -q '^Total' \
			|| { echo "overflow: no congestion report in $$run.log"; exit 1; }; \
		echo "$$run: $$(grep -A11 'Final congestion report' $(ECO_CHECKS)/overflow/$$run.log | grep '^Total')"; \
	done

# the readout's maximum gates before and after the ECO: gating check, registers, clock, launch
.PHONY: max-gates-eco

max_gates = GATES_CORNER=$(1) GATES_PLATFORM=$(FLOW_HOME)/platforms/asap7 GATES_TILE_VIEW=$(TILE_VIEWS)/pmd_tile_$(2).lib \
	GATES_TOP_NETLIST=$(3)/6_final.v GATES_TOP_SPEF=$(3)/6_final.spef GATES_SDC=constraints/pmd_top.func.sdc \
	GATES_REPORT=$(ECO_CHECKS)/max_gates/$(4)_$(1).rpt \
	$(call layout_script,scripts/max_gates.tcl,$(ECO_CHECKS)/max_gates/$(4)_$(1).log)

max-gates-eco: THREADS = 2
max-gates-eco: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_CHECKS)/max_gates
	$(call max_gates,SS,slow,$(TOP_RESULTS),base)
	$(call max_gates,FF,fast,$(TOP_RESULTS),base)
	$(call max_gates,SS,slow,$(ECO_RESULTS),eco)
	$(call max_gates,FF,fast,$(ECO_RESULTS),eco)
	@for run in base eco; do echo "== $$run"; cat $(ECO_CHECKS)/max_gates/$${run}_SS.rpt $(ECO_CHECKS)/max_gates/$${run}_FF.rpt; done

# worst paths into the added and rewired registers, on 1.1's top and on the ECO
.PHONY: paths-eco

eco_paths = PATHS_CORNER=$(1) PATHS_PLATFORM=$(FLOW_HOME)/platforms/asap7 PATHS_TILE_VIEW=$(TILE_VIEWS)/pmd_tile_$(2).lib \
	PATHS_TOP_NETLIST=$(3)/6_final.v PATHS_TOP_SPEF=$(3)/6_final.spef PATHS_SDC=constraints/pmd_top.func.sdc \
	PATHS_NEW=$(5) PATHS_REPORT=$(ECO_CHECKS)/paths/$(4)_$(1).rpt \
	$(call layout_script,scripts/eco_paths.tcl,$(ECO_CHECKS)/paths/$(4)_$(1).log)

paths-eco: THREADS = 2
paths-eco: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_CHECKS)/paths
	$(call eco_paths,SS,slow,$(TOP_RESULTS),base,0)
	$(call eco_paths,FF,fast,$(TOP_RESULTS),base,0)
	$(call eco_paths,SS,slow,$(ECO_RESULTS),eco,1)
	$(call eco_paths,FF,fast,$(ECO_RESULTS),eco,1)
	@cat $(addprefix $(ECO_CHECKS)/paths/,base_SS.rpt base_FF.rpt eco_SS.rpt eco_FF.rpt)

# Paths through the ports whose Liberty arcs moved most between 1.1's top and the ECO, at SS on both
# layouts, with the clock expanded, under the constraints of the timing views: the evidence for the
# causes that the integration notes give
PORT_PATHS_OUT = rd_data[80] rd_data[99] rd_valid rd_last scan_out[4] scan_out[20] scan_out[24]
PORT_PATHS_SETUP = rst_n scan_apb_in rd_ready
PORT_PATHS_HOLD = scan_apb_in rd_ready scan_en

.PHONY: port-paths-eco

port_paths = PORTS_PLATFORM=$(FLOW_HOME)/platforms/asap7 PORTS_TILE_VIEW=$(TILE_VIEWS)/pmd_tile_slow.lib \
	PORTS_RESULTS=$(1) PORTS_SDC=$(ECO_CHECKS)/port_paths/views.sdc PORTS_OUT="$(PORT_PATHS_OUT)" \
	PORTS_SETUP="$(PORT_PATHS_SETUP)" PORTS_HOLD="$(PORT_PATHS_HOLD)" SCAN_EN_FREE=1 $(call layout_script,scripts/port_paths.tcl,$(ECO_CHECKS)/port_paths/$(2).log)

port-paths-eco: THREADS = 2
port-paths-eco:
	mkdir -p $(ECO_CHECKS)/port_paths
	sed '/^set_driving_cell/d' constraints/pmd_top.func.sdc > $(ECO_CHECKS)/port_paths/views.sdc
	$(call port_paths,$(TOP_RESULTS),base)
	$(call port_paths,$(ECO_RESULTS),eco)
	@grep -h 'slack\|^Startpoint\|^Endpoint' $(ECO_CHECKS)/port_paths/base.log > $(ECO_CHECKS)/port_paths/base.txt
	@grep -h 'slack\|^Startpoint\|^Endpoint' $(ECO_CHECKS)/port_paths/eco.log > $(ECO_CHECKS)/port_paths/eco.txt
	@paste -d'|' $(ECO_CHECKS)/port_paths/base.txt $(ECO_CHECKS)/port_paths/eco.txt
