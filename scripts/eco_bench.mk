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

# every run of the patched bench with the top built at four deposit lanes, and the lane test, which
# the bench's list leaves out, at four and at eight
LANES4_BENCH_TOP = pmd_tb_lanes4
LANES4_DEFINE = $(call simulator_define,PMD_DEPOSIT_LANES=4)
LANES4_BENCH_FILES = $(ECO_BENCH_FILES) $(ECO_SRC)/tb/pmd_tb_lanes4.sv
LANES_RUN = +test=lane_rate +seed=13 +cases=$(ECO_SRC)/tests/cases

.PHONY: lanes-bench lanes-bench-unmended

lanes-bench: $(ECO_SRC)/applied
	rm -rf $(ECO_BUILD)/bench_lanes4
	mkdir -p $(ECO_BUILD)/bench_lanes4
	{ $(eco_bench_runs); echo '$(LANES_RUN)'; } | \
	while read -r plusargs; do \
		log=$(ECO_BUILD)/bench_lanes4/$$(echo $$plusargs | sed 's/ +cases=[^ ]*//' | tr -c 'a-z0-9_\n' _).log; \
		$(call simulate,$(LANES4_BENCH_TOP),$(LANES4_DEFINE) $(CELL_MODELS) $(MEMORY_MODELS) $(ECO_TOP_RTL) $(LANES4_BENCH_FILES),$$plusargs,$$log); \
	done
	$(call simulate,$(ECO_BENCH_TOP),$(CELL_MODELS) $(MEMORY_MODELS) $(ECO_TOP_RTL) $(ECO_BENCH_FILES),$(LANES_RUN),$(ECO_BUILD)/bench_lanes4/lanes8.log)
	grep -h '^lane_rate:' $(ECO_BUILD)/bench_lanes4/_test_lane_rate_*.log $(ECO_BUILD)/bench_lanes4/lanes8.log

# The lane test on a copy with every patch but the tiles' lanes, where the top is built at four lanes
# as before the mend, by its parameter, and each tile keeps its default of eight. At four lanes it
# must fail on the rate alone; at eight it must pass.
LANES_UNMENDED = $(ECO_BUILD)/unmended
LANES_UNMENDED_RTL = $(patsubst $(ECO_SRC)/%,$(LANES_UNMENDED)/%,$(filter-out %/pmd_lanes_pkg.sv,$(ECO_TOP_RTL)))
LANES_UNMENDED_BENCH = $(patsubst $(ECO_SRC)/%,$(LANES_UNMENDED)/%,$(LANES4_BENCH_FILES))
LANES_UNMENDED_TOP4 = $(LANES_UNMENDED)/top4

lanes-bench-unmended: $(ECO_SRC)/applied
	rm -rf $(LANES_UNMENDED)
	mkdir -p $(LANES_UNMENDED) $(LANES_UNMENDED_TOP4)
	cp -r rtl model tb tests $(LANES_UNMENDED)/
	for file in $(filter-out eco/tile_lanes.patch,$(ECO_PATCHES)); do \
		patch --quiet --no-backup-if-mismatch -p1 -d $(LANES_UNMENDED) < $$file || exit 1; done
	! test -e $(LANES_UNMENDED)/rtl/pmd_lanes_pkg.sv
	sed 's/^  parameter int DEPOSIT_LANES = 8$$/  parameter int DEPOSIT_LANES = 4/' $(LANES_UNMENDED)/rtl/pmd_top.sv \
		> $(LANES_UNMENDED_TOP4)/pmd_top.sv
	test $$(diff $(LANES_UNMENDED)/rtl/pmd_top.sv $(LANES_UNMENDED_TOP4)/pmd_top.sv | grep -c '^>') -eq 1
	$(call simulate_log,$(LANES4_BENCH_TOP),$(LANES4_DEFINE) $(CELL_MODELS) $(MEMORY_MODELS) $(filter-out %/pmd_top.sv,$(LANES_UNMENDED_RTL)) $(LANES_UNMENDED_TOP4)/pmd_top.sv $(LANES_UNMENDED_BENCH),$(LANES_RUN),$(LANES_UNMENDED)/lanes4.log)
	$(call simulate,pmd_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(LANES_UNMENDED_RTL) $(filter-out %/pmd_tb_lanes4.sv,$(LANES_UNMENDED_BENCH)),$(LANES_RUN),$(LANES_UNMENDED)/lanes8.log)
	@log=$(LANES_UNMENDED)/lanes4.log; \
	if tail -1 $$log | grep -q '^BENCH FAIL' && [ $$(grep -c '^errors of kind' $$log) -eq 1 ] \
		&& grep -q "^errors of kind ' records taken in  cycles at  lanes" $$log \
		&& grep -q '^lane_rate: .*LANES 4$$' $$log; then \
		echo "lanes-bench-unmended: four lanes fail on the rate as expected: $$(grep -m1 'records taken in' $$log | sed 's/.*: //')"; \
		echo "lanes-bench-unmended: eight lanes pass"; \
	else \
		echo "lanes-bench-unmended: missed, four lanes ended with: $$(tail -1 $$log)"; exit 1; \
	fi
