# the specification's own targets of every level, against the open rows of signoff/pending
# Each level's figures come from make signoff's results: sign-off's report, the first global route's
# log and the clock figures.
.PHONY: targets targets-selftest

TARGET_INPUTS = \
	--report pmd_tile_1200=$(SIGNOFF_OUT)/pmd_tile_1200/report.json \
	--route pmd_tile=build/pmd_tile/flow/logs/asap7/pmd_tile/base/5_1_grt.log \
	--route pmd_top=build/pmd_top/flow/logs/asap7/pmd_top/base/5_1_grt.log \
	--route pmd_tile_1200=build/pmd_tile_1200/flow/logs/asap7/pmd_tile/base/5_1_grt.log \
	--route pmd_top_1200=build/pmd_top_1200/flow/logs/asap7/pmd_top/base/5_1_grt.log \
	--clock pmd_top=$(CHECKS_BUILD)/clock/clock_figures.txt \
	--clock pmd_top_eco=$(CHECKS_BUILD)/eco/clock/clock_figures.txt \
	--clock pmd_top_1200=$(CHECKS_1200)/clock/clock_figures.txt \
	--skew pmd_tile_1200=$(CHECKS_1200)/clock/clock_figures.txt \
	--skew pmd_top_1200=$(CHECKS_1200)/clock/clock_figures.txt

targets:
	python3 scripts/targets.py --pending signoff/pending $(TARGET_INPUTS)

# a missed target with no pending row must fail
TARGETS_SELFTEST = build/targets_selftest

targets-selftest:
	mkdir -p $(TARGETS_SELFTEST)
	echo '{"figures": {"power_mw": 11.5}}' > $(TARGETS_SELFTEST)/report.json
	: > $(TARGETS_SELFTEST)/pending
	! python3 scripts/targets.py --pending $(TARGETS_SELFTEST)/pending \
		--report pmd_tile_1200=$(TARGETS_SELFTEST)/report.json > $(TARGETS_SELFTEST)/missed.log
	grep -q '^FAIL  pmd_tile_1200.deposit_power .*missed and not pending' $(TARGETS_SELFTEST)/missed.log
	echo 'pmd_tile_1200.deposit_power open' > $(TARGETS_SELFTEST)/pending
	echo '{"figures": {"power_mw": 10.5}}' > $(TARGETS_SELFTEST)/report.json
	! python3 scripts/targets.py --pending $(TARGETS_SELFTEST)/pending \
		--report pmd_tile_1200=$(TARGETS_SELFTEST)/report.json > $(TARGETS_SELFTEST)/met.log
	grep -q '^FAIL  pmd_tile_1200.deposit_power .*must go' $(TARGETS_SELFTEST)/met.log
	! python3 scripts/targets.py --pending $(TARGETS_SELFTEST)/pending \
		--report pmd_tile_1200=$(TARGETS_SELFTEST)/absent.json > $(TARGETS_SELFTEST)/absent.log
	@echo "targets: a missed target without a row, a met target with a row and a missing report each failed"
