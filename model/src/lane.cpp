#include "jolof/lane.hpp"

namespace jolof {

LaneDecision lane_intake(const RxFrame &frame, const LaneConfig &config) {
  LaneDecision decision;
  int length = int(frame.bytes.size());
  decision.length = length;
  decision.complete = true;

  if (!config.enable) {
    decision.intake = Intake::kNotReceived;
    decision.events.push_back(kHeldDrop);
    return decision;
  }

  // how the frame ended; a cut frame counts even with no byte after the sfd,
  // because its mark word reaches the lane
  int cause = -1;
  if (frame.partial) {
    cause = kPartial;
  } else if (frame.overflow) {
    cause = kFifoOverrun;
  } else if (frame.rx_error) {
    cause = kRxError;
  } else if (length <= 4) {
    cause = kRunt;
  } else if (frame.fcs_error) {
    cause = kFcsError;
  }
  if (cause >= 0) {
    decision.intake = Intake::kBadEnd;
    decision.events.push_back(cause);
    return decision;
  }

  // size checks on a good end
  if (length < kMinFrame) {
    decision.intake = Intake::kRunt;
    decision.events.push_back(kRunt);
    return decision;
  }
  if (length > config.max_frame) {
    decision.intake = Intake::kOversize;
    decision.events.push_back(kOversize);
    return decision;
  }

  std::vector<uint8_t> body(frame.bytes.begin(), frame.bytes.end() - 4);
  decision.intake = Intake::kProbe;
  decision.signature = signature(body, config.mask, config.blanks);
  decision.probed = true;
  decision.complete = false;
  decision.events.push_back(kRxGood);
  return decision;
}

void FrameModel::reset() {
  config_.fill(LaneConfig{});
  table_ = Table();
  lane_counters_.clear();
}

void FrameModel::apply_blanks(int lane) {
  LaneConfig &config = config_.at(lane);
  config.blanks = config.staged;
}

bool FrameModel::set_max_frame(int bytes) {
  if (bytes < kMaxFrameMin || bytes > kMaxFrameMax)
    return false;
  for (auto &config : config_)
    config.max_frame = bytes;
  return true;
}

LaneDecision FrameModel::intake(int lane, const RxFrame &frame) {
  LaneDecision decision = lane_intake(frame, config_.at(lane));
  for (int &event : decision.events) {
    event = lane_counter_index(lane, event);
    lane_counters_.count(event);
  }
  return decision;
}

void FrameModel::complete(int lane, LaneDecision &decision, const ProbeResult &result,
                          bool buffered) {
  const LaneConfig &config = config_.at(lane);
  decision.result = result;
  decision.complete = true;

  // table events, already counted by the table
  decision.events.push_back(table_counter_index(kProbes));
  if (result.evict == Evict::kLive)
    decision.events.push_back(table_counter_index(kLiveEvict));
  else if (result.evict == Evict::kExpired)
    decision.events.push_back(table_counter_index(kExpiredEvict));

  int cause;
  if (result.hit) {
    decision.outcome = Outcome::kDuplicate;
    cause = kDuplicate;
  } else if (!buffered) {
    decision.outcome = Outcome::kBufferFull;
    cause = kBufferFull;
  } else {
    decision.outcome = Outcome::kForwarded;
    decision.ports = config.egress_map & 0x3;
    cause = kForwarded;
  }
  int index = lane_counter_index(lane, cause);
  decision.events.push_back(index);
  lane_counters_.count(index);
}

LaneDecision FrameModel::receive(int lane, const RxFrame &frame, uint16_t now, bool buffered) {
  LaneDecision decision = intake(lane, frame);
  if (decision.probed)
    complete(lane, decision, table_.probe(decision.signature, now), buffered);
  return decision;
}

void FrameModel::clock_loss(int lane) { lane_counters_.count(lane_counter_index(lane, kClockLoss)); }

void FrameModel::reset_drop(int lane, int frames) {
  lane_counters_.count(lane_counter_index(lane, kResetDrop), uint64_t(frames));
}

Counters FrameModel::counters() const {
  Counters merged = lane_counters_;
  const TableCounters &table = table_.counters();
  merged.count(table_counter_index(kLiveEvict), table.live_evictions);
  merged.count(table_counter_index(kExpiredEvict), table.expired_evictions);
  merged.count(table_counter_index(kRetired), table.retirements);
  merged.count(table_counter_index(kProbes), table.probes);
  return merged;
}

uint64_t FrameModel::counter(int index) const { return counters()[index]; }

}  // namespace jolof
