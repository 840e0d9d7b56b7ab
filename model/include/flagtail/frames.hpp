// ============================================================================
// frames.hpp
// Ethernet frame builders and parsers for testbenches
// ============================================================================
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace flagtail {

using MacAddress = std::array<uint8_t, 6>;
using Bytes      = std::vector<uint8_t>;

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------

constexpr uint16_t ethertype_flagtail   = 0x88B5;
constexpr uint8_t  frame_version        = 1;
constexpr uint8_t  frame_symbol_block   = 0x01;
constexpr uint8_t  frame_register_request  = 0x02;
constexpr uint8_t  frame_register_response = 0x03;
constexpr uint8_t  frame_status         = 0x04;

constexpr uint8_t  command_read         = 0x01;
constexpr uint8_t  command_write        = 0x02;

constexpr uint8_t  status_done          = 0x00;
constexpr uint8_t  status_bus_error     = 0x01;
constexpr uint8_t  status_bad_command   = 0x02;
constexpr uint8_t  status_timeout       = 0x03;

constexpr int      register_operations_max = 128;
constexpr int      frame_length_min     = 64;
constexpr int      frame_length_max     = 1522;

constexpr MacAddress mac_default   = {0x02, 0x46, 0x4C, 0x54, 0x44, 0x00};
constexpr MacAddress mac_broadcast = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};

// ----------------------------------------------------------------------------
// Frame bodies
// ----------------------------------------------------------------------------

struct SymbolBlock {
    uint8_t              path    = 0;
    uint8_t              carrier = 0;
    uint16_t             epoch   = 0;
    uint32_t             stamp   = 0;
    std::vector<uint8_t> dibits;
};

struct RegisterOperation {
    uint8_t  command = command_read;
    uint32_t address = 0;
    uint32_t data    = 0;
    uint8_t  status  = status_done;
};

// IEEE 802.3 CRC-32 over a byte string, as sent in the FCS
uint32_t crc32(const uint8_t* data, size_t length);

// Destination, source, EtherType and payload, padded to 60 bytes, plus FCS
Bytes ethernet_frame(const MacAddress& destination, const MacAddress& source,
                     uint16_t ethertype, const Bytes& payload);

// Seven preamble bytes and the SFD ahead of a frame
Bytes with_preamble(const Bytes& frame);

// Payloads starting with the common header
Bytes symbol_block_payload(const SymbolBlock& block, uint16_t sequence);
Bytes register_request_payload(const std::vector<RegisterOperation>& operations,
                               uint16_t sequence);
Bytes status_request_payload(uint16_t sequence);

// Checks a received frame's FCS and returns false on a mismatch
bool fcs_good(const Bytes& frame);

// Parses a register response frame (with FCS); false when it is not one
bool parse_register_response(const Bytes& frame, uint16_t& sequence,
                             std::vector<RegisterOperation>& operations);

}  // namespace flagtail
