// ============================================================================
// frames.hpp
// Ethernet frame assembly, FCS and wire encoding
// ============================================================================
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace tb {

using Bytes = std::vector<uint8_t>;
using MacAddress = std::array<uint8_t, 6>;

constexpr uint16_t flagtail_ethertype = 0x88B5;
constexpr size_t minimum_frame = 64;  // with FCS
constexpr int preamble_bytes = 7;
constexpr int minimum_gap = 12;       // byte times

uint32_t crc32(const uint8_t* data, size_t length);
inline uint32_t crc32(const Bytes& data) { return crc32(data.data(), data.size()); }

// Header and payload, padded to the minimum length unless told otherwise
Bytes ethernet_frame(const MacAddress& destination, const MacAddress& source, uint16_t ethertype,
                     const Bytes& payload, bool pad = true);

// FCS appended least significant byte first
void append_fcs(Bytes& frame);
bool fcs_good(const Bytes& frame_with_fcs);

// Bytes as they cross the GMII boundary, with RX_ER per byte and the idle after
struct WireFrame {
    Bytes bytes;
    std::vector<bool> error;
    int gap_after = minimum_gap;
};

WireFrame wire_frame(const Bytes& frame_with_fcs, int preamble = preamble_bytes, int gap_after = minimum_gap);

// Big-endian field helpers
inline void put8(Bytes& out, uint32_t value) { out.push_back(static_cast<uint8_t>(value)); }
inline void put16(Bytes& out, uint32_t value) {
    put8(out, value >> 8);
    put8(out, value);
}
inline void put24(Bytes& out, uint32_t value) {
    put8(out, value >> 16);
    put16(out, value);
}
inline void put32(Bytes& out, uint32_t value) {
    put16(out, value >> 16);
    put16(out, value);
}
inline uint32_t get16(const Bytes& in, size_t at) { return (uint32_t{in.at(at)} << 8) | in.at(at + 1); }
inline uint32_t get24(const Bytes& in, size_t at) { return (uint32_t{in.at(at)} << 16) | get16(in, at + 1); }
inline uint32_t get32(const Bytes& in, size_t at) { return (get16(in, at) << 16) | get16(in, at + 2); }

}  // namespace tb
