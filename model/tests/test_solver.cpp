// ============================================================================
// test_solver.cpp
// Solve, table expansion and swap checks
// ============================================================================
#include <cmath>
#include <cstdio>
#include <vector>

#include <array>
#include <cstdlib>

#include "adaptation.h"
#include "flagtail/closed_loop.hpp"
#include "flagtail/correlator.hpp"
#include "flagtail/transmit_path.hpp"

using namespace flagtail;

namespace {

int failures = 0;

void check(bool condition, const char* what, double value) {
    std::printf("%-6s %-62s %12.4g\n", condition ? "pass" : "FAIL", what, value);
    if (!condition) ++failures;
}

uint8_t sample_address(const Sample& u) { return TransmitPath::address(u.i, u.q); }

uint32_t next_random(uint32_t& state) {
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
}

// Capture whose error is an exact memory polynomial of u, so the solve
// must return that polynomial as its increment
Capture polynomial_capture(const Correlator& correlator, const std::vector<std::complex<double>>& increment,
                           uint32_t seed) {
    Capture capture;
    uint32_t state = seed;
    const int taps = correlator.taps();
    for (int n = 0; n < Capture::kLength; ++n) {
        const double radius = 60000.0 * std::sqrt(next_random(state) / 4294967296.0);
        const double angle = 2.0 * M_PI * (next_random(state) / 4294967296.0);
        capture.u.push_back(Sample{int32_t(radius * std::cos(angle)), int32_t(radius * std::sin(angle))});
    }
    for (int n = 0; n < Capture::kLength; ++n) {
        std::complex<double> error = 0.0;
        for (int m = 0; m < taps && n - m >= 0; ++m) {
            Sample basis[DSP_ORDERS];
            correlator.basis(capture.u[n - m], basis);
            for (int k = 0; k < DSP_ORDERS; ++k)
                error += increment[DSP_FUNCTION(m, k)] * std::complex<double>(basis[k].i, basis[k].q);
        }
        const Sample& u = capture.u[n];
        capture.y.push_back(Sample{int32_t(std::lround(u.i - error.real())), int32_t(std::lround(u.q - error.imag()))});
        capture.x.push_back(Sample{u.i / 4, u.q / 4});
    }
    return capture;
}

}  // namespace

int main() {
    std::vector<uint32_t> magnitude(DSP_ENTRIES);
    for (int e = 0; e < DSP_ENTRIES; ++e) magnitude[e] = TransmitPath::magnitude(e);
    dsp_solver_settings settings{1e-9, 1.0, 0.0, 1e-12};

    // The solve recovers a known increment for 3 and 4 taps
    for (int taps : {3, 4}) {
        Correlator correlator(taps, &sample_address, magnitude.data());
        std::vector<std::complex<double>> increment(DSP_MAX_FUNCTIONS, 0.0);
        increment[DSP_FUNCTION(0, 0)] = {-0.05, 0.02};
        increment[DSP_FUNCTION(0, 2)] = {0.08, -0.03};
        increment[DSP_FUNCTION(1, 2)] = {-0.02, 0.01};
        increment[DSP_FUNCTION(taps - 1, 4)] = {0.01, 0.0};
        dsp_statistics statistics;
        correlator.clear(statistics);
        correlator.accumulate(polynomial_capture(correlator, increment, 7), statistics);

        dsp_complex current[DSP_MAX_FUNCTIONS];
        dsp_complex next[DSP_MAX_FUNCTIONS];
        dsp_identity(taps, current);
        dsp_solve_report report;
        const int status = dsp_solve(&statistics, &settings, current, next, &report);
        double worst = 0.0;
        for (int j = 0; j < taps * DSP_ORDERS; ++j) {
            const std::complex<double> solved(next[j].re - current[j].re, next[j].im - current[j].im);
            worst = std::max(worst, std::abs(solved - increment[j]));
        }
        char label[96];
        std::snprintf(label, sizeof label, "%d taps: increment recovered within 1e-3", taps);
        check(status == DSP_SOLVE_OK && worst < 1e-3, label, worst);
        std::snprintf(label, sizeof label, "%d taps: predicted residual far below measured", taps);
        check(report.predicted_residual < 1e-3 * report.measured_residual, label, report.predicted_residual);
    }

    // A repeated function makes the matrix singular; the pivot floor refuses it
    {
        Correlator correlator(3, &sample_address, magnitude.data());
        Capture capture;
        for (int n = 0; n < Capture::kLength; ++n) {
            capture.u.push_back(Sample{30000, 0});
            capture.x.push_back(Sample{7500, 0});
            capture.y.push_back(Sample{29000, 0});
        }
        dsp_statistics statistics;
        correlator.clear(statistics);
        correlator.accumulate(capture, statistics);
        dsp_complex current[DSP_MAX_FUNCTIONS];
        dsp_complex next[DSP_MAX_FUNCTIONS];
        dsp_identity(3, current);
        dsp_solve_report report;
        dsp_solver_settings strict{0.0, 1.0, 0.0, 1e-6};
        int status = dsp_solve(&statistics, &strict, current, next, &report);
        check(status == DSP_SOLVE_PIVOT, "constant input is refused at the pivot floor", report.smallest_pivot);
        dsp_solver_settings loaded{1e-3, 1.0, 0.0, 1e-6};
        status = dsp_solve(&statistics, &loaded, current, next, &report);
        check(status == DSP_SOLVE_OK, "diagonal loading lets the same block solve", report.smallest_pivot);
    }

    // Leakage pulls toward the identity when the increment is zero
    {
        Correlator correlator(3, &sample_address, magnitude.data());
        std::vector<std::complex<double>> zero(DSP_MAX_FUNCTIONS, 0.0);
        dsp_statistics statistics;
        correlator.clear(statistics);
        correlator.accumulate(polynomial_capture(correlator, zero, 3), statistics);
        dsp_complex current[DSP_MAX_FUNCTIONS];
        dsp_complex next[DSP_MAX_FUNCTIONS];
        dsp_identity(3, current);
        current[DSP_FUNCTION(2, 3)] = {0.5, 0.0};
        dsp_solver_settings leaky{1e-9, 1.0, 0.1, 1e-12};
        dsp_solve_report report;
        dsp_solve(&statistics, &leaky, current, next, &report);
        check(std::fabs(next[DSP_FUNCTION(2, 3)].re - 0.45) < 1e-3, "leakage of 0.1 takes 0.5 to 0.45",
              next[DSP_FUNCTION(2, 3)].re);
    }

    // Identity expands to unity on tap 0 and zero elsewhere
    {
        Correlator correlator(4, &sample_address, magnitude.data());
        dsp_complex identity[DSP_MAX_FUNCTIONS];
        dsp_identity(4, identity);
        dsp_table table;
        dsp_table_report report;
        dsp_table_expand(4, identity, &correlator.powers(), 255, &table, &report);
        bool unity = true;
        for (int m = 0; m < 4; ++m)
            for (int e = 0; e < DSP_ENTRIES; ++e)
                unity = unity && table.gain[m][e][0] == (m == 0 ? DSP_TABLE_UNITY : 0) && table.gain[m][e][1] == 0;
        check(unity && report.saturated == 0, "identity coefficients expand to the unity table", report.saturated);

        // A cubic coefficient large enough to saturate is counted
        identity[DSP_FUNCTION(0, 3)] = {2.0, 0.0};
        dsp_table_expand(4, identity, &correlator.powers(), 255, &table, &report);
        check(report.saturated > 0, "saturating entries are counted", report.saturated);

        // Entries above the last computed one repeat it
        dsp_table_expand(4, identity, &correlator.powers(), 100, &table, &report);
        check(table.gain[0][200][0] == table.gain[0][100][0], "entries above the range hold the last value",
              table.gain[0][200][0]);

        // Replay of the unity table on a known input
        dsp_table_identity(4, &table);
        const int32_t input[2][2] = {{40000, -40000}, {80000, 12}};
        dsp_replay_count replay;
        const uint32_t none = dsp_table_replay_peak(&table, input, 2, magnitude.data(), 10000, &TransmitPath::address,
                                                    &replay);
        check(replay.replayed == 0 && none <= 10000, "replay needs taps - 1 samples of history", replay.replayed);
        const int32_t longer[4][2] = {{1, 1}, {1, 1}, {1, 1}, {80000, -40000}};
        const uint32_t peak = dsp_table_replay_peak(&table, longer, 4, magnitude.data(), 10000,
                                                    &TransmitPath::address, &replay);
        check(peak == 20000 && replay.replayed == 1, "unity table maps 80000 to a 20000 DAC word", peak);
        const uint32_t bounded = dsp_table_replay_peak(&table, longer, 4, magnitude.data(), 29490,
                                                       &TransmitPath::address, &replay);
        check(replay.replayed == 0 && bounded <= 29490 && bounded >= 20000,
              "below the limit the entry bound replaces the replay", bounded);
    }

    // Peak check against a replay of every sample, with a table that peaks
    // above the limit and one that stays below it
    {
        Correlator correlator(3, &sample_address, magnitude.data());
        dsp_complex coefficients[DSP_MAX_FUNCTIONS];
        dsp_identity(3, coefficients);
        coefficients[DSP_FUNCTION(0, 2)] = {0.3, 0.1};
        coefficients[DSP_FUNCTION(1, 1)] = {-0.05, 0.08};
        coefficients[DSP_FUNCTION(2, 3)] = {0.02, -0.04};
        dsp_table table;
        dsp_table_report report;
        dsp_table_expand(3, coefficients, &correlator.powers(), 255, &table, &report);

        std::vector<std::array<int32_t, 2>> input;
        uint32_t state = 99;
        for (int n = 0; n < Capture::kLength; ++n) {
            const double radius = 100000.0 * std::pow(next_random(state) / 4294967296.0, 3.0);
            const double angle = 2.0 * M_PI * (next_random(state) / 4294967296.0);
            input.push_back({int32_t(radius * std::cos(angle)), int32_t(radius * std::sin(angle))});
        }
        uint32_t brute = 0;
        for (int n = 2; n < Capture::kLength; ++n) {
            int64_t sum[2] = {0, 0};
            for (int m = 0; m < 3; ++m) {
                const uint8_t e = TransmitPath::address(input[n - m][0], input[n - m][1]);
                const int64_t gi = table.gain[m][e][0];
                const int64_t gq = table.gain[m][e][1];
                const int64_t oi = input[n - m][0] >> 1;
                const int64_t oq = input[n - m][1] >> 1;
                sum[0] += gi * oi - gq * oq;
                sum[1] += gi * oq + gq * oi;
            }
            for (int64_t part : sum) brute = std::max<uint32_t>(brute, uint32_t(std::llabs(round_shift(part, 16))));
        }
        const auto* samples = reinterpret_cast<const int32_t(*)[2]>(input.data());
        dsp_replay_count replay;
        const uint32_t above = dsp_table_replay_peak(&table, samples, Capture::kLength, magnitude.data(), brute - 1,
                                                     &TransmitPath::address, &replay);
        check(above == brute, "limit below the peak: the replay finds the exact peak", above);
        const uint32_t below = dsp_table_replay_peak(&table, samples, Capture::kLength, magnitude.data(), brute + 1,
                                                     &TransmitPath::address, &replay);
        check(below <= brute + 1 && below >= brute, "limit above the peak: the result stays within the limit", below);
    }

    // Swap sequence: confirm, rollback on a worse block, rollback on an invalid block
    {
        Correlator correlator(3, &sample_address, magnitude.data());
        std::vector<std::complex<double>> increment(DSP_MAX_FUNCTIONS, 0.0);
        increment[DSP_FUNCTION(0, 2)] = {0.02, 0.0};
        dsp_statistics small_error;
        correlator.clear(small_error);
        const Capture capture = polynomial_capture(correlator, increment, 11);
        correlator.accumulate(capture, small_error);
        dsp_statistics large_error = small_error;
        large_error.error_energy *= 100;

        std::vector<std::array<int32_t, 2>> input;
        for (const Sample& u : capture.u) input.push_back({u.i, u.q});
        dsp_block_inputs inputs{&correlator.powers(), magnitude.data(),
                                reinterpret_cast<const int32_t(*)[2]>(input.data()), int(input.size()),
                                &TransmitPath::address};
        dsp_adaptation_settings adaptation{{1e-6, 0.8, 0.0, 1e-9}, 4.0, 1.0, 0.0, 8, 29490};
        dsp_adaptation state;
        dsp_adaptation_start(&state, 3);
        dsp_block_action action;

        int reason = dsp_adaptation_block(&state, &adaptation, &small_error, 1, &inputs, &action);
        check(reason == DSP_REASON_NONE && action.write && action.swap && action.bank == 1 && state.pending,
              "first block writes bank 1 and swaps to it", reason);
        reason = dsp_adaptation_block(&state, &adaptation, &large_error, 1, &inputs, &action);
        check(reason == DSP_REASON_UNCONFIRMED && action.swap && action.bank == 0 && !action.write &&
                  state.active_bank == 0 && state.good_bank == 0,
              "a block 20 dB worse rolls back to the good bank", reason);
        reason = dsp_adaptation_block(&state, &adaptation, &small_error, 1, &inputs, &action);
        check(reason == DSP_REASON_NONE && action.bank == 1, "next block swaps again", reason);
        reason = dsp_adaptation_block(&state, &adaptation, &small_error, 0, &inputs, &action);
        check(reason == DSP_REASON_INVALID && action.swap && action.bank == 0 && state.rolled_back == 2,
              "an invalid block before confirmation restores the good bank", state.rolled_back);
        reason = dsp_adaptation_block(&state, &adaptation, &small_error, 1, &inputs, &action);
        reason = dsp_adaptation_block(&state, &adaptation, &small_error, 1, &inputs, &action);
        check(state.confirmed == 1 && state.good_bank == 1 && state.active_bank == 0 && state.pending,
              "a block no worse confirms the new bank", state.confirmed);
        reason = dsp_adaptation_observation_lost(&state, &action);
        check(reason == DSP_REASON_INVALID && action.bank == 1, "observation lost restores the confirmed bank",
              action.bank);

        // The peak check refuses a table that would exceed the output limit
        dsp_adaptation_settings tight = adaptation;
        tight.output_limit = 1000;
        dsp_adaptation_start(&state, 3);
        reason = dsp_adaptation_block(&state, &tight, &small_error, 1, &inputs, &action);
        check(reason == DSP_REASON_PEAK && !action.write && state.rejected == 1, "output above the limit is refused",
              state.last_peak);
    }

    // Confirmation of a chain of slightly worse banks. Each block below is
    // 3.5 to 5.6 dB worse than the one before, inside the 6 dB margin, so
    // without a ceiling every bank is confirmed and the path ends above
    // the -40 dB target.
    {
        Correlator correlator(3, &sample_address, magnitude.data());
        std::vector<std::complex<double>> increment(DSP_MAX_FUNCTIONS, 0.0);
        increment[DSP_FUNCTION(0, 2)] = {0.001, 0.0};
        dsp_statistics base;
        correlator.clear(base);
        const Capture capture = polynomial_capture(correlator, increment, 23);
        correlator.accumulate(capture, base);
        std::vector<std::array<int32_t, 2>> input;
        for (const Sample& u : capture.u) input.push_back({u.i, u.q});
        dsp_block_inputs inputs{&correlator.powers(), magnitude.data(),
                                reinterpret_cast<const int32_t(*)[2]>(input.data()), int(input.size()),
                                &TransmitPath::address};
        auto block_at = [&](double residual_db) {
            dsp_statistics statistics = base;
            statistics.error_energy =
                int64_t(std::llround(double(base.reference_energy) * std::pow(10.0, residual_db / 10.0)));
            return statistics;
        };

        const dsp_adaptation_settings fixed = ClosedLoopConfig::default_adaptation();
        dsp_adaptation_settings unbounded = fixed;
        unbounded.confirm_ceiling = 1e9;

        dsp_adaptation state;
        dsp_block_action action;
        const std::vector<double> chain{-46.3, -40.7, -35.2};

        dsp_adaptation_start(&state, 3);
        int swaps = 0;
        for (double residual : chain) {
            const dsp_statistics statistics = block_at(residual);
            dsp_adaptation_block(&state, &unbounded, &statistics, 1, &inputs, &action);
            swaps += action.write ? 1 : 0;
        }
        const dsp_statistics last = block_at(-35.2);
        dsp_adaptation_block(&state, &unbounded, &last, 1, &inputs, &action);
        check(swaps == 3 && state.confirmed == 3 && state.rolled_back == 0,
              "no ceiling: -46.3, -40.7, -35.2 dB are each confirmed", state.confirmed);

        dsp_adaptation_start(&state, 3);
        dsp_statistics statistics = block_at(-46.3);
        int reason = dsp_adaptation_block(&state, &fixed, &statistics, 1, &inputs, &action);
        check(reason == DSP_REASON_NONE && action.swap && state.pending, "-46.3 dB block swaps in a new bank",
              reason);
        statistics = block_at(-40.7);
        reason = dsp_adaptation_block(&state, &fixed, &statistics, 1, &inputs, &action);
        check(reason == DSP_REASON_UNCONFIRMED && action.swap && action.bank == 0 && state.confirmed == 0,
              "ceiling: the -40.7 dB bank is rolled back", 10.0 * std::log10(state.last_residual));

        // A worse bank under the ceiling is kept, one above it is not
        statistics = block_at(-46.0);
        dsp_adaptation_block(&state, &fixed, &statistics, 1, &inputs, &action);
        statistics = block_at(-43.5);
        reason = dsp_adaptation_block(&state, &fixed, &statistics, 1, &inputs, &action);
        check(reason == DSP_REASON_NONE && state.confirmed == 1, "a -43.5 dB bank after -46.0 dB is confirmed",
              state.confirmed);
        statistics = block_at(-41.5);
        reason = dsp_adaptation_block(&state, &fixed, &statistics, 1, &inputs, &action);
        check(reason == DSP_REASON_UNCONFIRMED && state.confirmed == 1, "a -41.5 dB bank after -43.5 dB is not",
              state.rolled_back);

        // Above the ceiling a bank that beats the good bank is still kept,
        // so adaptation follows an amplifier that has moved
        dsp_adaptation_start(&state, 3);
        statistics = block_at(-30.0);
        dsp_adaptation_block(&state, &fixed, &statistics, 1, &inputs, &action);
        statistics = block_at(-36.0);
        reason = dsp_adaptation_block(&state, &fixed, &statistics, 1, &inputs, &action);
        check(reason == DSP_REASON_NONE && state.confirmed == 1, "above the ceiling a better bank is confirmed",
              state.confirmed);
    }

    // Operation counts for the time budget
    for (int functions : {15, 20}) {
        dsp_operation_count count;
        dsp_solve_operations(functions, &count);
        std::printf("solve of %d functions: %lu additions, %lu multiplications, %lu divisions, %lu roots\n",
                    functions, count.additions, count.multiplications, count.divisions, count.square_roots);
    }

    std::printf("solver: %d failures\n", failures);
    return failures ? 1 : 0;
}
