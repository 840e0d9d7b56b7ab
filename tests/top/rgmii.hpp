// ============================================================================
// rgmii.hpp
// RGMII PHY-side frame source and sink
// ============================================================================
#pragma once

#include <cstdint>
#include <deque>
#include <vector>

#include "clock_tree.hpp"
#include "frames.hpp"

namespace tb {

// ----------------------------------------------------------------------------
// Source: drives RXD and RX_CTL, one launch per clock half
// ----------------------------------------------------------------------------
class RgmiiSource {
public:
    void queue(WireFrame frame) { queue_.push_back(std::move(frame)); }

    // The rising launch carries bits 3:0 and RX_DV, the falling one bits 7:4
    // and RX_DV xor RX_ER
    void launch(bool rising, uint8_t& data, uint8_t& control);

    bool idle() const { return queue_.empty() && !in_frame_ && gap_ == 0; }
    uint64_t frames_sent() const { return frames_sent_; }

    // Idle nibble: link up, 1000 Mb/s, full duplex
    uint8_t inband_status = 0xD;

private:
    std::deque<WireFrame> queue_;
    bool in_frame_ = false;
    size_t position_ = 0;
    int gap_ = 0;
    uint8_t byte_ = 0;
    bool error_ = false;
    uint64_t frames_sent_ = 0;
};

// ----------------------------------------------------------------------------
// Sink: pairs the two halves of each clock cycle back into bytes
// ----------------------------------------------------------------------------
struct ReceivedFrame {
    Bytes frame;             // destination address through FCS
    int preamble = 0;        // 0x55 bytes before the SFD
    bool sfd = false;
    bool fcs = false;
    bool error = false;      // RX_ER or TX_ER seen inside the frame
    int64_t gap_before = 0;  // idle byte times since the previous frame
    Time start = 0;
    Time end = 0;

    // Frame without FCS, valid only when fcs is true
    Bytes body() const { return Bytes(frame.begin(), frame.end() - (frame.size() >= 4 ? 4 : 0)); }
};

class RgmiiSink {
public:
    void sample(bool rising, uint8_t data, uint8_t control, Time now);

    std::vector<ReceivedFrame>& frames() { return frames_; }
    const std::vector<ReceivedFrame>& frames() const { return frames_; }
    uint64_t cycles() const { return cycles_; }

private:
    void finish(Time now);

    std::vector<ReceivedFrame> frames_;
    bool have_low_ = false;
    uint8_t low_ = 0;
    bool valid_ = false;
    bool in_frame_ = false;
    Bytes bytes_;
    bool error_ = false;
    Time start_ = 0;
    int64_t idle_ = 0;
    bool first_ = true;
    uint64_t cycles_ = 0;
};

}  // namespace tb
