#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

namespace frames {

constexpr uint16_t kIpv4 = 0x0800;
constexpr uint16_t kIpv6 = 0x86DD;
constexpr uint16_t kArp = 0x0806;
constexpr uint16_t kLocal = 0x88B5;

inline void put16(std::vector<uint8_t> &bytes, uint16_t value) {
  bytes.push_back(uint8_t(value >> 8));
  bytes.push_back(uint8_t(value));
}

inline void append(std::vector<uint8_t> &bytes, const std::vector<uint8_t> &more) {
  bytes.insert(bytes.end(), more.begin(), more.end());
}

// every tpid is followed by its own tci, then the ethertype
inline std::vector<uint8_t> ethernet_header(const std::vector<uint16_t> &tpids, uint16_t ethertype) {
  std::vector<uint8_t> bytes = {0x00, 0x1b, 0x21, 0x3c, 0x4d, 0x5e,
                                0x02, 0x00, 0x5e, 0x10, 0x20, 0x30};
  for (size_t i = 0; i < tpids.size(); i++) {
    put16(bytes, tpids[i]);
    put16(bytes, uint16_t(0x2064 + 0x0111 * i));
  }
  put16(bytes, ethertype);
  return bytes;
}

struct Ipv4Fields {
  uint8_t version = 4;
  uint8_t ihl = 5;
  uint8_t tos = 0xB8;
  uint16_t total_length = 20;
  uint8_t ttl = 64;
  uint8_t protocol = 17;
  uint16_t checksum = 0xBEEF;
};

// size is the number of bytes written, whatever the length field says
inline std::vector<uint8_t> ipv4_packet(const Ipv4Fields &fields, size_t size) {
  std::vector<uint8_t> bytes = {uint8_t(fields.version << 4 | fields.ihl), fields.tos};
  put16(bytes, fields.total_length);
  append(bytes, {0x1c, 0x46, 0x40, 0x00, fields.ttl, fields.protocol});
  put16(bytes, fields.checksum);
  append(bytes, {0xc0, 0xa8, 0x01, 0x0a, 0x0a, 0x00, 0x00, 0x07});
  for (int option = 5; option < fields.ihl; option++) append(bytes, {0x01, 0x01, 0x01, 0x00});
  for (size_t i = 0; bytes.size() < size; i++) bytes.push_back(uint8_t(0x31 + 7 * i));
  bytes.resize(size);
  return bytes;
}

struct Ipv6Fields {
  uint8_t traffic_class = 0xB8;
  uint32_t flow_label = 0x12345;
  uint16_t payload_length = 0;
  uint8_t next_header = 17;
  uint8_t hop_limit = 64;
};

inline std::vector<uint8_t> ipv6_packet(const Ipv6Fields &fields, size_t size) {
  std::vector<uint8_t> bytes = {
      uint8_t(0x60 | fields.traffic_class >> 4),
      uint8_t((fields.traffic_class & 0x0F) << 4 | ((fields.flow_label >> 16) & 0x0F)),
      uint8_t(fields.flow_label >> 8), uint8_t(fields.flow_label)};
  put16(bytes, fields.payload_length);
  append(bytes, {fields.next_header, fields.hop_limit});
  append(bytes, {0x20, 0x01, 0x0d, 0xb8, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0x01});
  append(bytes, {0x20, 0x01, 0x0d, 0xb8, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0x02});
  for (size_t i = 0; bytes.size() < size; i++) bytes.push_back(uint8_t(0x41 + 11 * i));
  bytes.resize(size);
  return bytes;
}

// arp request, 28 bytes
inline std::vector<uint8_t> arp_body() {
  return {0x00, 0x01, 0x08, 0x00, 0x06, 0x04, 0x00, 0x01, 0x02, 0x00,
          0x5e, 0x10, 0x20, 0x30, 0xc0, 0xa8, 0x01, 0x0a, 0x00, 0x00,
          0x00, 0x00, 0x00, 0x00, 0xc0, 0xa8, 0x01, 0x01};
}

inline std::vector<uint8_t> payload(size_t size, uint8_t seed) {
  std::vector<uint8_t> bytes(size);
  for (size_t i = 0; i < size; i++) bytes[i] = uint8_t(seed + 13 * i);
  return bytes;
}

inline std::vector<uint8_t> frame(const std::vector<uint8_t> &header, const std::vector<uint8_t> &body,
                                  size_t size, uint8_t pad) {
  std::vector<uint8_t> bytes = header;
  append(bytes, body);
  while (bytes.size() < size) bytes.push_back(pad);
  return bytes;
}

}  // namespace frames
