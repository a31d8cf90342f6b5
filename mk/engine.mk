# engine build and unit tests

ENGINE_BUILD := $(BUILD)/engine
ENGINE := $(ENGINE_BUILD)/elster-eco-engine

.PHONY: engine unit
engine:
	cmake -S $(ROOT) -B $(ENGINE_BUILD) -DCMAKE_BUILD_TYPE=RelWithDebInfo >/dev/null
	cmake --build $(ENGINE_BUILD) -j $(NPROC)

unit: engine
	cd $(ENGINE_BUILD) && ctest --output-on-failure -j 4

TEST_TARGETS += unit
