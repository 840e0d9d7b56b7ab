// ============================================================================
// channel.cpp
// DAC, amplifier, coupler and observation receiver front end
// ============================================================================
#include "flagtail/channel.hpp"

#include <cmath>

namespace flagtail {

// ----------------------------------------------------------------------------
// Filter design
// ----------------------------------------------------------------------------

std::vector<double> design_lowpass(int length, double cutoff_ratio, double kaiser_beta) {
    std::vector<double> taps(length);
    const double middle = (length - 1) / 2.0;
    double sum = 0.0;
    for (int k = 0; k < length; ++k) {
        const double t = k - middle;
        const double sinc = t == 0.0 ? 2.0 * cutoff_ratio
                                     : std::sin(2.0 * M_PI * cutoff_ratio * t) / (M_PI * t);
        const double ratio = t / (middle + 1.0);
        const double window = std::cyl_bessel_i(0.0, kaiser_beta * std::sqrt(1.0 - ratio * ratio)) /
                              std::cyl_bessel_i(0.0, kaiser_beta);
        taps[k] = sinc * window;
        sum += taps[k];
    }
    for (double& tap : taps) tap /= sum;
    return taps;
}

// ----------------------------------------------------------------------------
// DAC reconstruction
// ----------------------------------------------------------------------------

const std::vector<double>& DacReconstruction::taps() {
    // Linear interpolation for the hold droop, then a 17 MHz image filter
    static const std::vector<double> combined = [] {
        const std::vector<double> image = design_lowpass(kTaps - 2, 17.0 / 80.0, 7.0);
        const double hold[3] = {0.5, 1.0, 0.5};
        std::vector<double> result(kTaps, 0.0);
        for (int a = 0; a < kTaps - 2; ++a)
            for (int b = 0; b < 3; ++b) result[a + b] += image[a] * hold[b];
        return result;
    }();
    return combined;
}

DacReconstruction::DacReconstruction() : line_(kTaps, Complex(0.0, 0.0)) {}

void DacReconstruction::reset() {
    std::fill(line_.begin(), line_.end(), Complex(0.0, 0.0));
    head_ = 0;
}

void DacReconstruction::step(Complex input, Complex output[2]) {
    const std::vector<double>& h = taps();
    for (int phase = 0; phase < 2; ++phase) {
        line_[head_] = phase == 0 ? input : Complex(0.0, 0.0);
        Complex sum = 0.0;
        int index = head_;
        for (int k = 0; k < kTaps; ++k) {
            sum += h[k] * line_[index];
            index = index == 0 ? kTaps - 1 : index - 1;
        }
        output[phase] = sum;
        head_ = (head_ + 1) % kTaps;
    }
}

}  // namespace flagtail
