# planted faults

FAULTS_JOBS ?= $(NPROC)

# The runner builds and tests its own unfaulted copy, so it needs the gcd and
# reduced memctl starts but not a green unit or tool-test run, which would
# stop it while any unit test still fails.
.PHONY: faults
faults: tool-gcd-block memctl-small-start
	tclsh tests/faults/run.tcl --jobs $(FAULTS_JOBS) --out $(BUILD)/faults

TEST_TARGETS += faults
