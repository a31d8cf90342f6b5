# memory controller lint, synthesis check, smoke test and reset-domain check

MEMCTL_SMOKE := $(ROOT)/tests/cases/memctl/Makefile.smoke

# Run the reset-domain checks even when the bench fails, and fail if any
# step failed. The drop's check runs here too, from its own design file.
.PHONY: smoke
smoke:
	@status=0; \
	$(BACKGROUND) $(MAKE) -f $(MEMCTL_SMOKE) all bad-input OUT=$(BUILD)/memctl-rtl CORES=4 || status=1; \
	$(BACKGROUND) $(MAKE) -k -f $(MEMCTL_SMOKE) reset-domains OUT=$(BUILD)/memctl-rtl CORES=4 || status=1; \
	$(BACKGROUND) $(MAKE) -f $(MEMCTL_SMOKE) reset-domains OUT=$(BUILD)/memctl-rmw-rtl CORES=4 \
	    DESIGN=$(ROOT)/tests/cases/memctl-rmw/design.json RESET_TOPS=memctl || status=1; \
	exit $$status

TEST_TARGETS += smoke
