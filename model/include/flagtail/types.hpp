// ============================================================================
// types.hpp
// Common sample and event types of the bit-exact model
// ============================================================================
#pragma once

#include <cstdint>
#include <vector>

namespace flagtail {

// Complex sample held as raw two's complement integers of the stated width
struct Sample {
    int32_t i = 0;
    int32_t q = 0;
    bool operator==(const Sample& other) const { return i == other.i && q == other.q; }
    bool operator!=(const Sample& other) const { return !(*this == other); }
};

// Event applied in the sample domain at one sample_count
enum class EventKind : uint8_t {
    CarrierChange = 1,
    TableSwap     = 2,
    PulseSwap     = 3,
    CaptureStart  = 4,
    RegisterWrite = 5,
};

struct Event {
    uint64_t  sample_count = 0;
    EventKind kind = EventKind::RegisterWrite;
    uint8_t   path = 0;
    uint32_t  address = 0;
    uint32_t  data = 0;
};

// Saturate a value to a signed width
inline int64_t saturate(int64_t value, int bits) {
    const int64_t high = (int64_t{1} << (bits - 1)) - 1;
    const int64_t low = -(int64_t{1} << (bits - 1));
    return value > high ? high : (value < low ? low : value);
}

// Round half up by an arithmetic right shift
inline int64_t round_shift(int64_t value, int shift) {
    if (shift <= 0) return value << -shift;
    return (value + (int64_t{1} << (shift - 1))) >> shift;
}

}  // namespace flagtail
