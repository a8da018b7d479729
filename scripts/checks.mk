CHECKS_BUILD ?= build/checks
TILE_NETLIST = $(TILE_RESULTS)/3_3_place_gp.v
TOP_NETLIST = $(TOP_BUILD)/synth/pmd_top.v
TILE_SCAN_CHAINS = $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/pmd_tile/config.mk)

.PHONY: cell-mix scan-shift reset-x checks

checks: cell-mix scan-shift reset-x

# threshold-voltage mix of both levels and the placed tile's utilization
$(CHECKS_BUILD)/cell_mix/inputs.sum: $(TILE_PLACED) $(TOP_NETLIST) FORCE
	$(call write_stamp,$(TILE_NETLIST) $(TILE_PLACED) $(TOP_NETLIST) scripts/cell_mix.py,$(FLOW_HOME) $(call json_list,design.json,["macros"]))

$(CHECKS_BUILD)/cell_mix/passed: $(CHECKS_BUILD)/cell_mix/inputs.sum
	rm -f $@
	python3 scripts/cell_mix.py $(TILE_NETLIST) $(TOP_NETLIST) --def $(TILE_PLACED) \
		$(addprefix --macro ,$(call json_list,design.json,["macros"])) > $(@D)/cell_mix.log 2>&1 \
		|| { cat $(@D)/cell_mix.log; exit 1; }
	touch $@

cell-mix: $(CHECKS_BUILD)/cell_mix/passed
	@cat $(CHECKS_BUILD)/cell_mix/cell_mix.log

# scan shift through every chain of the placed tile
$(CHECKS_BUILD)/scan_shift/inputs.sum: $(TILE_PLACED) FORCE
	$(call write_stamp,$(TILE_NETLIST) scripts/scan_shift.py tools/tools.mk,$(FLOW_HOME) chains=$(TILE_SCAN_CHAINS))

$(CHECKS_BUILD)/scan_shift/passed: $(CHECKS_BUILD)/scan_shift/inputs.sum
	rm -f $@
	python3 scripts/scan_shift.py $(TILE_NETLIST) --top pmd_tile --chains $(TILE_SCAN_CHAINS) --clock clk \
		--simulator '$(shift_simulator)' --out $(@D)/pmd_tile > $(@D)/scan_shift.log 2>&1 \
		|| { cat $(@D)/scan_shift.log; exit 1; }
	touch $@

scan-shift: $(CHECKS_BUILD)/scan_shift/passed
	@cat $(CHECKS_BUILD)/scan_shift/scan_shift.log

# four-state reset of the top and of a tile alone
$(CHECKS_BUILD)/reset_x/inputs.sum: FORCE
	$(call write_stamp,$(TOP_RTL) $(MEMORY_MODELS) tb/pmd_reset_x_tb.sv tools/tools.mk,$(FLOW_HOME))

$(CHECKS_BUILD)/reset_x/passed: $(CHECKS_BUILD)/reset_x/inputs.sum
	rm -f $@
	$(call simulate_x,pmd_reset_x_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(TOP_RTL) tb/pmd_reset_x_tb.sv,$(@D)/reset_x.log)
	touch $@

reset-x: $(CHECKS_BUILD)/reset_x/passed
	@tail -2 $(CHECKS_BUILD)/reset_x/reset_x.log

# flat timing of the top with every tile flattened in, setup at SS and hold at FF
# FLAT_STAGE=placed times the placed top on placement estimates before it is routed.
FLAT_BUILD ?= build/checks/flat
# the routed top to time, release 1.1's unless a caller names another
FLAT_TOP_RESULTS ?= $(TOP_RESULTS)
FLAT_STAGE ?= routed
FLAT_TILE_RESULTS ?= $(TILE_RESULTS)
FLAT_TILE_VIEWS ?= $(TILE_VIEWS)
FLAT_TILE_NETLIST = $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF = $(FLAT_TILE_VIEWS)/pmd_tile_$(1).spef
FLAT_TOP_NETLIST = $(if $(filter placed,$(FLAT_STAGE)),$(FLAT_TOP_RESULTS)/3_3_place_gp.v,$(FLAT_TOP_RESULTS)/6_final.v)
FLAT_TOP_SPEF = $(if $(filter placed,$(FLAT_STAGE)),$(FLAT_BUILD)/placed/pmd_top_estimate.spef,$(FLAT_TOP_RESULTS)/6_final.spef)
FLAT_SDC ?= constraints/pmd_top.func.sdc
FLAT_OUT = $(FLAT_BUILD)/$(FLAT_STAGE)

.PHONY: flat-timing

flat_session = FLAT_STEP=$(1) FLAT_STAGE=$(FLAT_STAGE) FLAT_CORNER=$(2) \
	FLAT_PLATFORM=$(FLOW_HOME)/platforms/asap7 FLAT_SDC=$(FLAT_SDC) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(call FLAT_TILE_SPEF,$(3)) \
	FLAT_TILE_VIEW=$(FLAT_TILE_VIEWS)/pmd_tile_$(3).lib FLAT_TOP_DB=$(FLAT_TOP_RESULTS)/3_3_place_gp.odb \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_REPORT=$(FLAT_OUT)/$(4).rpt FLAT_PATHS=$(FLAT_OUT)/$(4)_paths.rpt \
	$(call layout_script,scripts/flat_timing.tcl,$(FLAT_OUT)/$(4).log)

flat-timing: THREADS = 2
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@for file in $(FLAT_TILE_NETLIST) $(call FLAT_TILE_SPEF,slow) $(call FLAT_TILE_SPEF,fast) $(FLAT_TOP_NETLIST) \
		$(if $(filter placed,$(FLAT_STAGE)),$(FLAT_TOP_RESULTS)/3_3_place_gp.odb,$(FLAT_TOP_SPEF)); do \
		test -s $$file || { echo "flat timing: $$file is missing"; exit 1; }; done
	@sha256sum $(FLAT_TILE_NETLIST) $(call FLAT_TILE_SPEF,slow) $(call FLAT_TILE_SPEF,fast) $(FLAT_TOP_NETLIST) \
		$(if $(filter placed,$(FLAT_STAGE)),$(FLAT_TOP_RESULTS)/3_3_place_gp.odb,$(FLAT_TOP_SPEF)) $(FLAT_SDC) \
		> $(FLAT_OUT)/inputs.sha256
	$(if $(filter placed,$(FLAT_STAGE)),$(call flat_session,estimate,SS,slow,estimate))
	@status=0; \
	( $(call flat_session,time,SS,slow,setup_ss) ) || status=1; \
	( $(call flat_session,time,FF,fast,hold_ff) ) || status=1; \
	cat $(FLAT_OUT)/setup_ss.rpt $(FLAT_OUT)/hold_ff.rpt; \
	exit $$status

# clock insertion and skew of the tile alone, of the top's own registers and of the tiles flattened
# into the top, at each corner
CLOCK_BUILD ?= build/checks/clock
CLOCK_TOP_RESULTS ?= $(TOP_RESULTS)
CLOCK_TILE_RESULTS ?= $(TILE_RESULTS)
CLOCK_TILE_VIEWS ?= $(TILE_VIEWS)
CLOCK_TILE_SDC ?= constraints/pmd_tile.func.sdc
CLOCK_TOP_SDC ?= constraints/pmd_top.func.sdc
CLOCK_CORNERS = SS:slow TT:typical FF:fast

.PHONY: clock-figures

clock-figures: THREADS = 2
clock-figures:
	@mkdir -p $(CLOCK_BUILD)
	@for file in $(CLOCK_TILE_RESULTS)/6_final.v $(CLOCK_TOP_RESULTS)/6_final.v $(CLOCK_TOP_RESULTS)/6_final.spef \
		$(foreach pair,$(CLOCK_CORNERS),$(CLOCK_TILE_VIEWS)/pmd_tile_$(word 2,$(subst :, ,$(pair))).spef); do \
		test -s $$file || { echo "clock figures: $$file is missing"; exit 1; }; done
	@sha256sum $(CLOCK_TILE_RESULTS)/6_final.v $(CLOCK_TOP_RESULTS)/6_final.v $(CLOCK_TOP_RESULTS)/6_final.spef \
		$(foreach pair,$(CLOCK_CORNERS),$(CLOCK_TILE_VIEWS)/pmd_tile_$(word 2,$(subst :, ,$(pair))).spef) \
		> $(CLOCK_BUILD)/inputs.sha256
	$(foreach pair,$(CLOCK_CORNERS),CLOCK_CORNER=$(word 1,$(subst :, ,$(pair))) \
		CLOCK_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
		CLOCK_TILE_NETLIST=$(CLOCK_TILE_RESULTS)/6_final.v CLOCK_TILE_SDC=$(CLOCK_TILE_SDC) \
		CLOCK_TILE_SPEF=$(CLOCK_TILE_VIEWS)/pmd_tile_$(word 2,$(subst :, ,$(pair))).spef \
		CLOCK_TOP_NETLIST=$(CLOCK_TOP_RESULTS)/6_final.v CLOCK_TOP_SDC=$(CLOCK_TOP_SDC) \
		CLOCK_TOP_SPEF=$(CLOCK_TOP_RESULTS)/6_final.spef CLOCK_REPORT=$(CLOCK_BUILD)/$(word 1,$(subst :, ,$(pair))).rpt \
		$(call layout_script,scripts/clock_figures.tcl,$(CLOCK_BUILD)/$(word 1,$(subst :, ,$(pair))).log);)
	@{ printf '%-12s %-4s %9s %10s %9s %9s %9s\n' level corner registers "mean (ps)" earliest latest skew; \
		cat $(foreach pair,$(CLOCK_CORNERS),$(CLOCK_BUILD)/$(word 1,$(subst :, ,$(pair))).rpt); } \
		> $(CLOCK_BUILD)/clock_figures.txt
	@cat $(CLOCK_BUILD)/clock_figures.txt

# slack at the tiles' flush and record ports inside the routed top, each tile taken by its timing
# view as the top's sign-off takes it: setup at SS, hold at FF
PORTS_BUILD ?= build/checks/tile_ports
PORTS_TOP_RESULTS ?= $(TOP_RESULTS)
PORTS_TILE_VIEWS ?= $(TILE_VIEWS)
PORTS_SDC ?= constraints/pmd_top.func.sdc
PORTS_CORNERS = SS:slow FF:fast

.PHONY: tile-ports

tile-ports: THREADS = 2
tile-ports:
	@mkdir -p $(PORTS_BUILD)
	@for file in $(PORTS_TOP_RESULTS)/6_final.v $(PORTS_TOP_RESULTS)/6_final.spef \
		$(foreach pair,$(PORTS_CORNERS),$(PORTS_TILE_VIEWS)/pmd_tile_$(word 2,$(subst :, ,$(pair))).lib); do \
		test -s $$file || { echo "tile ports: $$file is missing"; exit 1; }; done
	$(foreach pair,$(PORTS_CORNERS),PORTS_CORNER=$(word 1,$(subst :, ,$(pair))) \
		PORTS_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
		PORTS_TILE_VIEW=$(PORTS_TILE_VIEWS)/pmd_tile_$(word 2,$(subst :, ,$(pair))).lib \
		PORTS_TOP_NETLIST=$(PORTS_TOP_RESULTS)/6_final.v PORTS_TOP_SPEF=$(PORTS_TOP_RESULTS)/6_final.spef \
		PORTS_SDC=$(PORTS_SDC) PORTS_REPORT=$(PORTS_BUILD)/$(word 1,$(subst :, ,$(pair))).rpt \
		$(call layout_script,scripts/tile_ports.tcl,$(PORTS_BUILD)/$(word 1,$(subst :, ,$(pair))).log);)
	@cat $(foreach pair,$(PORTS_CORNERS),$(PORTS_BUILD)/$(word 1,$(subst :, ,$(pair))).rpt)

# static drop of both levels against each level's share and the 3% a rail over both, and the tile's
# charge in the top's configuration against the tile's own deposit-window power
IR_TILE_REPORT ?= $(SIGNOFF_OUT)/pmd_tile/report.json
IR_TOP_REPORT ?= $(SIGNOFF_OUT)/pmd_top/report.json
IR_TILE_LIMITS ?= signoff/pmd_tile.limits.toml
IR_TOP_LIMITS ?= signoff/pmd_top.limits.toml
IR_TOP_CONFIG ?= signoff/pmd_top.toml

.PHONY: ir-split

ir-split:
	python3 scripts/ir_split.py --tile $(IR_TILE_REPORT) --top $(IR_TOP_REPORT) \
		--tile-limits $(IR_TILE_LIMITS) --top-limits $(IR_TOP_LIMITS) --top-config $(IR_TOP_CONFIG) --rail 3.0

# scan shift through the top's chains with the routed tile inside
# SCAN_TOP_NETLIST=$(TOP_RESULTS)/3_3_place_gp.v shifts the placed top before it is routed.
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_TOP_TILE ?= $(TILE_RESULTS)/6_final.v
SCAN_TOP_CHAINS = 33

.PHONY: scan-shift-top

$(CHECKS_BUILD)/scan_shift_top/inputs.sum: FORCE
	@for file in $(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE); do \
		test -s $$file || { echo "scan shift: $$file is missing"; exit 1; }; done
	$(call write_stamp,$(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE) $(MEMORY_MODELS) scripts/scan_shift.py tools/tools.mk,$(FLOW_HOME) chains=$(SCAN_TOP_CHAINS))

$(CHECKS_BUILD)/scan_shift_top/passed: $(CHECKS_BUILD)/scan_shift_top/inputs.sum
	rm -f $@
	python3 scripts/scan_shift.py $(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE) --top pmd_top --chains $(SCAN_TOP_CHAINS) \
		--clock clk --clock pclk $(addprefix --model ,$(MEMORY_MODELS)) --simulator '$(shift_simulator)' \
		--out $(@D)/pmd_top > $(@D)/scan_shift.log 2>&1 || { cat $(@D)/scan_shift.log; exit 1; }
	touch $@

scan-shift-top: $(CHECKS_BUILD)/scan_shift_top/passed
	@cat $(CHECKS_BUILD)/scan_shift_top/scan_shift.log

# the workload run of a configuration's level, as sign-off makes it, with monitors bound in:
# $(call workload_run,CONFIG,MONITORS,LOG)
power_bench = $$(python3 scripts/power_windows.py --config $(1) --bench $(2))
workload_run = $(call simulate_log,$(call power_bench,$(1),top),$(CELL_MODELS) $(MEMORY_MODELS) \
	$(call power_bench,$(1),files) $(2),$(call power_bench,$(1),plusargs),$(3))

# duty of each clock gate's enable on the workload run, in the whole run and the deposit window, and
# the run's clock and windows against each configuration given: release 1.1's RTL, then the ECO's
# patched copy with its bench and cases
.PHONY: gate-duty gate-duty-base

GATE_DUTY_OUT = $(CHECKS_BUILD)/gate_duty

# $(call gate_duty,CONFIG,OUT,CONFIGS): the run in OUT.log, its table in OUT.txt
define gate_duty
$(call workload_run,$(1),scripts/power_window.sv scripts/gate_duty.sv,$(2).log)
python3 scripts/gate_duty.py $(2).log $(3) > $(2).txt || { cat $(2).txt; exit 1; }
endef

# the base's levels; make gate-duty adds the grade's (gate-duty-1200)
gate-duty-base: eco-src
	mkdir -p $(GATE_DUTY_OUT)
	$(call gate_duty,signoff/pmd_top.toml,$(GATE_DUTY_OUT)/workload,signoff/pmd_tile.toml signoff/pmd_top.toml)
	$(call gate_duty,signoff/pmd_top_eco.toml,$(GATE_DUTY_OUT)/workload_eco,signoff/pmd_top_eco.toml)
	python3 scripts/gate_duty.py --beside 1.1=$(GATE_DUTY_OUT)/workload.txt ECO=$(GATE_DUTY_OUT)/workload_eco.txt \
		> $(GATE_DUTY_OUT)/duty.txt || { cat $(GATE_DUTY_OUT)/duty.txt; exit 1; }
	cat $(GATE_DUTY_OUT)/duty.txt

# power of each level in the whole run and the quiet window, beside sign-off's deposit window, each
# window taken from the level's configuration and its workload run at the level's clock
# POWER_DEFINES passes -D settings, such as other build folders, to each level.
POWER_OUT ?= build/power
POWER_THREADS ?= 4

# $(call power_windows,LEVELS,OUT)
define power_windows
@mkdir -p $(2)
@failed=0; \
for level in $(1); do \
	config=signoff/$$level.toml; \
	python3 scripts/power_windows.py --config $$config --inputs $(addprefix --define ,$(POWER_DEFINES)) \
		|| { failed=1; continue; }; \
	( $(call workload_run,$$config,scripts/power_window.sv,$(2)/$$level.workload.log) ) || { failed=1; continue; }; \
	for window in whole quiet; do \
		python3 scripts/power_windows.py --config $$config --figures $(2)/$$level.workload.log --window $$window \
			--out $(2)/$$level.$$window --threads $(POWER_THREADS) $(addprefix --define ,$(POWER_DEFINES)) \
			|| failed=1; \
	done; \
done; \
test $$failed -eq 0
endef

.PHONY: power-windows power-windows-base

# the base's levels; make power-windows adds the grade's (power-windows-1200)
power-windows-base: eco-src
	$(call power_windows,pmd_tile pmd_top pmd_top_eco,$(POWER_OUT))
