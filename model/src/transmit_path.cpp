// ============================================================================
// transmit_path.cpp
// One transmit path from timebase to DAC words
// ============================================================================
#include "flagtail/transmit_path.hpp"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace flagtail {

// ----------------------------------------------------------------------------
// Predistorter stand-in
// ----------------------------------------------------------------------------

namespace {

uint64_t integer_sqrt(uint64_t value) {
    uint64_t root = 0;
    uint64_t bit = uint64_t{1} << 62;
    while (bit > value) bit >>= 2;
    while (bit != 0) {
        if (value >= root + bit) {
            value -= root + bit;
            root = (root >> 1) + bit;
        } else {
            root >>= 1;
        }
        bit >>= 2;
    }
    return root;
}

}  // namespace

PredistorterStandIn::PredistorterStandIn(int taps) : taps_(taps) {
    if (taps < 1 || taps > 4) throw std::invalid_argument("tap count out of range");
    history_.assign(taps_, Sample{});
    for (int bank = 0; bank < 2; ++bank)
        for (int entry = 0; entry < kEntries; ++entry) table_[bank][0][entry] = Sample{32768, 0};
}

void PredistorterStandIn::write_table(int bank, int tap, int entry, const Sample& gain) {
    table_.at(bank).at(tap).at(entry) = Sample{int32_t(std::clamp(gain.i, -65536, 65535)),
                                               int32_t(std::clamp(gain.q, -65536, 65535))};
}

Sample PredistorterStandIn::read_table(int bank, int tap, int entry) const {
    return table_.at(bank).at(tap).at(entry);
}

uint8_t PredistorterStandIn::address(const Sample& input) {
    const int64_t i = int64_t(saturate(input.i, 18)) >> 1;
    const int64_t q = int64_t(saturate(input.q, 18)) >> 1;
    const uint64_t power = std::min<uint64_t>(uint64_t(i * i + q * q) >> 16, 65535);
    return uint8_t(std::min<uint64_t>(integer_sqrt(power), 255));
}

uint32_t PredistorterStandIn::magnitude(int entry) { return uint32_t(512 * entry + 256); }

void PredistorterStandIn::reset() { history_.assign(taps_, Sample{}); }

Sample PredistorterStandIn::step(const Sample& input, int bank) {
    for (int tap = taps_ - 1; tap > 0; --tap) history_[tap] = history_[tap - 1];
    history_[0] = Sample{int32_t(saturate(input.i, 18)), int32_t(saturate(input.q, 18))};

    int64_t sum_i = 0;
    int64_t sum_q = 0;
    for (int tap = 0; tap < taps_; ++tap) {
        const Sample& u = history_[tap];
        const Sample& g = table_[bank][tap][address(u)];
        const int64_t oi = u.i >> 1;
        const int64_t oq = u.q >> 1;
        sum_i += int64_t{g.i} * oi - int64_t{g.q} * oq;
        sum_q += int64_t{g.i} * oq + int64_t{g.q} * oi;
    }
    return Sample{int32_t(saturate(round_shift(sum_i, 16), 16)), int32_t(saturate(round_shift(sum_q, 16), 16))};
}

// ----------------------------------------------------------------------------
// Transmit path
// ----------------------------------------------------------------------------

TransmitPath::TransmitPath(const Config& config)
    : config_(config),
      source_(config.carriers, config.seed, config.rms_level),
      predistorter_(config.taps) {}

void TransmitPath::schedule(const Event& event) {
    if (event.sample_count < sample_count_) throw std::invalid_argument("event scheduled in the past");
    auto position = std::upper_bound(events_.begin(), events_.end(), event,
                                     [](const Event& a, const Event& b) { return a.sample_count < b.sample_count; });
    events_.insert(position, event);
}

void TransmitPath::apply_events() {
    while (!events_.empty() && events_.front().sample_count <= sample_count_) {
        const Event event = events_.front();
        events_.pop_front();
        switch (event.kind) {
            case EventKind::TableSwap: active_bank_ = int(event.data & 1); break;
            case EventKind::CarrierChange: {
                static const char* kSets[3] = {"spread", "adjacent", "clustered"};
                source_.set_carriers(carrier_set(kSets[event.data % 3]));
                break;
            }
            default: break;
        }
    }
}

DacWords TransmitPath::step() {
    apply_events();

    // Baseband stand-in quantized to the 18-bit interface word
    const std::complex<double> value = source_.step() * input_scale_ * 131072.0;
    input_.i = int32_t(saturate(std::llround(value.real()), 18));
    input_.q = int32_t(saturate(std::llround(value.imag()), 18));

    output_ = predistorter_.step(input_, active_bank_);
    ++sample_count_;

    DacWords words;
    words.word[0] = output_.i;
    words.word[1] = output_.q;
    return words;
}

void TransmitPath::skip(uint64_t samples) {
    const uint64_t end = sample_count_ + samples;
    while (sample_count_ < end) {
        apply_events();
        uint64_t next = end;
        if (!events_.empty() && events_.front().sample_count < next) next = events_.front().sample_count;
        if (next <= sample_count_) next = sample_count_ + 1;
        source_.skip(next - sample_count_);
        sample_count_ = next;
    }
    predistorter_.reset();
}

}  // namespace flagtail
