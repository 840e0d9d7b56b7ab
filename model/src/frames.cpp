// ============================================================================
// frames.cpp
// Ethernet frame builders and parsers for testbenches
// ============================================================================
#include "flagtail/frames.hpp"

namespace flagtail {

uint32_t crc32(const uint8_t* data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t n = 0; n < length; ++n) {
        crc ^= data[n];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

static void put16(Bytes& out, uint32_t value) {
    out.push_back(uint8_t(value >> 8));
    out.push_back(uint8_t(value));
}

static void put32(Bytes& out, uint32_t value) {
    put16(out, value >> 16);
    put16(out, value);
}

Bytes ethernet_frame(const MacAddress& destination, const MacAddress& source,
                     uint16_t ethertype, const Bytes& payload) {
    Bytes frame(destination.begin(), destination.end());
    frame.insert(frame.end(), source.begin(), source.end());
    put16(frame, ethertype);
    frame.insert(frame.end(), payload.begin(), payload.end());
    while (frame.size() < frame_length_min - 4) frame.push_back(0);
    const uint32_t fcs = crc32(frame.data(), frame.size());
    for (int n = 0; n < 4; ++n) frame.push_back(uint8_t(fcs >> (8 * n)));
    return frame;
}

Bytes with_preamble(const Bytes& frame) {
    Bytes out(7, 0x55);
    out.push_back(0xD5);
    out.insert(out.end(), frame.begin(), frame.end());
    return out;
}

static Bytes header(uint8_t type, uint16_t sequence) {
    Bytes out{type, frame_version};
    put16(out, sequence);
    return out;
}

Bytes symbol_block_payload(const SymbolBlock& block, uint16_t sequence) {
    Bytes out = header(frame_symbol_block, sequence);
    out.push_back(block.path);
    out.push_back(block.carrier);
    put16(out, block.epoch);
    put32(out, block.stamp);
    out.push_back(uint8_t(block.dibits.size()));
    out.push_back(0);
    for (size_t n = 0; n < block.dibits.size(); n += 4) {
        uint8_t packed = 0;
        for (size_t k = 0; k < 4; ++k) {
            const uint8_t dibit = n + k < block.dibits.size() ? block.dibits[n + k] & 3 : 0;
            packed |= uint8_t(dibit << (6 - 2 * k));
        }
        out.push_back(packed);
    }
    return out;
}

Bytes register_request_payload(const std::vector<RegisterOperation>& operations,
                               uint16_t sequence) {
    Bytes out = header(frame_register_request, sequence);
    out.push_back(uint8_t(operations.size()));
    out.push_back(0);
    for (const auto& operation : operations) {
        out.push_back(operation.command);
        out.push_back(uint8_t(operation.address >> 16));
        put16(out, operation.address);
        put32(out, operation.data);
    }
    return out;
}

Bytes status_request_payload(uint16_t sequence) {
    return header(frame_status, sequence);
}

bool fcs_good(const Bytes& frame) {
    if (frame.size() < 5) return false;
    const uint32_t fcs = crc32(frame.data(), frame.size() - 4);
    for (int n = 0; n < 4; ++n)
        if (frame[frame.size() - 4 + n] != uint8_t(fcs >> (8 * n))) return false;
    return true;
}

bool parse_register_response(const Bytes& frame, uint16_t& sequence,
                             std::vector<RegisterOperation>& operations) {
    if (!fcs_good(frame) || frame.size() < 14 + 6 + 4) return false;
    if (frame[12] != (ethertype_flagtail >> 8) || frame[13] != (ethertype_flagtail & 0xFF))
        return false;
    const uint8_t* payload = frame.data() + 14;
    if (payload[0] != frame_register_response || payload[1] != frame_version) return false;
    sequence = uint16_t(payload[2] << 8 | payload[3]);
    const size_t count = payload[4];
    if (14 + 6 + 8 * count + 4 > frame.size()) return false;
    operations.clear();
    for (size_t n = 0; n < count; ++n) {
        const uint8_t* op = payload + 6 + 8 * n;
        RegisterOperation operation;
        operation.status  = op[0];
        operation.address = uint32_t(op[1]) << 16 | uint32_t(op[2]) << 8 | op[3];
        operation.data    = uint32_t(op[4]) << 24 | uint32_t(op[5]) << 16 |
                            uint32_t(op[6]) << 8 | op[7];
        operations.push_back(operation);
    }
    return true;
}

}  // namespace flagtail
