// ============================================================================
// peak_cancellation.cpp
// Bit-exact peak-cancellation crest-factor reduction
// ============================================================================
#include "flagtail/peak_cancellation.hpp"

#include <stdexcept>

namespace flagtail {

PeakCancellation::PeakCancellation(const PeakCancellationConfig& config)
    : config_(config)
{
    const int length = config_.pulse_length;
    if (length < 16 || length > kMaxTaps || (length & (length - 1)) != 0)
        throw std::invalid_argument("pulse length must be a power of two from 16 to 1024");
    if (config_.generators < 1 || config_.generators > 16)
        throw std::invalid_argument("generator count must be 1 to 16");

    for (auto& bank : pulse_)
        bank.assign(length, Sample{});
    generator_start_.assign(config_.generators, 0);
    generator_busy_.assign(config_.generators, false);
    delay_.assign(latency_samples(), Sample{});
}

void PeakCancellation::write_pulse(int bank, int index, int32_t i, int32_t q)
{
    // Taps beyond the pulse length have no storage in the RTL either
    if (index < 0 || index >= config_.pulse_length)
        return;
    pulse_[bank & 1][index] = Sample{static_cast<int32_t>(saturate(i, kTapBits)),
                                     static_cast<int32_t>(saturate(q, kTapBits))};
}

Sample PeakCancellation::read_pulse(int bank, int index) const
{
    return pulse_[bank & 1][index];
}

bool PeakCancellation::bank_in_use(int bank) const
{
    return bank_select_ == (bank & 1) || bank_hold_[bank & 1] != 0;
}

// ----------------------------------------------------------------------------
// Excess scale 1 - threshold / |x| with 17 fractional bits
// ----------------------------------------------------------------------------

int64_t PeakCancellation::excess_scale(uint64_t power, uint32_t threshold)
{
    int bits = 0;
    while (bits < 64 && (power >> bits) != 0)
        bits++;

    const int exponent = bits > 10 ? (bits - 9) / 2 : 0;
    const uint64_t mantissa = power >> (2 * exponent);
    const int index = mantissa >= kRsqrtFirst ? static_cast<int>(mantissa - kRsqrtFirst) : 0;

    const int64_t product = static_cast<int64_t>(threshold) * rsqrt_table[index];
    const int64_t ratio = round_shift(product, 4 + exponent);

    int64_t scale = (int64_t{1} << kScaleFraction) - ratio;
    if (scale < 0)
        scale = 0;
    if (scale > (int64_t{1} << kScaleFraction) - 1)
        scale = (int64_t{1} << kScaleFraction) - 1;
    return scale;
}

// ----------------------------------------------------------------------------
// One sample
// ----------------------------------------------------------------------------

Sample PeakCancellation::step(const Sample& in, uint32_t threshold, int bank_select)
{
    const int length = config_.pulse_length;
    threshold &= (1u << kThresholdBits) - 1;
    bank_select &= 1;

    // Bank hold counters
    for (int bank = 0; bank < 2; bank++)
        if (bank_hold_[bank] != 0)
            bank_hold_[bank]--;
    bank_hold_[bank_select] = bank_hold_samples();
    bank_select_ = bank_select;

    // Power and history
    Entry entry;
    entry.sample = in;
    entry.power = static_cast<uint64_t>(int64_t{in.i} * in.i + int64_t{in.q} * in.q);
    entry.threshold = threshold;
    entry.bank = bank_select;
    recent_[2] = recent_[1];
    recent_[1] = recent_[0];
    recent_[0] = entry;

    // Peak test on the previous sample
    const Entry& candidate = recent_[1];
    const uint64_t threshold_power = uint64_t{candidate.threshold} * candidate.threshold;
    const bool peak = candidate.threshold != 0 &&
                      candidate.power > threshold_power &&
                      candidate.power >= recent_[2].power &&
                      candidate.power > recent_[0].power;

    // Generator allocation, lowest free index first. A generator is busy for
    // one pulse length from its start, while its last taps are still in flight.
    for (int index = 0; index < config_.generators; index++)
        if (generator_busy_[index] && time_ - generator_start_[index] >= static_cast<uint64_t>(length))
            generator_busy_[index] = false;

    if (peak) {
        counts_.detected++;
        int chosen = -1;
        for (int index = 0; index < config_.generators && chosen < 0; index++)
            if (!generator_busy_[index])
                chosen = index;
        if (chosen < 0) {
            counts_.dropped++;
        } else {
            const int64_t scale = excess_scale(candidate.power, candidate.threshold);
            generator_busy_[chosen] = true;
            generator_start_[chosen] = time_;
            Pulse pulse;
            pulse.start = time_;
            pulse.bank = candidate.bank;
            pulse.excess.i = static_cast<int32_t>(round_shift(int64_t{candidate.sample.i} * scale, kScaleFraction));
            pulse.excess.q = static_cast<int32_t>(round_shift(int64_t{candidate.sample.q} * scale, kScaleFraction));
            pulses_.push_back(pulse);
        }
    }

    // Main path delay
    delay_.push_back(in);
    const Sample delayed = delay_.front();
    delay_.pop_front();

    // Cancellation sum; tap k of a generator started at t meets the
    // delayed sample t - 1 - length/2 + k
    int64_t sum_i = 0;
    int64_t sum_q = 0;
    for (const auto& pulse : pulses_) {
        const int64_t tap = static_cast<int64_t>(time_ - pulse.start) + 1 - kOverheadSamples;
        if (tap < 0 || tap >= length)
            continue;
        const Sample& p = pulse_[pulse.bank][tap];
        const Sample& c = pulse.excess;
        sum_i += round_shift(int64_t{c.i} * p.i - int64_t{c.q} * p.q, kTapFraction);
        sum_q += round_shift(int64_t{c.i} * p.q + int64_t{c.q} * p.i, kTapFraction);
    }
    while (!pulses_.empty() && time_ - pulses_.front().start + 1 >= static_cast<uint64_t>(length + kOverheadSamples))
        pulses_.pop_front();

    time_++;

    const Sample out{static_cast<int32_t>(saturate(delayed.i - sum_i, kSampleBits)),
                     static_cast<int32_t>(saturate(delayed.q - sum_q, kSampleBits))};
    if (out.i != delayed.i - sum_i || out.q != delayed.q - sum_q)
        counts_.saturated++;
    return out;
}

}  // namespace flagtail
