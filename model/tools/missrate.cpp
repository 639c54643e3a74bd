#include <algorithm>
#include <array>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <queue>
#include <random>
#include <string>
#include <vector>

#include "jolof/lane.hpp"
#include "jolof/model.hpp"
#include "jolof/scheduler.hpp"

using namespace jolof;

namespace {

constexpr double kCoreMhz = 93.75;
constexpr double kSlotNs = 672.0;  // 64-byte frame, preamble and gap at 1 Gb/s
constexpr int kBodyBytes = 60;
constexpr int kBatches = 20;
constexpr double kStudent19 = 2.093;  // two-sided 95 %, 19 degrees of freedom

struct Options {
  double delay_min_us = 240;
  double delay_max_us = 249;
  int uniques_per_copy = 99;
  bool crc = true;
  double seconds = 2.0;
  double warmup_ms = 10;
  uint64_t seed = 1;
  int window_us = 250;
  int latency_cycles = 12;
  int mask = 0x1F;
  double drift_ppm = 100;
};

[[noreturn]] void usage(const char *message) {
  std::fprintf(stderr,
               "missrate: %s\n"
               "usage: missrate [--delay MIN:MAX] [--uniques-per-copy N] [--signatures crc|random]\n"
               "                [--seconds S] [--warmup-ms MS] [--seed N] [--window US]\n"
               "                [--latency CYCLES] [--mask BITS] [--drift-ppm PPM]\n",
               message);
  std::exit(2);
}

Options parse_options(int argc, char **argv) {
  Options options;
  for (int i = 1; i < argc; ++i) {
    std::string name = argv[i];
    if (i + 1 >= argc)
      usage(("no value for " + name).c_str());
    const char *value = argv[++i];
    char *end = nullptr;
    if (name == "--delay") {
      options.delay_min_us = std::strtod(value, &end);
      if (*end != ':')
        usage("--delay takes MIN:MAX in microseconds");
      options.delay_max_us = std::strtod(end + 1, &end);
    } else if (name == "--uniques-per-copy") {
      options.uniques_per_copy = int(std::strtol(value, &end, 10));
    } else if (name == "--signatures") {
      if (std::strcmp(value, "crc") != 0 && std::strcmp(value, "random") != 0)
        usage("--signatures takes crc or random");
      options.crc = std::strcmp(value, "crc") == 0;
      end = const_cast<char *>(value + std::strlen(value));
    } else if (name == "--seconds") {
      options.seconds = std::strtod(value, &end);
    } else if (name == "--warmup-ms") {
      options.warmup_ms = std::strtod(value, &end);
    } else if (name == "--seed") {
      options.seed = std::strtoull(value, &end, 10);
    } else if (name == "--window") {
      options.window_us = int(std::strtol(value, &end, 10));
    } else if (name == "--latency") {
      options.latency_cycles = int(std::strtol(value, &end, 10));
    } else if (name == "--mask") {
      options.mask = int(std::strtol(value, &end, 0));
    } else if (name == "--drift-ppm") {
      options.drift_ppm = std::strtod(value, &end);
    } else {
      usage(("unknown option " + name).c_str());
    }
    if (end == nullptr || *end != '\0')
      usage(("bad value for " + name).c_str());
  }
  if (options.delay_min_us < 0 || options.delay_max_us < options.delay_min_us)
    usage("delay range must be 0 <= MIN <= MAX");
  if (options.uniques_per_copy < 1 || options.seconds <= 0 || options.warmup_ms < 0 ||
      options.latency_cycles < 0 || options.mask < 0 || options.mask > 0x1F || options.window_us < 0 ||
      options.window_us > 0xFFFF)
    usage("value out of range");
  return options;
}

using Body = std::array<uint8_t, kBodyBytes>;

uint16_t ip_checksum(const Body &body) {
  uint32_t sum = 0;
  for (int i = 14; i < 34; i += 2)
    if (i != 24)
      sum += uint32_t(body[i] << 8 | body[i + 1]);
  while (sum >> 16)
    sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(~sum);
}

void set_checksum(Body &body) {
  uint16_t checksum = ip_checksum(body);
  body[24] = uint8_t(checksum >> 8);
  body[25] = uint8_t(checksum);
}

// untagged ipv4 udp with 18 payload bytes, 60 bytes before the fcs
Body unique_frame(std::mt19937_64 &random) {
  Body body{};
  uint64_t word = 0;
  for (int i = 0; i < kBodyBytes; ++i) {
    if (i % 8 == 0)
      word = random();
    body[i] = uint8_t(word >> (8 * (i % 8)));
  }
  body[0] &= 0xFE;
  body[6] &= 0xFE;
  body[12] = 0x08;
  body[13] = 0x00;
  body[14] = 0x45;
  body[16] = 0;
  body[17] = 46;
  body[20] = 0x40;
  body[21] = 0x00;
  body[22] = uint8_t(32 + body[22] % 96);
  body[23] = 17;
  body[38] = 0;
  body[39] = 26;
  set_checksum(body);
  return body;
}

// the same packet through another switch: addresses, ttl, dscp and checksum change
Body copied_frame(const Body &original, std::mt19937_64 &random) {
  Body body = original;
  uint64_t word = random();
  for (int i = 0; i < 12; ++i)
    body[i] ^= uint8_t(word >> (4 * i)) | 1;
  body[0] &= 0xFE;
  body[6] &= 0xFE;
  body[15] = uint8_t(body[15] ^ 0x20);
  body[22] = uint8_t(body[22] - 1 - (word >> 60) % 3);
  set_checksum(body);
  return body;
}

RxFrame received(const Body &body) {
  RxFrame frame;
  frame.bytes.assign(body.begin(), body.end());
  frame.bytes.resize(kBodyBytes + 4, 0);  // fcs, not checked by the lane model
  return frame;
}

struct Copy {
  double due_ns;
  uint64_t pair;
  uint64_t signature;
  Body body;
  bool operator>(const Copy &other) const { return due_ns > other.due_ns; }
};

struct Pair {
  uint64_t number = 0;
  uint64_t signature = 0;
  int64_t original_end = 0;  // core cycle
  bool measured = false;
  int probes = 0;
  uint16_t first_now = 0;
  int64_t first_cycle = 0;
};

struct Batch {
  uint64_t sent = 0;
  uint64_t missed = 0;
};

double poisson_tail4(double mean) {
  double term = std::exp(-mean);
  double below = term;
  for (int k = 1; k < 4; ++k) {
    term *= mean / k;
    below += term;
  }
  return 1.0 - below;
}

}  // namespace

int main(int argc, char **argv) {
  Options options = parse_options(argc, argv);
  auto started = std::chrono::steady_clock::now();
  std::mt19937_64 random(options.seed);
  std::uniform_real_distribution<double> unit(0.0, 1.0);

  FrameModel model;
  for (int lane = 0; lane < kTaps; ++lane)
    model.config(lane).mask = uint8_t(options.mask);
  if (!model.set_window(uint16_t(options.window_us)))
    usage("window outside 10 to 30,000 us");
  Table &table = model.table();
  Scheduler scheduler(table);

  // taps: own phase and clock error, one 64-byte frame per slot
  std::array<double, kTaps> phase_ns{};
  std::array<double, kTaps> slot_ns{};
  std::array<uint64_t, kTaps> frame_number{};
  std::array<int64_t, kTaps> next_ready{};
  auto end_ns = [&](int tap) { return phase_ns[tap] + double(frame_number[tap] + 1) * slot_ns[tap]; };
  auto ready_cycle = [&](int tap) {
    return int64_t(std::ceil(end_ns(tap) * kCoreMhz / 1000.0)) + options.latency_cycles;
  };
  for (int tap = 0; tap < kTaps; ++tap) {
    phase_ns[tap] = unit(random) * kSlotNs;
    slot_ns[tap] = kSlotNs / (1.0 + (2.0 * unit(random) - 1.0) * options.drift_ppm * 1e-6);
    next_ready[tap] = ready_cycle(tap);
  }

  int64_t warmup_end = int64_t(options.warmup_ms * 1000.0 * kCoreMhz);
  int64_t measure_end = warmup_end + int64_t(options.seconds * 1e6 * kCoreMhz);
  int64_t stop = measure_end + int64_t((options.delay_max_us + 20.0) * kCoreMhz);
  int64_t measure_cycles = measure_end - warmup_end;

  std::array<std::priority_queue<Copy, std::vector<Copy>, std::greater<Copy>>, kTaps> pending;
  constexpr uint64_t kRing = 1u << 20;
  std::vector<Pair> pairs(kRing);
  uint64_t next_pair = 1;
  double copy_chance = 1.0 / options.uniques_per_copy;

  uint64_t frames = 0, uniques = 0, copies = 0, measured_pairs = 0;
  uint64_t sent = 0, missed = 0, late = 0, late_dropped = 0;
  uint64_t false_hits = 0, signature_mismatches = 0, ring_overruns = 0;
  uint64_t inserts = 0;
  std::array<Batch, kBatches> batches{};
  std::vector<uint64_t> delay_histogram(4096);  // copies in window by delay, 0.1 us bins
  TableCounters at_warmup{}, at_end{};

  int64_t next_any = 0;
  for (int64_t cycle = 0; cycle < stop; ++cycle) {
    if (cycle == warmup_end)
      at_warmup = table.counters();
    if (cycle == measure_end)
      at_end = table.counters();

    // frames whose probe is ready this cycle
    if (cycle >= next_any) {
      for (int tap = 0; tap < kTaps; ++tap) {
        while (next_ready[tap] <= cycle) {
          double end = end_ns(tap);
          int64_t end_cycle = next_ready[tap] - options.latency_cycles;
          bool in_measure = end_cycle >= warmup_end && end_cycle < measure_end;
          uint64_t id = 0;
          uint64_t signature = 0;
          Body body{};

          if (!pending[tap].empty() && pending[tap].top().due_ns <= end) {
            const Copy &copy = pending[tap].top();
            id = copy.pair << 1 | 1;
            if (options.crc)
              body = copied_frame(copy.body, random);
            else
              signature = copy.signature;
            pending[tap].pop();
            copies += in_measure;
          } else {
            if (options.crc)
              body = unique_frame(random);
            else
              signature = random();
            if (unit(random) < copy_chance) {
              uint64_t number = next_pair++;
              Pair &pair = pairs[number % kRing];
              if (pair.number != 0 && pair.probes < 2)
                ++ring_overruns;
              pair = Pair{};
              pair.number = number;
              pair.original_end = end_cycle;
              pair.measured = in_measure;
              measured_pairs += in_measure;
              id = number << 1;
              int target = (tap + 1 + int(unit(random) * (kTaps - 1))) % kTaps;
              double delay = options.delay_min_us + unit(random) * (options.delay_max_us - options.delay_min_us);
              pending[target].push(Copy{end + delay * 1000.0, number, signature, body});
            }
            uniques += in_measure;
          }

          // the lane's own intake makes the signature of generated frames
          if (options.crc) {
            LaneDecision decision = model.intake(tap, received(body));
            if (decision.intake != Intake::kProbe) {
              std::fprintf(stderr, "missrate: a generated frame did not probe\n");
              return 1;
            }
            signature = decision.signature;
          } else {
            model.count(lane_counter_index(tap, kRxGood));
          }
          if (id != 0) {
            Pair &pair = pairs[(id >> 1) % kRing];
            if (pair.number != id >> 1)
              ++ring_overruns;
            else if (!(id & 1))
              pair.signature = signature;
            else if (pair.signature != signature)
              ++signature_mismatches;
          }
          scheduler.push(tap, signature, id);
          frames += in_measure;
          ++frame_number[tap];
          next_ready[tap] = ready_cycle(tap);
        }
      }
      next_any = *std::min_element(next_ready.begin(), next_ready.end());
    }

    Scheduler::Issue issue = scheduler.cycle();
    if (!issue.valid)
      continue;
    LaneDecision decision;
    decision.probed = true;
    model.complete(issue.lane, decision, issue.result);
    if (cycle >= warmup_end && cycle < measure_end)
      inserts += !issue.result.hit;
    if (issue.id == 0) {
      false_hits += issue.result.hit;
      continue;
    }

    // a pair is detected when its later probe hits, whichever frame that is
    Pair &pair = pairs[(issue.id >> 1) % kRing];
    if (pair.number != issue.id >> 1) {
      ++ring_overruns;
      continue;
    }
    if (++pair.probes == 1) {
      pair.first_now = issue.now;
      pair.first_cycle = cycle;
      false_hits += issue.result.hit;
      continue;
    }
    if (!pair.measured)
      continue;
    uint16_t age = uint16_t(issue.now - pair.first_now);
    if (age >= options.window_us) {
      ++late;
      late_dropped += issue.result.hit;
      continue;
    }
    ++sent;
    missed += !issue.result.hit;
    Batch &batch = batches[size_t((pair.original_end - warmup_end) * kBatches / measure_cycles)];
    ++batch.sent;
    batch.missed += !issue.result.hit;
    double delay_us = double(cycle - pair.first_cycle) / kCoreMhz;
    ++delay_histogram[std::min<size_t>(size_t(delay_us * 10.0), delay_histogram.size() - 1)];
  }

  // batch means for the interval, because misses in one bucket are not independent
  double mean = 0;
  for (const Batch &batch : batches)
    mean += batch.sent ? double(batch.missed) / double(batch.sent) : 0.0;
  mean /= kBatches;
  double variance = 0;
  for (const Batch &batch : batches) {
    double rate = batch.sent ? double(batch.missed) / double(batch.sent) : 0.0;
    variance += (rate - mean) * (rate - mean);
  }
  variance /= kBatches - 1;
  double rate = sent ? double(missed) / double(sent) : 0.0;
  double half_width = kStudent19 * std::sqrt(variance / kBatches);

  // eviction by the fourth later insert into the bucket, inserts taken as poisson
  double measured_us = double(measure_cycles) / kCoreMhz;
  double bucket_rate = double(inserts) / (double(kBanks * kBuckets) * measured_us);
  double expected = 0;
  for (size_t bin = 0; bin < delay_histogram.size(); ++bin)
    expected += double(delay_histogram[bin]) * poisson_tail4(bucket_rate * (double(bin) + 0.5) / 10.0);
  expected = sent ? expected / double(sent) : 0.0;

  // every probe ends as a duplicate or a forward in the lane counters
  Counters counters = model.counters();
  uint64_t outcomes = 0;
  for (int lane = 0; lane < kTaps; ++lane)
    outcomes += counters[lane_counter_index(lane, kDuplicate)] + counters[lane_counter_index(lane, kForwarded)];
  bool counters_agree = outcomes == counters[table_counter_index(kProbes)];

  uint64_t unresolved = measured_pairs - sent - late;
  bool checks_passed = false_hits == 0 && signature_mismatches == 0 && ring_overruns == 0 &&
                       late_dropped == 0 && unresolved == 0 && sent > 0 && counters_agree;
  bool bar_met = rate + half_width < 0.01;
  double runtime = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();

  std::printf("delay              %.1f .. %.1f us, one copy per %d unique frames, %s signatures, seed %llu\n",
              options.delay_min_us, options.delay_max_us, options.uniques_per_copy,
              options.crc ? "crc" : "random", (unsigned long long)options.seed);
  std::printf("simulated          %.3f s after %.1f ms warm-up, window %d us, mask 0x%02x\n", options.seconds,
              options.warmup_ms, options.window_us, options.mask);
  std::printf("frames             %llu (%llu unique, %llu copies), %.3f Mpps\n", (unsigned long long)frames,
              (unsigned long long)uniques, (unsigned long long)copies, double(frames) / options.seconds / 1e6);
  std::printf("table              %.4f probes per core cycle, %.4f inserts per bucket per 250 us\n",
              double(at_end.probes - at_warmup.probes) / double(measure_cycles), bucket_rate * 250.0);
  std::printf("duplicates sent    %llu in the window, %llu outside it (%llu of those dropped)\n",
              (unsigned long long)sent, (unsigned long long)late, (unsigned long long)late_dropped);
  std::printf("missed             %llu\n", (unsigned long long)missed);
  std::printf("miss rate          %.4f %% (95 %% interval %.4f .. %.4f %%), poisson estimate %.4f %%\n",
              100.0 * rate, 100.0 * (rate - half_width), 100.0 * (rate + half_width), 100.0 * expected);
  std::printf("live evictions     %llu (%.0f per second), expired evictions %llu\n",
              (unsigned long long)(at_end.live_evictions - at_warmup.live_evictions),
              double(at_end.live_evictions - at_warmup.live_evictions) / options.seconds,
              (unsigned long long)(at_end.expired_evictions - at_warmup.expired_evictions));
  std::printf("retirements        %llu over the whole run\n", (unsigned long long)table.counters().retirements);
  std::printf("checks             false hits %llu, signature mismatches %llu, late drops %llu, unresolved %llu, "
              "ring overruns %llu, lane counters %s: %s\n",
              (unsigned long long)false_hits, (unsigned long long)signature_mismatches,
              (unsigned long long)late_dropped, (unsigned long long)unresolved,
              (unsigned long long)ring_overruns, counters_agree ? "agree" : "disagree",
              checks_passed ? "pass" : "FAIL");
  std::printf("bar                1 %% %s\n", bar_met ? "met" : "NOT met");
  std::printf("runtime            %.1f s\n", runtime);

  if (!checks_passed)
    return 1;
  return bar_met ? 0 : 3;
}
