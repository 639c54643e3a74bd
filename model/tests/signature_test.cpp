#include <algorithm>
#include <string>
#include <utility>
#include <vector>

#include "check.hpp"
#include "frames.hpp"
#include "jolof/model.hpp"

using check::expect;
using check::expect_equal;
using jolof::L3;

namespace {

constexpr uint8_t kMac = jolof::kMaskMac;
constexpr uint8_t kVlan = jolof::kMaskVlan;
constexpr uint8_t kTtl = jolof::kMaskTtl;
constexpr uint8_t kTos = jolof::kMaskTos;
constexpr uint8_t kChecksum = jolof::kMaskChecksum;
constexpr uint8_t kAll = 0x1F;

enum class Kind { kIpv4, kIpv4Options, kIpv6, kArp, kLocal };
enum class Size { kFull, kPadded, kTrailing };

struct Case {
  std::string name;
  std::vector<uint16_t> tpids;
  std::vector<uint8_t> frame;
  int tags = 0;
  int l3_offset = 0;
  L3 l3 = L3::kOther;
  int content_end = 0;
  int hashed_end = 0;
  Size size = Size::kFull;
};

std::string hex16(uint16_t value) {
  char text[8];
  std::snprintf(text, sizeof text, "%04x", value);
  return text;
}

std::string mask_name(uint8_t mask) { return "mask " + check::hex(mask); }

Case make_case(const std::vector<uint16_t> &tpids, Kind kind, Size size, uint8_t pad = 0x00) {
  Case c;
  c.tpids = tpids;
  c.size = size;
  c.tags = int(std::min<size_t>(tpids.size(), 2));
  c.l3_offset = 14 + 4 * c.tags;
  bool full = size == Size::kFull;

  uint16_t ethertype = 0;
  std::vector<uint8_t> body;
  L3 l3 = L3::kOther;
  int ip_length = 0;
  std::string kind_name;
  switch (kind) {
    case Kind::kIpv4: {
      frames::Ipv4Fields fields;
      fields.total_length = full ? 60 : 28;
      body = frames::ipv4_packet(fields, fields.total_length);
      ethertype = frames::kIpv4;
      l3 = L3::kIpv4;
      ip_length = fields.total_length;
      kind_name = "ipv4";
      break;
    }
    case Kind::kIpv4Options: {
      frames::Ipv4Fields fields;
      fields.ihl = 7;
      fields.total_length = full ? 68 : 36;
      body = frames::ipv4_packet(fields, fields.total_length);
      ethertype = frames::kIpv4;
      l3 = L3::kIpv4;
      ip_length = fields.total_length;
      kind_name = "ipv4 options";
      break;
    }
    case Kind::kIpv6: {
      frames::Ipv6Fields fields;
      fields.payload_length = full ? 24 : 4;
      body = frames::ipv6_packet(fields, 40 + fields.payload_length);
      ethertype = frames::kIpv6;
      l3 = L3::kIpv6;
      ip_length = 40 + fields.payload_length;
      kind_name = "ipv6";
      break;
    }
    case Kind::kArp:
      body = frames::arp_body();
      if (full) frames::append(body, frames::payload(30, 0x90));
      ethertype = frames::kArp;
      kind_name = "arp";
      break;
    case Kind::kLocal:
      body = frames::payload(full ? 64 : 20, 0x77);
      ethertype = frames::kLocal;
      kind_name = "local ethertype";
      break;
  }

  std::vector<uint8_t> header = frames::ethernet_header(tpids, ethertype);
  int content = int(header.size() + body.size());
  int frame_size = content;
  if (size == Size::kPadded) frame_size = std::max(60 + 4 * c.tags, content);
  if (size == Size::kTrailing) frame_size = 100;
  c.frame = frames::frame(header, body, frame_size, pad);
  c.content_end = content;

  // a third tpid is the ethertype, so nothing behind it is ip
  c.l3 = tpids.size() <= 2 ? l3 : L3::kOther;
  c.hashed_end = frame_size;
  if (c.l3 != L3::kOther && size == Size::kPadded) c.hashed_end = c.l3_offset + ip_length;

  std::string tag_names;
  for (uint16_t tpid : tpids) tag_names += (tag_names.empty() ? "" : ",") + hex16(tpid);
  c.name = "tags [" + tag_names + "] " + kind_name +
           (size == Size::kFull ? " full" : size == Size::kPadded ? " padded" : " trailing") +
           " (" + std::to_string(frame_size) + " bytes)";
  return c;
}

// the hashed stream worked out from where the case put its fields
std::vector<uint8_t> expected_stream(const Case &c, uint8_t mask) {
  std::vector<uint8_t> bytes(c.frame.begin(), c.frame.begin() + c.hashed_end);
  int l = c.l3_offset;
  auto clear_bits = [&](int index, uint8_t bits) {
    if (index < c.hashed_end) bytes[index] &= uint8_t(~bits);
  };

  if (mask & kMac)
    for (int i = 0; i < 12; i++) bytes[i] = 0;
  if (c.l3 == L3::kIpv4) {
    if (mask & kTtl) clear_bits(l + 8, 0xFF);
    if (mask & kTos) clear_bits(l + 1, 0xFF);
    if (mask & kChecksum) {
      clear_bits(l + 10, 0xFF);
      clear_bits(l + 11, 0xFF);
    }
  }
  if (c.l3 == L3::kIpv6) {
    if (mask & kTtl) clear_bits(l + 7, 0xFF);
    if (mask & kTos) {
      clear_bits(l, 0x0F);
      clear_bits(l + 1, 0xF0);
    }
  }
  if (mask & kVlan) bytes.erase(bytes.begin() + 12, bytes.begin() + 12 + 4 * c.tags);
  return bytes;
}

std::vector<uint8_t> flipped(std::vector<uint8_t> frame, const std::vector<std::pair<int, uint8_t>> &changes) {
  for (const auto &[index, bits] : changes) frame[index] ^= bits;
  return frame;
}

void expect_pair(const std::vector<uint8_t> &first, const std::vector<uint8_t> &second, uint8_t mask,
                 bool same, const std::string &what) {
  uint64_t first_signature = jolof::signature(first, mask);
  uint64_t second_signature = jolof::signature(second, mask);
  std::string text = what + ", " + mask_name(mask) + ": signatures " + check::hex(first_signature) +
                     " and " + check::hex(second_signature);
  expect((first_signature == second_signature) == same, text + (same ? " must match" : " must differ"));
}

std::vector<std::vector<uint16_t>> tag_configurations() {
  const std::vector<uint16_t> tpids = {0x8100, 0x88A8, 0x9100};
  std::vector<std::vector<uint16_t>> configurations = {{}};
  for (uint16_t outer : tpids) configurations.push_back({outer});
  for (uint16_t outer : tpids)
    for (uint16_t inner : tpids) configurations.push_back({outer, inner});
  configurations.push_back({0x88A8, 0x8100, 0x8100});
  configurations.push_back({0x8100, 0x9100, 0x88A8});
  return configurations;
}

std::vector<Case> all_cases() {
  std::vector<Case> cases;
  for (const auto &tpids : tag_configurations())
    for (Kind kind : {Kind::kIpv4, Kind::kIpv4Options, Kind::kIpv6, Kind::kArp, Kind::kLocal})
      for (Size size : {Size::kFull, Size::kPadded, Size::kTrailing})
        cases.push_back(make_case(tpids, kind, size));
  return cases;
}

void stream_grid(const std::vector<Case> &cases) {
  for (const Case &c : cases) {
    for (int mask = 0; mask < 32; mask++) {
      std::vector<uint8_t> expected = expected_stream(c, uint8_t(mask));
      std::string what = c.name + ", " + mask_name(uint8_t(mask));
      expect_equal(jolof::hashed_bytes(c.frame, uint8_t(mask)), expected, "hashed_bytes " + what);
      expect_equal(jolof::signature(c.frame, uint8_t(mask)), check::reference_signature(expected),
                   "signature " + what);
    }
  }
}

void field_pairs(const std::vector<Case> &cases) {
  for (const Case &c : cases) {
    int l = c.l3_offset;
    bool ipv4 = c.l3 == L3::kIpv4;
    bool ipv6 = c.l3 == L3::kIpv6;

    std::vector<std::pair<int, uint8_t>> addresses;
    for (int i = 0; i < 12; i++) addresses.push_back({i, uint8_t(0x5A + i)});
    auto address_copy = flipped(c.frame, addresses);

    auto ttl_copy = flipped(c.frame, {{ipv6 ? l + 7 : l + 8, 0x3F}});
    auto tos_copy = ipv6 ? flipped(c.frame, {{l, 0x0F}, {l + 1, 0xF0}}) : flipped(c.frame, {{l + 1, 0xFF}});
    auto checksum_copy = flipped(c.frame, {{l + 10, 0xFF}, {l + 11, 0x01}});

    std::vector<std::vector<std::pair<int, uint8_t>>> unmasked;
    if (ipv4) unmasked = {{{l, 0x10}}, {{l + 4, 0x01}}, {{l + 9, 0x02}}, {{l + 12, 0x80}}, {{l + 19, 0x01}}};
    else if (ipv6) unmasked = {{{l, 0xF0}}, {{l + 1, 0x0F}}, {{l + 6, 0x01}}, {{l + 8, 0x01}}, {{l + 39, 0x01}}};
    else unmasked = {{{l, 0x01}}, {{l + 1, 0x01}}, {{l + 7, 0x01}}, {{l + 8, 0x01}}, {{l + 10, 0x01}}, {{l + 11, 0x01}}};
    unmasked.push_back({{c.hashed_end - 1, 0x01}});

    for (int value = 0; value < 32; value++) {
      uint8_t mask = uint8_t(value);
      expect_pair(c.frame, address_copy, mask, mask & kMac, c.name + ", addresses differ");
      expect_pair(c.frame, ttl_copy, mask, c.l3 != L3::kOther && (mask & kTtl), c.name + ", ttl differs");
      expect_pair(c.frame, tos_copy, mask, c.l3 != L3::kOther && (mask & kTos), c.name + ", tos differs");
      expect_pair(c.frame, checksum_copy, mask, ipv4 && (mask & kChecksum), c.name + ", checksum bytes differ");
      expect_pair(c.frame, std::vector<uint8_t>(c.frame), mask, true, c.name + ", identical copy");
      for (size_t i = 0; i < unmasked.size(); i++)
        expect_pair(c.frame, flipped(c.frame, unmasked[i]), mask, false,
                    c.name + ", unmasked byte " + std::to_string(unmasked[i][0].first) + " differs");
    }

    if (c.tags > 0) {
      std::vector<std::pair<int, uint8_t>> tci = {{14, 0x20}, {15, 0x07}};
      if (c.tags == 2) tci.insert(tci.end(), {{18, 0xE0}, {19, 0x01}});
      auto tci_copy = flipped(c.frame, tci);

      auto tpid_copy = c.frame;
      tpid_copy[12] = tpid_copy[12] == 0x81 ? 0x91 : 0x81;
      tpid_copy[13] = 0x00;
      if (c.tags == 2) {
        tpid_copy[16] = 0x88;
        tpid_copy[17] = 0xA8;
        if (c.frame[16] == 0x88) tpid_copy[16] = 0x91, tpid_copy[17] = 0x00;
      }

      auto untagged_copy = c.frame;
      untagged_copy.erase(untagged_copy.begin() + 12, untagged_copy.begin() + 12 + 4 * c.tags);

      for (int value = 0; value < 32; value++) {
        uint8_t mask = uint8_t(value);
        expect_pair(c.frame, tci_copy, mask, mask & kVlan, c.name + ", tag control differs");
        expect_pair(c.frame, tpid_copy, mask, mask & kVlan, c.name + ", tag tpid differs");
        // removing tags from a three-tpid frame would make its third tpid a tag
        if (c.tpids.size() <= 2)
          expect_pair(c.frame, untagged_copy, mask, mask & kVlan, c.name + ", copy without tags");
      }
    }

    if (c.content_end < int(c.frame.size())) {
      std::vector<std::pair<int, uint8_t>> padding;
      for (int i = c.content_end; i < int(c.frame.size()); i++) padding.push_back({i, 0xA5});
      bool skipped = c.hashed_end < int(c.frame.size());
      for (int value = 0; value < 32; value++)
        expect_pair(c.frame, flipped(c.frame, padding), uint8_t(value), skipped,
                    c.name + ", padding differs");
    }
  }
}

void literal_frames() {
  // untagged ipv4 udp, 42 bytes padded with 0xee to 60
  std::vector<uint8_t> ipv4 = {
      0x00, 0x1b, 0x21, 0x3c, 0x4d, 0x5e, 0x02, 0x00, 0x5e, 0x10, 0x20, 0x30, 0x08, 0x00,
      0x45, 0xb8, 0x00, 0x1c, 0x1c, 0x46, 0x40, 0x00, 0x40, 0x11, 0xbe, 0xef,
      0xc0, 0xa8, 0x01, 0x0a, 0x0a, 0x00, 0x00, 0x07,
      0x04, 0xd2, 0x16, 0x2e, 0x00, 0x08, 0x00, 0x00,
      0xee, 0xee, 0xee, 0xee, 0xee, 0xee, 0xee, 0xee, 0xee,
      0xee, 0xee, 0xee, 0xee, 0xee, 0xee, 0xee, 0xee, 0xee};
  std::vector<uint8_t> ipv4_all = {
      0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x08, 0x00,
      0x45, 0x00, 0x00, 0x1c, 0x1c, 0x46, 0x40, 0x00, 0x00, 0x11, 0x00, 0x00,
      0xc0, 0xa8, 0x01, 0x0a, 0x0a, 0x00, 0x00, 0x07,
      0x04, 0xd2, 0x16, 0x2e, 0x00, 0x08, 0x00, 0x00};
  std::vector<uint8_t> ipv4_all_stream = ipv4_all;
  frames::append(ipv4_all_stream, {0x00, 0x00, 0x00, 0x00, 0x00, 0x2a});
  expect_equal(ipv4.size(), 60, "literal ipv4 frame size");
  expect_equal(jolof::hashed_bytes(ipv4, kAll), ipv4_all, "literal ipv4, every mask");
  expect_equal(jolof::signature(ipv4, kAll), check::reference_crc(ipv4_all_stream),
               "literal ipv4 signature, every mask");
  std::vector<uint8_t> ipv4_none(ipv4.begin(), ipv4.begin() + 42);
  expect_equal(jolof::hashed_bytes(ipv4, 0), ipv4_none, "literal ipv4, no mask");

  // 802.1ad outer and 802.1q inner tag, ipv6 with no payload, padded with 0x55 to 68
  std::vector<uint8_t> ipv6 = {
      0x00, 0x1b, 0x21, 0x3c, 0x4d, 0x5e, 0x02, 0x00, 0x5e, 0x10, 0x20, 0x30,
      0x88, 0xa8, 0x00, 0x0a, 0x81, 0x00, 0x20, 0x64, 0x86, 0xdd,
      0x6b, 0x81, 0x23, 0x45, 0x00, 0x00, 0x3b, 0x40,
      0x20, 0x01, 0x0d, 0xb8, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x01,
      0x20, 0x01, 0x0d, 0xb8, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x02,
      0x55, 0x55, 0x55, 0x55, 0x55, 0x55};
  std::vector<uint8_t> ipv6_masked = {
      0x00, 0x1b, 0x21, 0x3c, 0x4d, 0x5e, 0x02, 0x00, 0x5e, 0x10, 0x20, 0x30, 0x86, 0xdd,
      0x60, 0x01, 0x23, 0x45, 0x00, 0x00, 0x3b, 0x00,
      0x20, 0x01, 0x0d, 0xb8, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x01,
      0x20, 0x01, 0x0d, 0xb8, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x02};
  std::vector<uint8_t> ipv6_stream = ipv6_masked;
  frames::append(ipv6_stream, {0x00, 0x00, 0x00, 0x00, 0x00, 0x36});
  expect_equal(ipv6.size(), 68, "literal ipv6 frame size");
  expect_equal(jolof::hashed_bytes(ipv6, kVlan | kTtl | kTos), ipv6_masked, "literal ipv6, tags ttl tos");
  expect_equal(jolof::signature(ipv6, kVlan | kTtl | kTos), check::reference_crc(ipv6_stream),
               "literal ipv6 signature, tags ttl tos");
  std::vector<uint8_t> ipv6_none(ipv6.begin(), ipv6.begin() + 62);
  expect_equal(jolof::hashed_bytes(ipv6, 0), ipv6_none, "literal ipv6, no mask");

  // three 802.1q tpids: the third is the ethertype, so the ipv4 behind it is not masked
  std::vector<uint8_t> triple = {
      0x00, 0x1b, 0x21, 0x3c, 0x4d, 0x5e, 0x02, 0x00, 0x5e, 0x10, 0x20, 0x30,
      0x81, 0x00, 0x00, 0x01, 0x81, 0x00, 0x00, 0x02, 0x81, 0x00, 0x00, 0x03, 0x08, 0x00,
      0x45, 0xb8, 0x00, 0x1c, 0x1c, 0x46, 0x40, 0x00, 0x40, 0x11, 0xbe, 0xef,
      0xc0, 0xa8, 0x01, 0x0a, 0x0a, 0x00, 0x00, 0x07,
      0x04, 0xd2, 0x16, 0x2e, 0x00, 0x08, 0x00, 0x00,
      0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00};
  std::vector<uint8_t> triple_all = {
      0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00,
      0x81, 0x00, 0x00, 0x03, 0x08, 0x00,
      0x45, 0xb8, 0x00, 0x1c, 0x1c, 0x46, 0x40, 0x00, 0x40, 0x11, 0xbe, 0xef,
      0xc0, 0xa8, 0x01, 0x0a, 0x0a, 0x00, 0x00, 0x07,
      0x04, 0xd2, 0x16, 0x2e, 0x00, 0x08, 0x00, 0x00,
      0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00};
  std::vector<uint8_t> triple_stream = triple_all;
  frames::append(triple_stream, {0x00, 0x00, 0x00, 0x3c});
  expect_equal(triple.size(), 68, "literal three-tpid frame size");
  expect_equal(jolof::hashed_bytes(triple, kAll), triple_all, "literal three-tpid frame, every mask");
  expect_equal(jolof::signature(triple, kAll), check::reference_crc(triple_stream),
               "literal three-tpid signature, every mask");
}

std::vector<uint8_t> ipv4_frame(const std::vector<uint16_t> &tpids, const frames::Ipv4Fields &fields,
                                size_t frame_size, uint8_t pad, size_t packet_size = 0) {
  if (packet_size == 0) packet_size = std::max<size_t>(20, fields.total_length);
  return frames::frame(frames::ethernet_header(tpids, frames::kIpv4),
                       frames::ipv4_packet(fields, packet_size), frame_size, pad);
}

std::vector<uint8_t> ipv6_frame(const std::vector<uint16_t> &tpids, const frames::Ipv6Fields &fields,
                                size_t frame_size, uint8_t pad, size_t packet_size) {
  return frames::frame(frames::ethernet_header(tpids, frames::kIpv6),
                       frames::ipv6_packet(fields, packet_size), frame_size, pad);
}

void padding_rules() {
  const std::vector<std::vector<uint16_t>> tag_sets = {{}, {0x9100}, {0x88A8, 0x8100}};
  for (const auto &tpids : tag_sets) {
    int tags = int(tpids.size());
    int limit = 60 + 4 * tags;
    std::string name = std::to_string(tags) + " tags";
    frames::Ipv4Fields fields;
    fields.total_length = 28;
    int ip_end = 14 + 4 * tags + 28;

    for (int value : {0, int(kAll)}) {
      uint8_t mask = uint8_t(value);
      int removed = (mask & kVlan) ? 4 * tags : 0;
      auto zeros = ipv4_frame(tpids, fields, limit, 0x00);
      auto ones = ipv4_frame(tpids, fields, limit, 0xFF);
      expect_pair(zeros, ones, mask, true, name + ", short ipv4 padded to " + std::to_string(limit));
      expect_equal(jolof::hashed_bytes(zeros, mask).size(), ip_end - removed,
                   name + ", short ipv4 hashed length at " + std::to_string(limit) + ", " + mask_name(mask));

      auto long_zeros = ipv4_frame(tpids, fields, limit + 1, 0x00);
      auto long_ones = ipv4_frame(tpids, fields, limit + 1, 0xFF);
      expect_pair(long_zeros, long_ones, mask, false, name + ", short ipv4 padded to " + std::to_string(limit + 1));
      expect_equal(jolof::hashed_bytes(long_zeros, mask).size(), limit + 1 - removed,
                   name + ", hashed length at " + std::to_string(limit + 1) + ", " + mask_name(mask));

      // the same packet with more padding is a different stream
      expect_pair(zeros, long_zeros, mask, false, name + ", padded to the limit and one past it");

      auto last_padding = ipv4_frame(tpids, fields, 64 + 4 * tags, 0x00);
      last_padding.back() = 0x01;
      expect_pair(ipv4_frame(tpids, fields, 64 + 4 * tags, 0x00), last_padding, mask, false,
                  name + ", last byte of padding past the limit");

      // an ip packet that ends exactly at the frame end
      frames::Ipv4Fields exact = fields;
      exact.total_length = uint16_t(limit - 14 - 4 * tags);
      auto whole = ipv4_frame(tpids, exact, limit, 0x00);
      expect_equal(jolof::hashed_bytes(whole, mask).size(), limit - removed,
                   name + ", ipv4 ending at the frame end, " + mask_name(mask));

      frames::Ipv6Fields six;
      six.payload_length = 5;
      auto six_zeros = ipv6_frame(tpids, six, limit, 0x00, 45);
      auto six_ones = ipv6_frame(tpids, six, limit, 0xFF, 45);
      expect_pair(six_zeros, six_ones, mask, true, name + ", short ipv6 one byte of padding");
      expect_equal(jolof::hashed_bytes(six_zeros, mask).size(), limit - 1 - removed,
                   name + ", short ipv6 hashed length, " + mask_name(mask));
      auto six_long_zeros = ipv6_frame(tpids, six, limit + 1, 0x00, 45);
      auto six_long_ones = ipv6_frame(tpids, six, limit + 1, 0xFF, 45);
      expect_pair(six_long_zeros, six_long_ones, mask, false, name + ", short ipv6 past the limit");
    }
  }

  // one tag but a frame of the untagged limit plus four is still within its limit
  frames::Ipv4Fields fields;
  fields.total_length = 28;
  auto tagged = ipv4_frame({0x8100}, fields, 64, 0x00);
  auto untagged = ipv4_frame({}, fields, 60, 0x33);
  expect_pair(tagged, untagged, kVlan, true, "tagged 64 and untagged 60, tags masked");
  expect_pair(tagged, untagged, 0, false, "tagged 64 and untagged 60, tags hashed");
  auto tagged_long = ipv4_frame({0x8100}, fields, 65, 0x00);
  auto untagged_long = ipv4_frame({}, fields, 61, 0x00);
  expect_pair(tagged_long, untagged_long, kVlan, true, "tagged 65 and untagged 61, both hashed whole");
}

void malformed_lengths() {
  struct Malformed {
    std::string name;
    uint8_t ihl;
    uint16_t total_length;
  };
  const std::vector<Malformed> headers = {
      {"total length 20", 5, 20},     {"total length 0", 5, 0},     {"ihl 4", 4, 20},
      {"ihl 4, total length 0", 4, 0}, {"ihl 0", 0, 486},           {"ihl 6, total length 22", 6, 22},
      {"total length 19", 5, 19},     {"total length 485", 5, 485}};

  for (const auto &tpids : std::vector<std::vector<uint16_t>>{{}, {0x8100}, {0x88A8, 0x8100}}) {
    std::string tag_name = std::to_string(tpids.size()) + " tags, ";
    for (const Malformed &header : headers) {
      frames::Ipv4Fields fields;
      fields.ihl = header.ihl;
      fields.total_length = header.total_length;
      size_t packet_size = 500 - 14 - 4 * tpids.size();
      auto first = ipv4_frame(tpids, fields, 500, 0x00, packet_size);
      auto second = first;
      second[400] ^= 0x01;
      auto third = first;
      third[499] ^= 0x80;
      for (int value : {0, int(kAll)}) {
        uint8_t mask = uint8_t(value);
        size_t expected_size = (mask & kVlan) ? 500 - 4 * tpids.size() : 500;
        expect_pair(first, second, mask, false, tag_name + "500-byte ipv4 " + header.name + ", byte 400");
        expect_pair(first, third, mask, false, tag_name + "500-byte ipv4 " + header.name + ", last byte");
        expect_equal(jolof::hashed_bytes(first, mask).size(), expected_size,
                     tag_name + "500-byte ipv4 " + header.name + " hashed length, " + mask_name(mask));
      }
    }

    frames::Ipv6Fields six;
    six.payload_length = 10;
    auto first = ipv6_frame(tpids, six, 500, 0x00, 500 - 14 - 4 * tpids.size());
    auto second = first;
    second[450] ^= 0x04;
    for (int value : {0, int(kAll)}) {
      size_t expected_size = (value & kVlan) ? 500 - 4 * tpids.size() : 500;
      expect_pair(first, second, uint8_t(value), false, tag_name + "500-byte ipv6 with payload length 10");
      expect_equal(jolof::hashed_bytes(first, uint8_t(value)).size(), expected_size,
                   tag_name + "500-byte ipv6 with payload length 10 hashed length");
    }
  }

  // short frames whose length field is bad or points past the end
  const std::vector<Malformed> short_headers = {
      {"total length 100", 5, 100}, {"total length 47", 5, 47}, {"total length 10", 5, 10},
      {"ihl 4", 4, 20},             {"ihl 6, total length 22", 6, 22}, {"total length 0", 5, 0}};
  for (const Malformed &header : short_headers) {
    frames::Ipv4Fields fields;
    fields.ihl = header.ihl;
    fields.total_length = header.total_length;
    auto zeros = ipv4_frame({}, fields, 60, 0x00, 28);
    auto ones = ipv4_frame({}, fields, 60, 0xFF, 28);
    expect_pair(zeros, ones, kAll, false, "60-byte ipv4 " + header.name + ", padding differs");
    expect_equal(jolof::hashed_bytes(zeros, 0).size(), 60, "60-byte ipv4 " + header.name + " hashed length");
  }

  frames::Ipv6Fields beyond;
  beyond.payload_length = 7;
  auto zeros = ipv6_frame({}, beyond, 60, 0x00, 44);
  auto ones = ipv6_frame({}, beyond, 60, 0xFF, 44);
  expect_pair(zeros, ones, kAll, false, "60-byte ipv6 ending past the frame, padding differs");
  expect_equal(jolof::hashed_bytes(zeros, 0).size(), 60, "60-byte ipv6 ending past the frame hashed length");
}

void mask_edges() {
  // ipv4 masks follow the ethertype, not the version nibble
  frames::Ipv4Fields fields;
  fields.version = 6;
  fields.total_length = 46;
  auto frame = ipv4_frame({}, fields, 60, 0x00);
  std::vector<uint8_t> expected(frame.begin(), frame.end());
  expected[15] = 0;
  expected[22] = 0;
  expected[24] = 0;
  expected[25] = 0;
  expect_equal(jolof::hashed_bytes(frame, kTtl | kTos | kChecksum), expected,
               "ipv4 ethertype with version nibble 6, ip masks");

  // an ipv6 ethertype with a version nibble of 4 still gets the ipv6 masks
  frames::Ipv6Fields six;
  six.payload_length = 6;
  auto six_frame = ipv6_frame({}, six, 60, 0x00, 46);
  six_frame[14] = uint8_t(0x40 | (six_frame[14] & 0x0F));
  std::vector<uint8_t> six_expected = six_frame;
  six_expected[14] &= 0xF0;
  six_expected[15] &= 0x0F;
  six_expected[21] = 0;
  expect_equal(jolof::hashed_bytes(six_frame, kTtl | kTos | kChecksum), six_expected,
               "ipv6 ethertype with version nibble 4, ip masks");

  // a bad length field changes what is hashed, not where the fields are
  frames::Ipv4Fields bad;
  bad.ihl = 4;
  bad.total_length = 46;
  auto bad_frame = ipv4_frame({0x8100}, bad, 64, 0x00, 46);
  std::vector<uint8_t> bad_expected(bad_frame.begin(), bad_frame.end());
  bad_expected[19] = 0;
  bad_expected[26] = 0;
  bad_expected[28] = 0;
  bad_expected[29] = 0;
  expect_equal(jolof::hashed_bytes(bad_frame, kTtl | kTos | kChecksum), bad_expected,
               "one tag, ipv4 with ihl 4, ip masks");

  // fields past the end of a runt are left alone
  frames::Ipv4Fields runt_fields;
  runt_fields.total_length = 0;
  auto runt = ipv4_frame({0x8100, 0x8100}, runt_fields, 32, 0x00, 10);
  std::vector<uint8_t> runt_expected(runt.begin() + 20, runt.end());
  runt_expected.insert(runt_expected.begin(), 12, 0x00);
  runt_expected[12 + 2 + 1] = 0;
  runt_expected[12 + 2 + 8] = 0;
  expect_equal(runt.size(), 32, "runt size");
  expect_equal(jolof::hashed_bytes(runt, kAll), runt_expected, "32-byte double-tagged runt, every mask");
}

// lengths above one byte reach every byte of the closing word
void long_frames() {
  for (const auto &tpids : std::vector<std::vector<uint16_t>>{{}, {0x88A8, 0x8100}}) {
    int l = 14 + 4 * int(tpids.size());
    for (int size : {255, 256, 257, 500, 1514, 1996}) {
      frames::Ipv4Fields fields;
      fields.total_length = uint16_t(size - l);
      auto frame = ipv4_frame(tpids, fields, size, 0x00);
      std::string name = std::to_string(tpids.size()) + " tags, " + std::to_string(size) + "-byte ipv4";

      expect_equal(jolof::hashed_bytes(frame, 0), frame, name + ", no mask");
      expect_equal(jolof::signature(frame, 0), check::reference_signature(frame), name + " signature, no mask");

      std::vector<uint8_t> expected = frame;
      for (int i = 0; i < 12; i++) expected[i] = 0;
      expected[l + 1] = 0;
      expected[l + 8] = 0;
      expected[l + 10] = 0;
      expected[l + 11] = 0;
      expected.erase(expected.begin() + 12, expected.begin() + l - 2);
      expect_equal(jolof::hashed_bytes(frame, kAll), expected, name + ", every mask");
      expect_equal(jolof::signature(frame, kAll), check::reference_signature(expected),
                   name + " signature, every mask");
    }
  }
}

}  // namespace

int main() {
  std::vector<Case> cases = all_cases();
  stream_grid(cases);
  field_pairs(cases);
  literal_frames();
  padding_rules();
  malformed_lengths();
  mask_edges();
  long_frames();
  return check::finish("signature_test");
}
