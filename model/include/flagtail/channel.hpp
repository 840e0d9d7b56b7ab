// ============================================================================
// channel.hpp
// DAC, amplifier, coupler and observation receiver front end
// ============================================================================
#pragma once

#include <complex>
#include <cstdint>
#include <deque>
#include <vector>

#include "flagtail/amplifier.hpp"

namespace flagtail {

// ----------------------------------------------------------------------------
// DAC reconstruction
// ----------------------------------------------------------------------------

// Interpolates the 40 MS/s DAC stream to the 80 MS/s channel grid with a
// linear-phase image filter. The delay is exactly 24 channel samples, so the
// channel sample 2n + 24 lines up with DAC sample n.
class DacReconstruction {
public:
    static constexpr int kTaps  = 49;
    static constexpr int kDelay = 24;

    DacReconstruction();

    // One 40 MS/s input, two 80 MS/s outputs in time order
    void step(Complex input, Complex output[2]);

    void reset();

    static const std::vector<double>& taps();

private:
    std::vector<Complex> line_;    // zero-stuffed history
    int                  head_ = 0;
};

// Windowed-sinc low-pass, odd length, unity DC gain
std::vector<double> design_lowpass(int length, double cutoff_ratio, double kaiser_beta);

}  // namespace flagtail
