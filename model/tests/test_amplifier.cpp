// ============================================================================
// test_amplifier.cpp
// Frozen amplifier distortion at rated output
// ============================================================================
#include <cmath>
#include <cstdio>
#include <vector>

#include "flagtail/amplifier.hpp"
#include "flagtail/carrier_standin.hpp"
#include "flagtail/channel.hpp"

using namespace flagtail;

namespace {

int failures = 0;

void check(bool condition, const char* what, double value) {
    std::printf("%-6s %-58s %9.2f\n", condition ? "pass" : "FAIL", what, value);
    if (!condition) ++failures;
}

// Rated composite: -14 dBFS rms, peaks optionally limited as peak cancellation would
std::vector<Complex> composite(const char* set, int length, double peak_limit_db) {
    const double rms = std::pow(10.0, -14.0 / 20.0);
    const double limit = std::pow(10.0, (-14.0 + peak_limit_db) / 20.0);
    CarrierStandIn source(carrier_set(set), 7, rms);
    std::vector<Complex> samples(length);
    for (Complex& sample : samples) {
        sample = source.step();
        if (std::abs(sample) > limit) sample *= limit / std::abs(sample);
    }
    return samples;
}

// Amplifier output at the 40 MS/s instants for a DAC stream in full-scale units
std::vector<Complex> amplify(const std::vector<Complex>& dac) {
    DacReconstruction reconstruction;
    Amplifier amplifier;
    std::vector<Complex> output(dac.size());
    Complex channel[2];
    const int delay = DacReconstruction::kDelay / 2;
    for (size_t n = 0; n < dac.size() + delay; ++n) {
        reconstruction.step(n < dac.size() ? dac[n] * kAmplifierRatedDrive : Complex(0.0), channel);
        const Complex sample = amplifier.step(channel[0]);
        amplifier.step(channel[1]);
        if (n >= size_t(delay)) output[n - delay] = sample;
    }
    return output;
}

// NMSE after the least-squares complex gain, first 200 samples skipped
double nmse_db(const std::vector<Complex>& output, const std::vector<Complex>& reference) {
    Complex cross = 0.0;
    double energy = 0.0;
    for (size_t n = 200; n < output.size(); ++n) {
        cross += output[n] * std::conj(reference[n]);
        energy += std::norm(reference[n]);
    }
    const Complex gain = cross / energy;
    double error = 0.0;
    for (size_t n = 200; n < output.size(); ++n) error += std::norm(output[n] - gain * reference[n]);
    return 10.0 * std::log10(error / (std::norm(gain) * energy));
}

// Complex Gaussian elimination with partial pivoting
std::vector<Complex> solve(std::vector<Complex> matrix, std::vector<Complex> vector) {
    const int n = int(vector.size());
    for (int k = 0; k < n; ++k) {
        int pivot = k;
        for (int r = k + 1; r < n; ++r)
            if (std::abs(matrix[r * n + k]) > std::abs(matrix[pivot * n + k])) pivot = r;
        for (int c = 0; c < n; ++c) std::swap(matrix[k * n + c], matrix[pivot * n + c]);
        std::swap(vector[k], vector[pivot]);
        for (int r = k + 1; r < n; ++r) {
            const Complex factor = matrix[r * n + k] / matrix[k * n + k];
            for (int c = k; c < n; ++c) matrix[r * n + c] -= factor * matrix[k * n + c];
            vector[r] -= factor * vector[k];
        }
    }
    std::vector<Complex> result(n);
    for (int k = n - 1; k >= 0; --k) {
        Complex sum = vector[k];
        for (int c = k + 1; c < n; ++c) sum -= matrix[k * n + c] * result[c];
        result[k] = sum / matrix[k * n + k];
    }
    return result;
}

// Floating-point direct learning of a memory polynomial, orders 0..4 in |u|
double best_predistortion_nmse(const std::vector<Complex>& input, int taps, double target_ratio) {
    const int orders = 5;
    const int count = taps * orders;
    std::vector<Complex> coefficients(count, 0.0);
    coefficients[0] = 1.0;
    const double target = target_ratio * kAmplifierRatedDrive;
    double result = 0.0;

    auto basis = [&](size_t n, std::vector<Complex>& row) {
        for (int m = 0; m < taps; ++m) {
            const Complex value = n >= size_t(m) ? input[n - m] : Complex(0.0);
            double power = 1.0;
            for (int k = 0; k < orders; ++k) {
                row[m * orders + k] = value * power;
                power *= std::abs(value);
            }
        }
    };

    std::vector<Complex> row(count);
    for (int iteration = 0; iteration < 10; ++iteration) {
        std::vector<Complex> drive(input.size());
        for (size_t n = 0; n < input.size(); ++n) {
            basis(n, row);
            Complex sum = 0.0;
            for (int j = 0; j < count; ++j) sum += coefficients[j] * row[j];
            drive[n] = sum;
        }
        const std::vector<Complex> output = amplify(drive);
        result = nmse_db(output, input);

        std::vector<Complex> gram(count * count, 0.0), cross(count, 0.0);
        for (size_t n = 200; n < input.size(); ++n) {
            basis(n, row);
            const Complex error = output[n] / target - input[n];
            for (int a = 0; a < count; ++a) {
                cross[a] += std::conj(row[a]) * error;
                for (int b = 0; b < count; ++b) gram[a * count + b] += std::conj(row[a]) * row[b];
            }
        }
        const std::vector<Complex> step = solve(gram, cross);
        for (int j = 0; j < count; ++j) coefficients[j] -= 0.8 * step[j];
    }
    return result;
}

}  // namespace

int main() {
    // Ten milliseconds (180 symbols) for the distortion, 1.5 ms for the fits
    const int length = 400000;
    const int fit_length = 60000;

    // AM-AM and AM-PM of the static branch
    Amplifier amplifier;
    std::printf("input   output  phase(deg)\n");
    for (double level : {0.1, 0.3, 0.5, 0.7, 0.9, 1.1}) {
        const Complex output = amplifier.static_branch(level);
        std::printf("%5.2f  %6.3f  %6.2f\n", level, std::abs(output), std::arg(output) * 180.0 / M_PI);
    }

    // Without predistortion at rated output
    for (const char* set : {"spread", "adjacent", "clustered"}) {
        for (double limit : {8.0, 99.0}) {
            const std::vector<Complex> input = composite(set, length, limit);
            const double nmse = nmse_db(amplify(input), input);
            char label[96];
            std::snprintf(label, sizeof label, "NMSE >= -25 dB, %s, peaks %s (dB)", set,
                          limit < 50.0 ? "limited to 8 dB" : "unlimited");
            check(nmse >= -25.0, label, nmse);
        }
    }

    // Invertible in principle by a 3-tap memory polynomial, not by a memoryless one
    const std::vector<Complex> input = composite("spread", fit_length, 8.0);
    const double three_taps = best_predistortion_nmse(input, 3, 0.85);
    const double one_tap = best_predistortion_nmse(input, 1, 0.85);
    check(three_taps <= -50.0, "floating-point 3-tap predistortion NMSE <= -50 dB", three_taps);
    check(one_tap > -40.0, "memoryless predistortion misses -40 dB (memory matters)", one_tap);

    std::printf("amplifier: %d failures\n", failures);
    return failures ? 1 : 0;
}
