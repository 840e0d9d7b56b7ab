// ============================================================================
// rgmii.cpp
// RGMII PHY-side frame source and sink
// ============================================================================
#include "rgmii.hpp"

namespace tb {

// ============================================================================
// Source
// ============================================================================

void RgmiiSource::launch(bool rising, uint8_t& data, uint8_t& control) {
    if (rising) {
        if (!in_frame_ && gap_ == 0 && !queue_.empty()) {
            in_frame_ = true;
            position_ = 0;
        }
        if (in_frame_) {
            const WireFrame& frame = queue_.front();
            byte_ = frame.bytes[position_];
            error_ = frame.error[position_];
            data = byte_ & 0xF;
            control = 1;
        } else {
            data = inband_status;
            control = 0;
            if (gap_ > 0) --gap_;
        }
        return;
    }

    if (!in_frame_) {
        data = inband_status;
        control = 0;
        return;
    }
    data = byte_ >> 4;
    control = error_ ? 0 : 1;
    if (++position_ == queue_.front().bytes.size()) {
        gap_ = queue_.front().gap_after;
        queue_.pop_front();
        in_frame_ = false;
        ++frames_sent_;
    }
}

// ============================================================================
// Sink
// ============================================================================

void RgmiiSink::sample(bool rising, uint8_t data, uint8_t control, Time now) {
    if (rising) {
        low_ = data & 0xF;
        valid_ = control & 1;
        have_low_ = true;
        return;
    }
    if (!have_low_) return;
    have_low_ = false;
    ++cycles_;

    const bool error = ((control & 1) != 0) != valid_;
    if (!valid_) {
        if (in_frame_) finish(now);
        ++idle_;
        return;
    }
    if (!in_frame_) {
        in_frame_ = true;
        bytes_.clear();
        error_ = false;
        start_ = now;
    }
    bytes_.push_back(static_cast<uint8_t>(low_ | ((data & 0xF) << 4)));
    error_ = error_ || error;
}

void RgmiiSink::finish(Time now) {
    in_frame_ = false;
    ReceivedFrame frame;
    frame.start = start_;
    frame.end = now;
    frame.error = error_;
    frame.gap_before = first_ ? -1 : idle_;
    first_ = false;
    idle_ = 0;

    size_t position = 0;
    while (position < bytes_.size() && bytes_[position] == 0x55) ++position;
    frame.preamble = static_cast<int>(position);
    frame.sfd = position < bytes_.size() && bytes_[position] == 0xD5;
    if (frame.sfd) ++position;
    frame.frame.assign(bytes_.begin() + static_cast<long>(position), bytes_.end());
    frame.fcs = frame.sfd && fcs_good(frame.frame);
    frames_.push_back(std::move(frame));
}

}  // namespace tb
