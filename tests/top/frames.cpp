// ============================================================================
// frames.cpp
// Ethernet frame assembly, FCS and wire encoding
// ============================================================================
#include "frames.hpp"

namespace tb {

uint32_t crc32(const uint8_t* data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t n = 0; n < length; ++n) {
        crc ^= data[n];
        for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

Bytes ethernet_frame(const MacAddress& destination, const MacAddress& source, uint16_t ethertype,
                     const Bytes& payload, bool pad) {
    Bytes frame(destination.begin(), destination.end());
    frame.insert(frame.end(), source.begin(), source.end());
    put16(frame, ethertype);
    frame.insert(frame.end(), payload.begin(), payload.end());
    if (pad && frame.size() < minimum_frame - 4) frame.resize(minimum_frame - 4, 0);
    return frame;
}

void append_fcs(Bytes& frame) {
    const uint32_t fcs = crc32(frame);
    for (int n = 0; n < 4; ++n) frame.push_back(static_cast<uint8_t>(fcs >> (8 * n)));
}

bool fcs_good(const Bytes& frame_with_fcs) {
    if (frame_with_fcs.size() < 4) return false;
    const size_t length = frame_with_fcs.size() - 4;
    const uint32_t fcs = crc32(frame_with_fcs.data(), length);
    for (int n = 0; n < 4; ++n)
        if (frame_with_fcs[length + n] != static_cast<uint8_t>(fcs >> (8 * n))) return false;
    return true;
}

WireFrame wire_frame(const Bytes& frame_with_fcs, int preamble, int gap_after) {
    WireFrame wire;
    wire.bytes.assign(preamble, 0x55);
    wire.bytes.push_back(0xD5);
    wire.bytes.insert(wire.bytes.end(), frame_with_fcs.begin(), frame_with_fcs.end());
    wire.error.assign(wire.bytes.size(), false);
    wire.gap_after = gap_after;
    return wire;
}

}  // namespace tb
