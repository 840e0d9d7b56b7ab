// ============================================================================
// correlator.hpp
// Bit-exact least-squares correlator over capture buffers
// ============================================================================
#pragma once

#include <cstdint>
#include <vector>

#include "flagtail/observation.hpp"
#include "flagtail/types.hpp"
#include "statistics.h"

namespace flagtail {

// Table address of an 18-bit predistorter input sample
using AddressFunction = uint8_t (*)(const Sample& input);

class Correlator {
public:
    static constexpr int kAccumulatorBits = 56;
    static constexpr int kBasisBits       = 18;
    static constexpr int kErrorBits       = 18;

    // The specification takes every second sample at four taps (stride 2);
    // the default of 1 keeps the existing four-tap unit benches as they are
    Correlator(int taps, AddressFunction address, const uint32_t magnitude[DSP_ENTRIES], int stride = 1);

    int taps() const { return taps_; }
    int functions() const { return taps_ * DSP_ORDERS; }

    // Clears the sums at the start of an adaptation block
    void clear(dsp_statistics& statistics) const;

    // Adds one capture to the sums
    void accumulate(const Capture& capture, dsp_statistics& statistics) const;

    // Basis u |u|^k, k = 0..4, of one input sample
    void basis(const Sample& u, Sample out[DSP_ORDERS]) const;

    const dsp_power_table& powers() const { return powers_; }

    // Two's-complement wrap of a sum to the accumulator width
    static int64_t wrap(int64_t value);

private:
    int             taps_;
    int             stride_;
    AddressFunction address_;
    dsp_power_table powers_;
};

}  // namespace flagtail
