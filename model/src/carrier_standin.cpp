// ============================================================================
// carrier_standin.cpp
// Floating-point multi-carrier source standing in for baseband
// ============================================================================
#include "flagtail/carrier_standin.hpp"

#include <cmath>
#include <stdexcept>

namespace flagtail {

namespace {

// Samples per symbol is 20000/9, so offsets are held in ninths of a sample
constexpr int64_t kNinthsPerSymbol = 20000;
constexpr int64_t kHalfSpanNinths  = kNinthsPerSymbol * CarrierStandIn::kSpanSymbols / 2;
constexpr double  kRolloff         = 0.35;
constexpr double  kWindowBeta      = 3.0;

}  // namespace

// ----------------------------------------------------------------------------
// Carrier sets
// ----------------------------------------------------------------------------

CarrierSet carrier_set(const std::string& name) {
    CarrierSet set;
    set.name = name;
    if (name == "spread") {
        for (int k = 0; k < 8; ++k) set.frequency_hz.push_back(-2450.0e3 + 700.0e3 * k);
    } else if (name == "adjacent") {
        for (int k = 0; k < 8; ++k) set.frequency_hz.push_back(-100.0e3 + 25.0e3 * k);
    } else if (name == "clustered") {
        const double offsets_khz[8] = {1475, 1600, 1700, 1850, 1975, 2100, 2250, 2400};
        for (double offset : offsets_khz) set.frequency_hz.push_back(offset * 1.0e3);
    } else {
        throw std::invalid_argument("unknown carrier set: " + name);
    }
    return set;
}

// ----------------------------------------------------------------------------
// Shaping pulse
// ----------------------------------------------------------------------------

double windowed_rrc(double t, double rolloff, double span_symbols) {
    const double half = span_symbols / 2.0;
    if (std::fabs(t) > half) return 0.0;

    double value;
    const double edge = 1.0 / (4.0 * rolloff);
    if (std::fabs(t) < 1e-12) {
        value = 1.0 - rolloff + 4.0 * rolloff / M_PI;
    } else if (std::fabs(std::fabs(t) - edge) < 1e-9) {
        value = rolloff / std::sqrt(2.0) *
                ((1.0 + 2.0 / M_PI) * std::sin(M_PI / (4.0 * rolloff)) +
                 (1.0 - 2.0 / M_PI) * std::cos(M_PI / (4.0 * rolloff)));
    } else {
        const double x = 4.0 * rolloff * t;
        value = (std::sin(M_PI * t * (1.0 - rolloff)) + x * std::cos(M_PI * t * (1.0 + rolloff))) /
                (M_PI * t * (1.0 - x * x));
    }

    // Kaiser window over the span
    const double ratio = t / half;
    const double window = std::cyl_bessel_i(0.0, kWindowBeta * std::sqrt(1.0 - ratio * ratio)) /
                          std::cyl_bessel_i(0.0, kWindowBeta);
    return value * window;
}

// ----------------------------------------------------------------------------
// Source
// ----------------------------------------------------------------------------

CarrierStandIn::CarrierStandIn(const CarrierSet& carriers, uint32_t seed, double rms_level)
    : carriers_(carriers) {
    // One generator per carrier, so the symbols do not depend on the schedule
    for (size_t c = 0; c < carriers_.frequency_hz.size(); ++c)
        random_state_.push_back((seed ? seed : 1) * 2654435761u + uint32_t(c) * 40503u + 1u);
    pulse_.resize(2 * kHalfSpanNinths + 1);
    double energy = 0.0;
    for (int64_t d = -kHalfSpanNinths; d <= kHalfSpanNinths; ++d) {
        const double value = windowed_rrc(double(d) / kNinthsPerSymbol, kRolloff, kSpanSymbols);
        pulse_[d + kHalfSpanNinths] = value;
        energy += value * value;
    }

    // Carrier power is the pulse energy per symbol period
    const double carrier_power = energy / kNinthsPerSymbol;
    scale_ = rms_level / std::sqrt(carrier_power * double(carriers_.frequency_hz.size()));
    symbols_.assign(carriers_.frequency_hz.size(), {});
}

void CarrierStandIn::extend_symbols(int64_t index) {
    static const double kSteps[4] = {M_PI / 4.0, 3.0 * M_PI / 4.0, -M_PI / 4.0, -3.0 * M_PI / 4.0};
    for (size_t c = 0; c < symbols_.size(); ++c) {
        auto& list = symbols_[c];
        uint32_t& state = random_state_[c];
        while (int64_t(list.size()) <= index) {
            // xorshift32 dibits
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            const double step = kSteps[state >> 30];
            const std::complex<double> previous = list.empty() ? std::complex<double>(1.0, 0.0) : list.back();
            list.push_back(previous * std::polar(1.0, step));
        }
    }
}

std::complex<double> CarrierStandIn::step() {
    const int64_t n9 = int64_t(sample_) * 9;
    int64_t first = (n9 - kHalfSpanNinths + kNinthsPerSymbol - 1) / kNinthsPerSymbol;
    if (n9 - kHalfSpanNinths < 0) first = 0;
    const int64_t last = (n9 + kHalfSpanNinths) / kNinthsPerSymbol;
    extend_symbols(last);

    std::complex<double> total = 0.0;
    const double time = double(sample_) / kSampleRate;
    for (size_t c = 0; c < carriers_.frequency_hz.size(); ++c) {
        std::complex<double> baseband = 0.0;
        for (int64_t k = first; k <= last; ++k)
            baseband += symbols_[c][k] * pulse_[n9 - k * kNinthsPerSymbol + kHalfSpanNinths];

        // Phase wrapped per carrier to keep double precision over long runs
        const double cycles = carriers_.frequency_hz[c] * time;
        total += baseband * std::polar(1.0, 2.0 * M_PI * (cycles - std::floor(cycles)));
    }

    ++sample_;
    return total * scale_;
}

}  // namespace flagtail
