#include <string>
#include <vector>

#include "check.hpp"
#include "frames.hpp"
#include "jolof/model.hpp"

using check::expect;
using check::expect_equal;
using jolof::L3;

namespace {

struct Expected {
  int tags;
  int l3_offset;
  L3 l3;
  bool ip_length_valid;
  int ip_end;  // checked only when valid
  int hashed_end;
};

const char *l3_name(L3 l3) {
  return l3 == L3::kIpv4 ? "ipv4" : l3 == L3::kIpv6 ? "ipv6" : "other";
}

void expect_parse(const std::vector<uint8_t> &frame, const Expected &expected, const std::string &name) {
  jolof::ParsedFrame parsed = jolof::parse(frame);
  std::string what = name + " (" + std::to_string(frame.size()) + " bytes)";
  expect_equal(parsed.tags, expected.tags, what + ": tags");
  expect_equal(parsed.l3_offset, expected.l3_offset, what + ": l3_offset");
  expect(parsed.l3 == expected.l3,
         what + ": l3 is " + l3_name(parsed.l3) + ", expected " + l3_name(expected.l3));
  expect(parsed.ip_length_valid == expected.ip_length_valid,
         what + ": ip_length_valid is " + std::to_string(parsed.ip_length_valid));
  if (expected.ip_length_valid) expect_equal(parsed.ip_end, expected.ip_end, what + ": ip_end");
  expect_equal(parsed.hashed_end, expected.hashed_end, what + ": hashed_end");
}

std::vector<uint8_t> ipv4_frame(const std::vector<uint16_t> &tpids, uint8_t ihl, uint16_t total_length,
                                size_t packet_size, size_t frame_size) {
  frames::Ipv4Fields fields;
  fields.ihl = ihl;
  fields.total_length = total_length;
  return frames::frame(frames::ethernet_header(tpids, frames::kIpv4), frames::ipv4_packet(fields, packet_size),
                       frame_size, 0x00);
}

std::vector<uint8_t> ipv6_frame(const std::vector<uint16_t> &tpids, uint16_t payload_length,
                                size_t packet_size, size_t frame_size) {
  frames::Ipv6Fields fields;
  fields.payload_length = payload_length;
  return frames::frame(frames::ethernet_header(tpids, frames::kIpv6), frames::ipv6_packet(fields, packet_size),
                       frame_size, 0x00);
}

void ipv4_cases() {
  expect_parse(ipv4_frame({}, 5, 46, 46, 60), {0, 14, L3::kIpv4, true, 60, 60}, "ipv4 filling the frame");
  expect_parse(ipv4_frame({}, 5, 28, 28, 60), {0, 14, L3::kIpv4, true, 42, 42}, "ipv4 padded to 60");
  expect_parse(ipv4_frame({}, 5, 28, 28, 61), {0, 14, L3::kIpv4, true, 42, 61}, "ipv4 padded to 61");
  expect_parse(ipv4_frame({}, 5, 28, 28, 64), {0, 14, L3::kIpv4, true, 42, 64}, "ipv4 padded to 64");
  expect_parse(ipv4_frame({0x8100}, 5, 28, 28, 64), {1, 18, L3::kIpv4, true, 46, 46}, "8100 tag, ipv4 padded to 64");
  expect_parse(ipv4_frame({0x88A8}, 5, 28, 28, 64), {1, 18, L3::kIpv4, true, 46, 46}, "88a8 tag, ipv4 padded to 64");
  expect_parse(ipv4_frame({0x9100}, 5, 28, 28, 64), {1, 18, L3::kIpv4, true, 46, 46}, "9100 tag, ipv4 padded to 64");
  expect_parse(ipv4_frame({0x9100}, 5, 28, 28, 65), {1, 18, L3::kIpv4, true, 46, 65}, "9100 tag, ipv4 padded to 65");
  expect_parse(ipv4_frame({0x88A8, 0x8100}, 5, 28, 28, 68), {2, 22, L3::kIpv4, true, 50, 50},
               "88a8 and 8100 tags, ipv4 padded to 68");
  expect_parse(ipv4_frame({0x9100, 0x9100}, 5, 28, 28, 69), {2, 22, L3::kIpv4, true, 50, 69},
               "9100 and 9100 tags, ipv4 padded to 69");
  expect_parse(ipv4_frame({0x8100, 0x88A8}, 5, 46, 46, 68), {2, 22, L3::kIpv4, true, 68, 68},
               "two tags, ipv4 filling 68");
  expect_parse(ipv4_frame({0x8100, 0x8100, 0x8100}, 5, 28, 28, 68), {2, 22, L3::kOther, false, 0, 68},
               "three 8100 tpids, ipv4 behind them");

  expect_parse(ipv4_frame({}, 6, 24, 24, 60), {0, 14, L3::kIpv4, true, 38, 38}, "ipv4 ihl 6, padded");
  expect_parse(ipv4_frame({}, 6, 23, 24, 60), {0, 14, L3::kIpv4, false, 0, 60}, "ipv4 ihl 6, total length 23");
  expect_parse(ipv4_frame({}, 15, 60, 60, 74), {0, 14, L3::kIpv4, true, 74, 74}, "ipv4 ihl 15, total length 60");
  expect_parse(ipv4_frame({}, 15, 59, 60, 74), {0, 14, L3::kIpv4, false, 0, 74}, "ipv4 ihl 15, total length 59");
  expect_parse(ipv4_frame({}, 5, 20, 20, 60), {0, 14, L3::kIpv4, true, 34, 34}, "ipv4 header only, padded");
  expect_parse(ipv4_frame({}, 5, 19, 20, 60), {0, 14, L3::kIpv4, false, 0, 60}, "ipv4 total length 19");
  expect_parse(ipv4_frame({}, 4, 28, 28, 60), {0, 14, L3::kIpv4, false, 0, 60}, "ipv4 ihl 4");
  expect_parse(ipv4_frame({}, 0, 28, 28, 60), {0, 14, L3::kIpv4, false, 0, 60}, "ipv4 ihl 0");
  expect_parse(ipv4_frame({}, 5, 0, 28, 60), {0, 14, L3::kIpv4, false, 0, 60}, "ipv4 total length 0");
  expect_parse(ipv4_frame({}, 5, 100, 46, 60), {0, 14, L3::kIpv4, true, 114, 60}, "ipv4 ending past the frame");
  expect_parse(ipv4_frame({}, 5, 47, 46, 60), {0, 14, L3::kIpv4, true, 61, 60}, "ipv4 ending one past the frame");
  expect_parse(ipv4_frame({}, 5, 20, 486, 500), {0, 14, L3::kIpv4, true, 34, 500}, "500 bytes, total length 20");
  expect_parse(ipv4_frame({}, 5, 0, 486, 500), {0, 14, L3::kIpv4, false, 0, 500}, "500 bytes, total length 0");
  expect_parse(ipv4_frame({}, 3, 486, 486, 500), {0, 14, L3::kIpv4, false, 0, 500}, "500 bytes, ihl 3");
  expect_parse(ipv4_frame({0x88A8, 0x8100}, 5, 20, 478, 500), {2, 22, L3::kIpv4, true, 42, 500},
               "two tags, 500 bytes, total length 20");

  // the total length field sits where a second tpid would be
  expect_parse(ipv4_frame({}, 5, 0x8100, 46, 60), {0, 14, L3::kIpv4, true, 14 + 0x8100, 60},
               "ipv4 with total length 0x8100");

  // the ethertype decides, not the version nibble
  frames::Ipv4Fields fields;
  fields.version = 6;
  fields.total_length = 28;
  auto version_six = frames::frame(frames::ethernet_header({}, frames::kIpv4), frames::ipv4_packet(fields, 28), 60, 0);
  expect_parse(version_six, {0, 14, L3::kIpv4, true, 42, 42}, "ipv4 ethertype, version nibble 6");
}

void ipv6_cases() {
  expect_parse(ipv6_frame({}, 0, 40, 60), {0, 14, L3::kIpv6, true, 54, 54}, "ipv6 no payload, padded to 60");
  expect_parse(ipv6_frame({}, 6, 46, 60), {0, 14, L3::kIpv6, true, 60, 60}, "ipv6 filling 60");
  expect_parse(ipv6_frame({}, 5, 45, 60), {0, 14, L3::kIpv6, true, 59, 59}, "ipv6 one byte of padding");
  expect_parse(ipv6_frame({}, 0, 40, 61), {0, 14, L3::kIpv6, true, 54, 61}, "ipv6 no payload, padded to 61");
  expect_parse(ipv6_frame({0x8100}, 0, 40, 64), {1, 18, L3::kIpv6, true, 58, 58}, "8100 tag, ipv6 padded to 64");
  expect_parse(ipv6_frame({0x9100, 0x88A8}, 2, 42, 68), {2, 22, L3::kIpv6, true, 64, 64},
               "two tags, ipv6 padded to 68");
  expect_parse(ipv6_frame({0x88A8, 0x8100}, 6, 46, 68), {2, 22, L3::kIpv6, true, 68, 68}, "two tags, ipv6 filling 68");
  expect_parse(ipv6_frame({}, 10, 486, 500), {0, 14, L3::kIpv6, true, 64, 500}, "500 bytes, payload length 10");
  expect_parse(ipv6_frame({}, 0xFFFF, 46, 60), {0, 14, L3::kIpv6, true, 14 + 40 + 0xFFFF, 60},
               "ipv6 payload length 65535");
  expect_parse(ipv6_frame({}, 7, 46, 60), {0, 14, L3::kIpv6, true, 61, 60}, "ipv6 ending one past the frame");

  auto version_four = ipv6_frame({}, 0, 40, 60);
  version_four[14] = uint8_t(0x40 | (version_four[14] & 0x0F));
  expect_parse(version_four, {0, 14, L3::kIpv6, true, 54, 54}, "ipv6 ethertype, version nibble 4");
}

void other_cases() {
  auto arp = frames::frame(frames::ethernet_header({}, frames::kArp), frames::arp_body(), 60, 0);
  expect_parse(arp, {0, 14, L3::kOther, false, 0, 60}, "arp");
  auto tagged_arp = frames::frame(frames::ethernet_header({0x8100}, frames::kArp), frames::arp_body(), 64, 0);
  expect_parse(tagged_arp, {1, 18, L3::kOther, false, 0, 64}, "8100 tag, arp");
  auto unknown = frames::frame(frames::ethernet_header({}, 0x88E7), frames::payload(46, 1), 60, 0);
  expect_parse(unknown, {0, 14, L3::kOther, false, 0, 60}, "ethertype 88e7");
  auto qinq_old = frames::frame(frames::ethernet_header({0x8100, 0x8100, 0x9100}, frames::kIpv6),
                                frames::payload(40, 1), 80, 0);
  expect_parse(qinq_old, {2, 22, L3::kOther, false, 0, 80}, "three tpids ending in 9100");
}

// every pairing of tpids and ethertypes in the three tag positions
void tpid_positions() {
  const std::vector<uint16_t> values = {0x8100, 0x88A8, 0x9100, 0x0800, 0x86DD, 0x88E7, 0x8847, 0x8101, 0x9200};
  auto is_tpid = [](uint16_t value) { return value == 0x8100 || value == 0x88A8 || value == 0x9100; };
  for (uint16_t first : values) {
    for (uint16_t second : values) {
      for (uint16_t third : values) {
        std::vector<uint8_t> frame = frames::payload(80, 0x21);
        frame[12] = uint8_t(first >> 8), frame[13] = uint8_t(first);
        frame[16] = uint8_t(second >> 8), frame[17] = uint8_t(second);
        frame[20] = uint8_t(third >> 8), frame[21] = uint8_t(third);
        int tags = is_tpid(first) ? (is_tpid(second) ? 2 : 1) : 0;
        uint16_t ethertype = tags == 0 ? first : tags == 1 ? second : third;
        L3 l3 = ethertype == 0x0800 ? L3::kIpv4 : ethertype == 0x86DD ? L3::kIpv6 : L3::kOther;
        jolof::ParsedFrame parsed = jolof::parse(frame);
        char name[64];
        std::snprintf(name, sizeof name, "tpids %04x %04x %04x", first, second, third);
        expect_equal(parsed.tags, tags, std::string(name) + ": tags");
        expect_equal(parsed.l3_offset, 14 + 4 * tags, std::string(name) + ": l3_offset");
        expect(parsed.l3 == l3, std::string(name) + ": l3 is " + l3_name(parsed.l3) + ", expected " + l3_name(l3));
        if (l3 == L3::kOther) {
          expect(!parsed.ip_length_valid, std::string(name) + ": non-ip length valid");
          expect_equal(parsed.hashed_end, 80, std::string(name) + ": hashed_end");
        }
      }
    }
  }
}

}  // namespace

int main() {
  ipv4_cases();
  ipv6_cases();
  other_cases();
  tpid_positions();
  return check::finish("parse_test");
}
