#include <cstdint>
#include <string>

#include "check.hpp"
#include "jolof/model.hpp"

using check::expect;
using check::expect_equal;

namespace {

void run(jolof::TimeBase &time, int64_t cycles) {
  for (int64_t i = 0; i < cycles; i++) time.cycle();
}

void tick_counts() {
  jolof::TimeBase time;
  expect_equal(time.now(), 0, "now after construction");

  time.reset();
  run(time, 93);
  expect_equal(time.now(), 0, "now after 93 cycles");
  run(time, 1);
  expect_equal(time.now(), 1, "first tick on cycle 94");

  time.reset();
  run(time, 375);
  expect_equal(time.now(), 4, "375 cycles make 4 ticks");
  run(time, 375);
  expect_equal(time.now(), 8, "750 cycles make 8 ticks");

  time.reset();
  run(time, 93750);
  expect_equal(time.now(), 1000, "93,750 cycles make 1,000 ticks");
  run(time, 93750 * 10);
  expect_equal(time.now(), 11000, "1,031,250 cycles make 11,000 ticks");
}

// accumulator adds 4 and ticks at 375 or more, so after k cycles now is floor(4k / 375)
void every_cycle() {
  jolof::TimeBase time;
  time.reset();
  const int64_t wrap_cycles = 65536LL * 375 / 4;
  int64_t mismatches = 0;
  int64_t first_mismatch = -1;
  int64_t double_ticks = 0;
  uint16_t previous = 0;
  for (int64_t cycle = 1; cycle <= wrap_cycles + 375 * 3; cycle++) {
    time.cycle();
    uint16_t expected = uint16_t(4 * cycle / 375);
    if (time.now() != expected) {
      mismatches++;
      if (first_mismatch < 0) first_mismatch = cycle;
    }
    if (uint16_t(time.now() - previous) > 1) double_ticks++;
    previous = time.now();
    if (cycle == wrap_cycles - 1) expect_equal(time.now(), 65535, "now one cycle before the wrap");
    if (cycle == wrap_cycles) expect_equal(time.now(), 0, "now wraps to 0 after 6,144,000 cycles");
  }
  expect_equal(mismatches, 0,
               "cycles where now is not floor(4k / 375) mod 2^16, first at " + std::to_string(first_mismatch));
  expect_equal(double_ticks, 0, "cycles that tick more than once");
  expect_equal(time.now(), 12, "now 1,125 cycles past the wrap");
}

void reset_and_set() {
  jolof::TimeBase time;
  time.reset();
  run(time, 93);
  time.reset();
  run(time, 93);
  expect_equal(time.now(), 0, "reset clears the accumulator");
  run(time, 1);
  expect_equal(time.now(), 1, "tick 94 cycles after reset");

  run(time, 1000);
  time.reset();
  expect_equal(time.now(), 0, "reset clears now");

  time.set(65534);
  expect_equal(time.now(), 65534, "set");
  run(time, 375);
  expect_equal(time.now(), 2, "set then 375 cycles wraps to 2");
}

}  // namespace

int main() {
  tick_counts();
  every_cycle();
  reset_and_set();
  return check::finish("time_base_test");
}
