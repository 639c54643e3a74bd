#include "jolof/model.hpp"

namespace jolof {

void TimeBase::cycle() {
  phase_ += 4;
  if (phase_ >= 375) {
    phase_ -= 375;
    ++now_;
  }
}

void Table::clear() {
  for (auto &bank : ways_)
    for (auto &bucket : bank)
      for (auto &way : bucket)
        way = Way{};
}

bool Table::set_window(uint16_t window_us) {
  if (window_us < kWindowMin || window_us > kWindowMax)
    return false;
  window_ = window_us;
  return true;
}

bool Table::is_live(const Way &way, uint16_t now) const {
  return way.valid && uint16_t(now - way.stamp) < window_;
}

ProbeResult Table::probe(uint64_t sig, uint16_t now) {
  auto &bucket = ways_[sig_bank(sig)][sig_bucket(sig)];
  uint64_t tag = sig_tag(sig);
  ProbeResult result;
  ++counters_.probes;

  // hit leaves the bucket as it is
  for (int i = 0; i < kWays; ++i) {
    if (is_live(bucket[i], now) && bucket[i].tag == tag) {
      result.hit = true;
      result.way = i;
      return result;
    }
  }

  // victim: lowest invalid way, else the oldest, lowest way on a tie
  int victim = -1;
  for (int i = 0; i < kWays && victim < 0; ++i)
    if (!bucket[i].valid)
      victim = i;
  if (victim < 0) {
    victim = 0;
    for (int i = 1; i < kWays; ++i)
      if (uint16_t(now - bucket[i].stamp) > uint16_t(now - bucket[victim].stamp))
        victim = i;
  }

  Way &way = bucket[victim];
  if (!way.valid) {
    result.evict = Evict::kNone;
  } else if (is_live(way, now)) {
    result.evict = Evict::kLive;
    ++counters_.live_evictions;
  } else {
    result.evict = Evict::kExpired;
    ++counters_.expired_evictions;
  }
  way = Way{true, tag, now};
  result.way = victim;
  return result;
}

int Table::sweep(int bank, int bucket, uint16_t now) {
  int retired = 0;
  for (auto &way : ways_[bank][bucket]) {
    if (way.valid && uint16_t(now - way.stamp) >= kRetireAge) {
      way.valid = false;
      ++retired;
    }
  }
  counters_.retirements += retired;
  return retired;
}

}  // namespace jolof
