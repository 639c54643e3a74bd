#include "jolof/scheduler.hpp"

namespace jolof {

void Scheduler::reset() {
  time_.reset();
  cycles_ = 0;
  last_lane_ = kTaps - 1;
  for (auto &queue : queue_)
    queue.clear();
  waiting_ = 0;
  sweep_timer_ = 0;
  sweep_bucket_ = 0;
  sweep_.fill(SweepOp{});
  sweep_pending_ = false;
  start_clear();
}

void Scheduler::start_clear() {
  // the model writes every way at once, the cycles only hold probes off
  table_.clear();
  clear_left_ = kClearCycles;
}

void Scheduler::push(int lane, uint64_t signature, uint64_t id) {
  queue_.at(lane).push_back(Waiting{signature, id});
  ++waiting_;
}

Scheduler::Issue Scheduler::cycle() {
  Issue issue;
  uint16_t now = time_.now();

  if (clear_left_ > 0) {
    --clear_left_;
  } else {
    // sweep ops for every bank on one bucket index
    if (++sweep_timer_ >= kSweepPeriod) {
      sweep_timer_ = 0;
      for (auto &op : sweep_)
        op = SweepOp{true, sweep_bucket_, 0};
      sweep_bucket_ = (sweep_bucket_ + 1) % kBuckets;
      sweep_pending_ = true;
    }

    // Round robin from the lane after the last one served. A probe whose
    // bank owes an overdue sweep op waits this cycle.
    for (int step = 1; step <= kTaps && waiting_ > 0; ++step) {
      int lane = (last_lane_ + step) % kTaps;
      if (queue_[lane].empty())
        continue;
      const SweepOp &op = sweep_[sig_bank(queue_[lane].front().signature)];
      if (op.pending && op.waited >= kSweepPatience)
        continue;
      Waiting probe = queue_[lane].front();
      queue_[lane].pop_front();
      --waiting_;
      last_lane_ = lane;
      issue.valid = true;
      issue.lane = lane;
      issue.signature = probe.signature;
      issue.id = probe.id;
      issue.now = now;
      issue.result = table_.probe(probe.signature, now);
      break;
    }

    // sweep ops take every bank the probe left free
    bool still_pending = false;
    for (int bank = 0; bank < kBanks && sweep_pending_; ++bank) {
      SweepOp &op = sweep_[bank];
      if (!op.pending)
        continue;
      if (issue.valid && sig_bank(issue.signature) == bank) {
        ++op.waited;
        still_pending = true;
        continue;
      }
      table_.sweep(bank, op.bucket, now);
      op.pending = false;
    }
    sweep_pending_ = still_pending;
  }

  time_.cycle();
  ++cycles_;
  return issue;
}

}  // namespace jolof
