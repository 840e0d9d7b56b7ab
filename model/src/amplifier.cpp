// ============================================================================
// amplifier.cpp
// Frozen behavioral power amplifier with memory
// ============================================================================
#include "flagtail/amplifier.hpp"

#include <cmath>

namespace flagtail {

Amplifier::Amplifier(const AmplifierParameters& parameters) : parameters_(parameters) {}

void Amplifier::reset() {
    history_.fill(Complex(0.0, 0.0));
    head_ = 0;
}

Complex Amplifier::static_branch(Complex input) const {
    const double magnitude = std::abs(input);
    if (magnitude == 0.0) return Complex(0.0, 0.0);

    // Rapp compression
    const double p = parameters_.smoothness;
    const double compressed = magnitude / std::pow(1.0 + std::pow(magnitude, 2.0 * p), 1.0 / (2.0 * p));

    // AM-PM rising with the square of the drive
    const double square = (magnitude / parameters_.phase_knee) * (magnitude / parameters_.phase_knee);
    const double phase = parameters_.phase_max_degrees * M_PI / 180.0 * square / (1.0 + square);

    return parameters_.gain * compressed * std::polar(1.0, phase) * (input / magnitude);
}

Complex Amplifier::step(Complex input) {
    history_[head_] = input;
    Complex output = static_branch(input);

    // Memory branches at one and two spacings back
    for (int branch = 0; branch < 2; ++branch) {
        const int lag = (branch + 1) * parameters_.memory_spacing;
        const Complex past = history_[(head_ - lag + kHistory) % kHistory];
        const double power = std::norm(past);
        output += parameters_.gain * (parameters_.linear_memory[branch] * past +
                                      parameters_.cubic_memory[branch] * past * power);
    }

    head_ = (head_ + 1) % kHistory;
    return output;
}

}  // namespace flagtail
