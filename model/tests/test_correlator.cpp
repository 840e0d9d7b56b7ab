// ============================================================================
// test_correlator.cpp
// Correlator sums against direct arithmetic
// ============================================================================
#include <cmath>
#include <cstdio>
#include <vector>

#include "flagtail/correlator.hpp"
#include "flagtail/transmit_path.hpp"

using namespace flagtail;

namespace {

int failures = 0;

void check(bool condition, const char* what, double value) {
    std::printf("%-6s %-60s %14.3f\n", condition ? "pass" : "FAIL", what, value);
    if (!condition) ++failures;
}

uint8_t sample_address(const Sample& u) { return TransmitPath::address(u.i, u.q); }

uint32_t next_random(uint32_t& state) {
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
}

}  // namespace

int main() {
    std::vector<uint32_t> magnitude(DSP_ENTRIES);
    for (int e = 0; e < DSP_ENTRIES; ++e) magnitude[e] = TransmitPath::magnitude(e);

    // Packed upper-triangle index
    int index = 0;
    bool packed = true;
    for (int a = 0; a < 20; ++a)
        for (int b = a; b < 20; ++b) packed = packed && dsp_gram_index(a, b, 20) == index++;
    check(packed && index == 210, "20 functions pack into 210 Gram entries", index);

    // Power table: r^0 is one, r^1 the entry magnitude
    dsp_power_table powers;
    dsp_power_table_build(magnitude.data(), &powers);
    check(powers.power[100][0] == 65536 && powers.power[100][1] == magnitude[100], "powers start at 1 and r",
          powers.power[100][1]);

    // Sums of a random capture against a direct double computation
    for (int taps : {3, 4}) {
        Correlator correlator(taps, &sample_address, magnitude.data());
        Capture capture;
        uint32_t state = 12345 + taps;
        for (int n = 0; n < Capture::kLength; ++n) {
            const double radius = 70000.0 * (next_random(state) / 4294967296.0);
            const double angle = 2.0 * M_PI * (next_random(state) / 4294967296.0);
            const Sample u{int32_t(radius * std::cos(angle)), int32_t(radius * std::sin(angle))};
            capture.u.push_back(u);
            capture.x.push_back(Sample{u.i / 4, u.q / 4});
            capture.y.push_back(Sample{u.i + int32_t(next_random(state) % 2001) - 1000, u.q});
        }
        dsp_statistics statistics;
        correlator.clear(statistics);
        correlator.accumulate(capture, statistics);
        correlator.accumulate(capture, statistics);

        const int count = correlator.functions();
        std::vector<std::vector<std::complex<double>>> rows;
        for (int n = taps - 1; n < Capture::kLength; ++n) {
            std::vector<std::complex<double>> row(count);
            for (int m = 0; m < taps; ++m) {
                Sample basis[DSP_ORDERS];
                correlator.basis(capture.u[n - m], basis);
                for (int k = 0; k < DSP_ORDERS; ++k)
                    row[DSP_FUNCTION(m, k)] = std::complex<double>(basis[k].i, basis[k].q);
            }
            rows.push_back(row);
        }
        double worst = 0.0;
        for (int a = 0; a < count; ++a) {
            for (int b = a; b < count; ++b) {
                std::complex<double> direct = 0.0;
                for (const auto& row : rows) direct += std::conj(row[a]) * row[b];
                direct *= 2.0;
                const int at = dsp_gram_index(a, b, count);
                worst = std::max(worst, std::abs(direct - std::complex<double>(double(statistics.gram_re[at]),
                                                                              double(statistics.gram_im[at]))));
            }
        }
        char label[80];
        std::snprintf(label, sizeof label, "%d taps: Gram sums equal direct arithmetic", taps);
        check(worst == 0.0, label, worst);
        std::snprintf(label, sizeof label, "%d taps: two captures counted", taps);
        check(statistics.captures == 2, label, statistics.captures);

        // Error energy from u - y
        double energy = 0.0;
        for (int n = taps - 1; n < Capture::kLength; ++n) {
            const double di = double(capture.u[n].i) - capture.y[n].i;
            const double dq = double(capture.u[n].q) - capture.y[n].q;
            energy += 2.0 * (di * di + dq * dq);
        }
        std::snprintf(label, sizeof label, "%d taps: error energy equals direct arithmetic", taps);
        check(double(statistics.error_energy) == energy, label, energy);
    }

    // Accumulators wrap at 56 bits
    const int64_t top = (int64_t{1} << 55) - 1;
    check(Correlator::wrap(top + 1) == -(int64_t{1} << 55), "56-bit accumulator wraps to its most negative value",
          double(Correlator::wrap(top + 1)));

    std::printf("correlator: %d failures\n", failures);
    return failures ? 1 : 0;
}
