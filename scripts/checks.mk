CHECKS_BUILD ?= build/i_checks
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
