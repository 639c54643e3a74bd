#pragma once

#include <cstdint>
#include <vector>

#include "jolof/lane.hpp"

namespace jolof {

// one receive cycle with RX_DV high
struct RxByte {
  uint8_t data = 0;
  bool error = false;  // RX_ER
};

// A burst is one run of RX_DV, every byte from the edge that samples RX_DV
// high after low to the last edge before it is low again. Each burst is one
// frame on the tap and has one lane fate.
struct MacBurst {
  RxFrame frame;    // as the lane counts it
  bool sfd = false; // a 0xD5 followed only 0x55 bytes
  int words = 0;    // crossing FIFO words written for the burst, the mark included
};

MacBurst mac_receive(const std::vector<RxByte> &burst);

}  // namespace jolof
