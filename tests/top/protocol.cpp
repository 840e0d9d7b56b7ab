// ============================================================================
// protocol.cpp
// flagtail frame bodies built from the interface description
// ============================================================================
#include "protocol.hpp"

namespace tb {

Bytes common_header(uint8_t type, uint16_t sequence) {
    Bytes header;
    put8(header, type);
    put8(header, frame_version);
    put16(header, sequence);
    return header;
}

// Four dibits per byte, first symbol in bits 7:6
Bytes symbol_block_payload(const SymbolBlock& block, uint16_t sequence) {
    Bytes payload = common_header(type_symbol_block, sequence);
    put8(payload, block.path);
    put8(payload, block.carrier);
    put16(payload, block.epoch);
    put32(payload, block.stamp);
    put8(payload, static_cast<uint32_t>(block.dibits.size()));
    put8(payload, 0);
    for (size_t n = 0; n < block.dibits.size(); n += 4) {
        uint8_t packed = 0;
        for (size_t k = 0; k < 4 && n + k < block.dibits.size(); ++k)
            packed |= static_cast<uint8_t>((block.dibits[n + k] & 3) << (6 - 2 * k));
        payload.push_back(packed);
    }
    return payload;
}

Bytes register_request_payload(const std::vector<RegisterOperation>& operations, uint16_t sequence) {
    Bytes payload = common_header(type_register_request, sequence);
    put8(payload, static_cast<uint32_t>(operations.size()));
    put8(payload, 0);
    for (const RegisterOperation& operation : operations) {
        put8(payload, operation.command);
        put24(payload, operation.address);
        put32(payload, operation.data);
    }
    return payload;
}

bool parse_payload(const Bytes& frame, Payload& payload) {
    if (frame.size() < 14 + 4) return false;
    if (get16(frame, 12) != flagtail_ethertype) return false;
    payload.type = frame[14];
    payload.version = frame[15];
    payload.sequence = static_cast<uint16_t>(get16(frame, 16));
    payload.body.assign(frame.begin() + 18, frame.end());
    return true;
}

bool parse_register_response(const Payload& payload, std::vector<RegisterOperation>& operations) {
    if (payload.type != type_register_response || payload.body.size() < 2) return false;
    const size_t count = payload.body[0];
    if (payload.body.size() < 2 + 8 * count) return false;
    operations.clear();
    for (size_t n = 0; n < count; ++n) {
        const size_t at = 2 + 8 * n;
        RegisterOperation operation;
        operation.status = payload.body[at];
        operation.address = get24(payload.body, at + 1);
        operation.data = get32(payload.body, at + 4);
        operations.push_back(operation);
    }
    return true;
}

}  // namespace tb
