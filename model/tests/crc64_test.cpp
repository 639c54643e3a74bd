#include <cstring>
#include <string>
#include <vector>

#include "check.hpp"
#include "jolof/model.hpp"

using check::expect;
using check::expect_equal;

namespace {

std::vector<uint8_t> text_bytes(const char *text) {
  return std::vector<uint8_t>(text, text + std::strlen(text));
}

uint64_t model_crc(const std::vector<uint8_t> &bytes) {
  return jolof::crc64(bytes.data(), bytes.size());
}

// xorshift, so the run is the same every time
uint64_t random_state = 0x9E3779B97F4A7C15ull;
uint64_t next_random() {
  random_state ^= random_state << 13;
  random_state ^= random_state >> 7;
  random_state ^= random_state << 17;
  return random_state;
}

void catalogue_values() {
  // check value of CRC-64/ECMA-182 in the CRC catalogue
  std::vector<uint8_t> digits = text_bytes("123456789");
  expect_equal(model_crc(digits), 0x6C40DF5F0B497347ull, "crc64 check value \"123456789\"");
  expect_equal(check::reference_crc(digits), 0x6C40DF5F0B497347ull,
               "reference crc check value \"123456789\"");

  expect_equal(jolof::crc64(nullptr, 0), 0, "crc64 of no bytes");
  expect_equal(jolof::crc64_update(0x1234, nullptr, 0), 0x1234, "crc64_update of no bytes");

  // a single 0x01 shifts its one bit out of the top on the eighth step
  std::vector<uint8_t> one = {0x01};
  expect_equal(model_crc(one), 0x42F0E1EBA9EA3693ull, "crc64 of 0x01 is the polynomial");

  std::vector<uint8_t> high = {0x80};
  expect_equal(model_crc(high), check::reference_crc(high), "crc64 of 0x80");

  std::vector<uint8_t> zeros(16, 0);
  expect_equal(model_crc(zeros), 0, "crc64 of zeros with zero start");
}

void chaining() {
  std::vector<uint8_t> digits = text_bytes("123456789");
  for (size_t split = 0; split <= digits.size(); split++) {
    uint64_t crc = jolof::crc64_update(0, digits.data(), split);
    crc = jolof::crc64_update(crc, digits.data() + split, digits.size() - split);
    expect_equal(crc, 0x6C40DF5F0B497347ull, "crc64_update split at " + std::to_string(split));
  }

  uint64_t crc = 0;
  for (uint8_t byte : digits) crc = jolof::crc64_update(crc, &byte, 1);
  expect_equal(crc, 0x6C40DF5F0B497347ull, "crc64_update one byte at a time");

  std::vector<uint8_t> block(300);
  for (auto &byte : block) byte = uint8_t(next_random());
  uint64_t whole = model_crc(block);
  for (size_t first = 0; first < block.size(); first += 37) {
    for (size_t second = first; second <= block.size(); second += 53) {
      uint64_t chained = jolof::crc64_update(0, block.data(), first);
      chained = jolof::crc64_update(chained, block.data() + first, second - first);
      chained = jolof::crc64_update(chained, block.data() + second, block.size() - second);
      expect_equal(chained, whole,
                   "crc64_update three parts at " + std::to_string(first) + ", " +
                       std::to_string(second));
    }
  }
}

void random_blocks() {
  for (int trial = 0; trial < 200; trial++) {
    std::vector<uint8_t> block(next_random() % 160);
    for (auto &byte : block) byte = uint8_t(next_random());
    expect_equal(model_crc(block), check::reference_crc(block),
                 "crc64 against bitwise reference, " + check::hex(block));
  }
}

// no reflection and no final xor, so appending the crc msb first leaves zero
void residue() {
  for (int trial = 0; trial < 50; trial++) {
    std::vector<uint8_t> block(1 + next_random() % 100);
    for (auto &byte : block) byte = uint8_t(next_random());
    uint64_t crc = model_crc(block);
    for (int shift = 56; shift >= 0; shift -= 8) block.push_back(uint8_t(crc >> shift));
    expect_equal(model_crc(block), 0, "crc64 residue of a block with its crc appended");
  }
}

}  // namespace

int main() {
  catalogue_values();
  chaining();
  random_blocks();
  residue();
  return check::finish("crc64_test");
}
