#include <algorithm>
#include <cstdio>
#include <random>
#include <string>
#include <vector>

#include "check.hpp"
#include "frames.hpp"
#include "jolof/lane.hpp"
#include "jolof/model.hpp"

using check::expect;
using check::expect_equal;
using jolof::Blank;
using jolof::Blanks;
using jolof::L3;

namespace {

constexpr uint8_t kMac = jolof::kMaskMac;
constexpr uint8_t kVlan = jolof::kMaskVlan;
constexpr uint8_t kTtl = jolof::kMaskTtl;
constexpr uint8_t kTos = jolof::kMaskTos;
constexpr uint8_t kChecksum = jolof::kMaskChecksum;
constexpr uint8_t kAll = 0x1F;

// a frame whose layout is known from how it was built
struct Sample {
  std::string name;
  std::vector<uint8_t> frame;
  int tags = 0;
  int layer3 = 14;
  L3 type = L3::kOther;
  int hashed_end = 0;
};

std::string text(const Blank &blank) {
  return std::string(blank.layer3 ? "L + " : "byte ") + std::to_string(blank.offset) + " length " +
         std::to_string(blank.length);
}

std::string text(const Blanks &blanks) { return "A " + text(blanks[0]) + ", B " + text(blanks[1]); }

std::string mask_text(uint8_t mask) { return "mask " + check::hex(mask); }

Blanks pair(const Blank &first, const Blank &second = Blank{}) { return Blanks{first, second}; }

std::vector<uint16_t> tag_set(int tags) {
  if (tags == 0) return {};
  if (tags == 1) return {0x8100};
  return {0x88A8, 0x8100};
}

// never zero, so that every blanked byte shows
std::vector<uint8_t> busy_bytes(size_t size, unsigned seed) {
  std::vector<uint8_t> bytes(size);
  for (size_t i = 0; i < size; i++) bytes[i] = uint8_t(1 + (seed + 37 * i) % 255);
  return bytes;
}

Sample ipv4_sample(int tags, int ip_length, int size, uint8_t pad) {
  Sample sample;
  sample.tags = tags;
  sample.layer3 = 14 + 4 * tags;
  sample.type = L3::kIpv4;
  frames::Ipv4Fields fields;
  fields.total_length = uint16_t(ip_length);
  std::vector<uint8_t> packet = frames::ipv4_packet(fields, 20);
  frames::append(packet, busy_bytes(ip_length - 20, 11));
  sample.frame = frames::frame(frames::ethernet_header(tag_set(tags), frames::kIpv4), packet, size, pad);
  bool padded = size == 60 + 4 * tags && sample.layer3 + ip_length < size;
  sample.hashed_end = padded ? sample.layer3 + ip_length : size;
  sample.name = std::to_string(tags) + " tags, ipv4 of " + std::to_string(ip_length) + " in " +
                std::to_string(size) + " bytes";
  return sample;
}

Sample ipv4_full(int tags, int size) { return ipv4_sample(tags, size - 14 - 4 * tags, size, 0x00); }

Sample ipv6_padded(int tags, uint8_t pad) {
  Sample sample;
  sample.tags = tags;
  sample.layer3 = 14 + 4 * tags;
  sample.type = L3::kIpv6;
  frames::Ipv6Fields fields;
  fields.payload_length = 4;
  sample.frame = frames::frame(frames::ethernet_header(tag_set(tags), frames::kIpv6),
                               frames::ipv6_packet(fields, 44), 60 + 4 * tags, pad);
  sample.hashed_end = sample.layer3 + 44;
  sample.name = std::to_string(tags) + " tags, padded ipv6";
  return sample;
}

Sample local_sample(int tags, int size) {
  Sample sample;
  sample.tags = tags;
  sample.layer3 = 14 + 4 * tags;
  sample.frame = frames::frame(frames::ethernet_header(tag_set(tags), frames::kLocal),
                               busy_bytes(size - sample.layer3, 5), size, 0x00);
  sample.hashed_end = size;
  sample.name = std::to_string(tags) + " tags, local ethertype in " + std::to_string(size) + " bytes";
  return sample;
}

bool blanked(const Blanks &blanks, int layer3, int position) {
  for (const Blank &blank : blanks) {
    int start = blank.layer3 ? layer3 + blank.offset : blank.offset;
    if (blank.length > 0 && position >= start && position < start + blank.length) return true;
  }
  return false;
}

uint8_t kept_bits(const Sample &sample, uint8_t mask, int position) {
  int offset = position - sample.layer3;
  if ((mask & kMac) && position < 12) return 0x00;
  if (sample.type == L3::kIpv4) {
    if ((mask & kTos) && offset == 1) return 0x00;
    if ((mask & kTtl) && offset == 8) return 0x00;
    if ((mask & kChecksum) && (offset == 10 || offset == 11)) return 0x00;
  }
  if (sample.type == L3::kIpv6) {
    if ((mask & kTos) && offset == 0) return 0xF0;
    if ((mask & kTos) && offset == 1) return 0x0F;
    if ((mask & kTtl) && offset == 7) return 0x00;
  }
  return 0xFF;
}

// the stream decided one received position at a time
std::vector<uint8_t> reference_stream(const Sample &sample, uint8_t mask, const Blanks &blanks) {
  std::vector<uint8_t> stream;
  for (int position = 0; position < sample.hashed_end; position++) {
    bool in_tag = position >= 12 && position < 12 + 4 * sample.tags;
    if ((mask & kVlan) && in_tag) continue;
    uint8_t value = sample.frame[position] & kept_bits(sample, mask, position);
    if (blanked(blanks, sample.layer3, position)) value = 0;
    stream.push_back(value);
  }
  return stream;
}

// received bytes up to hashed_end, positions zeroed, tags removed on request
std::vector<uint8_t> by_hand(const Sample &sample, const std::vector<int> &positions, bool remove_tags) {
  std::vector<uint8_t> bytes(sample.frame.begin(), sample.frame.begin() + sample.hashed_end);
  for (int position : positions) bytes.at(position) = 0;
  if (remove_tags) bytes.erase(bytes.begin() + 12, bytes.begin() + 12 + 4 * sample.tags);
  return bytes;
}

std::vector<int> span(int first, int last) {
  std::vector<int> positions;
  for (int position = first; position <= last; position++) positions.push_back(position);
  return positions;
}

void expect_stream(const Sample &sample, uint8_t mask, const Blanks &blanks, const std::vector<uint8_t> &expected,
                   const std::string &what) {
  std::string name = what + ", " + sample.name + ", " + mask_text(mask) + ", " + text(blanks);
  expect_equal(jolof::hashed_bytes(sample.frame, mask, blanks), expected, "hashed bytes " + name);
  expect_equal(jolof::signature(sample.frame, mask, blanks), check::reference_signature(expected),
               "signature " + name);
}

Sample random_sample(std::mt19937 &random) {
  static const uint16_t tpids[] = {0x8100, 0x88A8, 0x9100};
  Sample sample;
  sample.tags = int(random() % 3);
  sample.layer3 = 14 + 4 * sample.tags;
  int layer3 = sample.layer3;

  int kind = int(random() % 3);
  uint16_t ethertype = kind == 0 ? frames::kIpv4 : kind == 1 ? frames::kIpv6 : uint16_t(random());
  while (kind == 2 && (ethertype == 0x0800 || ethertype == 0x86DD || ethertype == 0x8100 ||
                       ethertype == 0x88A8 || ethertype == 0x9100))
    ethertype = uint16_t(random());
  sample.type = kind == 0 ? L3::kIpv4 : kind == 1 ? L3::kIpv6 : L3::kOther;

  int short_limit = 60 + 4 * sample.tags;
  int size = random() % 2 ? layer3 + int(random() % (short_limit - layer3 + 1))
                          : layer3 + int(random() % (1996 - layer3 + 1));
  std::vector<uint8_t> &frame = sample.frame;
  for (int i = 0; i < 12; i++) frame.push_back(uint8_t(random()));
  for (int tag = 0; tag < sample.tags; tag++) {
    frames::put16(frame, tpids[random() % 3]);
    frames::put16(frame, uint16_t(random()));
  }
  frames::put16(frame, ethertype);
  while (int(frame.size()) < size) frame.push_back(uint8_t(random()));

  // length fields, mostly short so that padding shows up
  bool valid = false;
  int ip_end = 0;
  if (sample.type == L3::kIpv4 && size >= layer3 + 4) {
    int ihl = int(random() % 16);
    int total_length = random() % 4 ? int(random() % 64) : int(random() % 65536);
    frame[layer3] = uint8_t((random() % 16) << 4 | ihl);
    frame[layer3 + 2] = uint8_t(total_length >> 8);
    frame[layer3 + 3] = uint8_t(total_length);
    valid = ihl >= 5 && total_length >= 4 * ihl;
    ip_end = layer3 + total_length;
  }
  if (sample.type == L3::kIpv6 && size >= layer3 + 6) {
    int payload_length = random() % 4 ? int(random() % 16) : int(random() % 65536);
    frame[layer3 + 4] = uint8_t(payload_length >> 8);
    frame[layer3 + 5] = uint8_t(payload_length);
    valid = true;
    ip_end = layer3 + 40 + payload_length;
  }
  bool padded = valid && ip_end < size && size <= short_limit;
  sample.hashed_end = padded ? ip_end : size;
  sample.name = "random frame of " + std::to_string(size) + " bytes, " + std::to_string(sample.tags) + " tags";
  return sample;
}

Blank random_blank(std::mt19937 &random) {
  Blank blank;
  blank.offset = random() % 4 ? int(random() % 80) : int(random() % 2048);
  blank.length = random() % 4 ? int(random() % 24) : int(random() % 2048);
  blank.layer3 = random() % 2;
  return blank;
}

void ranges_off() {
  std::mt19937 random(11);
  for (int trial = 0; trial < 4000; trial++) {
    Sample sample = random_sample(random);
    uint8_t mask = uint8_t(random() % 32);
    std::vector<uint8_t> release = reference_stream(sample, mask, Blanks{});
    uint64_t expected = check::reference_signature(release);

    // a length of 0 disables a range whatever its offset and anchor
    Blanks idle = pair(random_blank(random), random_blank(random));
    idle[0].length = 0;
    idle[1].length = 0;
    std::string what = sample.name + ", " + mask_text(mask);
    expect_equal(jolof::signature(sample.frame, mask), expected, "release signature, " + what);
    expect_equal(jolof::signature(sample.frame, mask, Blanks{}), expected, "both ranges off, " + what);
    expect_equal(jolof::signature(sample.frame, mask, idle), expected, "both lengths 0, " + what + ", " + text(idle));
    expect_equal(jolof::hashed_bytes(sample.frame, mask, idle), release, "both lengths 0 stream, " + what);
  }
}

void random_ranges() {
  std::mt19937 random(23);
  for (int trial = 0; trial < 4000; trial++) {
    Sample sample = random_sample(random);
    uint8_t mask = uint8_t(random() % 32);
    Blanks blanks = pair(random_blank(random), random_blank(random));
    expect_stream(sample, mask, blanks, reference_stream(sample, mask, blanks), "random ranges");
  }
}

void anchors() {
  // the same 64-byte packet behind 0, 1 and 2 tags
  std::vector<uint8_t> packet = frames::ipv4_packet(frames::Ipv4Fields{}, 20);
  packet[2] = 0x00;
  packet[3] = 0x40;
  frames::append(packet, busy_bytes(44, 3));

  const std::vector<std::vector<int>> anchored_positions = {
      {16, 17, 18, 19}, {20, 21, 22, 23}, {24, 25, 26, 27}};
  Blank frame_range{6, 12, false};
  Blank layer3_range{2, 4, true};
  std::vector<uint64_t> anchored_signatures;
  std::vector<uint64_t> frame_signatures;

  for (int tags = 0; tags <= 2; tags++) {
    Sample sample;
    sample.tags = tags;
    sample.layer3 = 14 + 4 * tags;
    sample.type = L3::kIpv4;
    sample.frame = frames::ethernet_header(tag_set(tags), frames::kIpv4);
    frames::append(sample.frame, packet);
    sample.hashed_end = int(sample.frame.size());
    sample.name = std::to_string(tags) + " tags";

    for (bool remove_tags : {false, true}) {
      uint8_t mask = remove_tags ? kVlan : 0;
      expect_stream(sample, mask, pair(frame_range), by_hand(sample, span(6, 17), remove_tags), "anchor clear");
      expect_stream(sample, mask, pair(layer3_range), by_hand(sample, anchored_positions[tags], remove_tags),
                    "anchor set");
      std::vector<int> both = span(6, 17);
      for (int position : anchored_positions[tags]) both.push_back(position);
      expect_stream(sample, mask, pair(layer3_range, frame_range), by_hand(sample, both, remove_tags),
                    "both anchors");
    }
    anchored_signatures.push_back(jolof::signature(sample.frame, kAll, pair(layer3_range)));
    frame_signatures.push_back(jolof::signature(sample.frame, kAll, pair(Blank{14, 4, false})));
  }

  // with the tags removed, an anchored range follows the packet and a frame range does not
  expect(anchored_signatures[0] == anchored_signatures[1] && anchored_signatures[1] == anchored_signatures[2],
         "anchored range, 0, 1 and 2 tags give one signature under mask 0x1f");
  expect(frame_signatures[0] != frame_signatures[1] && frame_signatures[1] != frame_signatures[2] &&
             frame_signatures[0] != frame_signatures[2],
         "frame range at bytes 14 to 17, 0, 1 and 2 tags give three signatures under mask 0x1f");
}

void alignments() {
  const std::vector<int> lengths = {1, 2, 3, 4, 5, 6, 7, 8, 37, 255, 2047};
  for (int tags = 0; tags <= 2; tags++) {
    Sample sample = ipv4_full(tags, 300);
    for (bool layer3 : {false, true}) {
      for (int align = 0; align < 4; align++) {
        // payload bytes from L + 20 on are never zero
        int offset = layer3 ? 22 + align : 60 + align;
        int start = layer3 ? 14 + 4 * tags + offset : offset;
        expect_equal(start % 4, align, "start alignment");
        for (int length : lengths) {
          std::vector<int> positions = span(start, std::min(start + length, 300) - 1);
          for (bool remove_tags : {false, true}) {
            uint8_t mask = remove_tags ? kVlan : 0;
            std::vector<uint8_t> expected = by_hand(sample, positions, remove_tags);
            expect_stream(sample, mask, pair(Blank{offset, length, layer3}), expected, "alignment");
            expect_stream(sample, mask, pair(Blank{}, Blank{offset, length, layer3}), expected, "alignment, range B");
            std::vector<uint8_t> plain = jolof::hashed_bytes(sample.frame, mask);
            int changed = 0;
            for (size_t i = 0; i < plain.size() && i < expected.size(); i++) changed += plain[i] != expected[i];
            expect_equal(changed, positions.size(), "alignment, bytes changed, " + sample.name + ", " +
                                                        text(Blank{offset, length, layer3}));
          }
        }
      }
    }
  }
}

void overlaps() {
  Sample sample = ipv4_full(1, 200);
  struct Case {
    Blank first;
    Blank second;
    Blank joined;
  };
  // one tag, so L = 18
  const std::vector<Case> cases = {
      {{40, 20, false}, {50, 20, false}, {40, 30, false}},
      {{40, 30, false}, {45, 5, false}, {40, 30, false}},
      {{40, 10, false}, {40, 10, false}, {40, 10, false}},
      {{40, 10, false}, {50, 10, false}, {40, 20, false}},
      {{30, 20, false}, {10, 20, true}, {28, 22, false}},
      {{20, 30, true}, {2, 40, true}, {2, 48, true}},
      {{190, 40, false}, {150, 45, false}, {150, 80, false}},
  };
  for (const Case &c : cases) {
    for (uint8_t mask : {uint8_t(0), kAll}) {
      std::vector<uint8_t> joined = reference_stream(sample, mask, pair(c.joined));
      std::string what = "overlap " + text(pair(c.first, c.second)) + ", " + mask_text(mask);
      expect_equal(jolof::hashed_bytes(sample.frame, mask, pair(c.first, c.second)), joined, what);
      expect_equal(jolof::hashed_bytes(sample.frame, mask, pair(c.second, c.first)), joined, what + ", swapped");
      expect_equal(jolof::hashed_bytes(sample.frame, mask, pair(c.joined)), joined, what + ", union alone");
    }
  }

  // disjoint ranges, worked out by hand
  std::vector<int> positions = span(30, 33);
  for (int position : span(78, 81)) positions.push_back(position);
  expect_stream(sample, 0, pair(Blank{30, 4, false}, Blank{60, 4, true}), by_hand(sample, positions, false),
                "disjoint");
}

void past_end() {
  Sample padded = ipv4_sample(0, 28, 60, 0x5A);
  expect_equal(padded.hashed_end, 42, "padded frame ends its hash at 42");
  expect_stream(padded, 0, pair(Blank{30, 100, false}), by_hand(padded, span(30, 41), false), "past hashed_end");
  expect_stream(padded, 0, pair(Blank{16, 2047, true}), by_hand(padded, span(30, 41), false),
                "anchored, past hashed_end");
  expect_stream(padded, 0, pair(Blank{42, 18, false}), by_hand(padded, {}, false), "starting at hashed_end");

  Sample full = ipv4_full(2, 100);
  expect_stream(full, 0, pair(Blank{36, 2047, true}), by_hand(full, span(58, 99), false), "past the frame");
  expect_stream(full, kVlan, pair(Blank{36, 2047, true}), by_hand(full, span(58, 99), true),
                "past the frame, tags removed");
  expect_stream(full, 0, pair(Blank{99, 10, false}), by_hand(full, {99}, false), "last byte");
  expect_stream(full, 0, pair(Blank{100, 10, false}), by_hand(full, {}, false), "starting at the frame end");
  expect_stream(full, 0, pair(Blank{78, 5, true}), by_hand(full, {}, false), "anchored, starting at the frame end");
  expect_stream(full, 0, pair(Blank{2047, 1, false}), by_hand(full, {}, false), "starting far past the frame");
  expect_stream(full, 0, pair(Blank{0, 2047, false}), std::vector<uint8_t>(100, 0), "whole frame");
  expect_stream(full, kVlan, pair(Blank{0, 2047, false}), std::vector<uint8_t>(92, 0), "whole frame, tags removed");
}

void padding() {
  for (int tags = 0; tags <= 2; tags++) {
    int layer3 = 14 + 4 * tags;
    int size = 60 + 4 * tags;
    for (int version = 0; version < 2; version++) {
      Sample zeros = version == 0 ? ipv4_sample(tags, 28, size, 0x00) : ipv6_padded(tags, 0x00);
      Sample ones = version == 0 ? ipv4_sample(tags, 28, size, 0xFF) : ipv6_padded(tags, 0xFF);
      int ip_length = version == 0 ? 28 : 44;
      int padding_start = layer3 + ip_length;
      expect_equal(zeros.hashed_end, padding_start, "padding starts at hashed_end");
      const std::vector<Blank> inside = {{padding_start, size - padding_start, false},
                                         {ip_length, size - padding_start, true},
                                         {padding_start + 1, 1, false},
                                         {size - 1, 2047, false}};
      for (const Blank &blank : inside) {
        for (uint8_t mask : {uint8_t(0), kAll}) {
          std::string what = "range in padding, " + zeros.name + ", " + mask_text(mask) + ", " + text(blank);
          uint64_t plain = jolof::signature(zeros.frame, mask);
          expect_equal(jolof::signature(zeros.frame, mask, pair(blank)), plain, what);
          expect_equal(jolof::signature(ones.frame, mask, pair(Blank{}, blank)), plain, what + ", padding 0xff");
        }
      }

      // a range across hashed_end zeroes only the hashed part
      std::vector<int> positions = span(padding_start - 3, padding_start - 1);
      expect_stream(ones, 0, pair(Blank{ip_length - 3, 10, true}), by_hand(ones, positions, false),
                    "range across hashed_end");
    }
  }
}

void largest_end() {
  Blank layer3{2047, 2047, true};
  Blank frame_range{2047, 2047, false};
  expect_equal(jolof::blank_register(layer3), 0x87FF07FFu, "largest range register");

  // 22 + 2,047 + 2,047 = 4,116, on a frame longer than any real one
  Sample big = local_sample(2, 4200);
  expect_stream(big, 0, pair(layer3), by_hand(big, span(2069, 4115), false), "largest end");
  expect_stream(big, kVlan, pair(layer3), by_hand(big, span(2069, 4115), true), "largest end, tags removed");
  expect_stream(big, 0, pair(frame_range), by_hand(big, span(2047, 4093), false), "largest frame range");
  expect_stream(big, 0, pair(layer3, frame_range), by_hand(big, span(2047, 4115), false), "largest pair");

  Sample longest = ipv4_full(2, 1996);
  expect_stream(longest, kAll, pair(layer3, frame_range), reference_stream(longest, kAll, Blanks{}),
                "largest pair on a 1,996-byte frame");
  expect_stream(longest, 0, pair(Blank{0, 2047, true}), by_hand(longest, span(22, 1995), false),
                "whole layer 3 of a 1,996-byte frame");
}

std::vector<uint8_t> frame_a() {
  std::vector<uint8_t> frame = {0x02, 0x00, 0x00, 0x00, 0x00, 0x02, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01,
                                0x08, 0x00, 0x45, 0x00, 0x00, 0x1C, 0x12, 0x34, 0x00, 0x00, 0x40, 0x11,
                                0x54, 0x9B, 0x0A, 0x00, 0x00, 0x01, 0x0A, 0x00, 0x00, 0x02, 0x04, 0xD2,
                                0x16, 0x2E, 0x00, 0x08, 0x00, 0x00};
  frame.resize(60, 0x00);
  return frame;
}

Sample sample_a() {
  Sample sample;
  sample.name = "frame A";
  sample.frame = frame_a();
  sample.type = L3::kIpv4;
  sample.hashed_end = 42;
  return sample;
}

void field_masks() {
  Sample a = sample_a();
  std::vector<uint8_t> protocol = {0x02, 0x00, 0x00, 0x00, 0x00, 0x02, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01,
                                   0x08, 0x00, 0x45, 0x00, 0x00, 0x1C, 0x12, 0x34, 0x00, 0x00, 0x00, 0x00,
                                   0x00, 0x00, 0x0A, 0x00, 0x00, 0x01, 0x0A, 0x00, 0x00, 0x02, 0x04, 0xD2,
                                   0x16, 0x2E, 0x00, 0x08, 0x00, 0x00};
  expect_stream(a, kTtl | kChecksum, pair(Blank{9, 1, true}), protocol, "protocol between ttl and checksum");

  std::vector<uint8_t> addresses = {0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00,
                                    0x00, 0x00, 0x45, 0x00, 0x00, 0x1C, 0x12, 0x34, 0x00, 0x00, 0x40, 0x11,
                                    0x54, 0x9B, 0x0A, 0x00, 0x00, 0x01, 0x0A, 0x00, 0x00, 0x02, 0x04, 0xD2,
                                    0x16, 0x2E, 0x00, 0x08, 0x00, 0x00};
  expect_stream(a, kMac, pair(Blank{4, 10, false}), addresses, "range over part of the addresses");

  std::vector<uint8_t> ttl = {0x02, 0x00, 0x00, 0x00, 0x00, 0x02, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01,
                              0x08, 0x00, 0x45, 0x00, 0x00, 0x1C, 0x12, 0x34, 0x00, 0x00, 0x00, 0x11,
                              0x54, 0x9B, 0x0A, 0x00, 0x00, 0x01, 0x0A, 0x00, 0x00, 0x02, 0x04, 0xD2,
                              0x16, 0x2E, 0x00, 0x08, 0x00, 0x00};
  expect_stream(a, kTtl, Blanks{}, ttl, "ttl by its mask");
  expect_stream(a, 0, pair(Blank{8, 1, true}), ttl, "ttl by a range");
  expect_stream(a, kTtl, pair(Blank{22, 1, false}, Blank{8, 1, true}), ttl, "ttl by both");

  // ipv6 traffic class: the mask clears nibbles, a range the whole byte
  std::vector<uint8_t> ipv6 = {0x02, 0x00, 0x00, 0x00, 0x00, 0x02, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01,
                               0x86, 0xDD, 0x6B, 0x81, 0x23, 0x45, 0x00, 0x00, 0x3B, 0x40};
  for (int i = 0; i < 32; i++) ipv6.push_back(uint8_t(0xA0 + i));
  Sample d;
  d.name = "ipv6 frame";
  d.frame = ipv6;
  d.frame.resize(60, 0x00);
  d.type = L3::kIpv6;
  d.hashed_end = 54;
  std::vector<uint8_t> tos = ipv6;
  tos[14] = 0x00;
  tos[15] = 0x01;
  expect_stream(d, kTos, pair(Blank{0, 1, true}), tos, "traffic class, range over L + 0");
  tos[14] = 0x60;
  tos[15] = 0x00;
  expect_stream(d, kTos, pair(Blank{1, 1, true}), tos, "traffic class, range over L + 1");
  tos[15] = 0x01;
  expect_stream(d, kTos, Blanks{}, tos, "traffic class by its mask");

  // every field and range together
  for (int tags = 0; tags <= 2; tags++) {
    Sample sample = ipv4_full(tags, 120);
    for (int mask = 0; mask < 32; mask++) {
      Blanks blanks = pair(Blank{0, 3, false}, Blank{7, 4, true});
      expect_stream(sample, uint8_t(mask), blanks, reference_stream(sample, uint8_t(mask), blanks), "fields and ranges");
    }
  }
}

void length_kept() {
  // the parser reads the received total length, so hashed_end stays 42
  Sample a = sample_a();
  std::vector<uint8_t> length_field(a.frame.begin(), a.frame.begin() + 42);
  length_field[16] = 0x00;
  length_field[17] = 0x00;
  expect_stream(a, 0, pair(Blank{16, 2, false}), length_field, "range over the total length");
  expect_stream(a, 0, pair(Blank{0, 1, true}), by_hand(a, {14}, false), "range over the header length");

  // and the received ethertype, so the ttl is still found
  std::vector<uint8_t> ethertype(a.frame.begin(), a.frame.begin() + 42);
  ethertype[12] = 0x00;
  ethertype[13] = 0x00;
  ethertype[22] = 0x00;
  expect_stream(a, kTtl, pair(Blank{12, 2, false}), ethertype, "range over the ethertype");

  // and the received tpids, so the tags are still removed
  for (int tags = 1; tags <= 2; tags++) {
    Sample tagged = ipv4_sample(tags, 28, 60 + 4 * tags, 0x00);
    std::vector<int> positions = span(12, 11 + 4 * tags);
    expect_stream(tagged, kVlan, pair(Blank{12, 4 * tags, false}), by_hand(tagged, {}, true), "range over the tags");
    expect_stream(tagged, 0, pair(Blank{12, 4 * tags, false}), by_hand(tagged, positions, false),
                  "range over the tags, tags hashed");
  }

  std::mt19937 random(37);
  for (int trial = 0; trial < 3000; trial++) {
    Sample sample = random_sample(random);
    uint8_t mask = uint8_t(random() % 32);
    Blanks blanks = pair(random_blank(random), random_blank(random));
    size_t expected = size_t(sample.hashed_end - ((mask & kVlan) ? 4 * sample.tags : 0));
    expect_equal(jolof::hashed_bytes(sample.frame, mask, blanks).size(), expected,
                 "hashed length, " + sample.name + ", " + mask_text(mask) + ", " + text(blanks));
  }
}

bool same(const Blank &first, const Blank &second) {
  return first.offset == second.offset && first.length == second.length && first.layer3 == second.layer3;
}

void registers() {
  expect_equal(jolof::blank_register(Blank{}), 0u, "register of an idle range");
  expect_equal(jolof::blank_register(Blank{5, 10, true}), 0x800A0005u, "register offset 5 length 10 anchored");
  expect_equal(jolof::blank_register(Blank{2047, 0, false}), 0x000007FFu, "register offset 2047");
  expect_equal(jolof::blank_register(Blank{0, 2047, false}), 0x07FF0000u, "register length 2047");
  expect_equal(jolof::blank_register(Blank{0, 0, true}), 0x80000000u, "register anchor alone");
  expect(same(jolof::blank_from_register(0x800A0005u), Blank{5, 10, true}), "decode 0x800a0005");
  expect(same(jolof::blank_from_register(0x7800F800u), Blank{}), "decode bits outside the fields");
  expect(same(jolof::blank_from_register(0xFFFFFFFFu), Blank{2047, 2047, true}), "decode every bit");

  std::mt19937 random(41);
  for (int trial = 0; trial < 5000; trial++) {
    Blank blank{int(random() % 2048), int(random() % 2048), bool(random() % 2)};
    uint32_t value = jolof::blank_register(blank);
    std::string what = "register " + check::hex(value) + " for " + text(blank);
    expect_equal(value & 0x7800F800u, 0u, what + ", bits outside the fields");
    expect(same(jolof::blank_from_register(value), blank), what + ", round trip");
    uint32_t noise = uint32_t(random()) & 0x7800F800u;
    expect(same(jolof::blank_from_register(value | noise), blank), what + " with " + check::hex(noise) + " set");
  }
}

jolof::RxFrame with_fcs(const std::vector<uint8_t> &body) {
  jolof::RxFrame frame;
  frame.bytes = body;
  frames::append(frame.bytes, {0xDE, 0xAD, 0xBE, 0xEF});
  return frame;
}

void apply_and_reset() {
  Sample sample = ipv4_full(1, 96);
  jolof::RxFrame frame = with_fcs(sample.frame);
  Blanks first = pair(Blank{40, 6, false}, Blank{30, 8, true});
  Blanks second = pair(Blank{2, 2, true}, Blank{70, 3, false});
  uint64_t plain = check::reference_signature(reference_stream(sample, kAll, Blanks{}));
  uint64_t with_first = check::reference_signature(reference_stream(sample, kAll, first));
  uint64_t with_second = check::reference_signature(reference_stream(sample, kAll, second));

  jolof::FrameModel model;
  model.config(2).staged = first;
  expect_equal(model.intake(2, frame).signature, plain, "staged pair not yet in use");
  expect(same(model.config(2).blanks[0], Blank{}) && same(model.config(2).blanks[1], Blank{}),
         "applied pair idle before apply");

  model.apply_blanks(2);
  expect(same(model.config(2).blanks[0], first[0]) && same(model.config(2).blanks[1], first[1]),
         "apply copies both ranges");
  expect_equal(model.intake(2, frame).signature, with_first, "lane 2 after apply");
  expect_equal(model.intake(3, frame).signature, plain, "lane 3 untouched by lane 2's apply");

  model.config(2).staged = second;
  expect_equal(model.intake(2, frame).signature, with_first, "new staged pair waits for apply");
  model.config(5).staged = second;
  model.apply_blanks(5);
  expect_equal(model.intake(2, frame).signature, with_first, "lane 2 keeps its pair when lane 5 applies");
  model.apply_blanks(2);
  expect_equal(model.intake(2, frame).signature, with_second, "second apply");
  expect_equal(model.intake(5, frame).signature, with_second, "lane 5 after its apply");

  // the fcs never takes part, even under a range
  jolof::LaneConfig config;
  config.mask = 0;
  config.blanks = pair(Blank{90, 100, false});
  uint64_t tail = check::reference_signature(by_hand(sample, span(90, 95), false));
  expect_equal(jolof::lane_intake(frame, config).signature, tail, "range into the fcs");
  config.staged = pair(Blank{0, 2047, false});
  expect_equal(jolof::lane_intake(frame, config).signature, tail, "lane_intake ignores the staged pair");

  model.reset();
  bool cleared = true;
  for (int lane = 0; lane < jolof::kTaps; lane++)
    for (int range = 0; range < 2; range++)
      cleared = cleared && same(model.config(lane).staged[range], Blank{}) &&
                same(model.config(lane).blanks[range], Blank{});
  expect(cleared, "reset clears staged and applied pairs on every lane");
  expect_equal(model.intake(2, frame).signature, plain, "lane 2 after reset");
  model.apply_blanks(2);
  expect_equal(model.intake(2, frame).signature, plain, "apply after reset copies the idle pair");
}

std::vector<uint8_t> tagged_copy(const std::vector<uint8_t> &tags, uint8_t tos, uint8_t ttl, uint16_t checksum,
                                 int size) {
  std::vector<uint8_t> a = frame_a();
  std::vector<uint8_t> frame(a.begin(), a.begin() + 12);
  frames::append(frame, tags);
  frame.insert(frame.end(), a.begin() + 12, a.begin() + 42);
  int layer3 = 14 + int(tags.size());
  frame[layer3 + 1] = tos;
  frame[layer3 + 8] = ttl;
  frame[layer3 + 10] = uint8_t(checksum >> 8);
  frame[layer3 + 11] = uint8_t(checksum);
  frame.resize(size, 0x00);
  return frame;
}

// the values printed in the specification's worked examples
void worked_examples() {
  std::vector<uint8_t> a = frame_a();
  std::vector<uint8_t> b = tagged_copy({0x81, 0x00, 0x00, 0x64}, 0x00, 63, 0x559B, 64);
  b[5] = 0x12;
  b[11] = 0x11;
  std::vector<uint8_t> c = tagged_copy({0x88, 0xA8, 0x00, 0xC8, 0x81, 0x00, 0x00, 0x64}, 0x04, 62, 0x5697, 68);

  expect_equal(jolof::signature(a, kAll), 0xC8B0DC4B5AF2330Aull, "frame A, mask 0x1f");
  expect_equal(jolof::signature(a, 0), 0x431DD7D334F78CEDull, "frame A, mask 0");
  expect_equal(jolof::signature(b, kAll), 0xC8B0DC4B5AF2330Aull, "frame B, mask 0x1f");
  expect_equal(jolof::signature(b, 0), 0xFE22E54E6F013E83ull, "frame B, mask 0");
  expect_equal(jolof::signature(c, kAll), 0xC8B0DC4B5AF2330Aull, "frame C, mask 0x1f");
  expect_equal(jolof::signature(c, 0), 0xF4D674CE76F6321Cull, "frame C, mask 0");

  struct Row {
    const char *frame;
    const std::vector<uint8_t> &bytes;
    int tags;
    uint32_t blank_a;
    uint8_t mask;
    int first;
    int last;
    size_t hashed;
    uint64_t signature;
  };
  const std::vector<Row> rows = {
      {"A", a, 0, 0x80080014u, 0x1F, 34, 41, 42, 0x0EAD6160AA83DAFFull},
      {"B", b, 1, 0x80080014u, 0x1F, 38, 45, 42, 0x0EAD6160AA83DAFFull},
      {"C", c, 2, 0x80080014u, 0x1F, 42, 49, 42, 0x0EAD6160AA83DAFFull},
      {"A", a, 0, 0x0004000Eu, 0x1F, 14, 17, 42, 0x83C7B39DBDD01677ull},
      {"B", b, 1, 0x0004000Eu, 0x1F, 14, 17, 42, 0x5A85CBDA596BEF7Bull},
      {"C", c, 2, 0x0004000Eu, 0x1F, 14, 17, 42, 0xC8B0DC4B5AF2330Aull},
      {"C", c, 2, 0x0004000Eu, 0x1D, 14, 17, 50, 0xF46A1371423734DEull},
  };
  for (const Row &row : rows) {
    Blanks blanks = pair(jolof::blank_from_register(row.blank_a));
    std::string what = std::string("worked example, frame ") + row.frame + ", BLANK_A " + check::hex(row.blank_a) +
                       ", " + mask_text(row.mask);

    // the printed positions, taken as a frame range, give the same stream
    Sample sample;
    sample.name = std::string("frame ") + row.frame;
    sample.frame = row.bytes;
    sample.tags = row.tags;
    sample.layer3 = 14 + 4 * row.tags;
    sample.type = L3::kIpv4;
    sample.hashed_end = 42 + 4 * row.tags;
    Blanks printed = pair(Blank{row.first, row.last - row.first + 1, false});
    std::vector<uint8_t> stream = jolof::hashed_bytes(row.bytes, row.mask, blanks);
    expect_equal(stream, reference_stream(sample, row.mask, printed), what + ", positions");
    expect_equal(stream.size(), row.hashed, what + ", hashed bytes");
    expect_equal(jolof::signature(row.bytes, row.mask, blanks), row.signature, what + ", signature");
    expect_equal(check::reference_signature(stream), row.signature, what + ", reference crc");
  }
}

void run(const char *name, void (*group)()) {
  int before = check::failed;
  group();
  if (check::failed != before) std::printf("FAIL group %s: %d checks\n", name, check::failed - before);
}

}  // namespace

int main() {
  run("ranges_off", ranges_off);
  run("random_ranges", random_ranges);
  run("anchors", anchors);
  run("alignments", alignments);
  run("overlaps", overlaps);
  run("past_end", past_end);
  run("padding", padding);
  run("largest_end", largest_end);
  run("field_masks", field_masks);
  run("length_kept", length_kept);
  run("registers", registers);
  run("apply_and_reset", apply_and_reset);
  run("worked_examples", worked_examples);
  return check::finish("blank_test");
}
