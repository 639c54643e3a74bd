MODEL := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= $(abspath $(MODEL)/../build/model)

CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
CPPFLAGS += -I$(MODEL)/include
AR ?= ar

SOURCES := $(wildcard $(MODEL)/src/*.cpp)
HEADERS := $(wildcard $(MODEL)/include/jolof/*.hpp)
OBJECTS := $(patsubst $(MODEL)/src/%.cpp,$(BUILD)/obj/%.o,$(SOURCES))
LIBRARY := $(BUILD)/libjolofmodel.a
TOOLS := $(BUILD)/selfcheck $(BUILD)/missrate
TESTS := $(wildcard $(MODEL)/tests/*.cpp)

.PHONY: all lib tools selfcheck test missrate clean

all: lib tools

lib: $(LIBRARY)

tools: $(TOOLS)

$(BUILD)/obj/%.o: $(MODEL)/src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	$(AR) rcs $@ $^

$(TOOLS): $(BUILD)/%: $(MODEL)/tools/%.cpp $(LIBRARY) $(HEADERS)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(LIBRARY) -o $@

selfcheck: $(BUILD)/selfcheck
	$(BUILD)/selfcheck

# a test file passes only when it exits with 0 and its last line reads
# 'name: N passed, 0 failed'.
test: $(LIBRARY)
	@if [ -z "$(TESTS)" ]; then echo "model tests: no tests found in $(MODEL)/tests"; exit 1; fi; \
	mkdir -p $(BUILD)/tests; \
	failed=0; \
	for source in $(TESTS); do \
	  name=$$(basename $$source .cpp); \
	  if ! $(CXX) $(CPPFLAGS) $(CXXFLAGS) $$source $(LIBRARY) -o $(BUILD)/tests/$$name; then \
	    echo "$$name: build failed"; failed=$$((failed + 1)); continue; \
	  fi; \
	  status=0; $(BUILD)/tests/$$name > $(BUILD)/tests/$$name.out 2>&1 || status=$$?; \
	  cat $(BUILD)/tests/$$name.out; \
	  if [ $$status -ne 0 ]; then \
	    echo "$$name: exited with status $$status"; failed=$$((failed + 1)); \
	  elif ! tail -n 1 $(BUILD)/tests/$$name.out | grep -Eq '^[^ ]+: [0-9]+ passed, 0 failed$$'; then \
	    echo "$$name: no closing line of the form 'name: N passed, 0 failed'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "model tests: $$failed of $(words $(TESTS)) test files failed"; exit 1; fi; \
	echo "model tests: $(words $(TESTS)) test files passed"

# miss-rate cases at full 64-byte load, about 4 minutes each for the longest
MISSRATE_CASES := near-window-one-percent uniform-one-percent near-window-half uniform-half
near-window-one-percent := --delay 240:249 --uniques-per-copy 99 --seconds 10 --seed 1
uniform-one-percent := --delay 0:250 --uniques-per-copy 99 --seconds 10 --seed 2
near-window-half := --delay 240:249 --uniques-per-copy 1 --seconds 2 --seed 3
uniform-half := --delay 0:250 --uniques-per-copy 1 --seconds 2 --seed 4

missrate: $(patsubst %,$(BUILD)/missrate-runs/%.txt,$(MISSRATE_CASES))

$(BUILD)/missrate-runs/%.txt: $(BUILD)/missrate
	@mkdir -p $(dir $@)
	$(BUILD)/missrate $($*) --signatures crc > $@.part
	mv $@.part $@
	cat $@

clean:
	rm -rf $(BUILD)
