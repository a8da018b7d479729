FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 6
LANES ?= 8
# The lane count reaches release 1.1's frozen sources as the parameter DEPOSIT_LANES of the level
# synthesized, and the patched sources as the define PMD_DEPOSIT_LANES, from which their tiles and
# top both take it (eco/tile_lanes.patch).
FROZEN_LANE_WORD = lanes=$(LANES)
PATCHED_LANE_WORD = define=PMD_DEPOSIT_LANES=$(LANES)
LANE_WORD ?= $(FROZEN_LANE_WORD)
SIGNOFF_OUT ?= build/signoff

# cells the layout flow never uses: the kit's smallest sizes, scan flops and clock gates (placed by
# script), and the flop that has no scan twin
LAYOUT_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

include tools/tools.mk

comma := ,
json_list = $(shell python3 -c 'import json; value = json.load(open("$(1)"))$(2); print(value if isinstance(value, str) else " ".join(value))')

# slow-corner libraries, RVT and LVT
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,RVT LVT,$(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
	$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# levels, the base's unless a grade's targets name their own
TILE_LEVEL ?= pmd_tile
TOP_LEVEL ?= pmd_top
TILE_DESIGN ?= designs/pmd_tile.json
TOP_DESIGN ?= design.json

# sources
TILE_RTL = $(call json_list,$(TILE_DESIGN),["files"])
TOP_RTL = $(call json_list,$(TOP_DESIGN),["files"])
BENCH_TOP = $(call json_list,design.json,["bench"]["top"])
BENCH_FILES = $(call json_list,design.json,["bench"]["files"])
MEMORY_MODELS = sim/fakeram_256x128.v sim/fakeram7_256x32.v
CELL_MODELS = -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_BUILD ?= build/bench

# builds, settings and constraints of each level
# A grade's configuration includes the base's, so its stamp hashes both.
TILE_BUILD ?= build/$(TILE_LEVEL)
TOP_BUILD ?= build/$(TOP_LEVEL)
TILE_CONFIG = flow/$(TILE_LEVEL)/config.mk
TOP_CONFIG = flow/$(TOP_LEVEL)/config.mk
TILE_SETTINGS = $(sort flow/pmd_tile/config.mk $(TILE_CONFIG))
TOP_SETTINGS = $(sort flow/pmd_top/config.mk $(TOP_CONFIG))
TILE_SDC = constraints/$(TILE_LEVEL).func.sdc
TOP_SDC = constraints/$(TOP_LEVEL).func.sdc
TILE_VIEWS = $(TILE_BUILD)/views
TILE_RESULTS = $(TILE_BUILD)/flow/results/asap7/pmd_tile/base
TILE_PLACED = $(TILE_RESULTS)/3_3_place_gp.def

.PHONY: all bench synth-tile synth-top place-tile clock-tile route-tile views-tile picture-tile signoff-tile \
	place-top channels-top congestion-top bumps-top picture-top clock-top route-top signoff-top \
	equivalence-tile early check-floorplan function ci signoff release FORCE

all: equivalence-tile check-floorplan views-tile route-top picture-tile picture-top eco-layout handoff \
	views-tile-1200 eco-top-1200 handoff-1200 picture-tile-1200 picture-top-1200

# A stamp holds the hashes of its inputs and the words that change a result. It is rewritten only
# when they differ, so that a step is redone when its inputs change and not when they are touched.
# The new stamp is written under a name of its own (the shell's process number), so that makes side
# by side, as in make signoff, never compare against each other's half-written copy.
define write_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new.$$$$ && \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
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
TILE_SYNTH_WORDS = reset=rst $(LANE_WORD)
$(TILE_BUILD)/synth/inputs.sum: FORCE
	$(call write_stamp,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk,$(TILE_SYNTH_WORDS))

$(TILE_BUILD)/synth/pmd_tile.v: $(TILE_BUILD)/synth/inputs.sum
	printf '%s\n' $(TILE_RTL) > $(TILE_BUILD)/synth/files.f
	$(call synthesize,pmd_tile,$(TILE_BUILD)/synth/files.f,$(TILE_SDC),$(TILE_BUILD)/synth,$(TILE_SYNTH_WORDS))

synth-tile: $(TILE_BUILD)/synth/pmd_tile.v

# top synthesis, with the tile as a black box timed by the routed tile's slow view
TILE_BOX_VIEWS = $(TILE_VIEWS)/pmd_tile_slow.lib $(TILE_VIEWS)/pmd_tile.lef
TOP_BOX_WORDS = blackbox=pmd_tile box_lib=$(TILE_VIEWS)/pmd_tile_slow.lib box_lef=$(TILE_VIEWS)/pmd_tile.lef
TOP_SYNTH_WORDS = reset=rst_n$(comma)presetn $(LANE_WORD) $(TOP_BOX_WORDS)
# Views given from another build (TILE_VIEWS=FOLDER) are taken as they stand.
$(TOP_BUILD)/synth/inputs.sum: FORCE | $(if $(filter $(TILE_BUILD)/views,$(TILE_VIEWS)),views-tile)
	$(call write_stamp,$(TOP_RTL) $(TILE_BOX_VIEWS) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(TOP_SYNTH_WORDS))

$(TOP_BUILD)/synth/pmd_top.v: $(TOP_BUILD)/synth/inputs.sum
	printf '%s\n' $(TOP_RTL) > $(TOP_BUILD)/synth/files.f
	$(call synthesize,pmd_top,$(TOP_BUILD)/synth/files.f,$(TOP_SDC),$(TOP_BUILD)/synth,$(TOP_SYNTH_WORDS))

synth-top: $(TOP_BUILD)/synth/pmd_top.v

# tile layout through global placement
TILE_FLOW_ENV = WORK_HOME=$(abspath $(TILE_BUILD))/flow SYNTH_NETLIST_FILES=$(abspath $(TILE_BUILD))/synth/pmd_tile.v

$(TILE_BUILD)/flow.sum: FORCE
	$(call write_stamp,$(TILE_SETTINGS) flow/common/*.tcl constraints/$(TILE_LEVEL).*.sdc tools/tools.mk \
		$(wildcard flow/$(TILE_LEVEL)/post_pdn.tcl flow/$(TILE_LEVEL)/spares.tsv),$(FLOW_HOME) $(LAYOUT_DONT_USE))

$(TILE_PLACED): $(TILE_BUILD)/synth/pmd_tile.v $(TILE_BUILD)/flow.sum
	rm -rf $(TILE_BUILD)/flow
	mkdir -p $(TILE_BUILD)/flow
	$(TILE_FLOW_ENV) $(call layout,$(TILE_CONFIG),$(TILE_RESULTS)/3_3_place_gp.odb) > $(TILE_BUILD)/flow/flow.log 2>&1 \
		|| { grep -B2 -A8 -m3 'rror' $(TILE_BUILD)/flow/flow.log; exit 1; }
	test -s $@
	cat $(TILE_BUILD)/flow/reports/asap7/pmd_tile/base/3_3_place_gp_figures.rpt

place-tile: $(TILE_PLACED)

# top layout through global placement, on the routed tile's views
TOP_RESULTS = $(TOP_BUILD)/flow/results/asap7/pmd_top/base
TOP_REPORTS = $(TOP_BUILD)/flow/reports/asap7/pmd_top/base
TOP_PLACED = $(TOP_RESULTS)/3_3_place_gp.def
# the flow works in TOP_BUILD, so that a trial runs beside the main build
TOP_FLOW_ENV = WORK_HOME=$(abspath $(TOP_BUILD))/flow SYNTH_NETLIST_FILES=$(abspath $(TOP_BUILD))/synth/pmd_top.v \
	TILE_BUILD_DIR=$(abspath $(TILE_BUILD))
# Later stages start from the placed top as it stands. The flow would otherwise redo it from synthesis
# whenever the tile's views are rewritten, which the stamps above already judge by content.
TOP_PLACED_AS_IS = -o $(abspath $(TOP_RESULTS))/3_3_place_gp.odb -o $(abspath $(TOP_RESULTS))/2_floorplan.sdc

TOP_PLACE_SCRIPTS = $(addprefix flow/pmd_top/,plan.tcl outline.tcl pins.tcl macros.tcl channels.tcl pdn.tcl grid_check.tcl \
	post_synth.tcl post_place.tcl scan_stitch.tcl checks.tcl final_rc.tcl)

# a grade's own flow hooks (the base's stamp keeps its files); the timing ECO and the drop analysis are
# later or separate stages with stamps of their own
TOP_LEVEL_SCRIPTS = $(if $(filter-out pmd_top,$(TOP_LEVEL)),$(filter-out %/eco.tcl %/drop.tcl,$(wildcard flow/$(TOP_LEVEL)/*.tcl)))

$(TOP_BUILD)/flow.sum: FORCE
	$(call write_stamp,$(TOP_SETTINGS) $(TOP_PLACE_SCRIPTS) $(TOP_LEVEL_SCRIPTS) flow/common/*.tcl constraints/$(TOP_LEVEL).*.sdc \
		$(TILE_BOX_VIEWS) tools/tools.mk $(wildcard flow/$(TOP_LEVEL)/spares.tsv),$(FLOW_HOME) $(LAYOUT_DONT_USE))

$(TOP_PLACED): $(TOP_BUILD)/synth/pmd_top.v $(TOP_BUILD)/flow.sum
	rm -rf $(TOP_BUILD)/flow
	mkdir -p $(TOP_BUILD)/flow
	$(TOP_FLOW_ENV) $(call layout,$(TOP_CONFIG),$(TOP_RESULTS)/3_3_place_gp.odb) > $(TOP_BUILD)/flow/flow.log 2>&1 \
		|| { grep -B2 -A8 -m3 'rror' $(TOP_BUILD)/flow/flow.log; exit 1; }
	test -s $@
	cat $(TOP_REPORTS)/3_3_place_gp_figures.rpt

place-top: $(TOP_PLACED)

# channels between the top's blocks
KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef
TOP_LEFS = $(KIT_LEFS)/asap7_tech_1x_201209.lef $(KIT_LEFS)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(KIT_LEFS)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT_LEFS)/fakeram_256x128.lef $(KIT_LEFS)/fakeram7_256x32.lef $(TILE_VIEWS)/pmd_tile.lef

channels-top: $(TOP_PLACED)
	python3 scripts/top_channels.py --def $(TOP_PLACED) $(addprefix --lef ,$(TOP_LEFS)) --max 12

# global routing of the placed top, for its overflow and congestion map
congestion-top: $(TOP_PLACED)
	TOP_ODB=$(TOP_RESULTS)/3_3_place_gp.odb TOP_CONGESTION=$(TOP_REPORTS)/3_3_congestion.rpt \
		$(call layout_script,scripts/top_congestion.tcl,$(TOP_BUILD)/congestion.log)
	grep -A12 'Final congestion' $(TOP_BUILD)/congestion.log

# bump sources of the top's drop analysis, for the [power] table of its sign-off configuration
bumps-top: $(TOP_PLACED)
	python3 scripts/top_bumps.py --def $(TOP_PLACED) > $(TOP_BUILD)/bumps.toml
	@echo "$(TOP_BUILD)/bumps.toml holds the sources for signoff/pmd_top.toml"

# picture of the placed top
TOP_PICTURE ?= $(TOP_BUILD)/top.png

$(TOP_PICTURE): $(TOP_PLACED) $(TOP_BUILD)/picture.sum
	mkdir -p $(dir $@)
	TOP_LEFS="$(TOP_LEFS)" TOP_DEF=$(TOP_PLACED) TOP_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/top_image.tcl > $(TOP_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/picture.log; exit 1; }

# top clock tree, from resizing and detailed placement on
TOP_CLOCKED = $(TOP_RESULTS)/4_cts.odb
TOP_CLOCK_FILES = flow/$(TOP_LEVEL)/clock.mk flow/pmd_top/pre_cts.tcl flow/pmd_top/post_cts.tcl tools/top_parts.tcl

$(TOP_BUILD)/clock.sum: FORCE
	$(call write_stamp,$(TOP_CLOCK_FILES) $(TILE_VIEWS)/pmd_tile_fast.lib,)

$(TOP_CLOCKED): $(TOP_PLACED) $(TOP_BUILD)/clock.sum
	rm -f $(TOP_RESULTS)/3_4_* $(TOP_RESULTS)/3_5_* $(TOP_RESULTS)/3_place.* $(TOP_RESULTS)/[456]_* \
		$(TOP_RESULTS)/route.guide
	$(TOP_FLOW_ENV) $(call top_layout_from_placement,flow/$(TOP_LEVEL)/clock.mk,$(TOP_RESULTS),$@) $(TOP_PLACED_AS_IS) > $(TOP_BUILD)/flow/clock.log 2>&1 \
		|| { grep -B2 -A8 -m3 'rror' $(TOP_BUILD)/flow/clock.log; exit 1; }

clock-top: $(TOP_CLOCKED)

# top routing, fill, final report and GDS with the tile's
TOP_ROUTED = $(TOP_RESULTS)/5_route.odb
TOP_FINAL = $(TOP_RESULTS)/6_final.gds
TOP_ROUTE_FILES = flow/$(TOP_LEVEL)/route.mk flow/pmd_top/constraints_built.tcl flow/pmd_top/final_rc.tcl

$(TOP_BUILD)/route.sum: FORCE
	$(call write_stamp,$(TOP_ROUTE_FILES) $(TILE_FINAL),)

$(TOP_ROUTED): $(TOP_CLOCKED) $(TOP_BUILD)/route.sum
	rm -f $(TOP_RESULTS)/[56]_* $(TOP_RESULTS)/route.guide
	$(TOP_FLOW_ENV) $(call top_layout_from_placement,flow/$(TOP_LEVEL)/route.mk,$(TOP_RESULTS),$@) $(TOP_PLACED_AS_IS) > $(TOP_BUILD)/flow/route.log 2>&1 \
		|| { grep -B2 -A8 -m3 'rror' $(TOP_BUILD)/flow/route.log; exit 1; }

$(TOP_BUILD)/final.sum: FORCE
	$(call write_stamp,flow/pmd_top/final_figures.tcl scripts/gds_fixed_date.py,)

$(TOP_FINAL): $(TOP_ROUTED) $(TOP_BUILD)/final.sum
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_FLOW_ENV) $(call top_layout_from_placement,flow/$(TOP_LEVEL)/route.mk,$(TOP_RESULTS),$@) $(TOP_PLACED_AS_IS) > $(TOP_BUILD)/flow/final.log 2>&1 \
		|| { grep -B2 -A8 -m3 'rror' $(TOP_BUILD)/flow/final.log; exit 1; }
	python3 scripts/gds_fixed_date.py $@
	cat $(TOP_REPORTS)/6_final_figures.rpt

route-top: $(TOP_FINAL)

# pictures of the routed top, a large one and a small one of about 300 pixels across for the README
TOP_ROUTED_PICTURE = $(TOP_BUILD)/top_routed.png
TOP_SMALL_PICTURE = doc/images/pmd_top.png
# the layout drawn: the top's routed results, or another layout of it such as a timing ECO's
TOP_PICTURE_RESULTS = $(TOP_RESULTS)
top_picture = PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_PICTURE_RESULTS)/6_final.def PICTURE=$(1) PICTURE_RESOLUTION=$(2) \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/pmd_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	|| { tail -20 $(TOP_BUILD)/picture.log; exit 1; }

$(TOP_BUILD)/picture.sum: FORCE
	$(call write_stamp,flow/pmd_top/picture.tcl scripts/top_image.tcl,)

$(TOP_ROUTED_PICTURE): $(TOP_FINAL) $(TOP_PICTURE_RESULTS)/6_final.def $(TOP_BUILD)/picture.sum
	$(call top_picture,$@,0.25)

$(TOP_SMALL_PICTURE): $(TOP_FINAL) $(TOP_PICTURE_RESULTS)/6_final.def $(TOP_BUILD)/picture.sum
	mkdir -p $(dir $@)
	$(call top_picture,$@,$$(awk '/^die_um/ { printf "%.3f", $$2 / 300 }' $(TOP_REPORTS)/6_final_figures.rpt))

picture-top: $(TOP_PICTURE) $(TOP_ROUTED_PICTURE) $(TOP_SMALL_PICTURE)

# top sign-off, on the routed top and the routed tile's views
signoff-top: route-top
	signoff run signoff/pmd_top.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/pmd_top

# tile clock tree, from resizing and detailed placement on
TILE_CLOCKED = $(TILE_RESULTS)/4_cts.odb
TILE_CLOCK_FILES = flow/$(TILE_LEVEL)/clock.mk flow/pmd_tile/scan_outputs.tcl flow/pmd_tile/pre_cts.tcl \
	$(wildcard flow/$(TILE_LEVEL)/power_*.tcl) \
	flow/pmd_tile/post_cts.tcl

$(TILE_BUILD)/clock.sum: FORCE
	$(call write_stamp,$(TILE_CLOCK_FILES),)

$(TILE_CLOCKED): $(TILE_PLACED) $(TILE_BUILD)/clock.sum
	rm -f $(TILE_RESULTS)/3_4_* $(TILE_RESULTS)/3_5_* $(TILE_RESULTS)/3_place.* $(TILE_RESULTS)/[456]_*
	$(TILE_FLOW_ENV) $(call layout_from_placement,flow/$(TILE_LEVEL)/clock.mk,$(TILE_RESULTS),$@) > $(TILE_BUILD)/flow/clock.log 2>&1 \
		|| { grep -B2 -A8 -m3 'rror' $(TILE_BUILD)/flow/clock.log; exit 1; }

clock-tile: $(TILE_CLOCKED)

# tile routing, fill and final report
TILE_ROUTED = $(TILE_RESULTS)/5_route.odb
TILE_FINAL = $(TILE_RESULTS)/6_final.gds
TILE_ROUTE_FILES = flow/$(TILE_LEVEL)/route.mk flow/pmd_tile/constraints_built.tcl

$(TILE_BUILD)/route.sum: FORCE
	$(call write_stamp,$(TILE_ROUTE_FILES),)

$(TILE_ROUTED): $(TILE_CLOCKED) $(TILE_BUILD)/route.sum
	rm -f $(TILE_RESULTS)/[56]_* $(TILE_RESULTS)/route.guide
	$(TILE_FLOW_ENV) $(call layout_from_placement,flow/$(TILE_LEVEL)/route.mk,$(TILE_RESULTS),$@) > $(TILE_BUILD)/flow/route.log 2>&1 \
		|| { grep -B2 -A8 -m3 'rror' $(TILE_BUILD)/flow/route.log; exit 1; }

$(TILE_BUILD)/final.sum: FORCE
	$(call write_stamp,flow/pmd_tile/final_figures.tcl scripts/gds_fixed_date.py,)

$(TILE_FINAL): $(TILE_ROUTED) $(TILE_BUILD)/final.sum
	rm -f $(TILE_RESULTS)/6_*
	$(TILE_FLOW_ENV) $(call layout_from_placement,flow/$(TILE_LEVEL)/route.mk,$(TILE_RESULTS),$@) > $(TILE_BUILD)/flow/final.log 2>&1 \
		|| { grep -B2 -A8 -m3 'rror' $(TILE_BUILD)/flow/final.log; exit 1; }
	python3 scripts/gds_fixed_date.py $@
	cat $(TILE_BUILD)/flow/reports/asap7/pmd_tile/base/6_final_figures.rpt

route-tile: $(TILE_FINAL)

# hand-off views of the routed tile, one corner a session
# The views' SDC drops the ports' driving cell, which the timing model would otherwise count into
# every arc of the tile. scan_en is left free, so the models keep the shift arcs.
TILE_CORNERS = slow typical fast

$(TILE_VIEWS)/inputs.sum: FORCE
	$(call write_stamp,$(TILE_SDC) flow/pmd_tile/views.tcl,$(VIEW_VTS))

$(TILE_VIEWS)/pmd_tile.views.sdc: $(TILE_VIEWS)/inputs.sum
	sed '/^set_driving_cell/d' $(TILE_SDC) > $@

$(TILE_VIEWS)/pmd_tile_%.lib: $(TILE_FINAL) $(TILE_VIEWS)/pmd_tile.views.sdc
	VIEW_CORNER=$* VIEW_DIR=$(TILE_VIEWS) VIEW_DB=$(TILE_RESULTS)/6_final.odb \
		VIEW_SDC=$(TILE_VIEWS)/pmd_tile.views.sdc VIEW_PLATFORM=$(FLOW_HOME)/platforms/asap7 SCAN_EN_FREE=1 \
		$(call layout_script,flow/pmd_tile/views.tcl,$(TILE_VIEWS)/pmd_tile_$*.log)

$(TILE_VIEWS)/pmd_tile.lef: $(TILE_VIEWS)/pmd_tile_typical.lib
	test -s $@

$(TILE_VIEWS)/pmd_tile.v: $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.v $@

views-tile: $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/pmd_tile_$(corner).lib) $(TILE_VIEWS)/pmd_tile.lef \
	$(TILE_VIEWS)/pmd_tile.v

# picture of the routed tile
TILE_PICTURE ?= $(TILE_BUILD)/tile.png

$(TILE_BUILD)/picture.sum: FORCE
	$(call write_stamp,flow/pmd_tile/picture.tcl,)

$(TILE_PICTURE): $(TILE_FINAL) $(TILE_BUILD)/picture.sum
	mkdir -p $(dir $@)
	PICTURE=$@ PICTURE_DEF=$(TILE_RESULTS)/6_final.def PICTURE_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
		QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/pmd_tile/picture.tcl > $(TILE_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(TILE_BUILD)/picture.log; exit 1; }

picture-tile: $(TILE_PICTURE)

# equivalence of the placed tile with its RTL
$(TILE_BUILD)/equivalence/reference.v: $(TILE_BUILD)/synth/inputs.sum
	mkdir -p $(dir $@)
	$(call reference,pmd_tile,$(TILE_BUILD)/synth/files.f,$@,$(call reference_lanes,$(LANE_WORD)))

$(TILE_BUILD)/equivalence/inputs.sum: FORCE
	$(call write_stamp,tools/equivalence_job.py,)

$(TILE_BUILD)/equivalence/passed: $(TILE_BUILD)/equivalence/reference.v $(TILE_PLACED) $(TILE_BUILD)/equivalence/inputs.sum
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

# project checks
include scripts/checks.mk

# sign-off
function:
	signoff run signoff/pmd_tile.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
		--out $(SIGNOFF_OUT)/pmd_tile.function
	signoff run signoff/pmd_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
		--out $(SIGNOFF_OUT)/pmd_top.function

early: $(TILE_PLACED) $(TOP_PLACED)
	signoff run signoff/pmd_tile.toml --early $(TILE_PLACED) --out $(SIGNOFF_OUT)/pmd_tile.early
	signoff run signoff/pmd_top.toml --early $(TOP_PLACED) --out $(SIGNOFF_OUT)/pmd_top.early

signoff-tile: route-tile views-tile
	signoff run signoff/pmd_tile.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/pmd_tile

# every level from the committed files to GDS, the tile before the top, whose levels check reads
# the tile's run, then the own checks; each step runs, and the target fails if any failed. The base's
# levels and the grade's share only the patched sources, made first, and run as two chains side by
# side, each step's output in its own log (SIGNOFF_LOGS).
SIGNOFF_STEPS_BASE = signoff-tile signoff-top flat-timing clock-figures ir-split scan-shift-top \
	equivalence-eco signoff-eco flat-timing-eco clock-figures-eco ir-split-eco scan-shift-eco reset-x-eco
SIGNOFF_STEPS_1200 = signoff-tile-1200 equivalence-top-1200 signoff-top-1200 spare-check-tile-1200-final spare-check-top-1200 cell-mix-1200 flat-timing-1200 clock-figures-1200 \
	ir-split-1200 scan-shift-1200 reset-x-1200
SIGNOFF_STEPS = $(SIGNOFF_STEPS_BASE) $(SIGNOFF_STEPS_1200)
SIGNOFF_LOGS ?= build/logs/signoff

# $(call signoff_chain,NAME,STEPS): runs each step, logs it, and fails if any failed
define signoff_chain
failed=0; \
for step in $(2); do \
	echo "== $(1): $$step started $$(date -u +%H:%M)"; \
	if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; \
	then echo "== $(1): $$step passed $$(date -u +%H:%M)"; \
	else failed=$$((failed + 1)); echo "== $(1): $$step failed $$(date -u +%H:%M)"; tail -20 $(SIGNOFF_LOGS)/$$step.log; fi; \
done; \
test $$failed -eq 0
endef

signoff: eco-src
	@mkdir -p $(SIGNOFF_LOGS)
	@( $(call signoff_chain,base,$(SIGNOFF_STEPS_BASE)) ) & base=$$!; \
	( $(call signoff_chain,1200,$(SIGNOFF_STEPS_1200)) ) & grade=$$!; \
	failed=0; wait $$base || failed=1; wait $$grade || failed=1; \
	echo "== targets"; $(MAKE) --no-print-directory targets || failed=1; \
	test $$failed -eq 0 && echo "== signoff: every step passed" || { echo "== signoff: a step failed"; exit 1; }

# release bars at every level, after make signoff, whose tile runs the tops' levels checks read
RELEASE_OUT ?= build/release

RELEASE_LEVELS = pmd_tile pmd_top pmd_top_eco pmd_tile_1200 pmd_top_1200
RELEASE_RUNS = $(addprefix release-level-,$(RELEASE_LEVELS))

.PHONY: release $(RELEASE_RUNS)

# one run a level; make -j runs them side by side
release: $(RELEASE_RUNS)

$(RELEASE_RUNS): release-level-%:
	mkdir -p $(RELEASE_OUT)/logs
	signoff run signoff/$*.toml -j $(THREADS) --release --out $(RELEASE_OUT)/$* > $(RELEASE_OUT)/logs/$*.log 2>&1 \
		|| { tail -30 $(RELEASE_OUT)/logs/$*.log; exit 1; }
	tail -3 $(RELEASE_OUT)/logs/$*.log

# CI runs every step, then fails if any failed
CI_STEPS = function place-tile equivalence-tile place-top early check-floorplan channels-top checks eco-function \
	lanes-bench lanes-bench-unmended \
	function-1200 early-tile-1200 targets-selftest spare-check-tile-1200 spare-check-selftest spare-clock-selftest spare-power-selftest

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
# the ECO before the hand-off, whose rules name the ECO's results
include scripts/eco.mk
include scripts/eco_bench.mk
include scripts/handoff.mk
include scripts/grade.mk
include scripts/grade_top.mk
include scripts/top_equivalence.mk
include scripts/grade_checks.mk
include scripts/grade_handoff.mk
include scripts/spares.mk
include scripts/targets.mk
