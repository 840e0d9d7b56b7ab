// ============================================================================
// protocol.hpp
// flagtail frame bodies built from the interface description
// ============================================================================
#pragma once

#include <cstdint>
#include <vector>

#include "frames.hpp"

namespace tb {

// ----------------------------------------------------------------------------
// Common header and frame types
// ----------------------------------------------------------------------------
constexpr uint8_t frame_version = 1;
constexpr uint8_t type_symbol_block = 0x01;
constexpr uint8_t type_register_request = 0x02;
constexpr uint8_t type_register_response = 0x03;
constexpr uint8_t type_status = 0x04;

// ----------------------------------------------------------------------------
// Register operations
// ----------------------------------------------------------------------------
constexpr uint8_t command_read = 0x01;
constexpr uint8_t command_write = 0x02;

constexpr uint8_t status_done = 0x00;
constexpr uint8_t status_bus_error = 0x01;
constexpr uint8_t status_bad_command = 0x02;
constexpr uint8_t status_timeout = 0x03;

struct RegisterOperation {
    uint8_t command = command_read;
    uint32_t address = 0;
    uint32_t data = 0;
    uint8_t status = status_done;  // response only
};

struct SymbolBlock {
    uint8_t path = 0;
    uint8_t carrier = 0;
    uint16_t epoch = 0;
    uint32_t stamp = 0;
    std::vector<uint8_t> dibits;
};

Bytes common_header(uint8_t type, uint16_t sequence);
Bytes symbol_block_payload(const SymbolBlock& block, uint16_t sequence);
Bytes register_request_payload(const std::vector<RegisterOperation>& operations, uint16_t sequence);

// Payload of a received frame without its Ethernet header and FCS
struct Payload {
    uint8_t type = 0;
    uint8_t version = 0;
    uint16_t sequence = 0;
    Bytes body;
};

bool parse_payload(const Bytes& frame_without_fcs, Payload& payload);
bool parse_register_response(const Payload& payload, std::vector<RegisterOperation>& operations);

}  // namespace tb
