# 1.2 GHz grade
# The base's rules and flow scripts run on release 1.2's patched sources, with the grade's own
# settings, constraints and builds. The tile goes through routing, views and sign-off. Until the
# grade's tile is routed, its top can be placed on another build's tile views, such as
# TILE_1200_VIEWS=build/pmd_tile/views.
# The grade's views read SLVT too, which its repair may use.
GRADE_1200 = TILE_LEVEL=pmd_tile_1200 TOP_LEVEL=pmd_top_1200 \
	TILE_DESIGN=designs/pmd_tile_1200.json TOP_DESIGN=designs/pmd_top_1200.json VIEW_VTS="RVT LVT SLVT" \
	LAYOUT_DONT_USE="$(LAYOUT_DONT_USE) $(GRADE_NO_SLVT_FLOPS)" LANE_WORD=$(PATCHED_LANE_WORD)
TILE_1200_VIEWS ?= build/pmd_tile_1200/views
# The repair may move a flop to LVT, never to SLVT. In R8 the global route's repair put six reset
# synchronizers in SLVT whose paths met in LVT.
GRADE_NO_SLVT_FLOPS = DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

.PHONY: synth-tile-1200 place-tile-1200 clock-tile-1200 route-tile-1200 views-tile-1200 picture-tile-1200 \
	signoff-tile-1200 synth-top-1200 place-top-1200 classes-1200

synth-tile-1200 place-tile-1200 clock-tile-1200 route-tile-1200 views-tile-1200: eco-src
	$(MAKE) --no-print-directory $(@:-1200=) $(GRADE_1200)

# the routed tile's picture, for the README beside the base's
picture-tile-1200: eco-src
	$(MAKE) --no-print-directory picture-tile $(GRADE_1200) TILE_PICTURE=doc/images/pmd_tile_1200.png

# sign-off of the grade's tile on its routed layout and views
signoff-tile-1200: route-tile-1200 views-tile-1200
	signoff run signoff/pmd_tile_1200.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/pmd_tile_1200

# The views reach synthesis by TILE_VIEWS and the layout flow by TILE_LEF and TILE_LIB.
synth-top-1200 place-top-1200: eco-src
	$(MAKE) --no-print-directory $(@:-1200=) $(GRADE_1200) TILE_VIEWS=$(TILE_1200_VIEWS) \
		TILE_LEF=$(abspath $(TILE_1200_VIEWS))/pmd_tile.lef TILE_LIB=$(abspath $(TILE_1200_VIEWS))/pmd_tile_slow.lib

# Path classes of the grade's placed levels at SS, as placed, after sizing and buffering in the
# base's flavours, and after swaps to SLVT alone, then hold at FF and its repair before and after the
# swaps. The base's placed and routed levels at 941 ps (BASE_BUILD, the build of release 1.1) give
# each class's drift from placement to the routed layout.
BASE_BUILD ?= build
BASE_TILE_RESULTS = $(BASE_BUILD)/pmd_tile/flow/results/asap7/pmd_tile/base
BASE_TOP_RESULTS = $(BASE_BUILD)/pmd_top/flow/results/asap7/pmd_top/base
GRADE_TILE_RESULTS = build/pmd_tile_1200/flow/results/asap7/pmd_tile/base
GRADE_TOP_RESULTS = build/pmd_top_1200/flow/results/asap7/pmd_top/base
GRADE_TILE_CLASSES = build/pmd_tile_1200/classes
GRADE_TOP_CLASSES = build/pmd_top_1200/classes

# Each gate is clocked ahead of its flops by the tree below it, at SS 81 ps in the tile and 122 ps at
# the top (means in release 1.1's routed levels, *Clock gating of release 1.1: G1 and G2*).
GATE_ADVANCE_tile = 81
GATE_ADVANCE_top = 122
# swaps to SLVT until every path keeps this much, for the share that the drift to routing may need
SLVT_MARGIN = 30
# hold repair at FF as the tile's and the top's clock stages do it
HOLD_MARGIN = 5

# one session: $(call classes,LEVEL,CORNER,DB,SDC,SPEF,TILE_VIEW,STEPS,OUT)
classes = CLASSES_PLATFORM=$(FLOW_HOME)/platforms/asap7 CLASSES_LEVEL=$(1) CLASSES_CORNER=$(2) \
	CLASSES_GATE_ADVANCE=$(GATE_ADVANCE_$(1)) CLASSES_SLVT_MARGIN=$(SLVT_MARGIN) CLASSES_HOLD_MARGIN=$(HOLD_MARGIN) \
	CLASSES_VTS="RVT LVT $(if $(filter FF,$(2)),SLVT)" CLASSES_DB=$(3) CLASSES_SDC=$(4) CLASSES_SPEF=$(5) \
	CLASSES_TILE_VIEW=$(6) CLASSES_STEPS="$(7)" CLASSES_SAVE=$(dir $(8)) \
	CLASSES_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' CLASSES_REPORT=$(8).rpt \
	$(call layout_script,scripts/path_classes.tcl,$(8).log)

classes-1200:
	@for file in $(GRADE_TILE_RESULTS)/3_3_place_gp.odb $(GRADE_TOP_RESULTS)/3_3_place_gp.odb \
		$(BASE_TILE_RESULTS)/3_3_place_gp.odb $(BASE_TILE_RESULTS)/6_final.odb $(BASE_TILE_RESULTS)/6_final.spef \
		$(BASE_TOP_RESULTS)/3_3_place_gp.odb $(BASE_TOP_RESULTS)/6_final.odb $(BASE_TOP_RESULTS)/6_final.spef \
		$(TILE_1200_VIEWS)/pmd_tile_slow.lib $(BASE_BUILD)/pmd_tile/views/pmd_tile_slow.lib; do \
		test -s $$file || { echo "classes: $$file is missing"; exit 1; }; done
	mkdir -p $(GRADE_TILE_CLASSES)/base $(GRADE_TOP_CLASSES)/base
	$(call classes,tile,SS,$(BASE_TILE_RESULTS)/3_3_place_gp.odb,constraints/pmd_tile.func.sdc,,,placed repaired,$(GRADE_TILE_CLASSES)/base/placed_ss)
	$(call classes,tile,SS,$(BASE_TILE_RESULTS)/6_final.odb,constraints/pmd_tile.func.sdc,$(BASE_TILE_RESULTS)/6_final.spef,,placed,$(GRADE_TILE_CLASSES)/base/routed_ss)
	$(call classes,top,SS,$(BASE_TOP_RESULTS)/3_3_place_gp.odb,constraints/pmd_top.func.sdc,,$(BASE_BUILD)/pmd_tile/views/pmd_tile_slow.lib,placed repaired,$(GRADE_TOP_CLASSES)/base/placed_ss)
	$(call classes,top,SS,$(BASE_TOP_RESULTS)/6_final.odb,constraints/pmd_top.func.sdc,$(BASE_TOP_RESULTS)/6_final.spef,$(BASE_BUILD)/pmd_tile/views/pmd_tile_slow.lib,placed,$(GRADE_TOP_CLASSES)/base/routed_ss)
	$(call classes,tile,SS,$(GRADE_TILE_RESULTS)/3_3_place_gp.odb,constraints/pmd_tile_1200.func.sdc,,,placed repaired slvt slvt_margin,$(GRADE_TILE_CLASSES)/steps_ss)
	$(call classes,tile,FF,$(GRADE_TILE_CLASSES)/repaired.odb,constraints/pmd_tile_1200.func.sdc,,,placed hold,$(GRADE_TILE_CLASSES)/repaired_ff)
	$(call classes,tile,FF,$(GRADE_TILE_CLASSES)/slvt_margin.odb,constraints/pmd_tile_1200.func.sdc,,,placed hold,$(GRADE_TILE_CLASSES)/slvt_margin_ff)
	$(call classes,top,SS,$(GRADE_TOP_RESULTS)/3_3_place_gp.odb,constraints/pmd_top_1200.func.sdc,,$(TILE_1200_VIEWS)/pmd_tile_slow.lib,placed repaired slvt slvt_margin,$(GRADE_TOP_CLASSES)/steps_ss)
	$(call classes,top,FF,$(GRADE_TOP_CLASSES)/repaired.odb,constraints/pmd_top_1200.func.sdc,,$(TILE_1200_VIEWS)/pmd_tile_fast.lib,placed hold,$(GRADE_TOP_CLASSES)/repaired_ff)
	$(call classes,top,FF,$(GRADE_TOP_CLASSES)/slvt.odb,constraints/pmd_top_1200.func.sdc,,$(TILE_1200_VIEWS)/pmd_tile_fast.lib,placed hold,$(GRADE_TOP_CLASSES)/slvt_ff)
	$(call classes,top,FF,$(GRADE_TOP_CLASSES)/slvt_margin.odb,constraints/pmd_top_1200.func.sdc,,$(TILE_1200_VIEWS)/pmd_tile_fast.lib,placed hold,$(GRADE_TOP_CLASSES)/slvt_margin_ff)

# CI of the grade: the lock and design checks of both levels, and the tile through global placement
# with its early sign-off
GRADE_TILE_PLACED = build/pmd_tile_1200/flow/results/asap7/pmd_tile/base/3_3_place_gp.def

.PHONY: function-1200 early-tile-1200

function-1200: eco-src
	signoff run signoff/pmd_tile_1200.toml -j $(THREADS) --only lock,design --out $(SIGNOFF_OUT)/pmd_tile_1200.function
	signoff run signoff/pmd_top_1200.toml -j $(THREADS) --only lock,design --out $(SIGNOFF_OUT)/pmd_top_1200.function

early-tile-1200: place-tile-1200
	signoff run signoff/pmd_tile_1200.toml --early $(GRADE_TILE_PLACED) --out $(SIGNOFF_OUT)/pmd_tile_1200.early
