HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?= R6
# the label goes into the tables in single quotes, so it may hold spaces but no quote
ifneq ($(findstring ',$(HANDOFF_RUN)),)
$(error HANDOFF_RUN holds a single quote: $(HANDOFF_RUN))
endif
HANDOFF_NOTES = $(HANDOFF_DIR)/notes
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_DOC = doc/integration
HANDOFF_MODES = func shift
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_TECH_LEF = $(KIT_LEFS)/asap7_tech_1x_201209.lef
HANDOFF_MEMORY_LIBS = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(HANDOFF_PLATFORM)/lib/NLDM/fakeram7_256x32.lib

# read-back in the timer: $(call handoff_timer,SETTINGS,LOG)
handoff_timer = mkdir -p $(HANDOFF_LOGS) && env CHECK_PLATFORM=$(HANDOFF_PLATFORM) $(1) \
	$(ROUTER) -threads 1 -exit scripts/handoff_read_back.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }; tail -1 $(2)

# read-back of an abstract in the layout tool: $(call handoff_lef,LEF,LIBERTY,MACRO,LOG)
handoff_lef = mkdir -p $(HANDOFF_LOGS) && env CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) CHECK_LEF=$(1) CHECK_LIB=$(2) \
	CHECK_MACRO=$(3) $(ROUTER) -threads 1 -exit scripts/handoff_read_lef.tcl > $(4) 2>&1 \
	|| { tail -20 $(4); exit 1; }; tail -1 $(4)

# read-back of a GDS in KLayout: $(call handoff_gds,GDS,TOP,LEF,MORE,LOG)
handoff_gds = mkdir -p $(HANDOFF_LOGS) && $(PYTHON_EXE) scripts/handoff_gds.py check --gds $(1) --top $(2) --lef $(3) $(4) \
	> $(5) 2>&1 || { tail -20 $(5); exit 1; }; tail -1 $(5)

# Views of a routed tile, each read back where it lands: $(call tile_handoff,NAME,VIEWS,RESULTS,LEVEL,INPUT,VTS)
# NAME names the folder, VIEWS is the folder of the views that views-tile wrote, RESULTS that of the
# layout's 6_final files, and LEVEL names the constraints. INPUT, where given, is a prerequisite of
# every view that stands for files that the hand-off does not build. VTS lists the flavours that the
# mode constraints are written with (RVT LVT if none). The cell is pmd_tile in every set.
define tile_handoff
HANDOFF_$(1) = $(HANDOFF_DIR)/$(1)
HANDOFF_$(1)_SOURCE = $(2)
HANDOFF_$(1)_RESULTS = $(3)
HANDOFF_$(1)_LEVEL = $(4)
HANDOFF_$(1)_SPEFS = $(foreach corner,$(TILE_CORNERS),$(HANDOFF_DIR)/$(1)/pmd_tile_$(corner).spef)
HANDOFF_$(1)_VIEWS = $(addprefix $(HANDOFF_DIR)/$(1)/,pmd_tile.lef pmd_tile.v pmd_tile.gds) \
	$(foreach corner,$(TILE_CORNERS),$(HANDOFF_DIR)/$(1)/pmd_tile_$(corner).lib) $$(HANDOFF_$(1)_SPEFS) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/pmd_tile.$(mode).sdc)

$(HANDOFF_DIR)/$(1)/pmd_tile.lef: $(5) $(2)/pmd_tile.lef $(2)/pmd_tile_typical.lib scripts/handoff_read_lef.tcl
	mkdir -p $$(dir $$@)
	cp $(2)/pmd_tile.lef $$@
	$$(call handoff_lef,$$@,$(2)/pmd_tile_typical.lib,pmd_tile,$$(HANDOFF_LOGS)/$(1).lef.log)

$(HANDOFF_DIR)/$(1)/pmd_tile_%.lib: $(5) $(2)/pmd_tile_%.lib scripts/handoff_read_back.tcl
	mkdir -p $$(dir $$@)
	cp $(2)/pmd_tile_$$*.lib $$@
	$$(call handoff_timer,CHECK_CORNER=$$* CHECK_LIBS=$$@ CHECK_CELL=pmd_tile,$$(HANDOFF_LOGS)/$(1)_$$*.lib.log)

$(HANDOFF_DIR)/$(1)/pmd_tile.v: $(5) $(2)/pmd_tile.v scripts/handoff_read_back.tcl
	mkdir -p $$(dir $$@)
	cp $(2)/pmd_tile.v $$@
	$$(call handoff_timer,CHECK_CORNER=slow CHECK_NETLIST=$$@ CHECK_TOP=pmd_tile,$$(HANDOFF_LOGS)/$(1).v.log)

$(HANDOFF_DIR)/$(1)/pmd_tile_%.spef: $(5) $(2)/pmd_tile_%.lib $(HANDOFF_DIR)/$(1)/pmd_tile.v scripts/handoff_read_back.tcl
	cp $(2)/pmd_tile_$$*.spef $$@
	$$(call handoff_timer,CHECK_CORNER=$$* CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/pmd_tile.v CHECK_TOP=pmd_tile CHECK_SPEF=$$@,\
		$$(HANDOFF_LOGS)/$(1)_$$*.spef.log)

# Each mode's constraints are written by the timer on the routed tile, with every object and every
# budget's reference pin resolved, so that they read without the sign-off's helper.
$(HANDOFF_DIR)/$(1)/pmd_tile.%.sdc: constraints/$(4).%.sdc $(5) $(3)/6_final.gds $$(HANDOFF_$(1)_SPEFS) \
		flow/handoff/mode_sdc.tcl scripts/handoff_read_back.tcl
	mkdir -p $$(HANDOFF_LOGS)
	SDC_PLATFORM=$$(HANDOFF_PLATFORM) SDC_MACRO_LIBS= SDC_DB=$(3)/6_final.odb$(if $(6), SDC_VTS="$(6)") \
		SDC_SPEF=$(HANDOFF_DIR)/$(1)/pmd_tile_@.spef SDC_IN=$$< SDC_OUT=$$@ \
		$$(call layout_script,flow/handoff/mode_sdc.tcl,$$(HANDOFF_LOGS)/$(1).$$*.sdc.write.log)
	$$(call handoff_timer,CHECK_CORNER=slow CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/pmd_tile.v CHECK_TOP=pmd_tile CHECK_SDC=$$@,\
		$$(HANDOFF_LOGS)/$(1).$$*.sdc.log)

$(HANDOFF_DIR)/$(1)/pmd_tile.gds: $(5) $(3)/6_final.gds $(HANDOFF_DIR)/$(1)/pmd_tile.lef scripts/handoff_gds.py
	cp $(3)/6_final.gds $$@
	$$(call handoff_gds,$$@,pmd_tile,$(HANDOFF_DIR)/$(1)/pmd_tile.lef,,$$(HANDOFF_LOGS)/$(1).gds.log)
endef

# the tile of release 1.1, as views-tile writes its views
$(eval $(call tile_handoff,pmd_tile,$(TILE_VIEWS),$(TILE_RESULTS),pmd_tile))
HANDOFF_TILE = $(HANDOFF_pmd_tile)
HANDOFF_TILE_VIEWS = $(HANDOFF_pmd_tile_VIEWS)

# Views of a routed top, one set a layout, each in a folder of its own:
# $(call top_handoff,NAME,RESULTS,INPUT,TILE,LEVEL,VTS)
# NAME names the folder (pmd_top for release 1.1's layout, pmd_top_eco for the ECO's), RESULTS is the
# folder of the layout's 6_final files, and INPUT the one prerequisite that stands for them. TILE names
# the tile's hand-off set that the top holds (pmd_tile if none), LEVEL the constraints (pmd_top if
# none), and VTS the flavours that the mode constraints are written with (RVT LVT if none). The cell
# is pmd_top in every set, so that the chip takes either set without a change.
# The timing model, parasitics and, at the typical corner, the abstract are written one corner a
# session. As for the tile, the views' constraints drop the ports' driving cell and leave scan_en free.
define top_handoff
HANDOFF_$(1) = $(HANDOFF_DIR)/$(1)
HANDOFF_$(1)_LIBS = $(foreach corner,$(TILE_CORNERS),$(HANDOFF_DIR)/$(1)/pmd_top_$(corner).lib)
HANDOFF_$(1)_SPEFS = $(foreach corner,$(TILE_CORNERS),$(HANDOFF_DIR)/$(1)/pmd_top_$(corner).spef)
HANDOFF_$(1)_VIEWS = $(addprefix $(HANDOFF_DIR)/$(1)/,pmd_top.lef pmd_top.v pmd_top.gds) \
	$$(HANDOFF_$(1)_LIBS) $$(HANDOFF_$(1)_SPEFS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/pmd_top.$(mode).sdc)
HANDOFF_$(1)_NOTES = $(HANDOFF_NOTES)/$(1)
HANDOFF_$(1)_PORTS = $(foreach kind,model bare flat,$(foreach corner,slow fast,$(HANDOFF_NOTES)/$(1)/ports/$(kind)_$(corner).tsv))
HANDOFF_$(1)_TABLES = $(addprefix $(HANDOFF_NOTES)/$(1)/,$(HANDOFF_TABLE_NAMES))

$(HANDOFF_DIR)/$(1)/pmd_top.views.sdc: constraints/$(or $(5),pmd_top).func.sdc
	mkdir -p $$(dir $$@)
	sed '/^set_driving_cell/d' $$< > $$@

$(HANDOFF_DIR)/$(1)/pmd_top.v: $(3) scripts/handoff_read_back.tcl
	mkdir -p $$(dir $$@)
	cp $(2)/6_final.v $$@
	$$(call handoff_timer,CHECK_CORNER=slow CHECK_LIBS="$$(HANDOFF_MEMORY_LIBS) $$(HANDOFF_$(or $(4),pmd_tile)_SOURCE)/pmd_tile_slow.lib" \
		CHECK_NETLIST=$$@ CHECK_TOP=pmd_top,$$(HANDOFF_LOGS)/$(1).v.log)

$(HANDOFF_DIR)/$(1)/pmd_top_%.lib: $(3) $(HANDOFF_DIR)/$(1)/pmd_top.views.sdc \
		$$(HANDOFF_$(or $(4),pmd_tile)_SOURCE)/pmd_tile_%.lib \
		$(HANDOFF_DIR)/$(1)/pmd_top.v \
		flow/handoff/top_views.tcl scripts/handoff_read_back.tcl scripts/handoff_read_lef.tcl
	mkdir -p $$(HANDOFF_LOGS)
	VIEW_CORNER=$$* VIEW_DIR=$(HANDOFF_DIR)/$(1) VIEW_DB=$(2)/6_final.odb VIEW_SDC=$(HANDOFF_DIR)/$(1)/pmd_top.views.sdc \
		VIEW_PLATFORM=$$(HANDOFF_PLATFORM) VIEW_TILE_LIB=$$(HANDOFF_$(or $(4),pmd_tile)_SOURCE)/pmd_tile_$$*.lib SCAN_EN_FREE=1 \
		$$(call layout_script,flow/handoff/top_views.tcl,$$(HANDOFF_LOGS)/$(1)_$$*.write.log)
	$$(call handoff_timer,CHECK_CORNER=$$* CHECK_LIBS=$$@ CHECK_CELL=pmd_top,$$(HANDOFF_LOGS)/$(1)_$$*.lib.log)
	$$(call handoff_timer,CHECK_CORNER=$$* CHECK_LIBS="$$(HANDOFF_MEMORY_LIBS) $$(HANDOFF_$(or $(4),pmd_tile)_SOURCE)/pmd_tile_$$*.lib" \
		CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/pmd_top.v CHECK_TOP=pmd_top CHECK_SPEF=$(HANDOFF_DIR)/$(1)/pmd_top_$$*.spef,\
		$$(HANDOFF_LOGS)/$(1)_$$*.spef.log)
	$$(if $$(filter typical,$$*),$$(call handoff_lef,$(HANDOFF_DIR)/$(1)/pmd_top.lef,$$@,pmd_top,$$(HANDOFF_LOGS)/$(1).lef.log))
	touch $(HANDOFF_DIR)/$(1)/pmd_top_$$*.spef $$(if $$(filter typical,$$*),$(HANDOFF_DIR)/$(1)/pmd_top.lef)

$(HANDOFF_DIR)/$(1)/pmd_top.lef: $(HANDOFF_DIR)/$(1)/pmd_top_typical.lib
	test -s $$@

$$(HANDOFF_$(1)_SPEFS): $(HANDOFF_DIR)/$(1)/pmd_top_%.spef: $(HANDOFF_DIR)/$(1)/pmd_top_%.lib
	test -s $$@

$(HANDOFF_DIR)/$(1)/pmd_top.%.sdc: constraints/$(or $(5),pmd_top).%.sdc $(3) $$(HANDOFF_$(1)_LIBS) \
		flow/handoff/mode_sdc.tcl scripts/handoff_read_back.tcl
	SDC_PLATFORM=$$(HANDOFF_PLATFORM) SDC_MACRO_LIBS="$$(HANDOFF_MEMORY_LIBS) $$(HANDOFF_$(or $(4),pmd_tile)_SOURCE)/pmd_tile_@.lib"$(if $(6), SDC_VTS="$(6)") \
		SDC_DB=$(2)/6_final.odb SDC_SPEF=$(HANDOFF_DIR)/$(1)/pmd_top_@.spef SDC_IN=$$< SDC_OUT=$$@ \
		$$(call layout_script,flow/handoff/mode_sdc.tcl,$$(HANDOFF_LOGS)/$(1).$$*.sdc.write.log)
	$$(call handoff_timer,CHECK_CORNER=slow CHECK_LIBS="$$(HANDOFF_MEMORY_LIBS) $$(HANDOFF_$(or $(4),pmd_tile)_SOURCE)/pmd_tile_slow.lib" \
		CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/pmd_top.v CHECK_TOP=pmd_top CHECK_SDC=$$@,$$(HANDOFF_LOGS)/$(1).$$*.sdc.log)

# The layout's GDS already holds the tile. The merge replaces it with the tile's own GDS, so that
# the hand-off never carries an older tile. The kit has no layout of the SRAMs, which stay empty.
$(HANDOFF_DIR)/$(1)/pmd_top.gds: $(3) $$(HANDOFF_$(or $(4),pmd_tile)_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(1)/pmd_top.lef scripts/handoff_gds.py scripts/gds_fixed_date.py
	mkdir -p $$(HANDOFF_LOGS)
	$$(PYTHON_EXE) scripts/handoff_gds.py merge --gds $(2)/6_final.gds --block $$(HANDOFF_$(or $(4),pmd_tile)_RESULTS)/6_final.gds --out $$@ \
		> $$(HANDOFF_LOGS)/$(1).gds.merge.log 2>&1 || { tail -20 $$(HANDOFF_LOGS)/$(1).gds.merge.log; exit 1; }
	python3 scripts/gds_fixed_date.py $$@
	$$(call handoff_gds,$$@,pmd_top,$(HANDOFF_DIR)/$(1)/pmd_top.lef,--block pmd_tile=$$(HANDOFF_$(or $(4),pmd_tile)_RESULTS)/6_final.gds --allow-empty 'fakeram*',\
		$$(HANDOFF_LOGS)/$(1).gds.log)

# tables of the integration notes
$(HANDOFF_NOTES)/$(1)/field_bus_pins.rst: $(3) scripts/field_bus_pins.py
	mkdir -p $$(dir $$@)
	python3 scripts/field_bus_pins.py --def $(2)/6_final.def --run '$$(HANDOFF_RUN), $(1)' --out $$@

# port figures of the top's timing model beside flat timing, setup at SS and hold at FF
$(HANDOFF_NOTES)/$(1)/ports/%.tsv: $$(HANDOFF_$(1)_SPEFS) $$(HANDOFF_$(or $(4),pmd_tile)_SPEFS) scripts/handoff_ports.tcl
	mkdir -p $$(dir $$@)
	PORTS_KIND=$$(word 1,$$(subst _, ,$$*)) PORTS_CORNER=$$(word 2,$$(subst _, ,$$*)) PORTS_PLATFORM=$$(HANDOFF_PLATFORM) \
		PORTS_DIR=$$(dir $$@) PORTS_MODEL=$(HANDOFF_DIR)/$(1)/pmd_top_$$(word 2,$$(subst _, ,$$*)).lib \
		PORTS_SDC=$(HANDOFF_DIR)/$(1)/pmd_top.views.sdc PORTS_TOP_NETLIST=$(2)/6_final.v \
		PORTS_TOP_SPEF=$(HANDOFF_DIR)/$(1)/pmd_top_$$(word 2,$$(subst _, ,$$*)).spef PORTS_TILE_NETLIST=$$(HANDOFF_$(or $(4),pmd_tile)_RESULTS)/6_final.v \
		PORTS_TILE_SPEF=$$(HANDOFF_$(or $(4),pmd_tile))/pmd_tile_$$(word 2,$$(subst _, ,$$*)).spef PORTS_OUT=$$@ \
		$$(call layout_script,scripts/handoff_ports.tcl,$$(dir $$@)/$$*.log)

$(HANDOFF_NOTES)/$(1)/port_figures.rst: $$(HANDOFF_$(1)_PORTS) scripts/handoff_tables.py
	python3 scripts/handoff_tables.py ports --run '$$(HANDOFF_RUN), $(1)' --out $$@ $$(HANDOFF_$(1)_PORTS)

# clock insertion of each level at each corner, from the clock figures of the check scripts; the
# check reads the layout's files and builds nothing
$(HANDOFF_NOTES)/$(1)/clock_figures.rst: $(3) $$(HANDOFF_$(or $(4),pmd_tile)_SPEFS) scripts/clock_figures.tcl scripts/handoff_tables.py
	$$(MAKE) --no-print-directory clock-figures CLOCK_BUILD=$(HANDOFF_NOTES)/$(1)/clock CLOCK_TOP_RESULTS=$(2)$(if $(4), \
		CLOCK_TILE_RESULTS=$$(HANDOFF_$(4)_RESULTS) CLOCK_TILE_VIEWS=$$(HANDOFF_$(4)_SOURCE) \
		CLOCK_TILE_SDC=constraints/$$(HANDOFF_$(4)_LEVEL).func.sdc CLOCK_TOP_SDC=constraints/$(or $(5),pmd_top).func.sdc)
	python3 scripts/handoff_tables.py clock --run '$$(HANDOFF_RUN), $(1)' --out $$@ $(HANDOFF_NOTES)/$(1)/clock/clock_figures.txt

# scan chains, their lengths and output parities, as the shift run through the routed top traces them
$(HANDOFF_NOTES)/$(1)/scan_chains.rst: $(3) $$(HANDOFF_$(or $(4),pmd_tile)_RESULTS)/6_final.gds scripts/scan_shift.py scripts/handoff_tables.py
	$$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(2)/6_final.v$(if $(4), SCAN_TOP_TILE=$$(HANDOFF_$(4)_RESULTS)/6_final.v) CHECKS_BUILD=$(HANDOFF_NOTES)/$(1)/scan
	python3 scripts/handoff_tables.py scan --run '$$(HANDOFF_RUN), $(1)' --out $$@ \
		$(HANDOFF_NOTES)/$(1)/scan/scan_shift_top/scan_shift.log
endef

HANDOFF_TABLE_NAMES = field_bus_pins.rst port_figures.rst clock_figures.rst scan_chains.rst

# Release 1.1's top comes from its own flow. The ECO's top is read as make eco-layout left it: the
# hand-off runs no layout step of its own, and stops on a missing file, naming it.
HANDOFF_ECO_FILES = $(addprefix $(ECO_RESULTS)/6_final.,odb gds v def spef)

$(HANDOFF_DIR)/pmd_top_eco/inputs.sum: FORCE
	@for file in $(HANDOFF_ECO_FILES); do \
		test -s $$file || { echo "handoff: $$file is missing; make eco-layout builds it"; exit 1; }; done
	$(call write_stamp,$(HANDOFF_ECO_FILES),)

$(eval $(call top_handoff,pmd_top,$(TOP_RESULTS),$(TOP_FINAL)))
$(eval $(call top_handoff,pmd_top_eco,$(ECO_RESULTS),$(HANDOFF_DIR)/pmd_top_eco/inputs.sum))

# the ECO's views against release 1.1's: LEF pins and shapes, field bus pin order, netlist ports,
# and the Liberty arcs at each corner
HANDOFF_COMPARE = $(HANDOFF_NOTES)/eco_against_1_1.rst

$(HANDOFF_COMPARE): $(HANDOFF_pmd_top_VIEWS) $(HANDOFF_pmd_top_eco_VIEWS) scripts/handoff_compare.py
	python3 scripts/handoff_compare.py --run '$(HANDOFF_RUN)' --base $(HANDOFF_pmd_top) --new $(HANDOFF_pmd_top_eco) \
		$(addprefix --corner ,$(TILE_CORNERS)) --out $@ > $(HANDOFF_LOGS)/compare.log 2>&1 \
		|| { cat $(HANDOFF_LOGS)/compare.log; exit 1; }
	cat $(HANDOFF_LOGS)/compare.log

.PHONY: handoff handoff-notes handoff-eco

HANDOFF_ALL = $(HANDOFF_TILE_VIEWS) $(HANDOFF_pmd_top_VIEWS) $(HANDOFF_pmd_top_eco_VIEWS) \
	$(HANDOFF_pmd_top_TABLES) $(HANDOFF_pmd_top_eco_TABLES) $(HANDOFF_COMPARE)

handoff: $(HANDOFF_ALL)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > manifest.sha256
	cd $(HANDOFF_DIR) && ls -l $(patsubst $(HANDOFF_DIR)/%,%,$^) | awk '{ printf "%12d  %s\n", $$5, $$9 }' | tee manifest.txt

# the ECO's views and tables alone
handoff-eco: $(HANDOFF_pmd_top_eco_VIEWS) $(HANDOFF_pmd_top_eco_TABLES) $(HANDOFF_COMPARE)

# the tables as committed beside the integration notes: those of the ECO's top, which the chip
# integrates, and its views against 1.1's
handoff-notes: $(HANDOFF_pmd_top_eco_TABLES) $(HANDOFF_COMPARE)
	mkdir -p $(HANDOFF_DOC)
	cp $^ $(HANDOFF_DOC)/
