// ============================================================================
// amplifier.hpp
// Frozen behavioral power amplifier with memory
// ============================================================================
#pragma once

#include <array>
#include <complex>

namespace flagtail {

using Complex = std::complex<double>;

// ----------------------------------------------------------------------------
// Parameters
// ----------------------------------------------------------------------------

// Input and output are complex envelopes normalized to the saturation level
// of the static branch. The memory branches are spaced 25 ns, two samples of
// the 80 MS/s channel. These values and the rated drive were fixed before any
// predistorter tuning and must never change, because every figure of merit is
// quoted against them.
struct AmplifierParameters {
    double  gain               = 1.0;
    double  smoothness         = 1.3;    // Rapp exponent p
    double  phase_max_degrees  = 14.0;   // AM-PM at full saturation
    double  phase_knee         = 0.55;   // input level of half AM-PM
    Complex linear_memory[2]   = {Complex(0.090, -0.060), Complex(-0.025, 0.015)};
    Complex cubic_memory[2]    = {Complex(-0.110, 0.065), Complex(0.040, -0.020)};
    int     memory_spacing     = 2;
};

// Rated drive: amplifier input amplitude for a full-scale DAC word
constexpr double kAmplifierRatedDrive = 1.60;

// ----------------------------------------------------------------------------
// Amplifier
// ----------------------------------------------------------------------------

class Amplifier {
public:
    explicit Amplifier(const AmplifierParameters& parameters = AmplifierParameters());

    // One sample of the 80 MS/s channel
    Complex step(Complex input);

    // Static AM-AM and AM-PM of the main branch
    Complex static_branch(Complex input) const;

    void reset();

    const AmplifierParameters& parameters() const { return parameters_; }

private:
    static constexpr int kHistory = 8;

    AmplifierParameters         parameters_;
    std::array<Complex, kHistory> history_{};
    int                         head_ = 0;
};

}  // namespace flagtail
