#pragma once
#include <cstdint>
#include "model.h"

// key_mix and its inverse, as in npb_pkg
static const uint32_t feistel_constants[4] = {0x9E3779B9u, 0x7F4A7C15u, 0xF39CC060u, 0x5CEDC834u};

inline uint32_t rotl32(uint32_t x, int n) { return (x << n) | (x >> (32 - n)); }
inline uint32_t feistel_f(uint32_t x, uint32_t c) { return rotl32(x, 5) ^ rotl32(x, 11) ^ (x + c); }

inline uint64_t key_mix(const Key &k) {
  uint32_t left = k.address, right = k.teid;
  for (int i = 0; i < 4; i++) {
    uint32_t next = left ^ feistel_f(right, feistel_constants[i]);
    left = right;
    right = next;
  }
  return (uint64_t(left) << 32) | right;
}

inline Key key_unmix(uint64_t mix) {
  uint32_t left = uint32_t(mix >> 32), right = uint32_t(mix);
  for (int i = 3; i >= 0; i--) {
    uint32_t previous = right ^ feistel_f(left, feistel_constants[i]);
    right = left;
    left = previous;
  }
  return Key{left, right};
}

inline uint32_t alternate_step(uint64_t tag) {
  uint32_t step = uint32_t(tag & 0x3FFFF) ^ uint32_t((tag >> 18) & 0x3FFFF) ^ uint32_t((tag >> 36) & 0x3FF);
  return step ? step : 1;
}

inline uint32_t crc32(const uint8_t *data, int length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (int i = 0; i < length; i++) {
    crc ^= data[i];
    for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1)));
  }
  return ~crc;
}

inline uint32_t key_hash(const Key &k) {
  uint8_t bytes[8] = {uint8_t(k.address >> 24), uint8_t(k.address >> 16), uint8_t(k.address >> 8), uint8_t(k.address),
                      uint8_t(k.teid >> 24),    uint8_t(k.teid >> 16),    uint8_t(k.teid >> 8),    uint8_t(k.teid)};
  return crc32(bytes, 8);
}
