FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 6
LANES ?= 8
SIGNOFF_OUT ?= build/e1/signoff

include tools/tools.mk

comma := ,
json_list = $(shell python3 -c 'import json; value = json.load(open("$(1)"))$(2); print(value if isinstance(value, str) else " ".join(value))')

# slow-corner libraries, RVT and LVT
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,RVT LVT,$(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
	$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# sources
TILE_RTL = $(call json_list,designs/pmd_tile.json,["files"])
TOP_RTL = $(call json_list,design.json,["files"])
BENCH_TOP = $(call json_list,design.json,["bench"]["top"])
BENCH_FILES = $(call json_list,design.json,["bench"]["files"])
MEMORY_MODELS = sim/fakeram_256x128.v sim/fakeram7_256x32.v
CELL_MODELS = -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_BUILD ?= build/bench

# builds
TILE_BUILD = build/pmd_tile
TOP_BUILD ?= build/pmd_top
TILE_RESULTS = $(TILE_BUILD)/flow/results/asap7/pmd_tile/base
TILE_PLACED = $(TILE_RESULTS)/3_3_place_gp.def

.PHONY: all bench synth-tile synth-top place-tile equivalence-tile early check-floorplan function ci signoff FORCE

all: equivalence-tile check-floorplan synth-top

# A stamp holds the hashes of its inputs and the words that change a result. It is rewritten only
# when they differ, so that a step is redone when its inputs change and not when they are touched.
define write_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# testbench
bench:
	@mkdir -p $(BENCH_BUILD)
	python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	while read -r plusargs; do \
		log=$(BENCH_BUILD)/$$(echo $$plusargs | tr -c 'a-z0-9_\n' _).log; \
		$(call simulate,$(BENCH_TOP),$(CELL_MODELS) $(MEMORY_MODELS) $(TOP_RTL) $(BENCH_FILES),$$plusargs,$$log); \
	done

# tile synthesis
TILE_SYNTH_WORDS = reset=rst lanes=$(LANES)
$(TILE_BUILD)/synth/inputs.sum: FORCE
	$(call write_stamp,$(TILE_RTL) constraints/pmd_tile.func.sdc tools/synth.tcl tools/tools.mk,$(TILE_SYNTH_WORDS))

$(TILE_BUILD)/synth/pmd_tile.v: $(TILE_BUILD)/synth/inputs.sum
	printf '%s\n' $(TILE_RTL) > $(TILE_BUILD)/synth/files.f
	$(call synthesize,pmd_tile,$(TILE_BUILD)/synth/files.f,constraints/pmd_tile.func.sdc,$(TILE_BUILD)/synth,$(TILE_SYNTH_WORDS))

synth-tile: $(TILE_BUILD)/synth/pmd_tile.v

# top synthesis, with the tile as a black box
TOP_SYNTH_WORDS = reset=rst_n$(comma)presetn lanes=$(LANES) blackbox=pmd_tile
$(TOP_BUILD)/synth/inputs.sum: FORCE
	$(call write_stamp,$(TOP_RTL) constraints/pmd_top.func.sdc tools/synth.tcl tools/tools.mk,$(TOP_SYNTH_WORDS))

$(TOP_BUILD)/synth/pmd_top.v: $(TOP_BUILD)/synth/inputs.sum
	printf '%s\n' $(TOP_RTL) > $(TOP_BUILD)/synth/files.f
	$(call synthesize,pmd_top,$(TOP_BUILD)/synth/files.f,constraints/pmd_top.func.sdc,$(TOP_BUILD)/synth,$(TOP_SYNTH_WORDS))

synth-top: $(TOP_BUILD)/synth/pmd_top.v

# tile layout through global placement
$(TILE_BUILD)/flow.sum: FORCE
	$(call write_stamp,flow/pmd_tile/config.mk flow/common/*.tcl constraints/pmd_tile.*.sdc tools/tools.mk,$(FLOW_HOME))

$(TILE_PLACED): $(TILE_BUILD)/synth/pmd_tile.v $(TILE_BUILD)/flow.sum
	rm -rf $(TILE_BUILD)/flow
	mkdir -p $(TILE_BUILD)/flow
	$(call layout,flow/pmd_tile/config.mk,$(TILE_RESULTS)/3_3_place_gp.odb) > $(TILE_BUILD)/flow/flow.log 2>&1 \
		|| { grep -B2 -A8 -m3 'rror' $(TILE_BUILD)/flow/flow.log; exit 1; }
	test -s $@
	cat $(TILE_BUILD)/flow/reports/asap7/pmd_tile/base/3_3_place_gp_figures.rpt

place-tile: $(TILE_PLACED)

# equivalence of the placed tile with its RTL
$(TILE_BUILD)/equivalence/reference.v: $(TILE_BUILD)/synth/inputs.sum
	mkdir -p $(dir $@)
	$(call reference,pmd_tile,$(TILE_BUILD)/synth/files.f,$@,-G DEPOSIT_LANES=$(LANES))

$(TILE_BUILD)/equivalence/passed: $(TILE_BUILD)/equivalence/reference.v $(TILE_PLACED) tools/equivalence_job.py
	rm -f $@
	$(equivalence_job) --top pmd_tile --reference $< --netlist $(TILE_RESULTS)/3_3_place_gp.v \
		--hints $(TILE_BUILD)/synth/stages --clock clk --constant scan_en=0 --drop-port scan_out \
		--out $(TILE_BUILD)/equivalence/job
	$(call equivalence,$(TILE_BUILD)/equivalence/job)
	touch $@

equivalence-tile: $(TILE_BUILD)/equivalence/passed

# floorplan and scan targets of the placed tile
check-floorplan: $(TILE_PLACED)
	python3 scripts/check_floorplan.py --def $(TILE_PLACED) --config flow/pmd_tile/config.mk \
		--figures $(TILE_BUILD)/flow/reports/asap7/pmd_tile/base/3_3_place_gp_figures.rpt

# sign-off
function:
	signoff run signoff/pmd_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/pmd_tile.function
	signoff run signoff/pmd_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/pmd_top.function

early: $(TILE_PLACED) $(TOP_BUILD)/synth/pmd_top.v
	signoff run signoff/pmd_tile.toml --early $(TILE_PLACED) --out $(SIGNOFF_OUT)/pmd_tile.early
	signoff run signoff/pmd_top.toml --early $(TOP_BUILD)/synth/pmd_top.v --out $(SIGNOFF_OUT)/pmd_top.early

signoff:
	signoff run signoff/pmd_tile.toml --out $(SIGNOFF_OUT)/pmd_tile
	signoff run signoff/pmd_top.toml --out $(SIGNOFF_OUT)/pmd_top

# CI runs every step, then fails if any failed
CI_STEPS = function place-tile equivalence-tile early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
