#pragma once
#include <cstdint>
#include <string>
#include <vector>
#include <stdexcept>

// packed structure fields, first field at the most significant end
struct Field {
  std::string name;
  int width;
  int low;
};

class Layout {
 public:
  Layout(std::initializer_list<std::pair<const char *, int>> fields) {
    int total = 0;
    for (auto &f : fields) total += f.second;
    width_ = total;
    int top = total;
    for (auto &f : fields) {
      top -= f.second;
      fields_.push_back({f.first, f.second, top});
    }
  }
  int width() const { return width_; }
  const Field &field(const std::string &name) const {
    for (auto &f : fields_)
      if (f.name == name) return f;
    throw std::runtime_error("no field " + name);
  }

 private:
  std::vector<Field> fields_;
  int width_ = 0;
};

inline uint64_t get_bits(const uint32_t *words, int low, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = low + i;
    if ((words[bit / 32] >> (bit % 32)) & 1u) value |= uint64_t(1) << i;
  }
  return value;
}

inline void set_bits(uint32_t *words, int low, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = low + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1) words[bit / 32] |= mask;
    else words[bit / 32] &= ~mask;
  }
}

// 70-bit slot or pair data
struct Wide70 {
  uint64_t low = 0;   // bits 63:0
  uint32_t high = 0;  // bits 69:64
  bool operator==(const Wide70 &o) const { return low == o.low && high == o.high; }
};

inline Wide70 get70(const uint32_t *words, int low) {
  Wide70 w;
  w.low = get_bits(words, low, 64);
  w.high = uint32_t(get_bits(words, low + 64, 6));
  return w;
}

inline void set70(uint32_t *words, int low, const Wide70 &w) {
  set_bits(words, low, 64, w.low);
  set_bits(words, low + 64, 6, w.high);
}
