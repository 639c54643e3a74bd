#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

namespace check {

inline int passed = 0;
inline int failed = 0;

// print only the first failures, count them all
constexpr int kPrintLimit = 40;

inline std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

inline std::string hex(const std::vector<uint8_t> &bytes) {
  std::string text = std::to_string(bytes.size()) + " bytes:";
  for (uint8_t byte : bytes) {
    char pair[4];
    std::snprintf(pair, sizeof pair, " %02x", byte);
    text += pair;
  }
  return text;
}

inline void expect(bool condition, const std::string &what) {
  if (condition) {
    passed++;
    return;
  }
  failed++;
  if (failed <= kPrintLimit) std::printf("FAIL %s\n", what.c_str());
}

inline void expect_equal(uint64_t actual, uint64_t expected, const std::string &what) {
  expect(actual == expected, what + ": got " + hex(actual) + ", expected " + hex(expected));
}

inline void expect_equal(const std::vector<uint8_t> &actual, const std::vector<uint8_t> &expected,
                         const std::string &what) {
  expect(actual == expected,
         what + "\n  got      " + hex(actual) + "\n  expected " + hex(expected));
}

inline int finish(const char *stem) {
  std::printf("%s: %d passed, %d failed\n", stem, passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}

// bitwise crc-64/ecma-182, written apart from the model on purpose
inline uint64_t reference_crc(const std::vector<uint8_t> &bytes) {
  const uint64_t polynomial = 0x42F0E1EBA9EA3693ull;
  uint64_t crc = 0;
  for (uint8_t byte : bytes) {
    for (int bit = 7; bit >= 0; bit--) {
      bool feedback = ((crc >> 63) & 1) ^ ((byte >> bit) & 1);
      crc <<= 1;
      if (feedback) crc ^= polynomial;
    }
  }
  return crc;
}

// hashed bytes, zero pad to a word, then the byte count msb first
inline uint64_t reference_signature(const std::vector<uint8_t> &hashed) {
  std::vector<uint8_t> stream = hashed;
  while (stream.size() % 4 != 0) stream.push_back(0);
  uint32_t count = static_cast<uint32_t>(hashed.size());
  stream.push_back(uint8_t(count >> 24));
  stream.push_back(uint8_t(count >> 16));
  stream.push_back(uint8_t(count >> 8));
  stream.push_back(uint8_t(count));
  return reference_crc(stream);
}

}  // namespace check
