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

.PHONY: all lib tools selfcheck test clean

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

# A test file passes only when it exits with 0 and its last line reads
# 'name: N passed, 0 failed'.
test: $(LIBRARY)
	@if [ -z "$(TESTS)" ]; then echo "model tests: no tests found in $(MODEL)/tests"; exit 0; fi; \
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

clean:
	rm -rf $(BUILD)
