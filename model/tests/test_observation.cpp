// ============================================================================
// test_observation.cpp
// Observation chain formats and alignment estimates
// ============================================================================
#include <cmath>
#include <cstdio>
#include <vector>

#include "alignment.h"
#include "flagtail/carrier_standin.hpp"
#include "flagtail/observation.hpp"

using namespace flagtail;

namespace {

int failures = 0;

void check(bool condition, const char* what, double value) {
    std::printf("%-6s %-60s %12.5f\n", condition ? "pass" : "FAIL", what, value);
    if (!condition) ++failures;
}

// Stand-in composite at the interface level, as 18-bit samples
std::vector<std::complex<double>> composite(const char* set, uint32_t seed, int length) {
    CarrierStandIn source(carrier_set(set), seed, std::pow(10.0, -14.0 / 20.0));
    std::vector<std::complex<double>> samples(length);
    for (auto& sample : samples) sample = source.step() * 131072.0;
    return samples;
}

// Band-limited fractional delay with a long windowed sinc
std::vector<dsp_sample> delayed(const std::vector<std::complex<double>>& input, double delay, double gain,
                                std::complex<double> image) {
    std::vector<dsp_sample> output(input.size());
    const int whole = int(std::floor(delay));
    const double fraction = delay - whole;
    for (size_t n = 0; n < input.size(); ++n) {
        std::complex<double> sum = 0.0;
        for (int k = -32; k <= 32; ++k) {
            const long m = long(n) - whole - k;
            if (m < 0 || m >= long(input.size())) continue;
            const double t = k - fraction;
            const double sinc = std::fabs(t) < 1e-12 ? 1.0 : std::sin(M_PI * t) / (M_PI * t);
            sum += input[m] * sinc * (0.5 + 0.5 * std::cos(M_PI * t / 33.0));
        }
        sum = gain * (sum + image * std::conj(sum));
        output[n] = dsp_sample{int32_t(std::lround(sum.real())), int32_t(std::lround(sum.imag()))};
    }
    return output;
}

std::vector<dsp_sample> words(const std::vector<std::complex<double>>& input) {
    std::vector<dsp_sample> output(input.size());
    for (size_t n = 0; n < input.size(); ++n)
        output[n] = dsp_sample{int32_t(std::lround(input[n].real())), int32_t(std::lround(input[n].imag()))};
    return output;
}

}  // namespace

int main() {
    // Half-band DC gain is two, restoring the loss of the real-to-complex mix
    int64_t sum = kHalfBandTaps[0];
    for (size_t k = 1; k < kHalfBandTaps.size(); ++k) sum += 2 * kHalfBandTaps[k];
    check(sum == 131072, "half-band taps sum to 2^17", double(sum));

    // A constant IF word at phase 0 of the mix gives twice its value at DC
    {
        ObservationReceiver receiver;
        Sample out;
        bool seen = false;
        for (int cycle = 0; cycle < 200; ++cycle) {
            const AdcWord word{cycle % 4 == 0 ? 1000 : (cycle % 4 == 2 ? -1000 : 0), uint8_t(cycle & 15)};
            Sample value;
            if (receiver.step(word, cycle % 2 == 0, value)) {
                out = value;
                seen = true;
            }
        }
        check(seen && out.i == 1000 && out.q == 0, "fs/4 tone at 20 MHz lands at DC with unity gain", out.i);

        // Same tone at a phase of 0.6 rad uses all four cases of the mix
        ObservationReceiver turned;
        double worst = 0.0;
        for (int cycle = 0; cycle < 200; ++cycle) {
            const int32_t value = int32_t(std::lround(1000.0 * std::cos(M_PI / 2.0 * cycle + 0.6)));
            Sample y;
            if (turned.step(AdcWord{value, uint8_t(cycle & 15)}, cycle % 2 == 0, y) && cycle > 60)
                worst = std::max(worst, std::abs(std::complex<double>(y.i, y.q) - std::polar(1000.0, 0.6)));
        }
        check(worst < 2.0, "tone at 0.6 rad keeps its phase through the mix, every sample", worst);
        check(!receiver.slipped(), "steady counts raise no slip", receiver.slip_count());
    }

    // A count that jumps by one is a slip
    {
        ObservationReceiver receiver;
        Sample value;
        for (int cycle = 0; cycle < 100; ++cycle)
            receiver.step(AdcWord{0, uint8_t((cycle + (cycle >= 50 ? 1 : 0)) & 15)}, cycle % 2 == 0, value);
        check(receiver.slipped() && receiver.slip_count() == 1, "one skipped ADC word raises one slip",
              receiver.slip_count());
    }

    // Farrow: delay of exactly one at mu = 0, exact on a cubic
    {
        const Sample taps[4] = {{4000, -4000}, {3000, -3000}, {2000, -2000}, {1000, -1000}};
        const Sample zero = Alignment::farrow(taps, 0);
        check(std::abs(zero.i - 3000) <= 1 && std::abs(zero.q + 3000) <= 1, "Farrow mu = 0 returns the second tap",
              zero.i);
        auto cubic = [](double t) { return 100.0 + 50.0 * t + 20.0 * t * t - 3.0 * t * t * t; };
        Sample points[4];
        for (int k = 0; k < 4; ++k) points[k] = Sample{int32_t(std::lround(cubic(-k))), 0};
        double worst = 0.0;
        for (uint32_t mu = 0; mu < 65536; mu += 4096) {
            const double expected = cubic(-1.0 - mu / 65536.0);
            worst = std::max(worst, std::fabs(Alignment::farrow(points, mu).i - expected));
        }
        check(worst <= 2.0, "Farrow interpolates a cubic within 2 LSB", worst);
    }

    // Lag estimate for every set and several seeds, the spread set having
    // near-equal correlation peaks 57.14 samples apart
    for (const char* set : {"spread", "adjacent", "clustered"}) {
        double worst = 0.0;
        for (uint32_t seed = 1; seed <= 4; ++seed) {
            const auto input = composite(set, seed, 4096 + 200);
            const double truth = 37.3 + 5.0 * seed;
            const std::vector<dsp_sample> u = words(input);
            const std::vector<dsp_sample> y = delayed(input, truth, 0.1, 0.0);
            double lag = 0.0;
            double ratio = 0.0;
            const int found = dsp_estimate_lag(u.data() + 200, y.data() + 200, 4096, &lag, &ratio);
            worst = std::max(worst, found ? std::fabs(lag - truth) : 1e9);
        }
        char label[80];
        std::snprintf(label, sizeof label, "lag within 0.6 sample, %s set, four seeds", set);
        check(worst <= 0.6, label, worst);
    }

    // Fine delay from summed captures
    for (const char* set : {"spread", "adjacent"}) {
        const auto input = composite(set, 9, 8 * 4096 + 100);
        const std::vector<dsp_sample> u = words(input);
        const std::vector<dsp_sample> y = delayed(input, 0.23, 1.0, 0.0);
        dsp_delay_sums sums;
        dsp_delay_clear(&sums);
        for (int c = 0; c < 8; ++c) dsp_delay_add(&sums, u.data() + 50 + 4096 * c, y.data() + 50 + 4096 * c, 4096);
        char label[80];
        std::snprintf(label, sizeof label, "fine delay 0.23 within 0.01 sample, %s set", set);
        const double residual = dsp_delay_solve(&sums);
        check(std::fabs(residual - 0.23) <= 0.01, label, residual);
    }

    // Gain and image, and the register update that cancels the image
    {
        const auto input = composite("clustered", 5, 8 * 4096);
        const std::complex<double> image = std::polar(0.03, 0.8);
        const std::vector<dsp_sample> u = words(input);
        const std::vector<dsp_sample> y = delayed(input, 0.0, 0.5, image);
        dsp_gain_image_sums sums;
        dsp_gain_image_clear(&sums);
        dsp_gain_image_add(&sums, u.data(), y.data(), int(u.size()));
        dsp_complex a;
        dsp_complex b;
        dsp_gain_image_solve(&sums, &a, &b);
        check(std::fabs(a.re - 0.5) < 1e-3 && std::fabs(a.im) < 1e-3, "gain 0.5 recovered", a.re);
        check(std::abs(std::complex<double>(b.re, b.im) - 0.5 * image) < 1e-4, "image 0.015 recovered",
              std::abs(std::complex<double>(b.re, b.im)));

        dsp_alignment alignment;
        dsp_alignment_default(&alignment);
        dsp_alignment_apply_gain(&alignment, a, b, 1.0);
        const std::complex<double> w1(alignment.direct_i / 65536.0, alignment.direct_q / 65536.0);
        const std::complex<double> w2(alignment.image_i / 65536.0, alignment.image_q / 65536.0);
        const std::complex<double> g(alignment.gain_i / 4096.0, alignment.gain_q / 4096.0);
        // y = a u + b conj(u) through w1 y + w2 conj(y) and the gain
        const std::complex<double> av(a.re, a.im), bv(b.re, b.im);
        const std::complex<double> direct = g * (w1 * av + w2 * std::conj(bv));
        const std::complex<double> mirror = g * (w1 * bv + w2 * std::conj(av));
        check(std::abs(direct - 1.0) < 2e-3 && std::abs(mirror) < 1e-4, "corrected image below -80 dB",
              20.0 * std::log10(std::abs(mirror) + 1e-12));
    }

    std::printf("observation: %d failures\n", failures);
    return failures ? 1 : 0;
}
