// ============================================================================
// scoreboard.cpp
// Word-exact comparison of DAC samples with the model
// ============================================================================
#include "scoreboard.hpp"

#include <algorithm>
#include <cstdlib>
#include <cstdio>

namespace tb {

namespace {

const DacSample* at_counter(const std::vector<DacSample>& observed, uint64_t counter) {
    auto found = std::lower_bound(observed.begin(), observed.end(), counter,
                                  [](const DacSample& sample, uint64_t value) { return sample.counter < value; });
    if (found == observed.end() || found->counter != counter) return nullptr;
    return &*found;
}

}  // namespace

std::string Comparison::summary() const {
    char text[256];
    std::snprintf(text, sizeof text, "%llu compared, %llu mismatched, %llu missing",
                  static_cast<unsigned long long>(compared), static_cast<unsigned long long>(mismatched),
                  static_cast<unsigned long long>(missing));
    std::string result = text;
    if (first_bad >= 0) {
        result += ", first at sample " + std::to_string(first_bad) + " (" + first_detail + ")";
        result += ", largest error " + std::to_string(largest_error) + " LSB at sample " + std::to_string(largest_at);
    }
    return result;
}

Comparison compare_stream(const std::vector<DacSample>& observed, const std::vector<ExpectedSample>& expected,
                          uint64_t origin, uint64_t first, uint64_t last) {
    Comparison result;
    for (uint64_t n = first; n <= last && n < expected.size(); ++n) {
        ++result.compared;
        const DacSample* sample = at_counter(observed, origin + 2 * n);
        const bool missing = sample == nullptr;
        const bool wrong = !missing && (sample->i != expected[n].i || sample->q != expected[n].q);
        if (missing) ++result.missing;
        if (wrong) {
            ++result.mismatched;
            const int32_t error = std::max(std::abs(sample->i - expected[n].i), std::abs(sample->q - expected[n].q));
            if (error > result.largest_error) {
                result.largest_error = error;
                result.largest_at = static_cast<int64_t>(n);
            }
        }
        if ((missing || wrong) && result.first_bad < 0) {
            result.first_bad = static_cast<int64_t>(n);
            char text[160];
            if (missing)
                std::snprintf(text, sizeof text, "no I word at counter %llu",
                              static_cast<unsigned long long>(origin + 2 * n));
            else
                std::snprintf(text, sizeof text, "DAC %d,%d model %d,%d", sample->i, sample->q, expected[n].i,
                              expected[n].q);
            result.first_detail = text;
        }
    }
    return result;
}

std::optional<uint64_t> find_origin(const std::vector<DacSample>& observed, const std::vector<ExpectedSample>& expected,
                                    uint64_t first, uint64_t length) {
    if (first + length > expected.size() || length == 0) return std::nullopt;
    bool energy = false;
    for (uint64_t n = first; n < first + length; ++n) energy = energy || expected[n].i != 0 || expected[n].q != 0;
    if (!energy) return std::nullopt;

    for (const DacSample& start : observed) {
        if (start.i != expected[first].i || start.q != expected[first].q) continue;
        if (start.counter < 2 * first) continue;
        const uint64_t origin = start.counter - 2 * first;
        if (compare_stream(observed, expected, origin, first, first + length - 1).exact()) return origin;
    }
    return std::nullopt;
}

}  // namespace tb
