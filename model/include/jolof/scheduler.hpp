#pragma once

#include <array>
#include <cstdint>
#include <deque>

#include "jolof/model.hpp"

namespace jolof {

constexpr int kSweepPeriod = 1500;   // core cycles, 16 us
constexpr int kSweepPatience = 64;   // cycles a sweep op waits before it takes a probe's slot
constexpr int kClearCycles = 512;

// Cycle model of the probe scheduler, the sweeper, the clear and the time
// base around one Table. Probes go to the table in issue order and take
// effect at once, which is what the bank forwarding makes of the pipeline.
// The fixed result latency is left to the caller.
class Scheduler {
 public:
  struct Issue {
    bool valid = false;
    int lane = 0;
    uint64_t signature = 0;
    uint64_t id = 0;     // caller's tag from push()
    uint16_t now = 0;    // time the probe saw
    ProbeResult result;
  };

  explicit Scheduler(Table &table) : table_(table) { reset(); }

  // Core reset: time base to zero, queues emptied, then a clear. The
  // table's window and counters are reset by the caller (table = Table()).
  void reset();
  // clear bit of the RESET register
  void start_clear();
  bool clear_busy() const { return clear_left_ > 0; }

  // a lane's next probe, issued after the ones it already queued
  void push(int lane, uint64_t signature, uint64_t id = 0);
  size_t waiting(int lane) const { return queue_.at(lane).size(); }

  // One core cycle. The probe and the sweep ops see now() as it was at the
  // start of the cycle, and the time base steps at its end.
  Issue cycle();

  uint64_t cycles() const { return cycles_; }
  uint16_t now() const { return time_.now(); }
  int sweep_bucket() const { return sweep_bucket_; }

 private:
  struct Waiting {
    uint64_t signature;
    uint64_t id;
  };
  struct SweepOp {
    bool pending = false;
    int bucket = 0;
    int waited = 0;
  };

  Table &table_;
  TimeBase time_;
  uint64_t cycles_ = 0;
  int clear_left_ = 0;
  int last_lane_ = kTaps - 1;
  std::array<std::deque<Waiting>, kTaps> queue_;
  size_t waiting_ = 0;
  int sweep_timer_ = 0;
  int sweep_bucket_ = 0;
  std::array<SweepOp, kBanks> sweep_{};
  bool sweep_pending_ = false;
};

}  // namespace jolof
