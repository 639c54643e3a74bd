#include "jolof/model.hpp"

namespace jolof {

namespace {

struct Crc64Table {
  uint64_t entry[256];

  Crc64Table() {
    for (int byte = 0; byte < 256; ++byte) {
      uint64_t crc = uint64_t(byte) << 56;
      for (int bit = 0; bit < 8; ++bit)
        crc = (crc & (1ull << 63)) ? (crc << 1) ^ kCrc64Poly : crc << 1;
      entry[byte] = crc;
    }
  }
};

}  // namespace

uint64_t crc64_update(uint64_t crc, const uint8_t *data, size_t size) {
  static const Crc64Table table;
  for (size_t i = 0; i < size; ++i)
    crc = (crc << 8) ^ table.entry[uint8_t(crc >> 56) ^ data[i]];
  return crc;
}

uint64_t crc64(const uint8_t *data, size_t size) { return crc64_update(0, data, size); }

}  // namespace jolof
