BUILD ?= build
OUT := $(BUILD)/atpg
CXX ?= g++
CXXFLAGS ?= -O2 -g
CXXFLAGS += -std=c++17 -Wall -Wextra -Wno-unused-parameter -pthread
LDLIBS := -lcadical -lz -pthread

SOURCES := $(wildcard src/*.cpp)
OBJECTS := $(patsubst src/%.cpp,$(OUT)/obj/%.o,$(SOURCES))

$(OUT)/pfd_atpg: $(OBJECTS)
	$(CXX) $(CXXFLAGS) -o $@ $^ $(LDLIBS)

$(OUT)/obj/%.o: src/%.cpp src/atpg.h src/flow.h
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c -o $@ $<

# SELF TEST
test: $(OUT)/pfd_atpg
	sh tests/run.sh $(OUT)/pfd_atpg $(OUT)/test

.PHONY: test
