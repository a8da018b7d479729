# spare cells of the grade's levels: plans, checks and the checks' own tests
SPARE_LEFS = $(KIT_LEFS)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEFS)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef
SPARE_TOP_LEFS = $(SPARE_LEFS) $(KIT_LEFS)/fakeram_256x128.lef $(KIT_LEFS)/fakeram7_256x32.lef \
	$(TILE_1200_VIEWS)/pmd_tile.lef
SPARE_TILE_PLAN = flow/pmd_tile_1200/spares.tsv
SPARE_TOP_PLAN = flow/pmd_top_1200/spares.tsv

# layouts checked: the grade's builds, or those given as TILE_BUILD, TOP_BUILD and SPARE_TOP_FINAL
SPARE_TILE_BUILD = $(if $(filter command line,$(origin TILE_BUILD)),$(TILE_BUILD),build/pmd_tile_1200)
SPARE_TOP_BUILD = $(if $(filter command line,$(origin TOP_BUILD)),$(TOP_BUILD),build/pmd_top_1200)
SPARE_TILE_RESULTS = $(SPARE_TILE_BUILD)/flow/results/asap7/pmd_tile/base
SPARE_TOP_RESULTS = $(SPARE_TOP_BUILD)/flow/results/asap7/pmd_top/base
# the final top is the timing ECO's
SPARE_TOP_FINAL ?= $(ECO_1200_RESULTS)/6_final.def
SPARE_CHECKS ?= build/checks_1200/spares

# $(call spare_check,DEF,PLAN,LEFS,LOG)
spare_check = mkdir -p $(SPARE_CHECKS) && python3 scripts/spare_check.py --def $(1) --plan $(2) $(addprefix --lef ,$(3)) \
	> $(SPARE_CHECKS)/$(4).log 2>&1; status=$$?; cat $(SPARE_CHECKS)/$(4).log; exit $$status

.PHONY: spare-reference spare-plan-tile-1200 spare-plan-top-1200 spare-check-tile-1200 spare-check-tile-1200-final \
	spare-check-top-1200-placed spare-check-top-1200 spare-check-selftest spare-clock-selftest

# The plans are written from release 1.3's grade layouts (T2, R8), whose build SPARE_REFERENCE names,
# and committed. The top's groups avoid the gcells that R8's first global route overflowed.
SPARE_REFERENCE ?=
SPARE_REFERENCE_TILE = $(SPARE_REFERENCE)/pmd_tile_1200/flow/results/asap7/pmd_tile/base/3_3_place_gp.def
SPARE_REFERENCE_TOP = $(SPARE_REFERENCE)/pmd_top_1200/flow/results/asap7/pmd_top/base/3_3_place_gp.def
SPARE_REFERENCE_CONGESTION = $(SPARE_REFERENCE)/pmd_top_1200/flow/reports/asap7/pmd_top/base/congestion.rpt

spare-reference:
	@test -n "$(SPARE_REFERENCE)" || { echo "spare plan: SPARE_REFERENCE names no build of T2 and R8"; exit 1; }

spare-plan-tile-1200: spare-reference
	python3 scripts/spare_plan.py --level tile --def $(SPARE_REFERENCE_TILE) $(addprefix --lef ,$(SPARE_LEFS)) \
		--groups 8 --source "T2's placed layout" --legalised 5 --margin 5 --out $(SPARE_TILE_PLAN)

spare-plan-top-1200: spare-reference
	python3 scripts/spare_plan.py --level top --def $(SPARE_REFERENCE_TOP) \
		$(addprefix --lef ,$(SPARE_LEFS) $(KIT_LEFS)/fakeram_256x128.lef $(KIT_LEFS)/fakeram7_256x32.lef) \
		--lef $(SPARE_REFERENCE)/pmd_tile_1200/views/pmd_tile.lef --congestion $(SPARE_REFERENCE_CONGESTION) \
		--groups 90 --source "R8's placed layout and its first global route" --legalised 5 --margin 5 \
		--out $(SPARE_TOP_PLAN)

# the grade tile's placement, in CI
spare-check-tile-1200: place-tile-1200
	@$(call spare_check,$(SPARE_TILE_RESULTS)/3_3_place_gp.def,$(SPARE_TILE_PLAN),$(SPARE_LEFS),tile_placed)

spare-check-tile-1200-final:
	@$(call spare_check,$(SPARE_TILE_RESULTS)/6_final.def,$(SPARE_TILE_PLAN),$(SPARE_LEFS),tile_final)

spare-check-top-1200-placed:
	@$(call spare_check,$(SPARE_TOP_RESULTS)/3_3_place_gp.def,$(SPARE_TOP_PLAN),$(SPARE_TOP_LEFS),top_placed)

spare-check-top-1200:
	@$(call spare_check,$(SPARE_TOP_FINAL),$(SPARE_TOP_PLAN),$(SPARE_TOP_LEFS),top_final)

# The check must fail on the placed tile with one spare moved by 10 um, farther than the plan allows.
spare-check-selftest: spare-check-tile-1200
	mkdir -p $(SPARE_CHECKS)
	awk '!moved && $$2 ~ /^spare_/ && $$5 == "FIXED" { $$7 += 10000; moved = $$2 } { print } \
		END { if (!moved) exit 1; print moved > "/dev/stderr" }' \
		$(SPARE_TILE_RESULTS)/3_3_place_gp.def > $(SPARE_CHECKS)/moved.def 2> $(SPARE_CHECKS)/moved.name
	! python3 scripts/spare_check.py --def $(SPARE_CHECKS)/moved.def --plan $(SPARE_TILE_PLAN) \
		$(addprefix --lef ,$(SPARE_LEFS)) > $(SPARE_CHECKS)/moved.log 2>&1
	grep "^FAULT $$(cat $(SPARE_CHECKS)/moved.name) stands" $(SPARE_CHECKS)/moved.log
	@echo "spare check: failed on a moved spare as it must"

# the grade tile is placed with SLVT cells, so its timing reads all three flavours
SPARE_TEST_LIBS = $(SS_LIBS) $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(NLDM)/asap7sc7p5t_$(group)_SLVT_SS_nldm_2*.lib.gz)) \
	$(NLDM)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

# The timing check after placement must excuse the spares' tied clocks and fail on a planted flop
# outside the spares with its clock tied.
spare-clock-selftest: place-tile-1200
	mkdir -p $(SPARE_CHECKS)
	SPARE_TEST_LIBS="$(SPARE_TEST_LIBS)" SPARE_TEST_DB=$(SPARE_TILE_RESULTS)/3_3_place_gp.odb \
		SPARE_TEST_SDC=constraints/pmd_tile_1200.func.sdc \
		$(call layout_script,scripts/spare_clock_test.tcl,$(SPARE_CHECKS)/clock_test.log)
	grep -E "^timing: [0-9]+ spare clock pins excused|^spare test:" $(SPARE_CHECKS)/clock_test.log

# spare maps: every spare cell highlighted on the level's routed layout
.PHONY: picture-spares-1200

# $(call spare_picture,DEF,LEFS,PNG,RESOLUTION)
define spare_picture
awk '/^COMPONENTS/,/^END COMPONENTS/' $(1) | awk '$$1 == "-" && $$2 ~ /^spare_/ { print $$2 }' > $(SPARE_CHECKS)/$(notdir $(3)).cells
test -s $(SPARE_CHECKS)/$(notdir $(3)).cells
PICTURE_LEFS="$(KIT_LEFS)/asap7_tech_1x_201209.lef $(2)" PICTURE_DEF=$(1) PICTURE_CELLS=$(SPARE_CHECKS)/$(notdir $(3)).cells \
	PICTURE=$(3) PICTURE_RESOLUTION=$(4) PICTURE_AREA="$$(awk '/^DIEAREA/ { print $$3 / 1000, $$4 / 1000, $$7 / 1000, $$8 / 1000 }' $(1))" \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/pmd_top_eco/picture.tcl > $(SPARE_CHECKS)/$(notdir $(3)).log 2>&1 \
	|| { tail -20 $(SPARE_CHECKS)/$(notdir $(3)).log; exit 1; }
endef

picture-spares-1200:
	mkdir -p $(SPARE_CHECKS)
	$(call spare_picture,$(SPARE_TILE_RESULTS)/6_final.def,$(SPARE_LEFS),doc/images/pmd_tile_1200_spares.png,0.06)
	$(call spare_picture,$(SPARE_TOP_FINAL),$(SPARE_TOP_LEFS),doc/images/pmd_top_1200_spares.png,0.25)

# The spares' share of each power window of the grade, from the per-instance tables of make
# power-windows-1200 (POWER_1200), with the count held to the plan.
SPARE_POWER_WINDOWS = whole quiet
spare_power = python3 scripts/spare_power.py --level $(1) --plan $(2) \
	$(foreach window,$(SPARE_POWER_WINDOWS),--table $(window)=$(POWER_1200)/$(1).$(window)/power/instances.tsv)

.PHONY: spare-power-1200 spare-power-selftest

spare-power-1200:
	mkdir -p $(SPARE_CHECKS)
	{ $(call spare_power,pmd_tile_1200,$(SPARE_TILE_PLAN)) && $(call spare_power,pmd_top_1200,$(SPARE_TOP_PLAN)); } \
		> $(SPARE_CHECKS)/power.log 2>&1; status=$$?; cat $(SPARE_CHECKS)/power.log; exit $$status

# The figure script must fail on a table with one spare missing and on a line it cannot read, and
# pass on a table with the plan's spares, all built here from the tile's plan.
spare-power-selftest:
	mkdir -p $(SPARE_CHECKS)/power_test
	awk -F'\t' 'BEGIN { OFS = "\t"; print "instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w" } \
		/^# mix / { n = split(substr($$0, 7), mix, " "); next } \
		/^g[0-9]+\t/ { for (i = 1; i <= n; i++) print "spare_" $$1 "_" i, "CELL", "0", "0", "1e-12", "1e-12" } \
		END { print "u_logic", "CELL", "1e-6", "1e-6", "1e-9", "2.001e-6" }' $(SPARE_TILE_PLAN) > $(SPARE_CHECKS)/power_test/good.tsv
	python3 scripts/spare_power.py --level test --plan $(SPARE_TILE_PLAN) --table good=$(SPARE_CHECKS)/power_test/good.tsv
	grep -v '^spare_g000_1	' $(SPARE_CHECKS)/power_test/good.tsv > $(SPARE_CHECKS)/power_test/missing.tsv
	! python3 scripts/spare_power.py --level test --plan $(SPARE_TILE_PLAN) \
		--table missing=$(SPARE_CHECKS)/power_test/missing.tsv > $(SPARE_CHECKS)/power_test/missing.log
	grep -q 'FAIL test: 71 spares' $(SPARE_CHECKS)/power_test/missing.log
	sed '3s/\t1e-12$$/\tn\/a/' $(SPARE_CHECKS)/power_test/good.tsv > $(SPARE_CHECKS)/power_test/unread.tsv
	! python3 scripts/spare_power.py --level test --plan $(SPARE_TILE_PLAN) \
		--table unread=$(SPARE_CHECKS)/power_test/unread.tsv > $(SPARE_CHECKS)/power_test/unread.log
	grep -q 'unread.tsv:3: ' $(SPARE_CHECKS)/power_test/unread.log
	@echo "spare power: failed on a missing spare and on an unread line as it must"
