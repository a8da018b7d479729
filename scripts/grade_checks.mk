# 1.2 GHz grade: the project's own checks
# The base's check rules run on the grade's routed levels, which reach them only through the rules' own
# variables. TILE_RESULTS, TOP_RESULTS and TILE_VIEWS stay the base's, so that no base stage is redone
# or pointed at the grade.
CHECKS_1200 ?= build/checks_1200
POWER_1200 ?= build/power_1200
TILE_1200_BUILD ?= build/pmd_tile_1200
# the top as signed off: its layout after the timing ECO
TOP_1200_BUILD ?= build/pmd_top_1200/eco
TILE_1200_RESULTS = $(TILE_1200_BUILD)/flow/results/asap7/pmd_tile/base
TOP_1200_RESULTS = $(TOP_1200_BUILD)/flow/results/asap7/pmd_top/base
TILE_1200_OWN_VIEWS = $(TILE_1200_BUILD)/views
TOP_1200_RTL = $(call json_list,designs/pmd_top_1200.json,["files"])

.PHONY: checks-1200 flat-timing-1200 clock-figures-1200 tile-ports-1200 scan-shift-1200 ir-split-1200 \
	power-windows-1200 gate-duty-1200 reset-x-1200 cell-mix-1200

checks-1200:
	@failed=0; \
	for step in cell-mix-1200 flat-timing-1200 clock-figures-1200 scan-shift-1200 reset-x-1200 gate-duty-1200 \
		ir-split-1200 power-windows-1200; do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "== $$step failed"; }; \
	done; \
	test $$failed -eq 0

# a missing layout or report fails the check by name
need_1200 = @for file in $(2); do test -s $$file || { echo "$(1): $$file is missing"; exit 1; }; done

# shares of RVT, LVT and SLVT in the routed netlists of both levels, and the routed tile's utilization
cell-mix-1200:
	$(call need_1200,cell mix,$(TILE_1200_RESULTS)/6_final.v $(TILE_1200_RESULTS)/6_final.def $(TOP_1200_RESULTS)/6_final.v)
	mkdir -p $(CHECKS_1200)/cell_mix
	python3 scripts/cell_mix.py $(TILE_1200_RESULTS)/6_final.v $(TOP_1200_RESULTS)/6_final.v \
		--def $(TILE_1200_RESULTS)/6_final.def $(addprefix --macro ,$(call json_list,designs/pmd_top_1200.json,["macros"])) \
		> $(CHECKS_1200)/cell_mix/cell_mix.log 2>&1 || { cat $(CHECKS_1200)/cell_mix/cell_mix.log; exit 1; }
	cat $(CHECKS_1200)/cell_mix/cell_mix.log

# flat timing of the grade's top with its tiles, setup at SS and hold at FF
flat-timing-1200:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RESULTS=$(TOP_1200_RESULTS) FLAT_TILE_RESULTS=$(TILE_1200_RESULTS) \
		FLAT_TILE_VIEWS=$(TILE_1200_OWN_VIEWS) FLAT_SDC=constraints/pmd_top_1200.func.sdc FLAT_BUILD=$(CHECKS_1200)/flat

# clock insertion, skew and gating checks of the grade's tile and top at each corner
clock-figures-1200:
	$(MAKE) --no-print-directory clock-figures CLOCK_TOP_RESULTS=$(TOP_1200_RESULTS) CLOCK_TILE_RESULTS=$(TILE_1200_RESULTS) \
		CLOCK_TILE_VIEWS=$(TILE_1200_OWN_VIEWS) CLOCK_TILE_SDC=constraints/pmd_tile_1200.func.sdc \
		CLOCK_TOP_SDC=constraints/pmd_top_1200.func.sdc CLOCK_BUILD=$(CHECKS_1200)/clock

# slack at the tiles' ports inside the grade's top
tile-ports-1200:
	$(MAKE) --no-print-directory tile-ports PORTS_TOP_RESULTS=$(TOP_1200_RESULTS) PORTS_TILE_VIEWS=$(TILE_1200_OWN_VIEWS) \
		PORTS_SDC=constraints/pmd_top_1200.func.sdc PORTS_BUILD=$(CHECKS_1200)/tile_ports

# scan shift through all 33 chains of the grade's routed top with its routed tile inside
scan-shift-1200:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(TOP_1200_RESULTS)/6_final.v \
		SCAN_TOP_TILE=$(TILE_1200_RESULTS)/6_final.v CHECKS_BUILD=$(CHECKS_1200)

# four-state reset run of the grade's RTL, which is the ECO's patched copy: the run of reset-x-eco, in a
# folder of its own
reset-x-1200: eco-src
	$(MAKE) --no-print-directory reset-x TOP_RTL="$(TOP_1200_RTL)" CHECKS_BUILD=$(CHECKS_1200)

# static drop of both grade levels against the 0.3% and 2.7% shares, and the tile's charge at the top
ir-split-1200:
	$(MAKE) --no-print-directory ir-split IR_TILE_REPORT=$(SIGNOFF_OUT)/pmd_tile_1200/report.json \
		IR_TOP_REPORT=$(SIGNOFF_OUT)/pmd_top_1200/report.json IR_TILE_LIMITS=signoff/pmd_tile_1200.limits.toml \
		IR_TOP_LIMITS=signoff/pmd_top_1200.limits.toml IR_TOP_CONFIG=signoff/pmd_top_1200.toml

# duty of the clock gates on the workload at 833 ps and the grade's windows, beside 1.1 and the ECO
gate-duty-1200: eco-src gate-duty-base
	mkdir -p $(CHECKS_1200)/gate_duty
	$(call gate_duty,signoff/pmd_top_1200.toml,$(CHECKS_1200)/gate_duty/workload_1200,\
		signoff/pmd_tile_1200.toml signoff/pmd_top_1200.toml)
	python3 scripts/gate_duty.py --beside 1.1=$(GATE_DUTY_OUT)/workload.txt ECO=$(GATE_DUTY_OUT)/workload_eco.txt \
		1200=$(CHECKS_1200)/gate_duty/workload_1200.txt \
		> $(CHECKS_1200)/gate_duty/duty.txt || { cat $(CHECKS_1200)/gate_duty/duty.txt; exit 1; }
	cat $(CHECKS_1200)/gate_duty/duty.txt

# power of both grade levels over the whole run and in the quiet window, at 833 ps
power-windows-1200: eco-src
	$(call power_windows,pmd_tile_1200 pmd_top_1200,$(POWER_1200))
	$(MAKE) --no-print-directory spare-power-1200

# both clocks: the base's levels at 941 ps, then the grade's at 833 ps
gate-duty: gate-duty-base gate-duty-1200
power-windows: power-windows-base power-windows-1200
