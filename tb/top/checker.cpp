#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <limits>
#include <map>
#include <numeric>
#include <string>
#include <vector>

#include "jolof/lane.hpp"
#include "jolof/mac.hpp"
#include "jolof/model.hpp"

using namespace jolof;

namespace {

constexpr int64_t kForever = std::numeric_limits<int64_t>::max();
constexpr int64_t kLatencyBound = 1000000;   // ps
constexpr int64_t kIfg = 96000;              // 12 bytes at 1 Gb/s, ps
constexpr int64_t kDisturbMargin = 2000000;  // ps around a reset or a clock change

// flags of tb_tap_frame
constexpr int kFlagRxError = 1;
constexpr int kFlagCut = 2;
constexpr int kFlagUncertain = 4;
constexpr int kFlagUnseen = 8;
constexpr int kFlagBadPreamble = 16;

int errors = 0;
std::map<const char *, int> error_kinds;

// a fault planted in the checker's own expectations, to show each check fails
std::string inject;

// every error counts; each kind is printed a few times only
void error(int64_t time_ps, const char *format, ...) {
  ++errors;
  if (++error_kinds[format] > 6)
    return;
  char text[512];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  std::printf("ERROR %.3f us: %s\n", double(time_ps) / 1e6, text);
}

// frames

struct FrameSpec {
  int l3 = 0;
  int tags = 0;
  int length = 64;
  uint32_t unique = 0;
  int variant = 0;
  int ip_length = -1;
};

struct Frame {
  FrameSpec spec;
  std::vector<uint8_t> bytes;  // destination address to the last fcs byte
  bool raw = false;            // sent as the bytes of burst, preamble and sfd included
  std::vector<RxByte> burst;
};

std::vector<Frame> frames;

uint32_t crc32(const uint8_t *data, size_t size) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < size; ++i) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; ++bit)
      crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
  }
  return ~crc;
}

bool fcs_good(const std::vector<uint8_t> &bytes) {
  if (bytes.size() < 4)
    return false;
  uint32_t fcs = crc32(bytes.data(), bytes.size() - 4);
  size_t n = bytes.size();
  uint32_t stored = uint32_t(bytes[n - 4]) | uint32_t(bytes[n - 3]) << 8 |
                    uint32_t(bytes[n - 2]) << 16 | uint32_t(bytes[n - 1]) << 24;
  return fcs == stored;
}

void put16(std::vector<uint8_t> &bytes, unsigned value) {
  bytes.push_back(uint8_t(value >> 8));
  bytes.push_back(uint8_t(value));
}

// variant bits change the fields a mask covers, so copies differ as they do
// after crossing different switches
enum Variant {
  kVarMac = 1,
  kVarVlan = 2,
  kVarTtl = 4,
  kVarTos = 8,
  kVarChecksum = 16,
  kVarPayload = 32,
  kVarShortIhl = 64,
  kVarKeepChecksum = 128,
};

std::vector<uint8_t> build_bytes(const FrameSpec &spec) {
  std::vector<uint8_t> bytes;
  uint32_t unique = spec.unique;
  int variant = spec.variant;
  int body = spec.length - 4;

  // addresses
  uint8_t mac_salt = (variant & kVarMac) ? 0x40 : 0x00;
  uint8_t destination[6] = {0x00, 0x1b, 0x21, uint8_t(0x3c ^ mac_salt), 0x4d, 0x5e};
  uint8_t source[6] = {0x02, 0x00, 0x5e, uint8_t(unique >> 16), uint8_t(unique >> 8),
                       uint8_t(unique ^ mac_salt)};
  bytes.insert(bytes.end(), destination, destination + 6);
  bytes.insert(bytes.end(), source, source + 6);

  // tags, outer service tag first
  static const unsigned tpid_two[2] = {0x88A8, 0x8100};
  static const unsigned tpid_one[3] = {0x8100, 0x9100, 0x88A8};
  for (int tag = 0; tag < spec.tags; ++tag) {
    unsigned tpid = spec.tags == 2 ? tpid_two[tag] : tpid_one[unique % 3];
    unsigned vid = (0x064 + 0x111 * tag + (unique & 0x3F)) & 0xFFF;
    if (variant & kVarVlan)
      vid ^= 0x5A5;
    put16(bytes, tpid);
    put16(bytes, 0x2000 | vid);
  }

  int l3 = int(bytes.size()) + 2;
  if (spec.l3 == 1) {
    put16(bytes, 0x0800);
    int total = spec.ip_length >= 0 ? spec.ip_length : std::max(body - l3, 20);
    uint8_t tos = (variant & kVarTos) ? 0x2E : 0xB8;
    uint8_t ttl = (variant & kVarTtl) ? 61 : 64;
    uint8_t ihl = (variant & kVarShortIhl) ? 4 : 5;
    std::vector<uint8_t> header = {uint8_t(0x40 | ihl), tos};
    put16(header, unsigned(total));
    put16(header, unique & 0xFFFF);
    put16(header, 0x4000);
    header.push_back(ttl);
    header.push_back(17);
    put16(header, 0);
    uint8_t addresses[8] = {0xc0, 0xa8, 0x01, uint8_t(unique >> 24), 0x0a, 0x00,
                            uint8_t(unique >> 8), uint8_t(unique)};
    header.insert(header.end(), addresses, addresses + 8);
    // the checksum of the unchanged header, so a copy differs in its TTL or TOS alone
    std::vector<uint8_t> summed = header;
    if (variant & kVarKeepChecksum) {
      summed[1] = 0xB8;
      summed[8] = 64;
    }
    uint32_t sum = 0;
    for (size_t i = 0; i < summed.size(); i += 2)
      sum += unsigned(summed[i]) << 8 | summed[i + 1];
    while (sum >> 16)
      sum = (sum & 0xFFFF) + (sum >> 16);
    unsigned checksum = ~sum & 0xFFFF;
    if (variant & kVarChecksum)
      checksum ^= 0x0101;
    header[10] = uint8_t(checksum >> 8);
    header[11] = uint8_t(checksum);
    bytes.insert(bytes.end(), header.begin(), header.end());
  } else if (spec.l3 == 2) {
    put16(bytes, 0x86DD);
    int payload = spec.ip_length >= 0 ? spec.ip_length : std::max(body - l3 - 40, 0);
    uint8_t traffic = (variant & kVarTos) ? 0x2E : 0xB8;
    uint8_t hop = (variant & kVarTtl) ? 61 : 64;
    bytes.push_back(uint8_t(0x60 | traffic >> 4));
    bytes.push_back(uint8_t((traffic & 0x0F) << 4 | (unique & 0x0F)));
    put16(bytes, (unique >> 4) & 0xFFFF);
    put16(bytes, unsigned(payload));
    bytes.push_back(17);
    bytes.push_back(hop);
    for (int i = 0; i < 32; ++i)
      bytes.push_back(uint8_t(i == 15 ? 1 : i == 31 ? 2 : i == 14 ? unique : i == 30 ? unique >> 8
                              : (i % 16) < 2 ? (i % 2 ? 0x01 : 0x20) : 0));
  } else {
    put16(bytes, 0x88B5);
  }

  // payload carries the unique number, then a pattern
  uint32_t marker = unique ^ ((variant & kVarPayload) ? 0x80000000u : 0);
  for (int i = 0; int(bytes.size()) < body; ++i) {
    if (i < 4)
      bytes.push_back(uint8_t(marker >> (24 - 8 * i)));
    else
      bytes.push_back(uint8_t(0x31 + 7 * i + (unique >> 3)));
  }
  bytes.resize(size_t(std::max(body, 0)));

  uint32_t fcs = crc32(bytes.data(), bytes.size());
  for (int i = 0; i < 4; ++i)
    bytes.push_back(uint8_t(fcs >> (8 * i)));
  return bytes;
}

uint64_t body_signature(const std::vector<uint8_t> &bytes, int mask) {
  std::vector<uint8_t> body(bytes.begin(), bytes.end() - 4);
  return signature(body, uint8_t(mask));
}

// counters, each with bounds; a group bounds the sum of its members

struct Group {
  int64_t low = 0;
  int64_t high = 0;
};

struct Bounds {
  std::array<int64_t, kNumCounters> low{};
  std::array<int64_t, kNumCounters> high{};
  std::array<int, kNumCounters> group{};
  std::vector<Group> groups;

  Bounds() { setup(); }

  void setup() {
    low.fill(0);
    high.fill(0);
    group.fill(-1);
    groups.clear();
    for (int lane = 0; lane < kTaps; ++lane) {
      int loss = int(groups.size());
      groups.push_back({});
      for (int cause : {int(kFcsError), int(kRxError), int(kRunt), int(kPartial), int(kResetDrop), int(kOversize)})
        group[lane_counter_index(lane, cause)] = loss;
      int outcome = int(groups.size());
      groups.push_back({});
      for (int cause : {int(kForwarded), int(kBufferFull)})
        group[lane_counter_index(lane, cause)] = outcome;
    }
  }

  void certain(int index) {
    ++low[index];
    ++high[index];
    if (group[index] >= 0) {
      ++groups[group[index]].low;
      ++groups[group[index]].high;
    }
  }

  void optional(int index) {
    ++high[index];
    if (group[index] >= 0)
      ++groups[group[index]].high;
  }

  // at most one of these, or exactly one when required; all in one group
  void one_of(const std::vector<int> &indices, bool required) {
    for (int index : indices)
      ++high[index];
    int g = group[indices.front()];
    if (g >= 0) {
      ++groups[g].high;
      if (required)
        ++groups[g].low;
    }
  }
};

Bounds bounds;

// lanes

std::array<LaneConfig, kTaps> config;

struct Send {
  int tap = 0;
  int frame = 0;
  int64_t start_ps = 0;
  int64_t end_ps = 0;
  bool affected = false;
};

std::vector<Send> sends;

// why a frame may not arrive whole, which decides how it may count
enum Reason { kCertain, kClockCut, kLaneCut, kCoreReset };

struct ExpectedProbe {
  int send;
  uint64_t sig;
  bool uncertain;
  bool counted;  // its RX_GOOD is already among the certain events
  Reason reason;
  bool either = false;     // started near an apply: sig with the old pair or alternate with the new
  uint64_t alternate = 0;
  bool has_mixed = false;  // signatures with new A and old B, and with old A and new B
  std::array<uint64_t, 2> mixed{};

  bool matches(uint64_t value) const { return value == sig || (either && value == alternate); }
};

struct Outstanding {
  int send;
  int seq;
  ProbeResult result;
  int64_t cycle;
  bool affected;
};

struct PortEntry {
  int send;
  bool optional;    // may come out or not, uncounted either way
  int64_t expire_ps;
  bool may_lose;    // may be lost to a transmit reset or a link change, counted
};

std::array<std::deque<ExpectedProbe>, kTaps> expected;
std::array<std::deque<Outstanding>, kTaps> outstanding;
std::array<std::array<std::deque<PortEntry>, kTaps>, kPorts> port_queue;
std::array<int, kTaps> next_seq{};
std::array<bool, kTaps> lane_held{};

struct Interval {
  int64_t start;
  int64_t end;
};

std::array<std::vector<Interval>, kTaps> lane_disturbed;
std::array<std::vector<Interval>, kPorts> port_disturbed;
std::vector<Interval> core_disturbed;

bool overlaps(const std::vector<Interval> &list, int64_t start, int64_t end) {
  for (const Interval &interval : list)
    if (start - kDisturbMargin <= interval.end && end + kDisturbMargin >= interval.start)
      return true;
  return false;
}

bool port_quiet(int port, int64_t start, int64_t end) {
  return !overlaps(port_disturbed[port], start, end) && !overlaps(core_disturbed, start, end);
}

// byte-range blanks
// A BLANK_APPLY write is reported at its request edge on the QSPI pins. A
// frame whose first preamble byte leaves the tap inside the window around that
// edge may hash with the old pair or the new one, never a mix, and every other
// frame with exactly the pair applied at its start.
// The synchronized request is seen in the core cycle whose middle is 15 to
// 27 ns after the edge. Accept, execute, write strobe, applied register and
// the lane's arrival register follow, so a start word uses the new pair from
// 3.5 cycles after that middle, 52 to 64 ns after the edge. A start word
// reaches its lane 157 to 190 ns after the frame's first preamble byte (the
// measured 168 to 179 ns and a core cycle each side), so a switch can fall
// on frames that start from 138 to 92 ns before the edge.
constexpr int64_t kApplyWindowFrom = -138000;  // ps from the request edge
constexpr int64_t kApplyWindowTo = -92000;
constexpr int64_t kApplyMixedSpan = 20000000;  // ps either side where mixes are named
constexpr int64_t kApplyKept = 200000000;      // ps of apply history kept

struct Apply {
  int64_t from_ps;
  int64_t to_ps;
  Blanks before;
  Blanks after;
};

std::array<std::deque<Apply>, kTaps> applies;
int64_t apply_window_frames = 0;
int64_t apply_window_new = 0;
std::map<int, int> window_pair;  // by send: 0 old pair, 1 new pair

bool same_blank(const Blank &a, const Blank &b) { return blank_register(a) == blank_register(b); }

struct PairChoice {
  Blanks pair{};
  Blanks other{};
  bool either = false;
  const Apply *near = nullptr;
};

// the pair a frame starting at start_ps uses, or the two it may use
PairChoice pair_at(int lane, int64_t start_ps) {
  const auto &list = applies[lane];
  PairChoice choice;
  choice.pair = list.empty() ? config[lane].blanks : list.front().before;
  for (const Apply &apply : list) {
    if (start_ps >= apply.from_ps - kApplyMixedSpan && start_ps <= apply.to_ps + kApplyMixedSpan)
      choice.near = &apply;
    if (start_ps < apply.from_ps)
      break;
    if (start_ps < apply.to_ps) {
      choice.pair = apply.before;
      choice.other = apply.after;
      choice.either = true;
      break;
    }
    choice.pair = apply.after;
  }
  return choice;
}

// accounting identities: indices of the counters that the identities add to
// the model's map, the time after a core reset in which a frame may count or
// not, the ports in each lane's map since the core reset, and the lanes that
// were reset or disabled since then
constexpr int kHeldDropCounter = 12;
constexpr int kTxAbortCounter = 4;
constexpr int kLaneResetCounter = 5;
constexpr int kOfferedCounter = 6;
constexpr int64_t kStartUnsure = 100000;  // ps

std::array<int, kTaps> map_ports_low{};
std::array<int, kTaps> map_ports_high{};
std::array<bool, kTaps> lane_was_reset{};
int64_t last_activity = 0;

Table table;
int64_t result_latency = -1;
bool buffer_full_allowed = false;
std::array<bool, kPorts> port_lossy{};
int64_t retired_expected = 0;

// statistics
std::array<int64_t, kPorts> complete_seen{};
std::array<int64_t, kPorts> aborted_seen{};
std::array<int64_t, kPorts> lost_mandatory{};
std::array<int64_t, kPorts> lost_optional{};
std::array<int64_t, kPorts> previous_end{};
std::array<int64_t, kPorts> max_latency{};
std::array<int64_t, kPorts> frames_out_total{};
int64_t probes_seen = 0;
std::array<int64_t, kTaps> lane_probes{};
std::array<int64_t, kTaps> tap_frames{};
int64_t hits_seen = 0;
int64_t frames_in_total = 0;
std::array<std::array<int64_t, 8>, 2> bucket_distance{};
std::array<int64_t, 4096> bucket_last_cycle;
std::array<uint64_t, 4096> bucket_last_sig;
std::array<std::vector<uint8_t>, kPorts> port_bytes;

// a frame that may have been cut: a clock loss counts it CNT_PARTIAL, a lane
// reset CNT_RESET_DROP, and a core reset nothing; or it was never seen
void unprobed(int lane, const ExpectedProbe &probe) {
  if (!probe.counted)
    bounds.optional(lane_counter_index(lane, kRxGood));
  if (probe.reason == kClockCut)
    bounds.optional(lane_counter_index(lane, kPartial));
  else if (probe.reason == kLaneCut)
    bounds.optional(lane_counter_index(lane, kResetDrop));
  // a frame that starts while the mac is held counts a held drop instead
  if (probe.reason != kCertain)
    bounds.optional(lane_counter_index(lane, kHeldDrop));
}

void reset_state() {
  for (int lane = 0; lane < kTaps; ++lane) {
    expected[lane].clear();
    outstanding[lane].clear();
    next_seq[lane] = 0;
    config[lane] = LaneConfig{};
    applies[lane].clear();
  }
  table = Table();
  bounds.setup();
  map_ports_low.fill(2);
  map_ports_high.fill(2);
  lane_was_reset.fill(false);
  result_latency = -1;
  complete_seen.fill(0);
  aborted_seen.fill(0);
  lost_mandatory.fill(0);
  lost_optional.fill(0);
  bucket_last_cycle.fill(-100);
  retired_expected = 0;
}

struct Init {
  Init() {
    reset_state();
    previous_end.fill(0);
  }
} init;

}  // namespace

extern "C" {

void tb_inject(const char *kind) { inject = kind; }

// frames

int tb_frame_build(int l3, int tags, int length, int unique, int variant, int ip_length) {
  Frame frame;
  frame.spec = FrameSpec{l3, tags, length, uint32_t(unique), variant, ip_length};
  frame.bytes = build_bytes(frame.spec);
  frames.push_back(frame);
  return int(frames.size()) - 1;
}

// no bytes at all: a burst of preamble with no SFD
int tb_frame_empty() {
  frames.push_back(Frame{});
  return int(frames.size()) - 1;
}

// a burst of RX_DV given byte by byte, which the model's receive MAC decodes
int tb_burst_new() {
  Frame frame;
  frame.raw = true;
  frames.push_back(frame);
  return int(frames.size()) - 1;
}

void tb_burst_add(int id, int data, int rx_error) {
  Frame &frame = frames.at(id);
  frame.burst.push_back({uint8_t(data), rx_error != 0});
  frame.bytes = mac_receive(frame.burst).frame.bytes;
}

// frame id behind preamble bytes of 0x55 and the sfd, with RX_ER on one byte
// of the burst or none
int tb_burst_from_frame(int id, int preamble, int error_at) {
  int burst = tb_burst_new();
  const std::vector<uint8_t> bytes = frames.at(id).bytes;
  int position = 0;
  for (int i = 0; i < preamble; ++i)
    tb_burst_add(burst, 0x55, position++ == error_at);
  tb_burst_add(burst, 0xD5, position++ == error_at);
  for (uint8_t byte : bytes)
    frames.at(burst).burst.push_back({byte, position++ == error_at});
  frames.at(burst).bytes = mac_receive(frames.at(burst).burst).frame.bytes;
  return burst;
}

int tb_burst_size(int id) { return int(frames.at(id).burst.size()); }

int tb_burst_symbol(int id, int index) {
  const RxByte &byte = frames.at(id).burst.at(size_t(index));
  return int(byte.data) | (byte.error ? 0x100 : 0);
}

// crossing FIFO words that the receive MAC writes for the burst
int tb_burst_words(int id) { return mac_receive(frames.at(id).burst).words; }

int tb_frame_bad_fcs(int id) {
  Frame frame = frames.at(id);
  frame.bytes.back() ^= 0x5A;
  frames.push_back(frame);
  return int(frames.size()) - 1;
}

// another frame of the same shape whose signature under mask falls in the
// same bank and bucket as frame id, with a different tag
int tb_frame_bucket_mate(int id, int mask, int seed) {
  const Frame &base = frames.at(id);
  uint64_t target = body_signature(base.bytes, mask);
  FrameSpec spec = base.spec;
  for (uint32_t step = 0; step < 1u << 22; ++step) {
    spec.unique = uint32_t(seed) * 0x9E3779B1u + step;
    std::vector<uint8_t> bytes = build_bytes(spec);
    uint64_t sig = body_signature(bytes, mask);
    if ((sig & 0xFFF) == (target & 0xFFF) && sig != target) {
      frames.push_back(Frame{spec, bytes});
      return int(frames.size()) - 1;
    }
  }
  error(0, "no bucket mate found for frame %d", id);
  return id;
}

// a copy of frame id with byte index xored by value and the fcs made good
int tb_frame_poke(int id, int index, int value) {
  Frame frame = frames.at(id);
  frame.bytes.at(size_t(index)) ^= uint8_t(value);
  frame.bytes.resize(frame.bytes.size() - 4);
  uint32_t fcs = crc32(frame.bytes.data(), frame.bytes.size());
  for (int i = 0; i < 4; ++i)
    frame.bytes.push_back(uint8_t(fcs >> (8 * i)));
  frames.push_back(frame);
  return int(frames.size()) - 1;
}

int tb_frame_size(int id) { return int(frames.at(id).bytes.size()); }

int tb_frame_byte(int id, int index) { return frames.at(id).bytes.at(index); }

long long tb_frame_signature(int id, int mask) {
  return (long long)body_signature(frames.at(id).bytes, mask);
}

// the same with both blank ranges given as register values
long long tb_frame_blank_signature(int id, int mask, int blank_a, int blank_b) {
  const std::vector<uint8_t> &bytes = frames.at(id).bytes;
  std::vector<uint8_t> body(bytes.begin(), bytes.end() - 4);
  Blanks blanks = {blank_from_register(uint32_t(blank_a)), blank_from_register(uint32_t(blank_b))};
  return (long long)signature(body, uint8_t(mask), blanks);
}

// configuration as written over qspi

void tb_set_lane(int lane, int mask, int egress, int enable) {
  config.at(lane).mask = uint8_t(mask & 0x1F);
  config.at(lane).egress_map = uint8_t(egress & 3);
  config.at(lane).enable = enable != 0;
}

void tb_set_max_frame(int bytes) {
  for (auto &lane : config)
    lane.max_frame = bytes;
}

// a register write that returned ST_OK
void tb_reg_written(int address, int data) {
  if (address >= 0x100 && address < 0x180 && ((address & 0xF) == 2 || (address & 0xF) == 3)) {
    LaneConfig &lane = config[(address >> 4) & 7];
    lane.staged[address & 1] = blank_from_register(uint32_t(data));
  } else if (address >= 0x100 && address < 0x180 && (address & 0xE) == 0) {
    int index = (address >> 4) & 7;
    LaneConfig &lane = config[index];
    if (address & 1) {
      lane.egress_map = uint8_t(data & 3);
      int ports = (data & 1) + ((data >> 1) & 1);
      map_ports_low[index] = std::min(map_ports_low[index], ports);
      map_ports_high[index] = std::max(map_ports_high[index], ports);
    } else
      lane.mask = uint8_t(data & 0x1F);
  } else if (address == 0x0005) {
    for (int lane = 0; lane < kTaps; ++lane) {
      config[lane].enable = (data >> lane) & 1;
      if (!config[lane].enable)
        lane_was_reset[lane] = true;
    }
  } else if (address == 0x0002) {
    for (int lane = 0; lane < kTaps; ++lane)
      if ((data >> lane) & 1)
        lane_was_reset[lane] = true;
  } else if (address == 0x0004) {
    tb_set_max_frame(data & 0x7FF);
  }
}

// a BLANK_APPLY write at its request edge on the pins
void tb_blank_apply(int lanes, long long request_ps) {
  for (int lane = 0; lane < kTaps; ++lane) {
    if (!((lanes >> lane) & 1))
      continue;
    auto &list = applies[lane];
    list.push_back({request_ps + kApplyWindowFrom, request_ps + kApplyWindowTo, config[lane].blanks,
                    config[lane].staged});
    config[lane].blanks = config[lane].staged;
    while (list.size() > 1 && list.front().to_ps < request_ps - kApplyKept)
      list.pop_front();
  }
}

void tb_allow_buffer_full(int on) { buffer_full_allowed = on != 0; }

void tb_port_lossy(int port, int on) { port_lossy.at(port) = on != 0; }

void tb_expect_retired(long long count) { retired_expected = count; }

// disturbances

void tb_lane_disturb(int lane, int on, long long time_ps) {
  auto &list = lane_disturbed.at(lane);
  last_activity = std::max<int64_t>(last_activity, time_ps);
  if (on) {
    lane_was_reset[lane] = true;
    list.push_back({time_ps, kForever});
    lane_held[lane] = true;
    // everything in flight may be dropped by the reset
    // a frame whose end had not reached the lane may now never count
    for (auto &probe : expected[lane]) {
      probe.uncertain = true;
      probe.reason = kLaneCut;
      if (probe.counted) {
        --bounds.low[lane_counter_index(lane, kRxGood)];
        --bounds.high[lane_counter_index(lane, kRxGood)];
        probe.counted = false;
      }
    }
    for (auto &item : outstanding[lane])
      item.affected = true;
    for (int port = 0; port < kPorts; ++port) {
      for (auto &entry : port_queue[port][lane]) {
        if (!entry.optional) {
          entry.optional = true;
          bounds.optional(port_counter_index(port, kLaneReset));
        }
      }
    }
    // the open frame
    bounds.optional(lane_counter_index(lane, kResetDrop));
  } else {
    if (!list.empty() && list.back().end == kForever)
      list.back().end = time_ps;
    lane_held[lane] = false;
  }
}

void tb_port_disturb(int port, int on, long long time_ps) {
  auto &list = port_disturbed.at(port);
  last_activity = std::max<int64_t>(last_activity, time_ps);
  if (on) {
    list.push_back({time_ps, kForever});
    for (int lane = 0; lane < kTaps; ++lane)
      for (auto &entry : port_queue[port][lane])
        entry.may_lose = true;
  } else if (!list.empty() && list.back().end == kForever) {
    list.back().end = time_ps;
  }
}

// the core domain entered reset: registers to defaults, table cleared,
// counters zero, nothing in flight survives except a frame on the wire
void tb_core_reset(int on, long long time_ps) {
  last_activity = std::max<int64_t>(last_activity, time_ps);
  if (on) {
    core_disturbed.push_back({time_ps, kForever});
    reset_state();
    for (int port = 0; port < kPorts; ++port)
      for (int lane = 0; lane < kTaps; ++lane)
        for (auto &entry : port_queue[port][lane]) {
          entry.optional = true;
          entry.expire_ps = std::min(entry.expire_ps, int64_t(time_ps) + kDisturbMargin);
        }
  } else if (!core_disturbed.empty() && core_disturbed.back().end == kForever) {
    core_disturbed.back().end = time_ps;
  }
}

void tb_table_clear() { table.clear(); }

// the bench stopped a tap clock or moved it off 125 MHz
void tb_clock_lost(int lane) { bounds.certain(lane_counter_index(lane, kClockLoss)); }

// a frame left the tap pins; start and end are the pin times of its first
// preamble byte and its last byte
int tb_tap_frame(int tap, int frame_id, int flags, int cut_bytes, long long start_ps,
                 long long end_ps) {
  const Frame &frame = frames.at(frame_id);
  Send send;
  send.tap = tap;
  send.frame = frame_id;
  send.start_ps = start_ps;
  send.end_ps = end_ps;
  last_activity = std::max<int64_t>(last_activity, end_ps);
  int id = int(sends.size());
  ++frames_in_total;
  ++tap_frames.at(tap);

  Reason reason = kCertain;
  if (flags & kFlagUncertain)
    reason = kClockCut;
  else if (lane_held[tap] || overlaps(lane_disturbed[tap], start_ps, end_ps))
    reason = kLaneCut;
  else if (overlaps(core_disturbed, start_ps, end_ps))
    reason = kCoreReset;
  bool uncertain = reason != kCertain;
  send.affected = uncertain;
  sends.push_back(send);

  // not received, but its start is seen by the held mac
  if (flags & kFlagUnseen) {
    bounds.optional(lane_counter_index(tap, kHeldDrop));
    return id;
  }

  RxFrame rx;
  if (frame.raw) {
    rx = mac_receive(frame.burst).frame;
  } else {
    rx.bytes = frame.bytes;
    if (flags & kFlagCut) {
      rx.bytes.resize(size_t(std::min<int>(cut_bytes, int(rx.bytes.size()))));
      rx.partial = true;
    }
    rx.rx_error = (flags & (kFlagRxError | kFlagBadPreamble)) != 0;
    rx.fcs_error = !(flags & kFlagCut) && !fcs_good(rx.bytes);
  }
  PairChoice choice = pair_at(tap, start_ps);
  LaneConfig lane_config = config[tap];
  lane_config.blanks = choice.pair;
  if (inject == "blank")
    lane_config.blanks = config[tap].staged;
  LaneDecision decision = lane_intake(rx, lane_config);

  // the other pair inside an apply window, and the two mixes near an apply
  auto with_pair = [&](const Blanks &pair) {
    LaneConfig other = lane_config;
    other.blanks = pair;
    return lane_intake(rx, other).signature;
  };
  auto add_choices = [&](ExpectedProbe &probe) {
    if (choice.either) {
      probe.either = true;
      probe.alternate = with_pair(choice.other);
    }
    const Apply *apply = choice.near;
    if (apply && !same_blank(apply->before[0], apply->after[0]) &&
        !same_blank(apply->before[1], apply->after[1])) {
      probe.has_mixed = true;
      probe.mixed[0] = with_pair({apply->after[0], apply->before[1]});
      probe.mixed[1] = with_pair({apply->before[0], apply->after[1]});
    }
  };

  if (uncertain) {
    if (decision.intake == Intake::kProbe) {
      expected[tap].push_back({id, decision.signature, true, false, reason});
      add_choices(expected[tap].back());
    } else {
      // received whole it counts by its own cause, cut as above
      for (int event : decision.events)
        bounds.optional(lane_counter_index(tap, event));
      unprobed(tap, {id, 0, true, true, reason});
    }
    return id;
  }

  for (int event : decision.events)
    bounds.certain(lane_counter_index(tap, event));
  if (decision.intake == Intake::kProbe) {
    uint64_t sig = decision.signature;
    if (inject == "signature" && id == 5)
      sig ^= 1ull << 40;
    expected[tap].push_back({id, sig, false, true, kCertain});
    add_choices(expected[tap].back());
  }
  if (inject == "counter" && id == 5)
    bounds.certain(lane_counter_index(tap, kRunt));
  return id;
}

// a probe the table accepted, seen at the lane's port of the table
void tb_probe(int lane, long long sig_value, int seq, int now, int window, long long cycle,
              long long time_ps) {
  uint64_t sig = uint64_t(sig_value);
  ++probes_seen;
  ++lane_probes.at(lane);

  if (seq != next_seq[lane])
    error(time_ps, "lane %d: probe sequence %d, expected %d", lane, seq, next_seq[lane]);
  next_seq[lane] = (seq + 1) & 15;

  auto &queue = expected[lane];
  int send = -1;
  bool counted = true;
  while (!queue.empty()) {
    ExpectedProbe head = queue.front();
    if (head.matches(sig)) {
      send = head.send;
      counted = head.counted;
      if (head.either) {
        ++apply_window_frames;
        if (sig != head.sig)
          ++apply_window_new;
        window_pair[head.send] = sig != head.sig;
      }
      queue.pop_front();
      break;
    }
    if (head.uncertain) {
      queue.pop_front();
      unprobed(lane, head);
      continue;
    }
    // a certain frame with another signature: look a little further for a
    // reordering before calling it a wrong signature
    size_t ahead = 1;
    while (ahead < queue.size() && ahead < 16 && !queue[ahead].matches(sig))
      ++ahead;
    if (ahead < queue.size() && ahead < 16) {
      error(time_ps, "lane %d: probe for frame %d came before frame %d (per-tap order)", lane,
            queue[ahead].send, head.send);
      send = queue[ahead].send;
      counted = queue[ahead].counted;
      queue.erase(queue.begin() + long(ahead));
    } else if (head.has_mixed && (sig == head.mixed[0] || sig == head.mixed[1])) {
      error(time_ps, "lane %d: frame %d hashed with %s blank range, a mix of the pairs before "
            "and after an apply", lane, head.send,
            sig == head.mixed[0] ? "the new A and the old B" : "the old A and the new B");
      send = head.send;
      queue.pop_front();
    } else {
      error(time_ps, "lane %d: probe signature %016" PRIx64 ", model gives %016" PRIx64
            " for frame %d (tap frame %d, %zu bytes, mask %02x, blanks %08x %08x)",
            lane, sig, head.sig, head.send, sends[head.send].frame,
            frames[sends[head.send].frame].bytes.size(), config[lane].mask,
            blank_register(config[lane].blanks[0]), blank_register(config[lane].blanks[1]));
      send = head.send;
      queue.pop_front();
    }
    break;
  }
  if (send < 0)
    error(time_ps, "lane %d: probe %016" PRIx64 " for no frame sent on its tap", lane, sig);
  if (send >= 0 && !counted)
    bounds.certain(lane_counter_index(lane, kRxGood));

  if (!table.set_window(uint16_t(window)))
    error(time_ps, "table window %d out of range at a probe", window);
  ProbeResult result = table.probe(sig, uint16_t(now));
  bounds.certain(table_counter_index(kProbes));
  if (result.evict == Evict::kLive)
    bounds.certain(table_counter_index(kLiveEvict));
  else if (result.evict == Evict::kExpired)
    bounds.certain(table_counter_index(kExpiredEvict));
  outstanding[lane].push_back({send, seq, result, cycle, lane_held[lane]});

  // same-bucket distances, for the hazard coverage
  int key = int(sig & 0xFFF);
  int64_t distance = cycle - bucket_last_cycle[key];
  if (distance >= 1 && distance <= 7)
    ++bucket_distance[bucket_last_sig[key] == sig ? 0 : 1][distance];
  bucket_last_cycle[key] = cycle;
  bucket_last_sig[key] = sig;
}

void tb_result(int lane, int seq, int hit, int evict, long long cycle, long long time_ps) {
  if (outstanding[lane].empty()) {
    error(time_ps, "lane %d: result seq %d with no probe outstanding", lane, seq);
    return;
  }
  Outstanding item = outstanding[lane].front();
  outstanding[lane].pop_front();

  if (seq != item.seq)
    error(time_ps, "lane %d: result seq %d, oldest probe has seq %d", lane, seq, item.seq);
  int64_t latency = cycle - item.cycle;
  if (result_latency < 0)
    result_latency = latency;
  else if (latency != result_latency)
    error(time_ps, "lane %d: result after %" PRId64 " cycles, earlier results took %" PRId64,
          lane, latency, result_latency);
  int model_evict = item.result.evict == Evict::kLive ? 2 : item.result.evict == Evict::kExpired ? 1 : 0;
  if (inject == "table" && item.send == 7)
    item.result.hit = !item.result.hit;
  if (bool(hit) != item.result.hit || evict != model_evict)
    error(time_ps, "lane %d seq %d: table gave hit %d evict %d, model hit %d evict %d (frame %d)",
          lane, seq, hit, evict, item.result.hit, model_evict, item.send);
  if (item.result.hit)
    ++hits_seen;

  bool affected = item.affected || lane_held[lane];
  int index_duplicate = lane_counter_index(lane, kDuplicate);
  int index_forwarded = lane_counter_index(lane, kForwarded);
  int index_full = lane_counter_index(lane, kBufferFull);

  if (affected) {
    bounds.optional(item.result.hit ? index_duplicate : index_forwarded);
    bounds.optional(lane_counter_index(lane, kResetDrop));
    if (!item.result.hit && buffer_full_allowed)
      bounds.optional(index_full);
  } else if (item.result.hit) {
    bounds.certain(index_duplicate);
  } else if (buffer_full_allowed) {
    bounds.one_of({index_forwarded, index_full}, true);
  } else {
    bounds.certain(index_forwarded);
  }

  // a forwarded frame is offered to each port in the map, and a lane reset may
  // then drop it for a port before that port takes it
  if (!item.result.hit && item.send >= 0) {
    for (int port = 0; port < kPorts; ++port) {
      if (!(config[lane].egress_map & (1 << port)))
        continue;
      if (affected || buffer_full_allowed)
        bounds.optional(port_counter_index(port, kOffered));
      else
        bounds.certain(port_counter_index(port, kOffered));
      if (affected)
        bounds.optional(port_counter_index(port, kLaneReset));
    }
  }

  if (!item.result.hit && item.send >= 0) {
    bool optional = affected;
    for (int port = 0; port < kPorts; ++port) {
      auto &queue = port_queue[port][lane];
      if (inject == "stale" && item.send == 9)
        continue;
      if (config[lane].egress_map & (1 << port))
        queue.push_back({item.send, optional, kForever,
                         buffer_full_allowed || overlaps(port_disturbed[port], time_ps, time_ps)});
      if (inject == "order" && port == 0 && lane == 2 && queue.size() == 2)
        std::swap(queue[0], queue[1]);
    }
  }
}

// tool port monitor: bytes from the first preamble byte on

void tb_port_byte(int port, int value) { port_bytes.at(port).push_back(uint8_t(value)); }

int tb_port_frame(int port, int aborted, long long start_ps, long long end_ps) {
  std::vector<uint8_t> bytes;
  bytes.swap(port_bytes.at(port));
  ++frames_out_total[port];
  if (inject == "frame" && frames_out_total[port] == 3 && bytes.size() > 40)
    bytes[40] ^= 0x10;
  if (inject == "preamble" && frames_out_total[port] == 3)
    bytes[2] = 0x54;
  bool quiet = port_quiet(port, start_ps, end_ps);
  int64_t previous = previous_end[port];
  previous_end[port] = end_ps;

  bool preamble_ok = bytes.size() >= 8;
  for (size_t i = 0; preamble_ok && i < 8; ++i)
    preamble_ok = bytes[i] == (i == 7 ? 0xD5 : 0x55);
  if (!preamble_ok && !aborted) {
    error(start_ps, "port %d: frame of %zu bytes without 7 x 0x55, 0xD5 preamble", port, bytes.size());
    return -1;
  }
  if (start_ps - previous < kIfg - 1000 && previous > 0)
    error(start_ps, "port %d: gap of %.1f ns before the frame, under 12 bytes", port,
          double(start_ps - previous) / 1000.0);

  if (aborted) {
    ++aborted_seen[port];
    if (quiet)
      error(start_ps, "port %d: frame of %zu bytes ended with TX_ER outside a reset", port,
            bytes.size());
    return -2;
  }

  std::vector<uint8_t> payload(bytes.begin() + 8, bytes.end());
  if (!fcs_good(payload) && quiet)
    error(start_ps, "port %d: frame of %zu bytes with a bad FCS", port, payload.size());

  // find the frame at the front of some tap's list
  int best_lane = -1;
  size_t best_position = 0;
  for (int lane = 0; lane < kTaps; ++lane) {
    auto &queue = port_queue[port][lane];
    for (size_t k = 0; k < queue.size(); ++k) {
      const PortEntry &entry = queue[k];
      if (entry.expire_ps < start_ps)
        continue;
      if (frames[sends[entry.send].frame].bytes == payload) {
        if (best_lane < 0 || k < best_position) {
          best_lane = lane;
          best_position = k;
        }
        break;
      }
    }
  }
  if (best_lane < 0) {
    error(start_ps, "port %d: frame of %zu bytes (%02x %02x %02x %02x ...) matches no frame "
          "forwarded to it (stale, repeated or corrupt)", port, payload.size(),
          payload.size() > 0 ? payload[0] : 0, payload.size() > 13 ? payload[12] : 0,
          payload.size() > 13 ? payload[13] : 0, payload.size() > 30 ? payload[30] : 0);
    return -1;
  }

  auto &queue = port_queue[port][best_lane];
  for (size_t k = 0; k < best_position; ++k) {
    const PortEntry &entry = queue.front();
    if (entry.optional) {
      ++lost_optional[port];
    } else {
      ++lost_mandatory[port];
      if (!port_lossy[port] && !entry.may_lose && quiet)
        error(start_ps, "port %d: frame %d of tap %d missing before frame %d (lost or out of order)",
              port, entry.send, best_lane, queue[best_position - k].send);
    }
    queue.pop_front();
  }
  PortEntry match = queue.front();
  queue.pop_front();
  ++complete_seen[port];

  // added latency: an idle port starts the frame within 1 us of its last byte
  // in, and a busy one within 1 us of the end of the frame before it
  const Send &send = sends[match.send];
  if (!match.optional && quiet && port_quiet(port, send.end_ps, start_ps) && !send.affected) {
    int64_t from = std::max<int64_t>(send.end_ps, previous + kIfg);
    int64_t latency = start_ps - from;
    max_latency[port] = std::max(max_latency[port], latency);
    int64_t bound = inject == "latency" ? kLatencyBound / 4 : kLatencyBound;
    if (latency > bound)
      error(start_ps, "port %d: frame %d of tap %d started %.1f ns after %s, bound %.0f ns", port,
            match.send, send.tap, double(latency) / 1000.0,
            from == send.end_ps ? "its last byte in" : "the previous frame", double(bound) / 1000.0);
  }
  return match.send;
}

int tb_send_tap(int send) { return sends.at(send).tap; }
long long tb_send_start(int send) { return sends.at(send).start_ps; }
long long tb_apply_window(int upper) { return upper ? kApplyWindowTo : kApplyWindowFrom; }
long long tb_send_end(int send) { return sends.at(send).end_ps; }
int tb_send_frame(int send) { return sends.at(send).frame; }

// the pair a frame inside an apply window was hashed with, or -1
int tb_send_window_pair(int send) {
  auto found = window_pair.find(send);
  return found == window_pair.end() ? -1 : found->second;
}

// end of test: everything sent must have come out or been counted

int tb_finish(long long time_ps) {
  for (int lane = 0; lane < kTaps; ++lane) {
    for (const ExpectedProbe &probe : expected[lane]) {
      if (probe.uncertain)
        unprobed(lane, probe);
      else
        error(time_ps, "lane %d: frame %d never probed", lane, probe.send);
    }
    expected[lane].clear();
    for (const Outstanding &item : outstanding[lane])
      error(time_ps, "lane %d: probe seq %d never answered", lane, item.seq);
    outstanding[lane].clear();
  }
  for (int port = 0; port < kPorts; ++port) {
    for (int lane = 0; lane < kTaps; ++lane) {
      for (const PortEntry &entry : port_queue[port][lane]) {
        if (entry.optional) {
          ++lost_optional[port];
        } else {
          ++lost_mandatory[port];
          if (!port_lossy[port] && !entry.may_lose)
            error(time_ps, "port %d: frame %d of tap %d never sent", port, entry.send, lane);
        }
      }
      port_queue[port][lane].clear();
    }
  }
  return errors;
}

std::array<int64_t, kNumCounters> counter_value{};
std::array<bool, kNumCounters> counter_read{};

void tb_counter(int index, long long value) {
  counter_value.at(index) = value;
  counter_read.at(index) = true;
}

// the value read at the end of the test, or -1
long long tb_counter_value(int index) {
  return counter_read.at(size_t(index)) ? counter_value.at(size_t(index)) : -1;
}

int tb_counter_verdict(long long time_ps) {
  int before = errors;
  static const char *lane_names[] = {"RX_GOOD", "FCS_ERROR", "RX_ERROR", "RUNT", "OVERSIZE",
                                     "PARTIAL", "CLOCK_LOSS", "FIFO_OVERRUN", "BUFFER_FULL",
                                     "DUPLICATE", "FORWARDED", "RESET_DROP", "HELD_DROP"};
  static const char *port_names[] = {"TX_FRAMES", "QUEUE_FULL", "PORT_DOWN", "TX_CUT",
                                     "TX_ABORT", "LANE_RESET", "OFFERED"};
  static const char *table_names[] = {"LIVE_EVICT", "EXPIRED_EVICT", "RETIRED", "PROBES"};

  auto name = [&](int index) {
    char text[40];
    if (index < 128)
      std::snprintf(text, sizeof text, "lane %d %s", index / 16, lane_names[index % 16]);
    else if (index < 160)
      std::snprintf(text, sizeof text, "port %d %s", (index - 128) / 16, port_names[index % 16]);
    else
      std::snprintf(text, sizeof text, "table %s", table_names[index - 160]);
    return std::string(text);
  };

  // port expectations come from what the monitors saw
  for (int port = 0; port < kPorts; ++port) {
    int base = port_counter_index(port, 0);
    bool quiet = port_disturbed[port].empty() && core_disturbed.size() <= 1;
    bounds.low[base + kTxFrames] = complete_seen[port];
    bounds.high[base + kTxFrames] =
        complete_seen[port] + (quiet ? 0 : aborted_seen[port] + lost_mandatory[port]);
    int64_t losses = counter_value[base + kLaneReset];
    for (int cause : {int(kQueueFull), int(kPortDown), int(kTxCut), int(kTxAbort)}) {
      bounds.low[base + cause] = 0;
      bounds.high[base + cause] = (port_lossy[port] || !quiet) ? kForever : 0;
      losses += counter_value[base + cause];
    }
    std::printf("note: port %d: %" PRId64 " frames sent whole, %" PRId64 " cut with TX_ER, %" PRId64
                " forwarded and not sent (%" PRId64 " more may be), QUEUE_FULL %" PRId64
                ", PORT_DOWN %" PRId64 ", TX_CUT %" PRId64 ", TX_FRAMES %" PRId64 "\n",
                port, complete_seen[port], aborted_seen[port], lost_mandatory[port],
                lost_optional[port], counter_value[base + kQueueFull],
                counter_value[base + kPortDown], counter_value[base + kTxCut],
                counter_value[base + kTxFrames]);
    // every frame forwarded to the port and not sent is counted by one cause,
    // or was never offered because its lane had no room for it
    int64_t buffer_full = 0;
    for (int lane = 0; lane < kTaps; ++lane)
      buffer_full += counter_value[lane_counter_index(lane, kBufferFull)];
    if (buffer_full > 0)
      std::printf("note: %" PRId64 " frames counted BUFFER_FULL\n", buffer_full);
    if (losses + buffer_full < lost_mandatory[port] ||
        losses > lost_mandatory[port] + lost_optional[port])
      error(time_ps, "port %d: %" PRId64 " forwarded frames not sent (%" PRId64
            " more may be), QUEUE_FULL + PORT_DOWN + TX_CUT + TX_ABORT + LANE_RESET = %" PRId64,
            port, lost_mandatory[port], lost_optional[port] + aborted_seen[port], losses);
  }
  bounds.low[table_counter_index(kRetired)] = retired_expected;
  bounds.high[table_counter_index(kRetired)] = retired_expected;

  for (int index = 0; index < kNumCounters; ++index) {
    bool used = index < 128 ? index % 16 < kLaneCounters
              : index < 160 ? index % 16 < kPortCounters && index < 160
              : index < 160 + kTableCounters;
    if (!used || !counter_read[index])
      continue;
    int64_t value = counter_value[index];
    if (value < bounds.low[index] || value > bounds.high[index]) {
      if (bounds.low[index] == bounds.high[index])
        error(time_ps, "counter %s = %" PRId64 ", model %" PRId64, name(index).c_str(), value,
              bounds.low[index]);
      else
        error(time_ps, "counter %s = %" PRId64 ", model %" PRId64 " to %" PRId64,
              name(index).c_str(), value, bounds.low[index], bounds.high[index]);
    }
  }
  for (size_t g = 0; g < bounds.groups.size(); ++g) {
    int64_t sum = 0;
    std::string members;
    for (int index = 0; index < kNumCounters; ++index) {
      if (bounds.group[index] == int(g)) {
        sum += counter_value[index];
        members += (members.empty() ? "" : " + ") + name(index);
      }
    }
    if (sum < bounds.groups[g].low || sum > bounds.groups[g].high)
      error(time_ps, "counters %s = %" PRId64 ", model %" PRId64 " to %" PRId64, members.c_str(),
            sum, bounds.groups[g].low, bounds.groups[g].high);
  }
  return errors - before;
}

// the accounting identities of the specification's Counters section, read
// once the design is quiet: which = 1 lane identities, 2 port identities
int tb_accounting_verdict(int which, long long time_ps) {
  int before = errors;
  int64_t reset_end = core_disturbed.empty() ? 0 : core_disturbed.back().end;
  auto value = [&](int index) {
    if (!counter_read.at(index))
      error(time_ps, "accounting: counter %d was not read", index);
    return counter_value.at(index);
  };

  // frames started on each tap since the last core reset ended
  std::array<int64_t, kTaps> started{};
  std::array<int64_t, kTaps> unsure{};
  for (const Send &send : sends) {
    if (send.start_ps <= reset_end)
      continue;
    if (send.start_ps <= reset_end + kStartUnsure)
      ++unsure[send.tap];
    else
      ++started[send.tap];
  }
  if (inject == "accounting")
    ++started[3];

  if (which & 1) {
    static const int fates[] = {kFcsError, kRxError, kRunt, kOversize, kPartial, kFifoOverrun,
                                kBufferFull, kDuplicate, kForwarded, kResetDrop,
                                kHeldDropCounter};
    for (int lane = 0; lane < kTaps; ++lane) {
      int64_t sum = 0;
      for (int fate : fates)
        sum += value(lane_counter_index(lane, fate));
      if (sum < started[lane] || sum > started[lane] + unsure[lane])
        error(time_ps, "lane %d: %" PRId64 " frames started on the tap (%" PRId64 " more may "
              "count), fates sum to %" PRId64 " (FCS_ERROR %" PRId64 " RX_ERROR %" PRId64
              " RUNT %" PRId64 " OVERSIZE %" PRId64 " PARTIAL %" PRId64 " FIFO_OVERRUN %" PRId64
              " BUFFER_FULL %" PRId64 " DUPLICATE %" PRId64 " FORWARDED %" PRId64
              " RESET_DROP %" PRId64 " HELD_DROP %" PRId64 ")",
              lane, started[lane], unsure[lane], sum,
              value(lane_counter_index(lane, kFcsError)), value(lane_counter_index(lane, kRxError)),
              value(lane_counter_index(lane, kRunt)), value(lane_counter_index(lane, kOversize)),
              value(lane_counter_index(lane, kPartial)),
              value(lane_counter_index(lane, kFifoOverrun)),
              value(lane_counter_index(lane, kBufferFull)),
              value(lane_counter_index(lane, kDuplicate)),
              value(lane_counter_index(lane, kForwarded)),
              value(lane_counter_index(lane, kResetDrop)),
              value(lane_counter_index(lane, kHeldDropCounter)));

      // good frames: a lane reset may discard one before its result
      int64_t decided = value(lane_counter_index(lane, kDuplicate)) +
                        value(lane_counter_index(lane, kForwarded)) +
                        value(lane_counter_index(lane, kBufferFull));
      int64_t discarded = lane_was_reset[lane] ? value(lane_counter_index(lane, kResetDrop)) : 0;
      int64_t good = value(lane_counter_index(lane, kRxGood));
      if (good < decided || good > decided + discarded)
        error(time_ps, "lane %d: RX_GOOD %" PRId64 ", DUPLICATE + FORWARDED + BUFFER_FULL = %" PRId64
              " with %" PRId64 " more allowed for a lane reset", lane, good, decided, discarded);
    }
    std::printf("note: accounting: lane identities checked, %" PRId64 " frames started on the taps\n",
                std::accumulate(started.begin(), started.end(), int64_t(0)));
  }

  if (which & 2) {
    static const int fates[] = {kTxFrames, kQueueFull, kPortDown, kTxCut, kTxAbortCounter,
                                kLaneResetCounter};
    int64_t offered_total = 0;
    for (int port = 0; port < kPorts; ++port) {
      int64_t offered = value(port_counter_index(port, kOfferedCounter));
      int64_t sum = 0;
      for (int fate : fates)
        sum += value(port_counter_index(port, fate));
      if (offered != sum)
        error(time_ps, "port %d: OFFERED %" PRId64 ", fates sum to %" PRId64 " (TX_FRAMES %" PRId64
              " QUEUE_FULL %" PRId64 " PORT_DOWN %" PRId64 " TX_CUT %" PRId64 " TX_ABORT %" PRId64
              " LANE_RESET %" PRId64 ")",
              port, offered, sum, value(port_counter_index(port, kTxFrames)),
              value(port_counter_index(port, kQueueFull)),
              value(port_counter_index(port, kPortDown)), value(port_counter_index(port, kTxCut)),
              value(port_counter_index(port, kTxAbortCounter)),
              value(port_counter_index(port, kLaneResetCounter)));
      offered_total += offered;
    }

    // each forwarded frame is offered to the ports of its lane's map
    int64_t low = 0;
    int64_t high = 0;
    for (int lane = 0; lane < kTaps; ++lane) {
      int64_t forwarded = value(lane_counter_index(lane, kForwarded));
      low += forwarded * map_ports_low[lane];
      high += forwarded * map_ports_high[lane];
    }
    if (offered_total < low || offered_total > high)
      error(time_ps, "OFFERED over both ports %" PRId64 ", forwarded frames times the ports of "
            "their maps %" PRId64 " to %" PRId64, offered_total, low, high);
    std::printf("note: accounting: port identities checked, %" PRId64 " frames offered\n",
                offered_total);
  }
  return errors - before;
}

// latest frame end, reset edge or disturbance seen by the checker
long long tb_last_activity() { return last_activity; }

int tb_errors() {
  for (const auto &kind : error_kinds)
    if (kind.second > 6)
      std::printf("ERROR %d more of: %s\n", kind.second - 6, kind.first);
  error_kinds.clear();
  return errors;
}

// frames still on their way: probes and results, then mandatory port
// entries of ports that are not allowed to lose frames
int tb_pending() {
  int count = 0;
  for (int lane = 0; lane < kTaps; ++lane) {
    for (const ExpectedProbe &probe : expected[lane])
      count += !probe.uncertain;
    count += int(outstanding[lane].size());
    for (int port = 0; port < kPorts; ++port)
      if (!port_lossy[port])
        for (const PortEntry &entry : port_queue[port][lane])
          count += !entry.optional;
  }
  return count;
}

long long tb_stat(int which) {
  switch (which) {
    case 0: return probes_seen;
    case 1: return hits_seen;
    case 2: return frames_out_total[0];
    case 3: return frames_out_total[1];
    case 4: return frames_in_total;
    case 5: return max_latency[0];
    case 6: return max_latency[1];
    case 7: return result_latency;
    case 8: return lost_mandatory[0] + lost_mandatory[1];
    case 9: return aborted_seen[0] + aborted_seen[1];
    case 10: return apply_window_frames;
    case 11: return apply_window_new;
    default: return 0;
  }
}

// frames that left a tap, and probes of its lane that the table accepted
long long tb_tap_stat(int tap, int probes) {
  return probes ? lane_probes.at(tap) : tap_frames.at(tap);
}

long long tb_bucket_distance(int same, int distance) {
  return bucket_distance.at(same ? 0 : 1).at(distance);
}

// model table contents, for the retirement test
long long tb_model_valid_ways() {
  long long count = 0;
  for (int bank = 0; bank < kBanks; ++bank)
    for (int bucket = 0; bucket < kBuckets; ++bucket)
      for (int way = 0; way < kWays; ++way)
        count += table.way(bank, bucket, way).valid;
  return count;
}

void tb_model_sweep_all(int now) {
  for (int bank = 0; bank < kBanks; ++bank)
    for (int bucket = 0; bucket < kBuckets; ++bucket)
      table.sweep(bank, bucket, uint16_t(now));
}

// pins only: the design's probes are not seen, so each probing frame of a
// lane is applied to the model table once its last byte has left the tap, and
// the model's answer is taken as the table's
void tb_pins_probe(int lane, int now, int window, long long cycle, long long time_ps) {
  while (!expected[lane].empty() && !expected[lane].front().uncertain) {
    int seq = next_seq[lane];
    if (expected[lane].front().either)
      error(time_ps, "lane %d: frame %d started inside a BLANK_APPLY window, so the pins cannot "
            "tell which pair it used", lane, expected[lane].front().send);
    tb_probe(lane, (long long)expected[lane].front().sig, seq, now, window, cycle, time_ps);
    ProbeResult result = outstanding[lane].back().result;
    int evict = result.evict == Evict::kLive ? 2 : result.evict == Evict::kExpired ? 1 : 0;
    tb_result(lane, seq, int(result.hit), evict, cycle, time_ps);
  }
}

}  // extern "C"
