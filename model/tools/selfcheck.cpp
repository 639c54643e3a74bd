#include <cstdio>
#include <cstring>
#include <random>
#include <string>
#include <vector>

#include "jolof/lane.hpp"
#include "jolof/model.hpp"
#include "jolof/scheduler.hpp"

using namespace jolof;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const std::string &what) {
  if (condition) {
    ++passed;
  } else {
    ++failed;
    std::printf("FAIL %s\n", what.c_str());
  }
}

uint64_t bitwise_crc(const std::vector<uint8_t> &bytes) {
  uint64_t crc = 0;
  for (uint8_t byte : bytes) {
    for (int bit = 7; bit >= 0; --bit) {
      bool feedback = ((crc >> 63) & 1) ^ ((byte >> bit) & 1);
      crc <<= 1;
      if (feedback)
        crc ^= kCrc64Poly;
    }
  }
  return crc;
}

std::vector<uint8_t> udp_frame(int tags, int payload, uint8_t fill) {
  std::vector<uint8_t> frame = {0x00, 0x1b, 0x21, 0x01, 0x02, 0x03,
                                0x02, 0x00, 0x5e, 0x04, 0x05, 0x06};
  for (int i = 0; i < tags; ++i) {
    frame.push_back(i == 0 ? 0x88 : 0x81);
    frame.push_back(i == 0 ? 0xA8 : 0x00);
    frame.push_back(0x00);
    frame.push_back(uint8_t(10 + i));
  }
  int total = 28 + payload;
  std::vector<uint8_t> ip = {0x08, 0x00, 0x45, 0x00, uint8_t(total >> 8), uint8_t(total),
                             0x12, 0x34, 0x40, 0x00, 0x40, 0x11, 0xAB, 0xCD,
                             10, 0, 0, 1, 10, 0, 0, 2,
                             0x04, 0x00, 0x08, 0x00, uint8_t((8 + payload) >> 8),
                             uint8_t(8 + payload), 0x00, 0x00};
  frame.insert(frame.end(), ip.begin(), ip.end());
  for (int i = 0; i < payload; ++i)
    frame.push_back(uint8_t(0x30 + i));
  while (int(frame.size()) < 60 + 4 * tags)
    frame.push_back(fill);
  return frame;
}

RxFrame with_fcs(std::vector<uint8_t> body) {
  RxFrame frame;
  frame.bytes = std::move(body);
  for (int i = 0; i < 4; ++i)
    frame.bytes.push_back(0xEE);
  return frame;
}

void crc_checks() {
  const char *text = "123456789";
  check(crc64(reinterpret_cast<const uint8_t *>(text), std::strlen(text)) == 0x6C40DF5F0B497347ull,
        "crc-64/ecma-182 check value");
  check(crc64(nullptr, 0) == 0, "crc of nothing is the initial value");

  std::mt19937_64 random(1);
  for (int trial = 0; trial < 200; ++trial) {
    std::vector<uint8_t> bytes(random() % 100);
    for (auto &byte : bytes)
      byte = uint8_t(random());
    size_t split = bytes.empty() ? 0 : random() % bytes.size();
    uint64_t pieces = crc64_update(crc64(bytes.data(), split), bytes.data() + split, bytes.size() - split);
    check(pieces == bitwise_crc(bytes) && crc64(bytes.data(), bytes.size()) == pieces,
          "table crc against bitwise crc, trial " + std::to_string(trial));
  }
}

void parse_checks() {
  auto frame = udp_frame(0, 4, 0xAA);
  ParsedFrame parsed = parse(frame);
  check(frame.size() == 60 && parsed.tags == 0 && parsed.l3 == L3::kIpv4 && parsed.l3_offset == 14,
        "untagged ipv4 located");
  check(parsed.ip_length_valid && parsed.ip_end == 46 && parsed.hashed_end == 46,
        "ipv4 padding left out of the hash");

  auto tagged = udp_frame(2, 4, 0xAA);
  parsed = parse(tagged);
  check(parsed.tags == 2 && parsed.l3_offset == 22 && parsed.hashed_end == 54, "two tags located");

  auto longer = udp_frame(0, 4, 0xAA);
  longer.push_back(0xAA);
  check(parse(longer).hashed_end == 61, "frame over 60 bytes is hashed whole");

  auto short_length = udp_frame(0, 4, 0xAA);
  short_length[17] = 19;
  check(parse(short_length).hashed_end == 60, "total length under the header hashes every byte");

  auto triple = udp_frame(2, 4, 0xAA);
  triple[20] = 0x91;
  triple[21] = 0x00;
  parsed = parse(triple);
  check(parsed.tags == 2 && parsed.l3 == L3::kOther && parsed.hashed_end == 68,
        "third tpid is only an ethertype");

  std::vector<uint8_t> ipv6(60, 0);
  ipv6[12] = 0x86;
  ipv6[13] = 0xDD;
  ipv6[14] = 0x6B;
  ipv6[15] = 0x80;
  ipv6[19] = 2;
  ipv6[21] = 64;
  parsed = parse(ipv6);
  check(parsed.l3 == L3::kIpv6 && parsed.ip_end == 56 && parsed.hashed_end == 56, "ipv6 padding left out");
  auto masked = hashed_bytes(ipv6, kMaskTos | kMaskTtl);
  check(masked.size() == 56 && masked[14] == 0x60 && masked[15] == 0x00 && masked[21] == 0,
        "ipv6 traffic class and hop limit masked");
}

void signature_checks() {
  auto frame = udp_frame(0, 4, 0xAA);
  auto stream = hashed_bytes(frame, 0);
  check(stream.size() == 46, "hashed stream length");
  std::vector<uint8_t> closed = stream;
  closed.resize(48, 0);
  closed.insert(closed.end(), {0, 0, 0, 46});
  check(signature(frame, 0) == bitwise_crc(closed), "signature is padding then length word");

  // a copy seen through another switch
  auto copy = frame;
  for (int i = 0; i < 12; ++i)
    copy[i] ^= 0x5A;
  copy[15] = 0x28;
  copy[22] = 0x3F;
  copy[24] = 0x11;
  copy[25] = 0x22;
  for (int i = 46; i < 60; ++i)
    copy[i] = 0x55;
  check(signature(frame, 0x1F) == signature(copy, 0x1F), "masked copy matches");
  check(signature(frame, 0x1B) != signature(copy, 0x1B), "ttl change seen without its mask");
  check(signature(frame, 0x17) != signature(copy, 0x17), "tos change seen without its mask");

  auto tagged = udp_frame(2, 4, 0xAA);
  check(signature(tagged, kMaskVlan) == signature(frame, kMaskVlan), "tags removed under the vlan mask");
  check(signature(tagged, 0) != signature(frame, 0), "tags hashed without the vlan mask");
  check(hashed_bytes(tagged, kMaskVlan) == hashed_bytes(frame, 0), "tag removal keeps the rest");

  auto payload = frame;
  payload[45] ^= 1;
  check(signature(payload, 0x1F) != signature(frame, 0x1F), "payload change seen under every mask");
}

void time_checks() {
  TimeBase time;
  time.reset();
  for (int i = 0; i < 375; ++i)
    time.cycle();
  check(time.now() == 4, "375 cycles make 4 ticks");
  for (int i = 0; i < 93750 - 375; ++i)
    time.cycle();
  check(time.now() == 1000, "93,750 cycles make 1 ms");
  time.set(0xFFFF);
  for (int i = 0; i < 94; ++i)
    time.cycle();
  check(time.now() == 0, "time wraps at 2^16");

  TimeBase steps;
  int ticks = 0;
  uint16_t last = 0;
  int widest = 0;
  int since = 0;
  for (int i = 0; i < 3750; ++i) {
    steps.cycle();
    ++since;
    if (steps.now() != last) {
      ++ticks;
      widest = std::max(widest, since);
      since = 0;
      last = steps.now();
    }
  }
  check(ticks == 40 && widest == 94, "ticks spaced 93 or 94 cycles");
}

uint64_t make_sig(uint64_t tag, int bank, int bucket) {
  return tag << 12 | uint64_t(bucket) << 3 | uint64_t(bank);
}

void table_checks() {
  Table table;
  check(table.window() == 250, "window default");
  check(!table.set_window(9) && !table.set_window(30001) && table.window() == 250, "window range refused");
  check(table.set_window(10) && table.set_window(30000) && table.set_window(250), "window range limits taken");

  // insert, hit without refresh, expiry
  uint64_t first = make_sig(0xABCDE, 3, 100);
  ProbeResult result = table.probe(first, 1000);
  check(!result.hit && result.way == 0 && result.evict == Evict::kNone, "first probe inserts into way 0");
  check(table.probe(first, 1249).hit, "hit at age 249");
  check(table.way(3, 100, 0).stamp == 1000, "hit leaves the stamp");
  result = table.probe(first, 1250);
  check(!result.hit && result.way == 1, "age 250 misses and takes the next invalid way");

  // victims
  table.clear();
  for (int i = 0; i < 4; ++i)
    table.probe(make_sig(i + 1, 0, 7), uint16_t(100 + i));
  result = table.probe(make_sig(9, 0, 7), 200);
  check(!result.hit && result.way == 0 && result.evict == Evict::kLive, "oldest live way evicted");
  result = table.probe(make_sig(10, 0, 7), 700);
  check(result.way == 1 && result.evict == Evict::kExpired, "oldest expired way evicted");
  table.clear();
  for (int i = 0; i < 4; ++i)
    table.probe(make_sig(i + 1, 1, 8), 500);
  check(table.probe(make_sig(20, 1, 8), 510).way == 0, "lowest way wins an age tie");

  // ages across the wrap
  table.clear();
  table.probe(make_sig(1, 2, 9), 0xFFF0);
  check(table.probe(make_sig(1, 2, 9), 0x0010).hit, "live across the time wrap");

  // same tag in another bucket or bank
  check(!table.probe(make_sig(1, 2, 10), 0x0010).hit && !table.probe(make_sig(1, 3, 9), 0x0010).hit,
        "bank and bucket are part of the match");

  // sweeper
  table.clear();
  table.probe(make_sig(5, 4, 11), 0);
  table.probe(make_sig(6, 4, 11), 100);
  check(table.sweep(4, 11, 0x7FFF) == 0, "age 2^15 - 1 kept");
  check(table.sweep(4, 11, 0x8000) == 1 && !table.way(4, 11, 0).valid && table.way(4, 11, 1).valid,
        "age 2^15 retired");
  check(table.sweep(4, 11, 0x8100) == 1 && table.sweep(4, 11, 0x9000) == 0, "each way retired once");
  check(table.counters().retirements == 2, "retirements counted");
  check(table.probe(make_sig(7, 4, 11), 0x9000).way == 0, "retired way reused first");

  TableCounters counters = table.counters();
  check(counters.probes == 21 && counters.live_evictions == 2 && counters.expired_evictions == 1,
        "table counters");
}

void lane_checks() {
  FrameModel model;
  auto body = udp_frame(0, 4, 0xAA);

  LaneDecision decision = model.receive(2, with_fcs(body), 10);
  check(decision.intake == Intake::kProbe && decision.outcome == Outcome::kForwarded && decision.ports == 3,
        "first frame forwarded to both ports");
  check(decision.signature == signature(body, 0x1F), "lane signature leaves out the fcs");

  auto copy = body;
  copy[22] = 0x3E;
  decision = model.receive(5, with_fcs(copy), 200);
  check(decision.outcome == Outcome::kDuplicate && decision.ports == 0, "copy on another lane dropped");
  check(model.counter(lane_counter_index(5, kDuplicate)) == 1 && model.counter(lane_counter_index(2, kForwarded)) == 1,
        "duplicate and forwarded counted");

  // sizes
  std::vector<uint8_t> runt(59, 0x11);
  check(model.receive(0, with_fcs(runt), 300).intake == Intake::kRunt, "63 bytes is a runt");
  auto minimum = body;
  minimum[40] ^= 1;
  check(model.receive(0, with_fcs(minimum), 300).intake == Intake::kProbe, "64 bytes probes");
  check(!model.set_max_frame(63) && !model.set_max_frame(2001) && model.set_max_frame(64), "max_frame range");
  auto bigger = minimum;
  bigger.push_back(0);
  check(model.receive(0, with_fcs(bigger), 300).intake == Intake::kOversize, "65 bytes over max_frame 64");
  model.set_max_frame(1522);

  // bad ends
  RxFrame bad = with_fcs(body);
  bad.fcs_error = true;
  bad.rx_error = true;
  check(model.receive(1, bad, 300).events == std::vector<int>{lane_counter_index(1, kRxError)},
        "rx error outranks fcs error");
  bad.overflow = true;
  check(model.receive(1, bad, 300).events == std::vector<int>{lane_counter_index(1, kFifoOverrun)},
        "overflow outranks rx error");
  bad.partial = true;
  check(model.receive(1, bad, 300).events == std::vector<int>{lane_counter_index(1, kPartial)},
        "partial outranks the rest");
  RxFrame tiny;
  tiny.bytes = {1, 2, 3, 4};
  check(model.receive(1, tiny, 300).events == std::vector<int>{lane_counter_index(1, kRunt)},
        "four bytes end as short");
  tiny.partial = true;
  check(model.receive(1, tiny, 300).events == std::vector<int>{lane_counter_index(1, kPartial)},
        "cut before a start word counts partial");

  // buffer full, map of zero, disabled lane
  auto other = body;
  other[41] ^= 1;
  decision = model.receive(3, with_fcs(other), 300, false);
  check(decision.outcome == Outcome::kBufferFull && decision.ports == 0, "unbuffered miss counted buffer full");
  check(model.receive(4, with_fcs(other), 301, false).outcome == Outcome::kDuplicate,
        "unbuffered frame still inserted");
  model.config(6).egress_map = 0;
  other[42] ^= 1;
  decision = model.receive(6, with_fcs(other), 302);
  check(decision.outcome == Outcome::kForwarded && decision.ports == 0, "map of zero still forwarded");
  model.config(7).enable = false;
  check(model.receive(7, with_fcs(other), 303).intake == Intake::kNotReceived &&
            model.counter(lane_counter_index(7, kRxGood)) == 0 &&
            model.counter(lane_counter_index(7, kHeldDrop)) == 1,
        "disabled lane receives nothing and counts a held drop");

  Counters counters = model.counters();
  check(counters[lane_counter_index(0, kRxGood)] == 1 && counters[lane_counter_index(0, kRunt)] == 1 &&
            counters[lane_counter_index(0, kOversize)] == 1 && counters[lane_counter_index(1, kRunt)] == 1 &&
            counters[lane_counter_index(3, kBufferFull)] == 1,
        "lane counters");
  check(counters[table_counter_index(kProbes)] == 6, "probe counter");
  model.count(port_counter_index(1, kQueueFull));
  check(model.counter(145) == 1, "port counter index");
  model.reset();
  check(model.counter(table_counter_index(kProbes)) == 0 && model.config(6).egress_map == 3, "core reset");
}

void scheduler_checks() {
  Table table;
  Scheduler scheduler(table);

  // clear holds probes off
  scheduler.push(0, make_sig(1, 0, 0));
  int first = -1;
  for (int i = 0; i < 600 && first < 0; ++i)
    if (scheduler.cycle().valid)
      first = i;
  check(first == kClearCycles, "first probe right after the clear");

  // round robin
  for (int lane : {5, 2, 7})
    for (int n = 0; n < 2; ++n)
      scheduler.push(lane, make_sig(100 + lane * 10 + n, lane, 1));
  std::vector<int> order;
  for (int i = 0; i < 6; ++i)
    order.push_back(scheduler.cycle().lane);
  check(order == std::vector<int>{2, 5, 7, 2, 5, 7}, "round robin after the last lane served");

  // idle table: every way retired within one pass, then nothing more
  Table idle;
  Scheduler sweeper(idle);
  for (int i = 0; i < kClearCycles; ++i)
    sweeper.cycle();
  for (int bank = 0; bank < kBanks; ++bank)
    for (int way = 0; way < 4; ++way)
      sweeper.push(bank, make_sig(way + 1, bank, 37));
  for (int i = 0; i < 40; ++i)
    sweeper.cycle();
  uint64_t pass = uint64_t(kSweepPeriod) * kBuckets;
  for (uint64_t i = 0; i < 6 * pass; ++i)
    sweeper.cycle();
  check(idle.counters().retirements == 32, "idle table retires each way once");
  for (int bank = 0; bank < kBanks; ++bank)
    check(!idle.way(bank, 37, 0).valid, "bucket swept in bank " + std::to_string(bank));
  check(sweeper.sweep_bucket() == int((6 * pass + 40) / kSweepPeriod) % kBuckets, "sweep index advances");
}

}  // namespace

int main() {
  crc_checks();
  parse_checks();
  signature_checks();
  time_checks();
  table_checks();
  lane_checks();
  scheduler_checks();
  std::printf("selfcheck: %d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
