# memory controller lint, synthesis check and smoke test

.PHONY: smoke
smoke:
	$(BACKGROUND) $(MAKE) -f $(ROOT)/tests/cases/memctl/Makefile.smoke all bad-input OUT=$(BUILD)/memctl-rtl CORES=4

TEST_TARGETS += smoke
