// ============================================================================
// predistorter.cpp
// Bit-exact lookup-table memory-polynomial predistorter
// ============================================================================
#include "flagtail/predistorter.hpp"

#include <stdexcept>

#include "lut_address.h"

namespace flagtail {

Predistorter::Predistorter(int taps) : taps_(taps) {
    if (taps < 1 || taps > kMaxTaps)
        throw std::invalid_argument("predistorter tap count out of range");
    history_.assign(taps_, Sample{});
}

// ----------------------------------------------------------------------------
// Table port
// ----------------------------------------------------------------------------

void Predistorter::write_table(int bank, int tap, int entry, Sample gain) {
    Sample stored;
    stored.i = static_cast<int32_t>(saturate(gain.i, kGainBits - 1));
    stored.q = static_cast<int32_t>(saturate(gain.q, kGainBits - 1));
    table_.at(bank).at(tap).at(entry) = stored;
}

Sample Predistorter::read_table(int bank, int tap, int entry) const {
    return table_.at(bank).at(tap).at(entry);
}

// ----------------------------------------------------------------------------
// Datapath
// ----------------------------------------------------------------------------

uint8_t Predistorter::address(const Sample& operand) {
    const int64_t i = operand.i;
    const int64_t q = operand.q;
    return lut_address(static_cast<uint64_t>(i * i + q * q));
}

void Predistorter::reset() {
    history_.assign(taps_, Sample{});
}

Sample Predistorter::step(const Sample& input, int bank) {
    if (bank < 0 || bank >= kBanks)
        throw std::invalid_argument("predistorter bank out of range");

    for (int tap = taps_ - 1; tap > 0; --tap)
        history_[tap] = history_[tap - 1];
    history_[0].i = operand(static_cast<int32_t>(saturate(input.i, kInputBits)));
    history_[0].q = operand(static_cast<int32_t>(saturate(input.q, kInputBits)));

    int64_t sum_i = 0;
    int64_t sum_q = 0;
    for (int tap = 0; tap < taps_; ++tap) {
        const Sample& u = history_[tap];
        const Sample& g = table_[bank][tap][address(u)];
        sum_i += int64_t{g.i} * u.i - int64_t{g.q} * u.q;
        sum_q += int64_t{g.i} * u.q + int64_t{g.q} * u.i;
    }

    Sample output;
    output.i = static_cast<int32_t>(saturate(round_shift(sum_i, kOutputShift), kOutputBits));
    output.q = static_cast<int32_t>(saturate(round_shift(sum_q, kOutputShift), kOutputBits));
    return output;
}

}  // namespace flagtail
