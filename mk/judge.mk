# memctl judge: start, no-edit rerun, stock repair and elster-eco

JUDGE := tcl/baseline/judge.sh
JUDGE_CORES ?= 8
# JUDGE_ARGS=--keep-baselines judges a new tool build against the rerun and
# stock repair already made for this start
JUDGE_ARGS ?=

.PHONY: memctl memctl-small-judge replay-compare-test report-check-test hold-trades-test

# Full-size judge, outside CI
memctl: engine memctl-start
	$(JUDGE) --start $(BUILD)/memctl/start --top memctl --design tests/cases/memctl/design.json \
	    --out $(BUILD)/memctl/judge --cores $(JUDGE_CORES) $(JUDGE_ARGS)

# Reduced judge for CI. DRC takes about five minutes a result here, so it is
# left out and the table says so.
# A missed bar fails CI unless tests/cases/memctl/small_misses.tsv lists it
# with its reason; a stage that could not run always fails.
memctl-small-judge: engine memctl-small-start
	$(JUDGE) --start $(BUILD)/memctl-small/start --top memctl_small --design tests/cases/memctl/design_small.json \
	    --out $(BUILD)/memctl-small/judge --cores $(JUDGE_CORES) --no-drc; \
	code=$$?; if [ $$code -gt 1 ]; then exit $$code; fi; \
	tclsh tests/tool/known_misses.tcl $(BUILD)/memctl-small/judge/bars.txt tests/cases/memctl/small_misses.tsv

# The replay comparison on gcd, on a list and on a hand-edited copy
replay-compare-test: tool-gcd-block
	tests/tool/replay_compare_test.sh $(TOOL_TEST_BLOCK) $(BUILD)/replay-compare-test

# The report check on a hand-made result and its broken copies
report-check-test:
	tests/tool/report_check_test.sh $(BUILD)/report-check-test

# The hold trades table on hand-made measures and their broken copies
hold-trades-test:
	tests/tool/hold_trades_test.sh $(BUILD)/hold-trades-test

TEST_TARGETS += replay-compare-test memctl-small-judge report-check-test hold-trades-test
