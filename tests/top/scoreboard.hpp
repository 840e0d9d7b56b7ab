// ============================================================================
// scoreboard.hpp
// Word-exact comparison of DAC samples with the model
// ============================================================================
#pragma once

#include <cstdint>
#include <optional>
#include <string>
#include <vector>

#include "dac_model.hpp"

namespace tb {

struct ExpectedSample {
    int16_t i = 0;
    int16_t q = 0;
};

struct Comparison {
    uint64_t compared = 0;
    uint64_t mismatched = 0;
    uint64_t missing = 0;  // no framed DAC sample at the expected counter
    int64_t first_bad = -1;
    std::string first_detail;
    int32_t largest_error = 0;   // in LSBs, either part
    int64_t largest_at = -1;

    bool exact() const { return compared > 0 && mismatched == 0 && missing == 0; }
    std::string summary() const;
};

// Sample n of the expected stream must leave the DAC as the I word at
// counter origin + 2 n, for n from first to last inclusive
Comparison compare_stream(const std::vector<DacSample>& observed, const std::vector<ExpectedSample>& expected,
                          uint64_t origin, uint64_t first, uint64_t last);

// Origin at which a run of the expected stream appears unbroken in the DAC
// samples, searched over every observed I word; the run must hold energy
std::optional<uint64_t> find_origin(const std::vector<DacSample>& observed, const std::vector<ExpectedSample>& expected,
                                    uint64_t first, uint64_t length);

}  // namespace tb
