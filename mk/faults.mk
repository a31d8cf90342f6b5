# planted faults

FAULTS_JOBS ?= $(NPROC)

# The runner builds and tests its own unfaulted copy, so it needs the gcd and
# reduced memctl starts but not a green unit or tool-test run, which would
# stop it while any unit test still fails. The engine faults need no start,
# so make test runs them beside the reduced flow, and the rest after it.
.PHONY: faults faults-unit faults-flow
faults: faults-unit faults-flow

faults-unit:
	$(BACKGROUND) tclsh tests/faults/run.tcl --jobs $(FAULTS_JOBS) --catcher unit --out $(BUILD)/faults/unit-rows

faults-flow: tool-gcd-block memctl-small-start
	$(BACKGROUND) tclsh tests/faults/run.tcl --jobs $(FAULTS_JOBS) --catcher tool --catcher sdc --out $(BUILD)/faults/flow-rows

TEST_TARGETS += faults-unit faults-flow
