# equivalence of the tops built from the patched sources with those sources, the tiles and SRAMs
# compared at their pins, and the binding of each tile to the tile's own cell
TOP_MACRO_LIBS = $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram7_256x32.lib
# the grade's layout also places SLVT cells
SLVT_SS_LIBS = $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(NLDM)/asap7sc7p5t_$(group)_SLVT_SS_nldm_2*.lib.gz)) \
	$(NLDM)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
TOP_TILES = $(addprefix u_tile,0 1 2 3 4 5 6 7)

.PHONY: equivalence-eco equivalence-top-1200

# $(call top_equivalence,OUT,SYNTH_NETLIST,FINAL_NETLIST,MORE_LIBS)
define top_equivalence
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' $(ECO_RTL) > $(1)/files.f
	$(call box_reference,pmd_top,$(1)/files.f,$(1)/reference.v,$(TOP_MACRO_LIBS),pmd_tile,$(PATCHED_LANE_WORD))
	for netlist in synth:$(2) final:$(3); do \
		python3 scripts/box_binding.py $${netlist#*:} --top pmd_top --cell pmd_tile $(addprefix --instance ,$(TOP_TILES)) \
			|| exit 1; \
		$(equivalence_job) $(addprefix --lib ,$(TOP_MACRO_LIBS) $(4)) --top pmd_top --reference $(1)/reference.v \
			--netlist $${netlist#*:} --clock clk --clock pclk --constant scan_en=0 --drop-port scan_out \
			--drop-port scan_apb_out --out $(1)/$${netlist%%:*} || exit 1; \
		( $(call equivalence,$(1)/$${netlist%%:*}) ) || exit 1; \
		echo "equivalence of the $${netlist%%:*} netlist $${netlist#*:}: passed"; \
	done
endef

equivalence-eco: eco-src eco-layout
	$(call top_equivalence,$(ECO_BUILD)/equivalence,$(ECO_SYNTH)/pmd_top.v,$(ECO_RESULTS)/6_final.v)

equivalence-top-1200: eco-src eco-top-1200
	$(call top_equivalence,$(ECO_1200_BUILD)/equivalence,build/pmd_top_1200/synth/pmd_top.v,$(ECO_1200_RESULTS)/6_final.v,$(SLVT_SS_LIBS))

# every level's GDS and DEF against those of the release run of 1.4
.PHONY: layouts-unchanged

layouts-unchanged:
	@failed=0; \
	while read -r file digest; do \
		case "$$file" in ''|'#'*) continue;; esac; \
		if [ ! -s "$$file" ]; then echo "layouts-unchanged: $$file is missing"; failed=1; continue; fi; \
		found=$$(sha256sum "$$file" | cut -c1-16); \
		if [ "$$found" = "$$digest" ]; then echo "same as 1.4: $$file"; \
		else echo "changed since 1.4: $$file ($$found, 1.4 $$digest)"; failed=1; fi; \
	done < runs/layouts_1_4.txt; \
	test $$failed -eq 0
