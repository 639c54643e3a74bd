#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace jolof {

constexpr int kTaps = 8;
constexpr int kPorts = 2;
constexpr int kBanks = 8;
constexpr int kBuckets = 512;
constexpr int kWays = 4;
constexpr uint16_t kWindowMin = 10;
constexpr uint16_t kWindowMax = 30000;
constexpr uint16_t kRetireAge = 0x8000;
constexpr uint64_t kCrc64Poly = 0x42F0E1EBA9EA3693ull;

enum MaskBit : uint8_t {
  kMaskMac = 1u << 0,
  kMaskVlan = 1u << 1,
  kMaskTtl = 1u << 2,
  kMaskTos = 1u << 3,
  kMaskChecksum = 1u << 4,
};

// crc-64/ecma-182: msb first, no reflection, no final xor
uint64_t crc64_update(uint64_t crc, const uint8_t *data, size_t size);
uint64_t crc64(const uint8_t *data, size_t size);

enum class L3 : uint8_t { kOther, kIpv4, kIpv6 };

struct ParsedFrame {
  int tags = 0;             // received tags, 0 to 2
  int l3_offset = 0;        // first byte after the ethertype
  L3 l3 = L3::kOther;
  bool ip_length_valid = false;
  int ip_end = 0;           // offset one past the ip packet, when valid
  int hashed_end = 0;       // offset one past the last hashed byte
};

// frame: destination address to the last byte before the fcs
ParsedFrame parse(const std::vector<uint8_t> &frame);

struct Blank {
  int offset = 0;       // 0 to 2,047
  int length = 0;       // 0 to 2,047, 0 is off
  bool layer3 = false;  // offset counts from L = 14 + 4 x tags
};
using Blanks = std::array<Blank, 2>;  // [0] is range A, [1] range B

// BLANK_x: [10:0] offset, [26:16] length, [31] anchor
uint32_t blank_register(const Blank &blank);
Blank blank_from_register(uint32_t value);

// bytes fed to the crc, before zero padding and the length word
std::vector<uint8_t> hashed_bytes(const std::vector<uint8_t> &frame, uint8_t mask);
std::vector<uint8_t> hashed_bytes(const std::vector<uint8_t> &frame, uint8_t mask, const Blanks &blanks);

uint64_t signature(const std::vector<uint8_t> &frame, uint8_t mask);
uint64_t signature(const std::vector<uint8_t> &frame, uint8_t mask, const Blanks &blanks);

inline int sig_bank(uint64_t sig) { return int(sig & 7); }
inline int sig_bucket(uint64_t sig) { return int((sig >> 3) & 511); }
inline uint64_t sig_tag(uint64_t sig) { return sig >> 12; }

enum class Evict : uint8_t { kNone, kExpired, kLive };

struct ProbeResult {
  bool hit = false;
  Evict evict = Evict::kNone;
  int way = -1;  // way hit or written
};

struct Way {
  bool valid = false;
  uint64_t tag = 0;    // sig[63:12]
  uint16_t stamp = 0;  // microseconds
};

class TimeBase {
 public:
  void reset() { now_ = 0; phase_ = 0; }
  // one core cycle: 375 cycles make 4 ticks
  void cycle();
  uint16_t now() const { return now_; }
  void set(uint16_t now) { now_ = now; }

 private:
  uint16_t now_ = 0;
  uint32_t phase_ = 0;
};

struct TableCounters {
  uint64_t live_evictions = 0;
  uint64_t expired_evictions = 0;
  uint64_t retirements = 0;
  uint64_t probes = 0;
};

class Table {
 public:
  Table() { clear(); }
  void clear();
  // returns false and keeps the old value outside 10 to 30,000
  bool set_window(uint16_t window_us);
  uint16_t window() const { return window_; }

  bool is_live(const Way &way, uint16_t now) const;
  ProbeResult probe(uint64_t sig, uint16_t now);
  // one sweeper visit: retires every valid way aged 2^15 or more
  int sweep(int bank, int bucket, uint16_t now);

  const Way &way(int bank, int bucket, int index) const {
    return ways_[bank][bucket][index];
  }
  const TableCounters &counters() const { return counters_; }

 private:
  uint16_t window_ = 250;
  std::array<std::array<std::array<Way, kWays>, kBuckets>, kBanks> ways_{};
  TableCounters counters_;
};

// lane counter causes, in register order
enum LaneCounter : int {
  kRxGood = 0,
  kFcsError,
  kRxError,
  kRunt,
  kOversize,
  kPartial,
  kClockLoss,
  kFifoOverrun,
  kBufferFull,
  kDuplicate,
  kForwarded,
  kResetDrop,
  kHeldDrop,
  kLaneCounters,
};

enum PortCounter : int {
  kTxFrames = 0,
  kQueueFull,
  kPortDown,
  kTxCut,
  kTxAbort,
  kLaneReset,
  kOffered,
  kPortCounters,
};

enum TableCounter : int {
  kLiveEvict = 0,
  kExpiredEvict,
  kRetired,
  kProbes,
  kTableCounters,
};

constexpr int kNumCounters = 176;
inline int lane_counter_index(int lane, int cause) { return lane * 16 + cause; }
inline int port_counter_index(int port, int cause) { return 128 + port * 16 + cause; }
inline int table_counter_index(int cause) { return 160 + cause; }

}  // namespace jolof
