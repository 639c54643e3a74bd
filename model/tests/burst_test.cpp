#include <cstdint>
#include <string>
#include <vector>

#include "check.hpp"
#include "jolof/lane.hpp"
#include "jolof/mac.hpp"
#include "jolof/model.hpp"

using check::expect;
using check::expect_equal;
using jolof::RxByte;

namespace {

std::vector<RxByte> burst_of(const std::vector<uint8_t> &bytes, int error_at = -1) {
  std::vector<RxByte> burst;
  for (size_t i = 0; i < bytes.size(); ++i)
    burst.push_back({bytes[i], int(i) == error_at});
  return burst;
}

// a frame of length bytes with its fcs, typed apart from the model
std::vector<uint8_t> good_frame(int length) {
  std::vector<uint8_t> bytes;
  for (int i = 0; i < length - 4; ++i)
    bytes.push_back(uint8_t(0x11 * i + 3));
  uint32_t crc = 0xFFFFFFFFu;
  for (uint8_t byte : bytes) {
    crc ^= byte;
    for (int bit = 0; bit < 8; ++bit)
      crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
  }
  crc = ~crc;
  for (int i = 0; i < 4; ++i)
    bytes.push_back(uint8_t(crc >> (8 * i)));
  return bytes;
}

std::vector<uint8_t> with_preamble(int preamble, const std::vector<uint8_t> &frame) {
  std::vector<uint8_t> bytes(size_t(preamble), 0x55);
  bytes.push_back(0xD5);
  bytes.insert(bytes.end(), frame.begin(), frame.end());
  return bytes;
}

// the lane counter that the burst's one fate goes to
int fate(const std::vector<RxByte> &burst) {
  jolof::LaneDecision decision = jolof::lane_intake(jolof::mac_receive(burst).frame, jolof::LaneConfig{});
  return decision.events.size() == 1 ? decision.events[0] : -1;
}

void expect_fate(const std::vector<RxByte> &burst, int cause, int words, const std::string &name) {
  expect_equal(uint64_t(fate(burst)), uint64_t(cause), name + ": lane counter");
  expect_equal(uint64_t(jolof::mac_receive(burst).words), uint64_t(words), name + ": words");
}

void single_bytes() {
  expect_fate(burst_of({0xD5}), jolof::kRunt, 1, "lone sfd");
  expect_fate(burst_of({0x55}), jolof::kRxError, 1, "lone 0x55");
  for (int value : {0x00, 0x0E, 0x0F, 0x5D, 0xAA, 0xD4, 0xFF})
    expect_fate(burst_of({uint8_t(value)}), jolof::kRxError, 1, "lone byte " + check::hex(uint64_t(value)));
  expect_fate(burst_of({0xD5}, 0), jolof::kRxError, 1, "lone sfd with rx_er");
  expect_fate(burst_of({0x55}, 0), jolof::kRxError, 1, "lone 0x55 with rx_er");
}

void short_bursts() {
  expect_fate(burst_of({0x55, 0xD5}), jolof::kRunt, 2, "0x55 and the sfd");
  expect_fate(burst_of({0x55, 0x55}), jolof::kRxError, 2, "two 0x55");
  expect_fate(burst_of({0xD5, 0x01}), jolof::kRunt, 2, "sfd and one byte");
  expect_fate(burst_of({0xD5, 0x01, 0x02, 0x03, 0x04}), jolof::kRunt, 2, "sfd and four bytes");
  expect_fate(burst_of({0xD5, 0x01, 0x02, 0x03, 0x04}, 3), jolof::kRxError, 2,
              "sfd and four bytes with rx_er");
  expect_fate(burst_of({0x55, 0x55, 0x55, 0xD5}), jolof::kRunt, 2, "three 0x55 and the sfd");
  expect_fate(burst_of({0xD5, 0xD5}), jolof::kRunt, 2, "two sfd bytes");
  expect_fate(burst_of({0x01, 0xD5}), jolof::kRxError, 2, "a byte before the sfd");
  expect_fate(burst_of({0x55, 0x5D, 0xD5}), jolof::kRxError, 2, "0x5D in the preamble");
  expect_fate(burst_of({0x55, 0x55, 0xD5}, 1), jolof::kRxError, 2, "rx_er on a preamble byte");
  expect_fate(burst_of({0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55}), jolof::kRxError, 2,
              "preamble without its sfd");
}

void frames_in_bursts() {
  std::vector<uint8_t> frame = good_frame(64);
  for (int preamble : {0, 1, 7, 15}) {
    jolof::MacBurst mac = jolof::mac_receive(burst_of(with_preamble(preamble, frame)));
    expect(mac.sfd && mac.frame.bytes == frame && !mac.frame.fcs_error && !mac.frame.rx_error,
           "64-byte frame after " + std::to_string(preamble) + " preamble bytes");
    expect_equal(uint64_t(mac.words), 17, "64-byte frame words");
  }
  jolof::LaneDecision decision = jolof::lane_intake(jolof::mac_receive(burst_of(with_preamble(0, frame))).frame,
                                                    jolof::LaneConfig{});
  expect(decision.intake == jolof::Intake::kProbe, "64-byte frame probes");

  for (int length : {5, 6, 7, 8, 9, 63}) {
    std::vector<RxByte> burst = burst_of(with_preamble(0, good_frame(length)));
    expect_fate(burst, jolof::kRunt, 1 + (length + 3) / 4, "good runt of " + std::to_string(length));
  }
  std::vector<uint8_t> bad = good_frame(64);
  bad[10] ^= 0x40;
  expect_fate(burst_of(with_preamble(7, bad)), jolof::kFcsError, 17, "bad fcs");
  expect_fate(burst_of(with_preamble(7, bad), 20), jolof::kRxError, 17, "bad fcs and rx_er");
  expect_fate(burst_of(with_preamble(7, frame), 7 + 1 + 63), jolof::kRxError, 17, "rx_er on the last byte");
  expect_fate(burst_of(with_preamble(2, frame), 2), jolof::kRxError, 2, "rx_er on the sfd");
  expect_fate(burst_of(with_preamble(0, good_frame(2001))), jolof::kOversize, 1 + 501, "oversize");
}

// a burst of L bytes and its idle byte take L + 1 edges, in which a burst of
// one byte writes one word and every longer burst at most two words in three
void word_rates() {
  for (int length = 1; length <= 80; ++length) {
    std::vector<std::vector<uint8_t>> forms(4);
    for (int i = 0; i < length; ++i) {
      forms[0].push_back(i == 0 ? 0xD5 : uint8_t(i));
      forms[1].push_back(i + 1 < length ? 0x55 : 0xD5);
      forms[2].push_back(0x55);
      forms[3].push_back(uint8_t(0x3C + i));
    }
    for (const auto &bytes : forms) {
      int words = jolof::mac_receive(burst_of(bytes)).words;
      std::string name = "burst of " + std::to_string(length) + " bytes from " + check::hex(bytes[0]);
      if (length == 1)
        expect_equal(uint64_t(words), 1, name + ": words");
      else
        expect(3 * words <= 2 * (length + 1), name + ": " + std::to_string(words) + " words in " +
                                                  std::to_string(length + 1) + " edges");
    }
  }
}

}  // namespace

int main() {
  single_bytes();
  short_bursts();
  frames_in_bursts();
  word_rates();
  return check::finish("burst_test");
}
