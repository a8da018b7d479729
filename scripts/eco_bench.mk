# testbench of the ECO, on its patched copy and on the frozen RTL
ECO_DESIGN = designs/pmd_top_eco.json
ECO_BENCH_TOP = $(call json_list,$(ECO_DESIGN),["bench"]["top"])
ECO_BENCH_FILES = $(call json_list,$(ECO_DESIGN),["bench"]["files"])
ECO_TOP_RTL = $(call json_list,$(ECO_DESIGN),["files"])
eco_bench_runs = python3 -c 'import json; [print(run) for run in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]]'

.PHONY: eco-bench eco-bench-base

eco-bench: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BUILD)/bench
	$(eco_bench_runs) | \
	while read -r plusargs; do \
		log=$(ECO_BUILD)/bench/$$(echo $$plusargs | sed 's/ +cases=[^ ]*//' | tr -c 'a-z0-9_\n' _).log; \
		$(call simulate,$(ECO_BENCH_TOP),$(CELL_MODELS) $(MEMORY_MODELS) $(ECO_TOP_RTL) $(ECO_BENCH_FILES),$$plusargs,$$log); \
	done

# The patched bench and cases against release 1.1's RTL, which leaves bits 106:99 of the residual
# word zero. A run that takes a residual word with a node set must fail, and on those words alone;
# a run that takes none must pass.
eco-bench-base: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BUILD)/bench_base
	@$(eco_bench_runs) | { \
	missed=0; \
	while read -r plusargs; do \
		log=$(ECO_BUILD)/bench_base/$$(echo $$plusargs | sed 's/ +cases=[^ ]*//' | tr -c 'a-z0-9_\n' _).log; \
		$(call simulate_log,$(ECO_BENCH_TOP),$(CELL_MODELS) $(MEMORY_MODELS) $(TOP_RTL) $(ECO_BENCH_FILES),$$plusargs,$$log); \
		nodes=$$(sed -n 's/^residual words checked: [0-9]*, with a node: \([0-9]*\)$$/\1/p' $$log); \
		kinds=$$(grep -c '^errors of kind' $$log); \
		others=$$(grep '^errors of kind' $$log | grep -vc "residual word of brick"); \
		if [ -z "$$nodes" ]; then \
			verdict="missed, no count of residual words"; \
		elif [ $$nodes -gt 0 ] && tail -1 $$log | grep -q '^BENCH FAIL' && [ $$kinds -gt 0 ] && [ $$others -eq 0 ]; then \
			verdict="fails as expected on $$nodes residual words with a node"; \
		elif [ $$nodes -eq 0 ] && tail -1 $$log | grep -qx 'BENCH PASS'; then \
			verdict="passes as expected, no residual word with a node"; \
		else \
			verdict="missed, $$nodes residual words with a node, $$others other kinds of error: $$(tail -1 $$log)"; \
		fi; \
		echo "$$plusargs: $$verdict"; \
		case "$$verdict" in missed*) missed=$$((missed + 1));; esac; \
	done; \
	echo "eco-bench-base: $$missed runs missed"; \
	test $$missed -eq 0; }
