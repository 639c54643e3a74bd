#include <memory>
#include <string>
#include <vector>

#include "check.hpp"
#include "jolof/model.hpp"

using check::expect;
using check::expect_equal;
using jolof::Evict;
using jolof::Table;

namespace {

uint64_t make_signature(uint64_t tag, int bucket, int bank) {
  return tag << 12 | uint64_t(bucket) << 3 | uint64_t(bank);
}

const char *evict_name(Evict evict) {
  return evict == Evict::kNone ? "none" : evict == Evict::kLive ? "live" : "expired";
}

void expect_result(const jolof::ProbeResult &result, bool hit, int way, Evict evict, const std::string &what) {
  expect(result.hit == hit, what + ": hit is " + std::to_string(result.hit));
  expect_equal(result.way, way, what + ": way");
  expect(result.evict == evict,
         what + ": evict is " + evict_name(result.evict) + ", expected " + evict_name(evict));
}

void expect_way(const Table &table, uint64_t signature, int index, bool valid, uint16_t stamp,
                const std::string &what) {
  const jolof::Way &way = table.way(jolof::sig_bank(signature), jolof::sig_bucket(signature), index);
  expect(way.valid == valid, what + ": way " + std::to_string(index) + " valid is " + std::to_string(way.valid));
  if (valid) {
    expect_equal(way.tag, jolof::sig_tag(signature), what + ": way " + std::to_string(index) + " tag");
    expect_equal(way.stamp, stamp, what + ": way " + std::to_string(index) + " stamp");
  }
}

int valid_ways(const Table &table) {
  int count = 0;
  for (int bank = 0; bank < jolof::kBanks; bank++)
    for (int bucket = 0; bucket < jolof::kBuckets; bucket++)
      for (int index = 0; index < jolof::kWays; index++) count += table.way(bank, bucket, index).valid;
  return count;
}

uint64_t random_state = 0x2545F4914F6CDD1Dull;
uint64_t next_random() {
  random_state ^= random_state << 13;
  random_state ^= random_state >> 7;
  random_state ^= random_state << 17;
  return random_state;
}

void signature_split() {
  const uint64_t signature = 0xFEDCBA9876543217ull;
  expect_equal(jolof::sig_bank(signature), 7, "bank of 0xfedcba9876543217");
  expect_equal(jolof::sig_bucket(signature), 0x42, "bucket of 0xfedcba9876543217");
  expect_equal(jolof::sig_tag(signature), 0xFEDCBA9876543ull, "tag of 0xfedcba9876543217");
  expect_equal(jolof::sig_bank(~0ull), 7, "bank of all ones");
  expect_equal(jolof::sig_bucket(~0ull), 511, "bucket of all ones");
  expect_equal(jolof::sig_tag(~0ull), (1ull << 52) - 1, "tag of all ones");

  auto table = std::make_unique<Table>();
  expect_result(table->probe(signature, 100), false, 0, Evict::kNone, "first probe");
  expect_way(*table, signature, 0, true, 100, "first probe");
  for (int index = 1; index < 4; index++) expect_way(*table, signature, index, false, 0, "first probe");
  expect(!table->way(6, 0x42, 0).valid, "first probe leaves bank 6 alone");
  expect(!table->way(7, 0x43, 0).valid, "first probe leaves bucket 0x43 alone");
  expect(!table->way(7, 0x41, 0).valid, "first probe leaves bucket 0x41 alone");
  expect_result(table->probe(signature, 101), true, 0, Evict::kNone, "second probe");

  // every one of the 64 bits counts
  for (int bit = 0; bit < 64; bit++) {
    auto copy = std::make_unique<Table>(*table);
    uint64_t other = signature ^ (1ull << bit);
    std::string what = "signature with bit " + std::to_string(bit) + " flipped";
    jolof::ProbeResult result = copy->probe(other, 102);
    expect(!result.hit, what + " misses");
    int expected_way = bit >= 12 ? 1 : 0;
    expect_equal(result.way, expected_way, what + ": way");
    expect_way(*copy, other, expected_way, true, 102, what);
    expect_way(*copy, signature, 0, true, 100, what + ", first entry kept");
  }

  for (uint64_t edge : {0ull, ~0ull}) {
    auto fresh = std::make_unique<Table>();
    expect_result(fresh->probe(edge, 5), false, 0, Evict::kNone, "signature " + check::hex(edge) + " first");
    expect_way(*fresh, edge, 0, true, 5, "signature " + check::hex(edge));
    expect_result(fresh->probe(edge, 6), true, 0, Evict::kNone, "signature " + check::hex(edge) + " again");
  }
}

void window_register() {
  Table table;
  expect_equal(table.window(), 250, "window after construction");
  expect(!table.set_window(9), "window 9 refused");
  expect_equal(table.window(), 250, "window after refusing 9");
  expect(!table.set_window(0), "window 0 refused");
  expect(!table.set_window(30001), "window 30001 refused");
  expect(!table.set_window(65535), "window 65535 refused");
  expect_equal(table.window(), 250, "window after refusals");
  expect(table.set_window(10), "window 10 taken");
  expect_equal(table.window(), 10, "window after 10");
  expect(table.set_window(30000), "window 30000 taken");
  expect_equal(table.window(), 30000, "window after 30000");
  expect(!table.set_window(30001), "window 30001 refused again");
  expect_equal(table.window(), 30000, "window kept at 30000");
  expect(table.set_window(1000), "window 1000 taken");
  expect(!table.set_window(9), "window 9 refused again");
  expect_equal(table.window(), 1000, "window kept at 1000");
}

void window_edges() {
  const uint64_t signature = make_signature(0xABCDEF0123456ull, 300, 5);
  for (uint16_t window : {uint16_t(10), uint16_t(250), uint16_t(1000), uint16_t(30000)}) {
    for (uint16_t stamp : {uint16_t(0), uint16_t(1000), uint16_t(40000), uint16_t(65500), uint16_t(65535)}) {
      std::string what = "window " + std::to_string(window) + ", stamp " + std::to_string(stamp);
      auto table = std::make_unique<Table>();
      expect(table->set_window(window), what + ": set");
      table->probe(signature, stamp);
      const jolof::Way &way = table->way(5, 300, 0);
      uint16_t last_live = uint16_t(stamp + window - 1);
      uint16_t first_dead = uint16_t(stamp + window);
      expect(table->is_live(way, stamp), what + ": live at age 0");
      expect(table->is_live(way, last_live), what + ": live at age window - 1");
      expect(!table->is_live(way, first_dead), what + ": not live at age window");
      expect(!table->is_live(way, uint16_t(stamp - 1)), what + ": not live at age 65535");

      auto live_copy = std::make_unique<Table>(*table);
      expect_result(live_copy->probe(signature, last_live), true, 0, Evict::kNone, what + ": probe at age window - 1");
      auto dead_copy = std::make_unique<Table>(*table);
      expect_result(dead_copy->probe(signature, first_dead), false, 1, Evict::kNone, what + ": probe at age window");
      expect_way(*dead_copy, signature, 0, true, stamp, what + ": expired way kept");
      expect_way(*dead_copy, signature, 1, true, first_dead, what + ": new way");
    }
  }

  // written just before the wrap, live just after it
  auto table = std::make_unique<Table>();
  table->probe(signature, 65500);
  expect(table->is_live(table->way(5, 300, 0), 100), "stamp 65500 live at 100 with window 250");
  expect(!table->is_live(table->way(5, 300, 0), 214), "stamp 65500 not live at 214 with window 250");
  expect_result(table->probe(signature, 100), true, 0, Evict::kNone, "stamp 65500 hit at 100");

  jolof::Way invalid;
  invalid.tag = jolof::sig_tag(signature);
  invalid.stamp = 100;
  expect(!table->is_live(invalid, 100), "invalid way never live");
}

void hit_keeps_stamp() {
  const uint64_t signature = make_signature(0x123456789ull, 17, 1);
  auto table = std::make_unique<Table>();
  expect_result(table->probe(signature, 1000), false, 0, Evict::kNone, "no refresh, first copy");
  expect_result(table->probe(signature, 1200), true, 0, Evict::kNone, "no refresh, copy at age 200");
  expect_way(*table, signature, 0, true, 1000, "no refresh, after hit at 1200");
  expect_result(table->probe(signature, 1249), true, 0, Evict::kNone, "no refresh, copy at age 249");
  expect_result(table->probe(signature, 1250), false, 1, Evict::kNone, "no refresh, copy at age 250");
  expect_way(*table, signature, 0, true, 1000, "no refresh, old way");
  expect_way(*table, signature, 1, true, 1250, "no refresh, new way");
  expect_result(table->probe(signature, 1251), true, 1, Evict::kNone, "no refresh, hit on the new way");
  expect_equal(table->counters().probes, 5, "no refresh, probes counted");
  expect_equal(table->counters().live_evictions, 0, "no refresh, live evictions");
  expect_equal(table->counters().expired_evictions, 0, "no refresh, expired evictions");
}

void victim_choice() {
  const int bank = 3;
  const int bucket = 100;
  auto signature = [&](uint64_t tag) { return make_signature(tag, bucket, bank); };

  // fill in order, then evict by greatest age
  auto table = std::make_unique<Table>();
  expect_result(table->probe(signature(0xA), 10), false, 0, Evict::kNone, "fill way 0");
  expect_result(table->probe(signature(0xB), 20), false, 1, Evict::kNone, "fill way 1");
  expect_result(table->probe(signature(0xC), 30), false, 2, Evict::kNone, "fill way 2");
  expect_result(table->probe(signature(0xD), 40), false, 3, Evict::kNone, "fill way 3");
  expect_result(table->probe(signature(0xE), 50), false, 0, Evict::kLive, "full bucket, oldest way 0 live");
  expect_way(*table, signature(0xE), 0, true, 50, "after live eviction");
  expect_result(table->probe(signature(0xA), 55), false, 1, Evict::kLive, "evicted tag misses, oldest way 1");
  expect_result(table->probe(signature(0xC), 56), true, 2, Evict::kNone, "way 2 still hits");
  expect_result(table->probe(signature(0xF), 1000), false, 2, Evict::kExpired, "all expired, oldest way 2");
  expect_result(table->probe(signature(0x10), 1000), false, 3, Evict::kExpired, "all but one expired, oldest way 3");
  expect_result(table->probe(signature(0x11), 1001), false, 0, Evict::kExpired, "oldest way 0, expired");
  expect_result(table->probe(signature(0x12), 1001), false, 1, Evict::kExpired, "oldest way 1, expired");
  expect_result(table->probe(signature(0x13), 1001), false, 2, Evict::kLive, "oldest way 2, live");
  const jolof::TableCounters &counters = table->counters();
  expect_equal(counters.probes, 12, "victim sequence, probes");
  expect_equal(counters.live_evictions, 3, "victim sequence, live evictions");
  expect_equal(counters.expired_evictions, 4, "victim sequence, expired evictions");

  // age is taken modulo 2^16, not from the raw stamp
  auto wrap = std::make_unique<Table>();
  wrap->set_window(30000);
  wrap->probe(signature(1), 65000);
  wrap->probe(signature(2), 50);
  wrap->probe(signature(3), 90);
  wrap->probe(signature(4), 99);
  expect_result(wrap->probe(signature(5), 100), false, 0, Evict::kLive, "stamp 65000 is the oldest at 100");
  expect_result(wrap->probe(signature(6), 100), false, 1, Evict::kLive, "stamp 50 is then the oldest");
  auto wrap_two = std::make_unique<Table>();
  wrap_two->set_window(30000);
  wrap_two->probe(signature(1), 5);
  wrap_two->probe(signature(2), 65530);
  wrap_two->probe(signature(3), 65535);
  wrap_two->probe(signature(4), 0);
  expect_result(wrap_two->probe(signature(5), 6), false, 1, Evict::kLive, "stamp 65530 is the oldest at 6");

  // ties go to the lowest way
  auto tie = std::make_unique<Table>();
  for (uint64_t tag = 1; tag <= 4; tag++) tie->probe(signature(tag), 0);
  expect_result(tie->probe(signature(5), 5), false, 0, Evict::kLive, "four-way tie");
  expect_result(tie->probe(signature(6), 6), false, 1, Evict::kLive, "three-way tie");
  expect_result(tie->probe(signature(7), 7), false, 2, Evict::kLive, "two-way tie");
  expect_result(tie->probe(signature(8), 8), false, 3, Evict::kLive, "last of the tie");
  auto tie_expired = std::make_unique<Table>();
  tie_expired->probe(signature(1), 0);
  tie_expired->probe(signature(2), 300);
  tie_expired->probe(signature(3), 300);
  tie_expired->probe(signature(4), 300);
  expect_result(tie_expired->probe(signature(5), 700), false, 0, Evict::kExpired, "expired oldest ahead of a tie");
  expect_result(tie_expired->probe(signature(6), 700), false, 1, Evict::kExpired, "expired tie of three");

  // an invalid way wins over an expired one
  auto invalid = std::make_unique<Table>();
  invalid->probe(signature(0xA), 0);
  expect_result(invalid->probe(signature(0xB), 5000), false, 1, Evict::kNone, "invalid way 1 before expired way 0");
  expect_way(*invalid, signature(0xA), 0, true, 0, "expired way 0 kept");
  invalid->probe(signature(0xC), 5000);
  invalid->probe(signature(0xD), 5000);
  expect_result(invalid->probe(signature(0xE), 5001), false, 0, Evict::kExpired, "then expired way 0");

  // an expired copy of the same tag stays while the new copy takes an invalid way
  auto same = std::make_unique<Table>();
  same->probe(signature(0x77), 0);
  expect_result(same->probe(signature(0x77), 250), false, 1, Evict::kNone, "expired same tag, new way");
  expect_way(*same, signature(0x77), 0, true, 0, "expired same tag kept");
  expect_result(same->probe(signature(0x77), 260), true, 1, Evict::kNone, "hit on the new copy");

  // a hole left by the sweeper is filled first
  auto hole = std::make_unique<Table>();
  hole->probe(signature(1), 100);
  hole->probe(signature(2), 32868);
  hole->probe(signature(3), 32868);
  hole->probe(signature(4), 32868);
  expect_equal(hole->sweep(bank, bucket, 32868), 1, "sweep retires way 0 only");
  expect_result(hole->probe(signature(5), 32900), false, 0, Evict::kNone, "hole in way 0 filled");
}

void sweep_rules() {
  const int bank = 2;
  const int bucket = 7;
  auto signature = [&](uint64_t tag) { return make_signature(tag, bucket, bank); };

  auto table = std::make_unique<Table>();
  table->probe(signature(1), 0);
  table->probe(signature(2), 1);
  table->probe(signature(3), 2);
  expect_equal(table->sweep(bank, bucket, 32767), 0, "sweep at ages 32767 to 32765");
  expect_equal(table->counters().retirements, 0, "no retirements below 2^15");
  for (int index = 0; index < 3; index++) expect_way(*table, signature(index + 1), index, true, uint16_t(index), "below 2^15");
  expect_equal(table->sweep(bank + 1, bucket, 40000), 0, "sweep of another bank");
  expect_equal(table->sweep(bank, bucket + 1, 40000), 0, "sweep of another bucket");
  expect(table->way(bank, bucket, 0).valid, "other sweeps leave way 0");
  expect_equal(table->sweep(bank, bucket, 32768), 1, "sweep at age 32768");
  expect_equal(table->counters().retirements, 1, "one retirement");
  expect(!table->way(bank, bucket, 0).valid, "way 0 retired");
  expect(table->way(bank, bucket, 1).valid, "way 1 kept at age 32767");
  expect_equal(table->sweep(bank, bucket, 32770), 2, "sweep at ages 32769 and 32768");
  expect_equal(table->counters().retirements, 3, "three retirements");
  expect_equal(table->sweep(bank, bucket, 32770), 0, "second sweep of the same bucket");
  expect_equal(table->sweep(bank, bucket, 50000), 0, "later sweep of the same bucket");
  expect_equal(table->counters().retirements, 3, "still three retirements");
  expect_equal(table->counters().probes, 3, "sweeps are not probes");

  // a retired way does not come back when now returns to its stamp
  expect_result(table->probe(signature(1), 0), false, 0, Evict::kNone, "retired tag at its own stamp again");

  auto oldest = std::make_unique<Table>();
  oldest->probe(signature(9), 10);
  expect_equal(oldest->sweep(bank, bucket, 9), 1, "sweep at age 65535");

  auto young = std::make_unique<Table>();
  young->probe(signature(9), 10);
  expect_equal(young->sweep(bank, bucket, 20), 0, "sweep of a live way");
  expect_result(young->probe(signature(9), 21), true, 0, Evict::kNone, "live way hits after a sweep");
}

// one op per bank every 16 ticks, all banks on one bucket index
struct Sweeper {
  int index = 0;
  void step(Table &table, uint16_t now) {
    for (int bank = 0; bank < jolof::kBanks; bank++) table.sweep(bank, index, now);
    index = (index + 1) % jolof::kBuckets;
  }
};

void never_hits_after_wrap() {
  for (uint16_t window : {uint16_t(250), uint16_t(30000)}) {
    std::string name = "window " + std::to_string(window);
    const uint64_t signature = make_signature(0x5555AAAA5555Aull, 200, 4);
    auto table = std::make_unique<Table>();
    table->set_window(window);
    const uint16_t stamp = 1000;
    table->probe(signature, stamp);

    Sweeper sweeper;
    int live_ticks = 0;
    int stale_live = 0;
    int retired_at = -1;
    const std::vector<int> probe_steps = {window - 1, window, 32767, 32768, 40000, 65535, 65536, 65537,
                                          65536 + window - 1, 98304, 131072, 131072 + 1};
    for (int step = 1; step <= 3 * 65536; step++) {
      uint16_t now = uint16_t(stamp + step);
      if (step % 16 == 0) sweeper.step(*table, now);
      for (int index = 0; index < jolof::kWays; index++) {
        const jolof::Way &way = table->way(4, 200, index);
        if (!way.valid || way.tag != jolof::sig_tag(signature) || !table->is_live(way, now)) continue;
        if (step < window) live_ticks++;
        else stale_live++;
      }
      if (retired_at < 0 && table->counters().retirements > 0) retired_at = step;
      for (int probe_step : probe_steps) {
        if (probe_step != step) continue;
        auto copy = std::make_unique<Table>(*table);
        bool hit = copy->probe(signature, now).hit;
        expect(hit == (step < window), name + ": probe at step " + std::to_string(step) + " hit is " + std::to_string(hit));
      }
    }
    expect_equal(live_ticks, window - 1, name + ": ticks live before the window ends");
    expect_equal(stale_live, 0, name + ": ticks live at or past the window");
    expect_equal(table->counters().retirements, 1, name + ": retired once");
    expect(retired_at >= 32768 && retired_at <= 32768 + 8192,
           name + ": retired at age " + std::to_string(retired_at) + ", within one pass of 2^15");
  }
}

void idle_table() {
  auto table = std::make_unique<Table>();
  for (int i = 0; i < 3000; i++) table->probe(next_random(), uint16_t(i));
  int written = valid_ways(*table);
  expect(written > 2900, "idle table holds " + std::to_string(written) + " ways");

  // a full pass at one instant retires every way once
  auto instant = std::make_unique<Table>(*table);
  for (int bank = 0; bank < jolof::kBanks; bank++)
    for (int bucket = 0; bucket < jolof::kBuckets; bucket++) instant->sweep(bank, bucket, 40000);
  expect_equal(instant->counters().retirements, uint64_t(written), "one pass at now 40000 retires every way");
  expect_equal(valid_ways(*instant), 0, "no valid way after the pass");
  for (int bank = 0; bank < jolof::kBanks; bank++)
    for (int bucket = 0; bucket < jolof::kBuckets; bucket++) instant->sweep(bank, bucket, 40016);
  expect_equal(instant->counters().retirements, uint64_t(written), "a second pass retires nothing");

  // the sweeper running in time, through a wrap of now
  Sweeper sweeper;
  uint64_t early = 0;
  uint64_t after_first_pass = 0;
  const int all_old = 2999 + 32768;
  for (int time = 3000; time <= 3000 + 3 * 65536; time++) {
    if (time % 16 != 0) continue;
    sweeper.step(*table, uint16_t(time));
    if (time < 32768) early = table->counters().retirements;
    if (time == (all_old / 8192 + 2) * 8192) after_first_pass = table->counters().retirements;
  }
  expect_equal(early, 0, "idle table, nothing retired before age 2^15");
  expect_equal(after_first_pass, uint64_t(written), "idle table, every way retired within a pass of age 2^15");
  expect_equal(table->counters().retirements, uint64_t(written), "idle table, count stops growing");
  expect_equal(valid_ways(*table), 0, "idle table empty");
}

void clear_table() {
  auto table = std::make_unique<Table>();
  std::vector<uint64_t> signatures;
  for (int i = 0; i < 500; i++) {
    signatures.push_back(next_random());
    table->probe(signatures.back(), uint16_t(i));
  }
  expect(valid_ways(*table) > 0, "table filled before clear");
  table->clear();
  expect_equal(valid_ways(*table), 0, "no valid way after clear");
  bool all_miss = true;
  for (size_t i = 0; i < 50; i++) {
    jolof::ProbeResult result = table->probe(signatures[i], 500);
    all_miss = all_miss && !result.hit && result.evict == Evict::kNone;
  }
  expect(all_miss, "signatures probed after clear miss without eviction");

  auto fresh = std::make_unique<Table>();
  expect_equal(valid_ways(*fresh), 0, "no valid way after construction");
}

}  // namespace

int main() {
  signature_split();
  window_register();
  window_edges();
  hit_keeps_stamp();
  victim_choice();
  sweep_rules();
  never_hits_after_wrap();
  idle_table();
  clear_table();
  return check::finish("table_test");
}
