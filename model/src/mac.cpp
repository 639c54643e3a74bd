#include "jolof/mac.hpp"

namespace jolof {

namespace {

constexpr uint8_t kPreamble = 0x55;
constexpr uint8_t kSfd = 0xD5;

}  // namespace

MacBurst mac_receive(const std::vector<RxByte> &burst) {
  MacBurst result;

  // any number of 0x55, then the first 0xD5; another byte, a byte with
  // RX_ER or the end of the burst before it is a receive error
  size_t position = 0;
  while (position < burst.size() && burst[position].data == kPreamble && !burst[position].error)
    ++position;
  result.sfd = position < burst.size() && burst[position].data == kSfd && !burst[position].error;

  // a burst of one byte writes its error word alone, any other a mark first
  if (!result.sfd) {
    result.frame.rx_error = true;
    result.words = burst.size() == 1 ? 1 : 2;
    return result;
  }

  for (size_t i = position + 1; i < burst.size(); ++i) {
    result.frame.bytes.push_back(burst[i].data);
    if (burst[i].error)
      result.frame.rx_error = true;
  }
  const std::vector<uint8_t> &bytes = result.frame.bytes;
  if (bytes.size() > 4) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i + 4 < bytes.size(); ++i) {
      crc ^= bytes[i];
      for (int bit = 0; bit < 8; ++bit)
        crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
    }
    crc = ~crc;
    size_t n = bytes.size();
    uint32_t stored = uint32_t(bytes[n - 4]) | uint32_t(bytes[n - 3]) << 8 |
                      uint32_t(bytes[n - 2]) << 16 | uint32_t(bytes[n - 1]) << 24;
    result.frame.fcs_error = crc != stored;
  }

  // the mark, the words the packer wrote before the end, and the end or error word
  result.words = bytes.size() > 4 ? 1 + int((bytes.size() + 3) / 4) : burst.size() == 1 ? 1 : 2;
  return result;
}

}  // namespace jolof
