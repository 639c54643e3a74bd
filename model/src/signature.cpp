#include "jolof/model.hpp"

#include <algorithm>

namespace jolof {

namespace {

bool is_tpid(const std::vector<uint8_t> &frame, int offset) {
  if (offset + 2 > int(frame.size()))
    return false;
  int value = frame[offset] << 8 | frame[offset + 1];
  return value == 0x8100 || value == 0x88A8 || value == 0x9100;
}

int read16(const std::vector<uint8_t> &frame, int offset) {
  return frame[offset] << 8 | frame[offset + 1];
}

}  // namespace

ParsedFrame parse(const std::vector<uint8_t> &frame) {
  ParsedFrame parsed;
  int size = int(frame.size());

  // tags
  if (is_tpid(frame, 12)) {
    parsed.tags = 1;
    if (is_tpid(frame, 16))
      parsed.tags = 2;
  }

  // ethertype
  int type_offset = 12 + 4 * parsed.tags;
  parsed.l3_offset = type_offset + 2;
  int l3 = parsed.l3_offset;
  if (type_offset + 2 <= size) {
    int ethertype = read16(frame, type_offset);
    if (ethertype == 0x0800)
      parsed.l3 = L3::kIpv4;
    else if (ethertype == 0x86DD)
      parsed.l3 = L3::kIpv6;
  }

  // ip length field, only when its bytes were received
  if (parsed.l3 == L3::kIpv4 && l3 + 4 <= size) {
    int header_bytes = 4 * (frame[l3] & 0xF);
    int total_length = read16(frame, l3 + 2);
    parsed.ip_length_valid = header_bytes >= 20 && total_length >= header_bytes;
    parsed.ip_end = l3 + total_length;
  } else if (parsed.l3 == L3::kIpv6 && l3 + 6 <= size) {
    parsed.ip_length_valid = true;
    parsed.ip_end = l3 + 40 + read16(frame, l3 + 4);
  }
  if (!parsed.ip_length_valid)
    parsed.ip_end = 0;

  // only ethernet minimum-frame padding is left out
  bool padded = parsed.ip_length_valid && parsed.ip_end < size && size <= 60 + 4 * parsed.tags;
  parsed.hashed_end = padded ? parsed.ip_end : size;
  return parsed;
}

uint32_t blank_register(const Blank &blank) {
  return uint32_t(blank.offset & 0x7FF) | uint32_t(blank.length & 0x7FF) << 16 |
         uint32_t(blank.layer3) << 31;
}

Blank blank_from_register(uint32_t value) {
  Blank blank;
  blank.offset = int(value & 0x7FF);
  blank.length = int(value >> 16 & 0x7FF);
  blank.layer3 = (value >> 31) != 0;
  return blank;
}

std::vector<uint8_t> hashed_bytes(const std::vector<uint8_t> &frame, uint8_t mask) {
  return hashed_bytes(frame, mask, Blanks{});
}

std::vector<uint8_t> hashed_bytes(const std::vector<uint8_t> &frame, uint8_t mask, const Blanks &blanks) {
  ParsedFrame parsed = parse(frame);
  int end = parsed.hashed_end;
  int l3 = parsed.l3_offset;
  std::vector<uint8_t> bytes(frame.begin(), frame.begin() + end);

  // masked fields, located from the received tag count
  auto zero = [&](int offset, uint8_t bits) {
    if (offset < end)
      bytes[offset] &= uint8_t(~bits);
  };
  if (mask & kMaskMac)
    for (int i = 0; i < 12; ++i)
      zero(i, 0xFF);
  if (parsed.l3 == L3::kIpv4) {
    if (mask & kMaskTtl)
      zero(l3 + 8, 0xFF);
    if (mask & kMaskTos)
      zero(l3 + 1, 0xFF);
    if (mask & kMaskChecksum) {
      zero(l3 + 10, 0xFF);
      zero(l3 + 11, 0xFF);
    }
  } else if (parsed.l3 == L3::kIpv6) {
    if (mask & kMaskTtl)
      zero(l3 + 7, 0xFF);
    if (mask & kMaskTos) {
      zero(l3, 0x0F);
      zero(l3 + 1, 0xF0);
    }
  }

  // byte ranges, at received positions whatever the tag mask says
  for (const Blank &blank : blanks) {
    int start = blank.offset + (blank.layer3 ? l3 : 0);
    int stop = std::min(end, start + blank.length);
    for (int position = std::max(start, 0); position < stop; ++position)
      bytes[position] = 0;
  }

  // removed tags
  if ((mask & kMaskVlan) && parsed.tags > 0 && end > 12) {
    int tag_end = std::min(end, 12 + 4 * parsed.tags);
    bytes.erase(bytes.begin() + 12, bytes.begin() + tag_end);
  }
  return bytes;
}

uint64_t signature(const std::vector<uint8_t> &frame, uint8_t mask) {
  return signature(frame, mask, Blanks{});
}

uint64_t signature(const std::vector<uint8_t> &frame, uint8_t mask, const Blanks &blanks) {
  std::vector<uint8_t> bytes = hashed_bytes(frame, mask, blanks);
  uint32_t length = uint32_t(bytes.size());

  // zero padding to a whole word, then the length word
  bytes.resize((bytes.size() + 3) / 4 * 4, 0);
  bytes.push_back(uint8_t(length >> 24));
  bytes.push_back(uint8_t(length >> 16));
  bytes.push_back(uint8_t(length >> 8));
  bytes.push_back(uint8_t(length));
  return crc64(bytes.data(), bytes.size());
}

}  // namespace jolof
