// ============================================================================
// carrier_standin.hpp
// Floating-point multi-carrier source standing in for baseband
// ============================================================================
#pragma once

#include <complex>
#include <deque>
#include <cstdint>
#include <string>
#include <vector>

namespace flagtail {

// ----------------------------------------------------------------------------
// Carrier sets
// ----------------------------------------------------------------------------

struct CarrierSet {
    std::string         name;
    std::vector<double> frequency_hz;    // offsets from the path centre
};

// spread, adjacent or clustered, eight carriers each
CarrierSet carrier_set(const std::string& name);

// ----------------------------------------------------------------------------
// Stand-in source
// ----------------------------------------------------------------------------

// Eight pi/4-DQPSK carriers at 18 ksym/s, windowed RRC (roll-off 0.35, span
// 16 symbols), summed at 40 MS/s in double precision. It stands in for the
// carrier FIFOs, shaping banks, combiner and interpolators until their bit-
// exact models are used, and it keeps every symbol for the EVM receiver.
class CarrierStandIn {
public:
    static constexpr double kSampleRate  = 40.0e6;
    static constexpr double kSymbolRate  = 18.0e3;
    static constexpr int    kSpanSymbols = 16;

    CarrierStandIn(const CarrierSet& carriers, uint32_t seed, double rms_level);

    // Next 40 MS/s sample, scaled so that the composite rms is rms_level
    std::complex<double> step();

    // Advances the sample count without computing samples, and forgets the
    // symbols that can no longer be reached
    void skip(uint64_t samples);

    // Switch carrier set at the current sample; symbols continue
    void set_carriers(const CarrierSet& carriers);

    uint64_t sample_count() const { return sample_; }
    const CarrierSet& carriers() const { return carriers_; }

    // Symbol k of carrier c (complex unit circle)
    std::complex<double> symbol(int carrier, int64_t index);

    // Delay of the shaping filter peak relative to the symbol instant, in samples
    static double pulse_delay() { return 0.0; }

private:
    void extend_symbols(int64_t index);

    CarrierSet                                     carriers_;
    std::vector<std::deque<std::complex<double>>>  symbols_;
    int64_t                                        symbol_base_ = 0;
    std::vector<double>                            pulse_;
    uint64_t                                       sample_ = 0;
    std::vector<uint32_t>                          random_state_;
    double                                         scale_;
};

// Windowed RRC at offset (in symbols), shared with the EVM receiver scripts
double windowed_rrc(double time_symbols, double rolloff, double span_symbols);

}  // namespace flagtail
