// ============================================================================
// host.hpp
// Network host reaching the FPGA through the PHY model
// ============================================================================
#pragma once

#include <optional>
#include <vector>

#include "bench.hpp"
#include "protocol.hpp"

namespace tb {

// Frame options for error cases
struct SendOptions {
    bool corrupt_fcs = false;
    bool pad = true;
    int gap = minimum_gap;
};

class Host {
public:
    explicit Host(Bench& bench) : bench_(bench) {}

    MacAddress fpga_address = {0x02, 0x46, 0x4C, 0x54, 0x44, 0x00};
    MacAddress host_address = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};

    void send(const Bytes& payload, const SendOptions& options);
    void send(const Bytes& payload) { send(payload, SendOptions{}); }
    void send_block(const SymbolBlock& block, const SendOptions& options = SendOptions{});

    // Register requests wait for the response with the same sequence number
    std::optional<std::vector<RegisterOperation>> transact(const std::vector<RegisterOperation>& operations,
                                                            Time timeout = microseconds(100));
    std::optional<RegisterOperation> read(uint32_t address, Time timeout = microseconds(100));

    // Requests queued back to back, each with its own frame; the answers in
    // the order sent, empty where no response came
    std::vector<std::optional<std::vector<RegisterOperation>>> pipeline(
        const std::vector<std::vector<RegisterOperation>>& requests, const SendOptions& options,
        Time timeout = microseconds(200));
    std::optional<RegisterOperation> write(uint32_t address, uint32_t data, Time timeout = microseconds(100));

    // Frames from the FPGA that failed their own FCS or could not be parsed
    uint64_t bad_frames() const { return bad_frames_; }
    const std::vector<Payload>& status_reports() const { return status_reports_; }

private:
    void collect();

    Bench& bench_;
    size_t scanned_ = 0;
    uint16_t sequence_[5] = {0, 0, 0, 0, 0};
    uint64_t bad_frames_ = 0;
    std::vector<Payload> responses_;
    std::vector<Payload> status_reports_;
};

}  // namespace tb
