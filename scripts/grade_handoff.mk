# 1.2 GHz grade: hand-off views
# The grade's tile and top get the base's hand-off rules, each in a folder of its own. The hand-off
# reads the grade's layouts and the tile's views as they stand (the top as sign-off takes it, after
# its timing ECO) and builds none of them, so a missing file stops it, named. The cells are pmd_tile
# and pmd_top, as in the base's sets.
HANDOFF_1200_TILE_VIEWS ?= $(TILE_1200_VIEWS)
HANDOFF_1200_TILE_RESULTS ?= $(patsubst %/views,%,$(HANDOFF_1200_TILE_VIEWS))/flow/results/asap7/pmd_tile/base
HANDOFF_1200_TOP_RESULTS ?= $(ECO_1200_RESULTS)
HANDOFF_1200_VTS = RVT LVT SLVT

HANDOFF_1200_TILE_FILES = $(addprefix $(HANDOFF_1200_TILE_VIEWS)/,pmd_tile.lef pmd_tile.v \
	$(foreach corner,$(TILE_CORNERS),pmd_tile_$(corner).lib pmd_tile_$(corner).spef pmd_tile_$(corner).log)) \
	$(addprefix $(HANDOFF_1200_TILE_RESULTS)/6_final.,odb gds v)
HANDOFF_1200_TOP_FILES = $(addprefix $(HANDOFF_1200_TOP_RESULTS)/6_final.,odb gds v def spef)
HANDOFF_1200_TILE_INPUT = $(HANDOFF_DIR)/pmd_tile_1200/inputs.sum
HANDOFF_1200_TOP_INPUT = $(HANDOFF_DIR)/pmd_top_1200/inputs.sum

# A view written without the SLVT libraries leaves the SLVT cells of its layout without timing, so
# every corner's log of views-tile must show them read where the tile holds any.
$(HANDOFF_1200_TILE_INPUT): FORCE
	@for file in $(HANDOFF_1200_TILE_FILES); do \
		test -s $$file || { echo "handoff: $$file is missing; make views-tile-1200 builds it"; exit 1; }; done
	@if grep -q '_ASAP7_75t_SL ' $(HANDOFF_1200_TILE_VIEWS)/pmd_tile.v; then \
		for corner in $(TILE_CORNERS); do \
			grep -q '^read .*_SLVT_.*_nldm_' $(HANDOFF_1200_TILE_VIEWS)/pmd_tile_$$corner.log \
				|| { echo "handoff: the tile holds SLVT cells and its $$corner view was written without SLVT"; exit 1; }; \
		done; fi
	$(call write_stamp,$(HANDOFF_1200_TILE_FILES),)

$(HANDOFF_1200_TOP_INPUT): FORCE
	@for file in $(HANDOFF_1200_TOP_FILES); do \
		test -s $$file || { echo "handoff: $$file is missing; make eco-top-1200 builds it"; exit 1; }; done
	$(call write_stamp,$(HANDOFF_1200_TOP_FILES),)

$(eval $(call tile_handoff,pmd_tile_1200,$(HANDOFF_1200_TILE_VIEWS),$(HANDOFF_1200_TILE_RESULTS),pmd_tile_1200,$(HANDOFF_1200_TILE_INPUT),$(HANDOFF_1200_VTS)))
$(eval $(call top_handoff,pmd_top_1200,$(HANDOFF_1200_TOP_RESULTS),$(HANDOFF_1200_TOP_INPUT),pmd_tile_1200,pmd_top_1200,$(HANDOFF_1200_VTS)))

# The grade's views against release 1.1's. Every Liberty arc moves, because the grade is another
# layout at another clock, so the comparison holds the abstracts, supplies included, the ports and the
# field bus pin order.
HANDOFF_1200_TOP_COMPARE = $(HANDOFF_NOTES)/top_1200_against_1_1.rst
HANDOFF_1200_TILE_COMPARE = $(HANDOFF_NOTES)/tile_1200_against_1_1.rst
HANDOFF_1200_ARCS = The grade is laid out anew at 833 ps, so its timing arcs differ from those of release 1.1 \
	at 941 ps wherever a path reaches a port, and the table lists them for reference only.
HANDOFF_1200_TOP_PURPOSE = $(HANDOFF_1200_ARCS) The comparison holds what chip integration keeps. The abstract's \
	size, its pins with their shapes, supplies included, the netlist's ports and the field bus pin order must be \
	those of release 1.1.
HANDOFF_1200_TILE_PURPOSE = $(HANDOFF_1200_ARCS) The comparison holds what the top and chip integration keep. \
	The abstract's size, pins and shapes and the netlist's ports must be those of release 1.1.

# $(call handoff_1200_compare,CELL,BASE,NEW,PURPOSE,LOG,OPTIONS)
handoff_1200_compare = python3 scripts/handoff_compare.py --cell $(1) --run '$(HANDOFF_RUN)' --base $(2) --new $(3) \
	$(addprefix --corner ,$(TILE_CORNERS)) --purpose "$(4)" $(6) --out $@ > $(5) 2>&1 || { cat $(5); exit 1; }; cat $(5)

$(HANDOFF_1200_TOP_COMPARE): $(HANDOFF_pmd_top_VIEWS) $(HANDOFF_pmd_top_1200_VIEWS) scripts/handoff_compare.py
	$(call handoff_1200_compare,pmd_top,$(HANDOFF_pmd_top),$(HANDOFF_pmd_top_1200),$(HANDOFF_1200_TOP_PURPOSE),\
		$(HANDOFF_LOGS)/compare_top_1200.log,)

$(HANDOFF_1200_TILE_COMPARE): $(HANDOFF_pmd_tile_VIEWS) $(HANDOFF_pmd_tile_1200_VIEWS) scripts/handoff_compare.py
	$(call handoff_1200_compare,pmd_tile,$(HANDOFF_pmd_tile),$(HANDOFF_pmd_tile_1200),$(HANDOFF_1200_TILE_PURPOSE),\
		$(HANDOFF_LOGS)/compare_tile_1200.log)

.PHONY: handoff-1200

HANDOFF_1200_ALL = $(HANDOFF_pmd_tile_1200_VIEWS) $(HANDOFF_pmd_top_1200_VIEWS) $(HANDOFF_pmd_top_1200_TABLES) \
	$(HANDOFF_1200_TOP_COMPARE) $(HANDOFF_1200_TILE_COMPARE)

# make handoff writes and reads back the views of all five levels, the base's and the grade's
handoff: $(HANDOFF_1200_ALL)

handoff-1200: $(HANDOFF_1200_ALL)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > manifest_1200.sha256
	cd $(HANDOFF_DIR) && ls -l $(patsubst $(HANDOFF_DIR)/%,%,$^) | awk '{ printf "%12d  %s\n", $$5, $$9 }' \
		| tee manifest_1200.txt

# the grade top's tables and both comparisons, as committed beside the integration notes
HANDOFF_1200_DOC = $(HANDOFF_DOC)/grade_1200

.PHONY: handoff-notes-1200

handoff-notes-1200: $(HANDOFF_pmd_top_1200_TABLES) $(HANDOFF_1200_TOP_COMPARE) $(HANDOFF_1200_TILE_COMPARE)
	mkdir -p $(HANDOFF_1200_DOC)
	cp $^ $(HANDOFF_1200_DOC)/
