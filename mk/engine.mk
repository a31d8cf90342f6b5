# engine build and unit tests

ENGINE_BUILD := $(BUILD)/engine
ENGINE := $(ENGINE_BUILD)/elster-eco-engine

.PHONY: engine unit unit-block
engine:
	cmake -S $(ROOT) -B $(ENGINE_BUILD) -DCMAKE_BUILD_TYPE=RelWithDebInfo >/dev/null
	cmake --build $(ENGINE_BUILD) -j $(NPROC)

unit: engine
	cd $(ENGINE_BUILD) && ctest -L unit --output-on-failure -j 4

# export and load tests on the reduced memory controller start
unit-block: engine memctl-small-start
	cd $(ENGINE_BUILD) && ECO_TEST_BLOCK=$(BUILD)/memctl-small/start/memctl_small.block ctest -L block --output-on-failure -j 2

TEST_TARGETS += unit unit-block
