#include <cstdint>
#include <vector>

#include "jolof/model.hpp"

namespace {

std::vector<uint8_t> frame;

jolof::Blank make_blank(int anchor, int offset, int length) {
  jolof::Blank blank;
  blank.offset = offset;
  blank.length = length;
  blank.layer3 = anchor != 0;
  return blank;
}

}  // namespace

extern "C" void model_frame_clear() { frame.clear(); }

extern "C" void model_frame_push(int value) { frame.push_back(uint8_t(value)); }

extern "C" long long model_signature(int bits, int a_anchor, int a_offset, int a_length, int b_anchor,
                                     int b_offset, int b_length) {
  jolof::Blanks blanks{make_blank(a_anchor, a_offset, a_length), make_blank(b_anchor, b_offset, b_length)};
  return static_cast<long long>(jolof::signature(frame, uint8_t(bits), blanks));
}

extern "C" long long model_release_signature(int bits) {
  return static_cast<long long>(jolof::signature(frame, uint8_t(bits)));
}
