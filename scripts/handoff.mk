HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?= R6
# the label goes into the tables in single quotes, so it may hold spaces but no quote
ifneq ($(findstring ',$(HANDOFF_RUN)),)
$(error HANDOFF_RUN holds a single quote: $(HANDOFF_RUN))
endif
HANDOFF_TILE = $(HANDOFF_DIR)/pmd_tile
HANDOFF_TOP = $(HANDOFF_DIR)/pmd_top
HANDOFF_NOTES = $(HANDOFF_DIR)/notes
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_DOC = doc/integration
HANDOFF_MODES = func shift
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_TECH_LEF = $(KIT_LEFS)/asap7_tech_1x_201209.lef
HANDOFF_MEMORY_LIBS = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(HANDOFF_PLATFORM)/lib/NLDM/fakeram7_256x32.lib

HANDOFF_TILE_SPEFS = $(foreach corner,$(TILE_CORNERS),$(HANDOFF_TILE)/pmd_tile_$(corner).spef)
HANDOFF_TOP_LIBS = $(foreach corner,$(TILE_CORNERS),$(HANDOFF_TOP)/pmd_top_$(corner).lib)
HANDOFF_TOP_SPEFS = $(HANDOFF_TOP_LIBS:.lib=.spef)
HANDOFF_TILE_VIEWS = $(HANDOFF_TILE)/pmd_tile.lef $(HANDOFF_TILE)/pmd_tile.v $(HANDOFF_TILE)/pmd_tile.gds \
	$(foreach corner,$(TILE_CORNERS),$(HANDOFF_TILE)/pmd_tile_$(corner).lib) $(HANDOFF_TILE_SPEFS) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TILE)/pmd_tile.$(mode).sdc)
HANDOFF_TOP_VIEWS = $(HANDOFF_TOP)/pmd_top.lef $(HANDOFF_TOP)/pmd_top.v $(HANDOFF_TOP)/pmd_top.gds \
	$(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_SPEFS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/pmd_top.$(mode).sdc)
HANDOFF_TABLES = $(addprefix $(HANDOFF_NOTES)/,field_bus_pins.rst port_figures.rst clock_figures.rst)

.PHONY: handoff handoff-notes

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

handoff: $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_TABLES)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > manifest.sha256
	cd $(HANDOFF_DIR) && ls -l $(patsubst $(HANDOFF_DIR)/%,%,$^) | awk '{ printf "%12d  %s\n", $$5, $$9 }' | tee manifest.txt

# tile: the views of views-tile, each read back where it lands
$(HANDOFF_TILE)/pmd_tile.lef: $(TILE_VIEWS)/pmd_tile.lef $(TILE_VIEWS)/pmd_tile_typical.lib scripts/handoff_read_lef.tcl
	mkdir -p $(dir $@)
	cp $< $@
	$(call handoff_lef,$@,$(TILE_VIEWS)/pmd_tile_typical.lib,pmd_tile,$(HANDOFF_LOGS)/pmd_tile.lef.log)

$(HANDOFF_TILE)/pmd_tile_%.lib: $(TILE_VIEWS)/pmd_tile_%.lib scripts/handoff_read_back.tcl
	mkdir -p $(dir $@)
	cp $< $@
	$(call handoff_timer,CHECK_CORNER=$* CHECK_LIBS=$@ CHECK_CELL=pmd_tile,$(HANDOFF_LOGS)/pmd_tile_$*.lib.log)

$(HANDOFF_TILE)/pmd_tile.v: $(TILE_VIEWS)/pmd_tile.v scripts/handoff_read_back.tcl
	mkdir -p $(dir $@)
	cp $< $@
	$(call handoff_timer,CHECK_CORNER=slow CHECK_NETLIST=$@ CHECK_TOP=pmd_tile,$(HANDOFF_LOGS)/pmd_tile.v.log)

$(HANDOFF_TILE)/pmd_tile_%.spef: $(TILE_VIEWS)/pmd_tile_%.lib $(HANDOFF_TILE)/pmd_tile.v scripts/handoff_read_back.tcl
	cp $(TILE_VIEWS)/pmd_tile_$*.spef $@
	$(call handoff_timer,CHECK_CORNER=$* CHECK_NETLIST=$(HANDOFF_TILE)/pmd_tile.v CHECK_TOP=pmd_tile CHECK_SPEF=$@,\
		$(HANDOFF_LOGS)/pmd_tile_$*.spef.log)

# Each mode's constraints are written by the timer on the routed tile, with every object and every
# budget's reference pin resolved, so that they read without the sign-off's helper.
$(HANDOFF_TILE)/pmd_tile.%.sdc: constraints/pmd_tile.%.sdc $(TILE_FINAL) $(HANDOFF_TILE_SPEFS) \
		flow/handoff/mode_sdc.tcl scripts/handoff_read_back.tcl
	mkdir -p $(HANDOFF_LOGS)
	SDC_PLATFORM=$(HANDOFF_PLATFORM) SDC_MACRO_LIBS= SDC_DB=$(TILE_RESULTS)/6_final.odb \
		SDC_SPEF=$(HANDOFF_TILE)/pmd_tile_@.spef SDC_IN=$< SDC_OUT=$@ \
		$(call layout_script,flow/handoff/mode_sdc.tcl,$(HANDOFF_LOGS)/pmd_tile.$*.sdc.write.log)
	$(call handoff_timer,CHECK_CORNER=slow CHECK_NETLIST=$(HANDOFF_TILE)/pmd_tile.v CHECK_TOP=pmd_tile CHECK_SDC=$@,\
		$(HANDOFF_LOGS)/pmd_tile.$*.sdc.log)

$(HANDOFF_TILE)/pmd_tile.gds: $(TILE_FINAL) $(HANDOFF_TILE)/pmd_tile.lef scripts/handoff_gds.py
	cp $< $@
	$(call handoff_gds,$@,pmd_tile,$(HANDOFF_TILE)/pmd_tile.lef,,$(HANDOFF_LOGS)/pmd_tile.gds.log)

# top: timing model, parasitics and, at the typical corner, the abstract, one corner a session
# As for the tile, the views' constraints drop the ports' driving cell and leave scan_en free.
$(HANDOFF_TOP)/pmd_top.views.sdc: constraints/pmd_top.func.sdc
	mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_TOP)/pmd_top.v: $(TOP_FINAL) scripts/handoff_read_back.tcl
	mkdir -p $(dir $@)
	cp $(TOP_RESULTS)/6_final.v $@
	$(call handoff_timer,CHECK_CORNER=slow CHECK_LIBS="$(HANDOFF_MEMORY_LIBS) $(TILE_VIEWS)/pmd_tile_slow.lib" \
		CHECK_NETLIST=$@ CHECK_TOP=pmd_top,$(HANDOFF_LOGS)/pmd_top.v.log)

$(HANDOFF_TOP)/pmd_top_%.lib: $(TOP_FINAL) $(HANDOFF_TOP)/pmd_top.views.sdc $(TILE_VIEWS)/pmd_tile_%.lib \
		$(HANDOFF_TOP)/pmd_top.v \
		flow/handoff/top_views.tcl scripts/handoff_read_back.tcl scripts/handoff_read_lef.tcl
	mkdir -p $(HANDOFF_LOGS)
	VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_TOP) VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(HANDOFF_TOP)/pmd_top.views.sdc \
		VIEW_PLATFORM=$(HANDOFF_PLATFORM) VIEW_TILE_LIB=$(TILE_VIEWS)/pmd_tile_$*.lib SCAN_EN_FREE=1 \
		$(call layout_script,flow/handoff/top_views.tcl,$(HANDOFF_LOGS)/pmd_top_$*.write.log)
	$(call handoff_timer,CHECK_CORNER=$* CHECK_LIBS=$@ CHECK_CELL=pmd_top,$(HANDOFF_LOGS)/pmd_top_$*.lib.log)
	$(call handoff_timer,CHECK_CORNER=$* CHECK_LIBS="$(HANDOFF_MEMORY_LIBS) $(TILE_VIEWS)/pmd_tile_$*.lib" \
		CHECK_NETLIST=$(HANDOFF_TOP)/pmd_top.v CHECK_TOP=pmd_top CHECK_SPEF=$(HANDOFF_TOP)/pmd_top_$*.spef,\
		$(HANDOFF_LOGS)/pmd_top_$*.spef.log)
	$(if $(filter typical,$*),$(call handoff_lef,$(HANDOFF_TOP)/pmd_top.lef,$@,pmd_top,$(HANDOFF_LOGS)/pmd_top.lef.log))
	touch $(HANDOFF_TOP)/pmd_top_$*.spef $(if $(filter typical,$*),$(HANDOFF_TOP)/pmd_top.lef)

$(HANDOFF_TOP)/pmd_top.lef: $(HANDOFF_TOP)/pmd_top_typical.lib
	test -s $@

$(HANDOFF_TOP_SPEFS): $(HANDOFF_TOP)/pmd_top_%.spef: $(HANDOFF_TOP)/pmd_top_%.lib
	test -s $@

$(HANDOFF_TOP)/pmd_top.%.sdc: constraints/pmd_top.%.sdc $(TOP_FINAL) $(HANDOFF_TOP_LIBS) \
		flow/handoff/mode_sdc.tcl scripts/handoff_read_back.tcl
	SDC_PLATFORM=$(HANDOFF_PLATFORM) SDC_MACRO_LIBS="$(HANDOFF_MEMORY_LIBS) $(TILE_VIEWS)/pmd_tile_@.lib" \
		SDC_DB=$(TOP_RESULTS)/6_final.odb SDC_SPEF=$(HANDOFF_TOP)/pmd_top_@.spef SDC_IN=$< SDC_OUT=$@ \
		$(call layout_script,flow/handoff/mode_sdc.tcl,$(HANDOFF_LOGS)/pmd_top.$*.sdc.write.log)
	$(call handoff_timer,CHECK_CORNER=slow CHECK_LIBS="$(HANDOFF_MEMORY_LIBS) $(TILE_VIEWS)/pmd_tile_slow.lib" \
		CHECK_NETLIST=$(HANDOFF_TOP)/pmd_top.v CHECK_TOP=pmd_top CHECK_SDC=$@,$(HANDOFF_LOGS)/pmd_top.$*.sdc.log)

# The flow's GDS already holds the tile. The merge replaces it with the tile's own GDS, so that
# the hand-off never carries an older tile. The kit has no layout of the SRAMs, which stay empty.
$(HANDOFF_TOP)/pmd_top.gds: $(TOP_FINAL) $(TILE_FINAL) $(HANDOFF_TOP)/pmd_top.lef scripts/handoff_gds.py scripts/gds_fixed_date.py
	mkdir -p $(HANDOFF_LOGS)
	$(PYTHON_EXE) scripts/handoff_gds.py merge --gds $(TOP_FINAL) --block $(TILE_FINAL) --out $@ \
		> $(HANDOFF_LOGS)/pmd_top.gds.merge.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/pmd_top.gds.merge.log; exit 1; }
	python3 scripts/gds_fixed_date.py $@
	$(call handoff_gds,$@,pmd_top,$(HANDOFF_TOP)/pmd_top.lef,--block pmd_tile=$(TILE_FINAL) --allow-empty 'fakeram*',\
		$(HANDOFF_LOGS)/pmd_top.gds.log)

# tables of the integration notes
$(HANDOFF_NOTES)/field_bus_pins.rst: $(TOP_FINAL) scripts/field_bus_pins.py
	mkdir -p $(dir $@)
	python3 scripts/field_bus_pins.py --def $(TOP_RESULTS)/6_final.def --run '$(HANDOFF_RUN)' --out $@

# port figures of the top's timing model beside flat timing, setup at SS and hold at FF
HANDOFF_PORTS = $(foreach kind,model bare flat,$(foreach corner,slow fast,$(HANDOFF_NOTES)/ports/$(kind)_$(corner).tsv))

$(HANDOFF_NOTES)/ports/%.tsv: $(HANDOFF_TOP_SPEFS) $(HANDOFF_TILE_SPEFS) scripts/handoff_ports.tcl
	mkdir -p $(dir $@)
	PORTS_KIND=$(word 1,$(subst _, ,$*)) PORTS_CORNER=$(word 2,$(subst _, ,$*)) PORTS_PLATFORM=$(HANDOFF_PLATFORM) \
		PORTS_DIR=$(dir $@) PORTS_MODEL=$(HANDOFF_TOP)/pmd_top_$(word 2,$(subst _, ,$*)).lib \
		PORTS_SDC=$(HANDOFF_TOP)/pmd_top.views.sdc PORTS_TOP_NETLIST=$(TOP_RESULTS)/6_final.v \
		PORTS_TOP_SPEF=$(HANDOFF_TOP)/pmd_top_$(word 2,$(subst _, ,$*)).spef PORTS_TILE_NETLIST=$(TILE_RESULTS)/6_final.v \
		PORTS_TILE_SPEF=$(HANDOFF_TILE)/pmd_tile_$(word 2,$(subst _, ,$*)).spef PORTS_OUT=$@ \
		$(call layout_script,scripts/handoff_ports.tcl,$(dir $@)/$*.log)

$(HANDOFF_NOTES)/port_figures.rst: $(HANDOFF_PORTS) scripts/handoff_tables.py
	python3 scripts/handoff_tables.py ports --run '$(HANDOFF_RUN)' --out $@ $(HANDOFF_PORTS)

# clock insertion of each level at each corner, from the clock figures of the check scripts
$(HANDOFF_NOTES)/clock_figures.rst: $(TOP_FINAL) $(HANDOFF_TILE_SPEFS) \
		scripts/clock_figures.tcl scripts/handoff_tables.py
	$(MAKE) --no-print-directory clock-figures CLOCK_BUILD=$(HANDOFF_NOTES)/clock
	python3 scripts/handoff_tables.py clock --run '$(HANDOFF_RUN)' --out $@ $(HANDOFF_NOTES)/clock/clock_figures.txt

# the tables as committed beside the integration notes
handoff-notes: $(HANDOFF_TABLES)
	mkdir -p $(HANDOFF_DOC)
	cp $(HANDOFF_TABLES) $(HANDOFF_DOC)/
