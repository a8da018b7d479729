# 1.2 GHz grade: the top's later stages
# The top's clock, routing and GDS stages run as the base's with the grade's settings. The tile's
# views, GDS and build come from TILE_1200_VIEWS, so that the top can also run on another build's tile
# with the same outline and pins (TILE_1200_VIEWS=build/pmd_tile/views).
TILE_1200_BUILD = $(patsubst %/views,%,$(TILE_1200_VIEWS))
GRADE_TOP_TILE = TILE_VIEWS=$(TILE_1200_VIEWS) TILE_BUILD_DIR=$(abspath $(TILE_1200_BUILD)) \
	TILE_LEF=$(abspath $(TILE_1200_VIEWS))/pmd_tile.lef TILE_LIB=$(abspath $(TILE_1200_VIEWS))/pmd_tile_slow.lib

.PHONY: clock-top-1200 route-top-1200 congestion-top-1200 channels-top-1200 drop-top-1200 signoff-top-1200

clock-top-1200 route-top-1200 congestion-top-1200 channels-top-1200: eco-src
	$(MAKE) --no-print-directory $(@:-1200=) $(GRADE_1200) $(GRADE_TOP_TILE)

# Timing ECO on the routed top, as a stage of its own: the last setup misses at SS by swaps to SLVT,
# then the flow's final report and GDS on the result. Sign-off takes the ECO's layout.
ECO_1200_BUILD ?= build/pmd_top_1200/eco
ECO_1200_RESULTS = $(ECO_1200_BUILD)/flow/results/asap7/pmd_top/base
# slack kept at SS by the swaps, and at FF by each swap that stays, in ps
ECO_1200_SETUP_PS = 5
ECO_1200_HOLD_PS = 5
# slack kept at SS on the paths to the outputs, which flat timing reads from an earlier reference
ECO_1200_PORT_SETUP_PS = 30

.PHONY: eco-top-1200

# The ECO is redone when its script, settings, constraints, the tile's views or the routed top change.
ECO_1200_GDS = $(ECO_1200_RESULTS)/6_final.gds

eco-top-1200: route-top-1200
	$(MAKE) --no-print-directory $(ECO_1200_GDS)

$(ECO_1200_BUILD)/eco.sum: FORCE
	$(call write_stamp,flow/pmd_top_1200/eco.tcl flow/pmd_top_1200/route.mk constraints/pmd_top_1200.func.sdc \
		$(TILE_1200_VIEWS)/pmd_tile_slow.lib $(TILE_1200_VIEWS)/pmd_tile_fast.lib $(GRADE_TOP_RESULTS)/6_final.odb,\
		$(ECO_1200_SETUP_PS) $(ECO_1200_HOLD_PS) $(ECO_1200_PORT_SETUP_PS))

$(ECO_1200_GDS): $(ECO_1200_BUILD)/eco.sum
	rm -rf $(ECO_1200_BUILD)/flow
	mkdir -p $(ECO_1200_RESULTS) $(ECO_1200_BUILD)/flow/reports/asap7/pmd_top/base $(ECO_1200_BUILD)/flow/logs/asap7/pmd_top/base
	ECO_PLATFORM=$(FLOW_HOME)/platforms/asap7 ECO_TILE_SLOW=$(TILE_1200_VIEWS)/pmd_tile_slow.lib \
		ECO_TILE_FAST=$(TILE_1200_VIEWS)/pmd_tile_fast.lib ECO_START=$(GRADE_TOP_RESULTS)/6_final.odb \
		ECO_SPEF=$(GRADE_TOP_RESULTS)/6_final.spef ECO_SDC=constraints/pmd_top_1200.func.sdc \
		ECO_SETUP_PS=$(ECO_1200_SETUP_PS) ECO_HOLD_PS=$(ECO_1200_HOLD_PS) ECO_PORT_SETUP_PS=$(ECO_1200_PORT_SETUP_PS) \
		ECO_OUT=$(ECO_1200_RESULTS) $(call layout_script,flow/pmd_top_1200/eco.tcl,$(ECO_1200_BUILD)/eco.log)
	grep '^eco:' $(ECO_1200_BUILD)/eco.log
	cp $(GRADE_TOP_RESULTS)/6_1_fill.sdc $(GRADE_TOP_RESULTS)/1_2_yosys.v $(ECO_1200_RESULTS)/
	WORK_HOME=$(abspath $(ECO_1200_BUILD))/flow SYNTH_NETLIST_FILES=$(abspath build/pmd_top_1200)/synth/pmd_top.v \
		TILE_BUILD_DIR=$(abspath $(TILE_1200_BUILD)) $(call layout_steps,flow/pmd_top_1200/route.mk,do-6_report do-gds) \
		> $(ECO_1200_BUILD)/final.log 2>&1 || { grep -B2 -A8 -m3 'rror' $(ECO_1200_BUILD)/final.log; exit 1; }
	python3 scripts/gds_fixed_date.py $@
	cat $(ECO_1200_BUILD)/flow/reports/asap7/pmd_top/base/6_final_figures.rpt

signoff-top-1200: eco-top-1200
	signoff run signoff/pmd_top_1200.toml -j $(THREADS) --record -D tile_build=$(TILE_1200_BUILD) \
		--out $(SIGNOFF_OUT)/pmd_top_1200

# Static drop of the grade's floorplan at the grade's loads, before any of its cells are placed. The
# floorplan's grid, blocks and taps take release 1.1's routed cells as stand-ins for the logic, each
# at its power in the sign-off window of 1.1 (from make power-windows, scaled to the window's own-logic
# total), and the bumps of the top's sign-off configuration. The analysis runs in OpenROAD, as the
# sign-off's does: the router's own solver gave release 1.1's tiles 0.5% where sign-off found 2.42%.
DROP_BUILD ?= build/pmd_top_1200/drop
DROP_STAGE ?= 2_floorplan
DROP_REFERENCE = $(BASE_TOP_RESULTS)/6_final
DROP_REFERENCE_POWER ?= build/power/pmd_top.whole/power/instances.tsv
# own logic of 1.1 in the deposit window, 13% more in the grade; banks and tiles as the locked limits
# and the grade's configuration charge them, with the SRAMs' own Liberty power scaled to the clock
DROP_OWN_MW = $(shell awk 'BEGIN { print 27.7 * 1.13 }')
DROP_LOADS = --own-mw $(DROP_OWN_MW) --tile-mw 12.0 --brick-mw 5.7 --prev-mw 2.3 --clock-scale $(shell awk 'BEGIN { print 941 / 833 }')
DROP_LEFS = $(TOP_LEFS)

drop-top-1200:
	@for file in $(GRADE_TOP_RESULTS)/$(DROP_STAGE).odb $(DROP_REFERENCE).odb $(DROP_REFERENCE).def \
		$(DROP_REFERENCE_POWER); do test -s $$file || { echo "drop: $$file is missing"; exit 1; }; done
	mkdir -p $(DROP_BUILD)/reference
	python3 flow/pmd_top_1200/drop.py sources --config signoff/pmd_top.common.toml > $(DROP_BUILD)/sources.txt
	DROP_STEP=places DROP_DB=$(DROP_REFERENCE).odb DROP_OUT=$(DROP_BUILD)/reference \
		$(call layout_script,flow/pmd_top_1200/drop.tcl,$(DROP_BUILD)/reference/places.log)
	DROP_STEP=places DROP_DB=$(GRADE_TOP_RESULTS)/$(DROP_STAGE).odb DROP_OUT=$(DROP_BUILD) \
		$(call layout_script,flow/pmd_top_1200/drop.tcl,$(DROP_BUILD)/places.log)
	python3 flow/pmd_top_1200/drop.py compose --floorplan $(DROP_BUILD)/layout.def --cells $(DROP_REFERENCE).def \
		> $(DROP_BUILD)/composed.def
	python3 flow/pmd_top_1200/drop.py loads --reference-places $(DROP_BUILD)/reference/places.tsv \
		--reference-power $(DROP_REFERENCE_POWER) --places $(DROP_BUILD)/reference/places.tsv --spread cells \
		$(DROP_LOADS) > $(DROP_BUILD)/loads.tsv
	DROP_STEP=solve DROP_DEF=$(DROP_BUILD)/composed.def DROP_LEFS="$(DROP_LEFS)" DROP_LOADS=$(DROP_BUILD)/loads.tsv \
		DROP_SOURCES=$(DROP_BUILD)/sources.txt DROP_OUT=$(DROP_BUILD) \
		openroad -no_splash -threads $(THREADS) -exit flow/pmd_top_1200/drop.tcl > $(DROP_BUILD)/solve.log 2>&1 \
		|| { tail -20 $(DROP_BUILD)/solve.log; exit 1; }
	python3 flow/pmd_top_1200/drop.py regions --places $(DROP_BUILD)/reference/places.tsv --voltages $(DROP_BUILD) \
		--limits signoff/pmd_top_1200.limits.toml > $(DROP_BUILD)/regions.txt || { cat $(DROP_BUILD)/regions.txt; exit 1; }
	cat $(DROP_BUILD)/regions.txt

# pictures of the grade's top as signed off, after its timing ECO: a large one in the build and a
# small one for the README
TOP_1200_ROUTED_PICTURE = build/pmd_top_1200/top_routed.png
TOP_1200_SMALL_PICTURE = doc/images/pmd_top_1200.png

.PHONY: picture-top-1200

picture-top-1200: eco-top-1200
	$(MAKE) --no-print-directory $(TOP_1200_ROUTED_PICTURE) $(TOP_1200_SMALL_PICTURE) $(GRADE_1200) $(GRADE_TOP_TILE) \
		TOP_PICTURE_RESULTS=$(ECO_1200_RESULTS) TOP_ROUTED_PICTURE=$(TOP_1200_ROUTED_PICTURE) \
		TOP_SMALL_PICTURE=$(TOP_1200_SMALL_PICTURE)
