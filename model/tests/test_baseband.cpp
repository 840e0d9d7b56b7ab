// ============================================================================
// test_baseband.cpp
// Timebase, level, leakage, EVM and carrier-change checks
// ============================================================================
#include <cmath>
#include <complex>
#include <cstdio>
#include <random>
#include <vector>

#include "flagtail/baseband.hpp"

using flagtail::Baseband;
using flagtail::CarrierSettings;
using flagtail::Sample;
using flagtail::SymbolInput;
using flagtail::Timebase;
using Complex = std::complex<double>;

namespace {

constexpr double kSampleRate = 40e6;
constexpr double kSymbolRate = 18e3;
constexpr double kRollOff = 0.35;
constexpr double kFullScale = 131071.0;
constexpr double kPi = 3.14159265358979323846;

int failures = 0;

void check(bool pass, const char* name, const char* detail) {
    std::printf("%-4s %-44s %s\n", pass ? "ok" : "FAIL", name, detail);
    if (!pass) ++failures;
}

// ----------------------------------------------------------------------------
// Signal analysis
// ----------------------------------------------------------------------------
void fft(std::vector<Complex>& data) {
    const size_t n = data.size();
    for (size_t i = 1, j = 0; i < n; ++i) {
        size_t bit = n >> 1;
        for (; j & bit; bit >>= 1) j ^= bit;
        j ^= bit;
        if (i < j) std::swap(data[i], data[j]);
    }
    for (size_t length = 2; length <= n; length <<= 1) {
        const Complex step = std::polar(1.0, -2 * kPi / double(length));
        for (size_t start = 0; start < n; start += length) {
            Complex twiddle = 1.0;
            for (size_t k = 0; k < length / 2; ++k) {
                const Complex even = data[start + k];
                const Complex odd = data[start + k + length / 2] * twiddle;
                data[start + k] = even + odd;
                data[start + k + length / 2] = even - odd;
                twiddle *= step;
            }
        }
    }
}

// Averaged periodogram with a four-term Blackman-Harris window
std::vector<double> spectrum(const std::vector<Complex>& signal, size_t begin, size_t end,
                             size_t length) {
    std::vector<double> window(length);
    for (size_t i = 0; i < length; ++i) {
        const double x = 2 * kPi * double(i) / double(length);
        window[i] = 0.35875 - 0.48829 * std::cos(x) + 0.14128 * std::cos(2 * x) -
                    0.01168 * std::cos(3 * x);
    }
    std::vector<double> power(length, 0.0);
    std::vector<Complex> segment(length);
    for (size_t start = begin; start + length <= end; start += length / 2) {
        for (size_t i = 0; i < length; ++i) segment[i] = signal[start + i] * window[i];
        fft(segment);
        for (size_t i = 0; i < length; ++i) power[i] += std::norm(segment[i]);
    }
    return power;
}

double rrc_response(double frequency) {
    const double f = std::fabs(frequency) / kSymbolRate;
    const double low = (1 - kRollOff) / 2;
    const double high = (1 + kRollOff) / 2;
    if (f <= low) return 1.0;
    if (f >= high) return 0.0;
    return std::sqrt(0.5 * (1 + std::cos(kPi / kRollOff * (f - low))));
}

// Channel power through an RRC receive filter, or a flat +-9 kHz one
double channel_power(const std::vector<double>& power, double centre, bool flat) {
    const size_t length = power.size();
    double total = 0.0;
    for (size_t i = 0; i < length; ++i) {
        double f = double(i) * kSampleRate / double(length);
        if (f >= kSampleRate / 2) f -= kSampleRate;
        const double offset = f - centre;
        const double weight = flat ? (std::fabs(offset) <= 9e3 ? 1.0 : 0.0)
                                   : std::pow(rrc_response(offset), 2);
        total += weight * power[i];
    }
    return total;
}

double rrc_pulse(double t) {
    const double a = kRollOff;
    if (std::fabs(t) < 1e-9) return 1 - a + 4 * a / kPi;
    if (std::fabs(std::fabs(t) - 1 / (4 * a)) < 1e-9)
        return a / std::sqrt(2.0) *
               ((1 + 2 / kPi) * std::sin(kPi / (4 * a)) + (1 - 2 / kPi) * std::cos(kPi / (4 * a)));
    return (std::sin(kPi * t * (1 - a)) + 4 * a * t * std::cos(kPi * t * (1 + a))) /
           (kPi * t * (1 - std::pow(4 * a * t, 2)));
}

// EVM of symbols first..last against their ideal points, receive RRC of
// +-16 symbols placed at the stated centre plus offset
double evm(const std::vector<Complex>& baseband, const std::vector<Complex>& ideal, int first,
           int last, double offset) {
    const double per_symbol = kSampleRate / kSymbolRate;
    const int half = int(16 * per_symbol);
    Complex cross = 0.0;
    double ideal_power = 0.0;
    std::vector<Complex> received;
    for (int n = first; n <= last; ++n) {
        const double centre = 20000.0 * n / 9.0 + Baseband::kCentreOffset + offset;
        const long middle = std::lround(centre);
        Complex sum = 0.0;
        for (long m = middle - half; m <= middle + half; ++m)
            sum += baseband[size_t(m)] * rrc_pulse((centre - double(m)) / per_symbol);
        received.push_back(sum);
        cross += sum * std::conj(ideal[size_t(n)]);
        ideal_power += std::norm(ideal[size_t(n)]);
    }
    const Complex gain = cross / ideal_power;
    double error = 0.0;
    for (int n = first; n <= last; ++n)
        error += std::norm(received[size_t(n - first)] - gain * ideal[size_t(n)]);
    return std::sqrt(error / (std::norm(gain) * ideal_power));
}

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
struct Run {
    std::vector<Complex> output;
    std::vector<std::vector<Complex>> ideal;  // per carrier, by symbol count
    uint64_t saturations = 0;
};

// Random dibits on the carriers in mask, every symbol present
Run run_carriers(Baseband& model, uint8_t mask, uint64_t samples, unsigned seed,
                 std::vector<uint64_t> gaps = {}) {
    std::mt19937 random(seed);
    Run run;
    run.ideal.assign(8, {});
    std::vector<int> phase(8, 0);
    const int step[4] = {1, 3, 7, 5};
    run.output.reserve(samples);
    for (uint64_t s = 0; s < samples; ++s) {
        SymbolInput symbols;
        const Timebase& timebase = model.timebase();
        if (timebase.symbol_tick) {
            symbols.valid = true;
            symbols.dibits = uint16_t(random());
            symbols.present = mask;
            for (uint64_t gap : gaps)
                if (gap == timebase.symbol_count) symbols.present = 0;
            for (int c = 0; c < 8; ++c) {
                const bool playing = (symbols.present >> c & 1) && timebase.symbol_count >= 255;
                if (playing) phase[c] = (phase[c] + step[symbols.dibits >> (2 * c) & 3]) & 7;
                run.ideal[c].push_back(playing ? std::polar(1.0, kPi / 4 * phase[c]) : 0.0);
            }
        }
        const Sample out = model.step(symbols);
        run.output.emplace_back(out.i, out.q);
    }
    run.saturations = model.saturations();
    return run;
}

uint64_t tick_sample(uint64_t symbol) {
    return 200 * ((100 * symbol + 8) / 9);
}

std::vector<Complex> mix(const std::vector<Complex>& signal, double frequency) {
    std::vector<Complex> mixed(signal.size());
    for (size_t m = 0; m < signal.size(); ++m)
        mixed[m] = signal[m] * std::polar(1.0, -2 * kPi * frequency * double(m) / kSampleRate);
    return mixed;
}

double rms_dbfs(const std::vector<Complex>& signal, size_t begin, size_t end) {
    double sum = 0.0;
    for (size_t m = begin; m < end; ++m) sum += std::norm(signal[m]);
    return 10 * std::log10(sum / double(end - begin)) - 20 * std::log10(kFullScale);
}

char text[200];

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------
void test_timebase() {
    Timebase timebase;
    uint64_t ticks = 0, boundaries = 0, strobes = 0;
    bool first_ok = timebase.shape_strobe && timebase.symbol_tick && timebase.slot_boundary &&
                    timebase.sample_count == 0 && timebase.symbol_count == 0;
    bool boundary_ok = true;
    for (uint64_t s = 0; s < 40000000 / 2; ++s) {
        strobes += timebase.shape_strobe;
        if (timebase.symbol_tick) {
            ++ticks;
            if (timebase.shape_phase >= 9) boundary_ok = false;
            if (timebase.slot_boundary != (timebase.symbol_count % 255 == 0)) boundary_ok = false;
        }
        boundaries += timebase.slot_boundary;
        timebase.step();
    }
    std::snprintf(text, sizeof text, "%llu ticks, %llu shape strobes, %llu boundaries in 0.5 s",
                  (unsigned long long)ticks, (unsigned long long)strobes,
                  (unsigned long long)boundaries);
    check(first_ok && boundary_ok && ticks == 9000 && strobes == 100000 && boundaries == 36,
          "timebase rates and first-cycle values", text);
}

void test_single_carrier() {
    const double frequency = 1012500.0;
    Baseband model;
    model.set_pending(0, {true, flagtail::frequency_word(frequency), Baseband::kGainUnity});
    const uint64_t symbols = 2300;
    Run run = run_carriers(model, 0x01, tick_sample(symbols), 11);

    const size_t begin = tick_sample(300);
    const size_t end = tick_sample(symbols - 40);
    const double level = rms_dbfs(run.output, begin, end);
    std::snprintf(text, sizeof text, "%.2f dBFS rms, limit -23.03 +- 0.15", level);
    check(std::fabs(level + 23.03) <= 0.15, "one carrier at unity gain", text);

    const std::vector<double> power = spectrum(run.output, begin, end, 1 << 18);
    const double main = channel_power(power, frequency, false);
    double worst = -300, worst_flat = -300;
    for (double side : {-25e3, 25e3}) {
        worst = std::max(worst, 10 * std::log10(channel_power(power, frequency + side, false) / main));
        worst_flat = std::max(worst_flat, 10 * std::log10(channel_power(power, frequency + side, true) /
                                                          channel_power(power, frequency, true)));
    }
    std::snprintf(text, sizeof text, "%.1f dBc (RRC filter), %.1f dBc (flat 18 kHz), limit -65",
                  worst, worst_flat);
    check(worst <= -65.0, "DR-2 one-carrier adjacent leakage", text);

    double image = -300;
    for (double alias : {frequency - 10e6, frequency + 10e6, frequency - 20e6})
        image = std::max(image, 10 * std::log10(channel_power(power, alias, false) / main));
    std::snprintf(text, sizeof text, "%.1f dBc at the 10 and 20 MS/s images, limit -80", image);
    check(image <= -80.0, "half-band image rejection", text);

    const std::vector<Complex> baseband = mix(run.output, frequency);
    double best_offset = 0, best = 1e9;
    for (double offset = -3; offset <= 3.001; offset += 0.25) {
        const double value = evm(baseband, run.ideal[0], 300, 360, offset);
        if (value < best) best = value, best_offset = offset;
    }
    const double value = evm(baseband, run.ideal[0], 300, int(symbols) - 40, 0.0);
    std::snprintf(text, sizeof text, "%.3f %% rms at stated centre (best offset %+.2f samples), limit 0.2 %%",
                  100 * value, best_offset);
    check(value <= 0.002 && std::fabs(best_offset) <= 0.5, "DR-2 one-carrier EVM", text);
}

void test_composite() {
    Baseband model;
    const double offsets[8] = {-2.3e6, -1.6e6, -0.9e6, -0.25e6, 0.35e6, 1.05e6, 1.7e6, 2.4e6};
    for (int c = 0; c < 8; ++c)
        model.set_pending(c, {true, flagtail::frequency_word(offsets[c]), Baseband::kGainUnity});
    Run run = run_carriers(model, 0xFF, tick_sample(900), 5);
    const double level = rms_dbfs(run.output, tick_sample(300), tick_sample(880));
    std::snprintf(text, sizeof text, "%.2f dBFS rms, %llu saturations, limit -14 +- 0.3", level,
                  (unsigned long long)run.saturations);
    check(std::fabs(level + 14.0) <= 0.3 && run.saturations == 0, "eight carriers at unity gain",
          text);
}

void test_latency() {
    std::vector<Complex> reference;
    bool equal = true;
    long first_cycle = -1;
    for (int c = 0; c < 8; ++c) {
        Baseband model;
        model.set_pending(c, {true, 0, 0xFFFF});
        const uint64_t symbol = 300;
        std::vector<Complex> output;
        for (uint64_t s = 0; s < tick_sample(symbol + 24); ++s) {
            SymbolInput symbols;
            if (model.timebase().symbol_tick) {
                symbols.valid = true;
                symbols.present = model.timebase().symbol_count == symbol ? uint8_t(1u << c) : 0;
            }
            const Sample out = model.step(symbols);
            output.emplace_back(out.i, out.q);
        }
        if (c == 0) {
            reference = output;
            for (size_t s = 0; s < output.size(); ++s)
                if (output[s] != 0.0) {
                    first_cycle = long(2 * s) - long(2 * tick_sample(symbol));
                    break;
                }
        } else if (output != reference) {
            equal = false;
        }
    }
    std::snprintf(text, sizeof text,
                  "first nonzero output %ld cycles after the tick, structural latency %d",
                  first_cycle, Baseband::kLatencyCycles);
    check(equal, "latency equal on all eight carriers", "outputs identical bit for bit");
    check(first_cycle >= Baseband::kLatencyCycles && first_cycle < Baseband::kLatencyCycles + 800,
          "latency from tick to first output", text);
}

void test_gaps() {
    Baseband model;
    model.set_pending(3, {true, flagtail::frequency_word(-0.6e6), Baseband::kGainUnity});
    const std::vector<uint64_t> gaps = {400, 401, 402, 520, 700};
    Run run = run_carriers(model, 0x08, tick_sample(900), 17, gaps);
    const std::vector<Complex> baseband = mix(run.output, -0.6e6);
    const double value = evm(baseband, run.ideal[3], 300, 860, 0.0);
    std::snprintf(text, sizeof text, "%.3f %% rms with 5 missing symbols", 100 * value);
    check(value <= 0.002, "missing symbols play zero, phase held", text);
}

// Carrier moves from -1 MHz to +1 MHz at the boundary of slot 2
double carrier_change(bool immediate, bool& silent) {
    Baseband model;
    model.immediate_change = immediate;
    model.set_pending(0, {true, flagtail::frequency_word(-1e6), Baseband::kGainUnity});
    std::mt19937 random(3);
    std::vector<Complex> output;
    const uint64_t end = tick_sample(830);
    for (uint64_t s = 0; s < end; ++s) {
        SymbolInput symbols;
        const Timebase& timebase = model.timebase();
        if (timebase.symbol_tick) {
            symbols.valid = true;
            symbols.dibits = uint16_t(random());
            symbols.present = 1;
            if (timebase.symbol_count == 400)
                model.set_pending(0, {true, flagtail::frequency_word(1e6), Baseband::kGainUnity});
        }
        const Sample out = model.step(symbols);
        output.emplace_back(out.i, out.q);
    }

    silent = true;
    const uint64_t quiet_end = tick_sample(765) + Baseband::kLatencyCycles / 2;
    for (uint64_t s = tick_sample(530); s < quiet_end; ++s)
        if (output[s] != 0.0) silent = false;

    const std::vector<double> power =
        spectrum(output, tick_sample(510 - 24), tick_sample(510 - 24) + (1 << 17), 1 << 17);
    const double main = channel_power(power, -1e6, false);
    double worst = -300;
    for (double centre : {-1.025e6, -0.975e6, 0.975e6, 1e6, 1.025e6})
        worst = std::max(worst, 10 * std::log10(channel_power(power, centre, false) / main + 1e-30));
    return worst;
}

void test_carrier_change() {
    bool silent = false;
    const double worst = carrier_change(false, silent);
    std::snprintf(text, sizeof text, "%.1f dBc worst around both frequencies, limit -60", worst);
    check(worst <= -60.0, "carrier change leaves no splatter", text);
    check(silent, "carrier change silent until the new slot", "output exactly zero from the switch");

    bool immediate_silent = false;
    const double immediate = carrier_change(true, immediate_silent);
    std::snprintf(text, sizeof text, "%.1f dBc with an undrained change (must exceed -60)",
                  immediate);
    check(immediate > -60.0, "splatter check fails an undrained change", text);
}

}  // namespace

int main() {
    test_timebase();
    test_single_carrier();
    test_composite();
    test_latency();
    test_gaps();
    test_carrier_change();
    std::printf("test_baseband: %s\n", failures ? "FAILED" : "passed");
    return failures ? 1 : 0;
}
