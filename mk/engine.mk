# engine build and unit tests

ENGINE_BUILD := $(BUILD)/engine
ENGINE := $(ENGINE_BUILD)/elster-eco-engine

.PHONY: engine unit unit-block
engine:
	cmake -S $(ROOT) -B $(ENGINE_BUILD) -DCMAKE_BUILD_TYPE=RelWithDebInfo >/dev/null
	cmake --build $(ENGINE_BUILD) -j $(NPROC)

# ctest would take one token of make's jobserver and run one test at a time,
# so it runs outside the jobserver with its own job count.
UNIT_JOBS ?= 8
BLOCK_JOBS ?= 4

unit: engine
	cd $(ENGINE_BUILD) && MAKEFLAGS= $(BACKGROUND) ctest -L unit --output-on-failure -j $(UNIT_JOBS)

# export and load tests on the reduced memory controller start
unit-block: engine memctl-small-start
	cd $(ENGINE_BUILD) && ECO_TEST_BLOCK=$(BUILD)/memctl-small/start/memctl_small.block MAKEFLAGS= $(BACKGROUND) ctest -L block --output-on-failure -j $(BLOCK_JOBS)

TEST_TARGETS += unit unit-block
