#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "jolof/model.hpp"

namespace jolof {

constexpr int kMinFrame = 64;
constexpr int kMaxFrameMin = 64;
constexpr int kMaxFrameMax = 2000;
constexpr int kMaxFrameDefault = 1522;

struct LaneConfig {
  uint8_t mask = 0x1F;
  uint8_t egress_map = 0x3;
  int max_frame = kMaxFrameDefault;  // bytes including the fcs
  bool enable = true;
  Blanks blanks{};  // applied pair, used from the next frame
  Blanks staged{};  // BLANK_A and BLANK_B as written
};

// One frame as the receive MAC hands it over. When several flags are set,
// the first of partial, four bytes or fewer, overflow, rx_error, fcs_error
// decides how the frame ends.
struct RxFrame {
  std::vector<uint8_t> bytes;  // first byte after the sfd up to the last fcs byte
  bool fcs_error = false;
  bool rx_error = false;
  bool overflow = false;       // crossing fifo was full, the tail was dropped
  bool partial = false;        // no end word: cut by clock loss or by the next start
};

// Every frame that starts on the tap reaches the lane at least as its mark
// word, so each has exactly one lane fate.

enum class Intake : uint8_t {
  kNotReceived,  // lane disabled, the mac is held: counted held drop
  kBadEnd,       // ended by an error word or cut, counted by its cause
  kRunt,         // good end, under 64 bytes
  kOversize,     // good end, over max_frame
  kProbe,        // good frame in range, probes once
};

enum class Outcome : uint8_t {
  kDropped,     // never probed
  kDuplicate,   // hit
  kForwarded,   // miss, offered to the ports in egress_map
  kBufferFull,  // miss, but the frame found no room at its start
};

struct LaneDecision {
  Intake intake = Intake::kNotReceived;
  int length = 0;           // bytes including the fcs
  uint64_t signature = 0;   // when intake is kProbe
  bool probed = false;
  bool complete = false;    // outcome known
  ProbeResult result;       // when probed and complete
  Outcome outcome = Outcome::kDropped;
  uint8_t ports = 0;        // tool ports the frame is offered to
  std::vector<int> events;  // counter indices in the order they count
};

// first step of the lane: frame boundary, size checks and signature
LaneDecision lane_intake(const RxFrame &frame, const LaneConfig &config);

// Counter array of 176 entries, indexed as the COUNTER registers. Values
// wrap at 48 bits on read.
class Counters {
 public:
  void clear() { values_.fill(0); }
  void count(int index, uint64_t events = 1) { values_.at(index) += events; }
  uint64_t operator[](int index) const { return values_.at(index) & kMask; }

 private:
  static constexpr uint64_t kMask = (1ull << 48) - 1;
  std::array<uint64_t, kNumCounters> values_{};
};

// Frame-level model of the eight lanes and the table. The caller owns time:
// it gives the microsecond time of each probe, and it orders the probes of
// different lanes as the scheduler would. Egress is left to the caller, which
// counts the port causes through count().
class FrameModel {
 public:
  FrameModel() { reset(); }

  // core reset: registers to defaults, counters to zero, table cleared
  void reset();

  LaneConfig &config(int lane) { return config_.at(lane); }
  const LaneConfig &config(int lane) const { return config_.at(lane); }
  // false, and every lane keeps its value, outside 64 to 2,000
  bool set_max_frame(int bytes);
  bool set_window(uint16_t window_us) { return table_.set_window(window_us); }
  // staged pair to applied, both ranges in one step
  void apply_blanks(int lane);

  Table &table() { return table_; }
  const Table &table() const { return table_; }

  // intake, probe at now and outcome in one step
  LaneDecision receive(int lane, const RxFrame &frame, uint16_t now, bool buffered = true);

  // The same in two steps for a caller that issues the probe itself
  // (table().probe). complete() takes the table's answer. buffered is false
  // when the buffer had no room for max_frame bytes at the frame's start.
  LaneDecision intake(int lane, const RxFrame &frame);
  void complete(int lane, LaneDecision &decision, const ProbeResult &result, bool buffered = true);

  // clk_ok fell, counted once (an open frame goes to intake() as partial)
  void clock_loss(int lane);
  // frames without a result at a lane soft reset
  void reset_drop(int lane, int frames = 1);
  void count(int index, uint64_t events = 1) { lane_counters_.count(index, events); }

  uint64_t counter(int index) const;
  Counters counters() const;

 private:
  std::array<LaneConfig, kTaps> config_{};
  Table table_;
  Counters lane_counters_;
};

}  // namespace jolof
