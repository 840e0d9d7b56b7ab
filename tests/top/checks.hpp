// ============================================================================
// checks.hpp
// Named pass and fail tally for testbench checks
// ============================================================================
#pragma once

#include <cstdio>
#include <string>

namespace tb {

class Checks {
public:
    bool expect(bool condition, const std::string& name, const std::string& detail = {}) {
        if (condition) {
            ++passed_;
            std::printf("  pass  %s%s%s\n", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
        } else {
            ++failed_;
            std::printf("  FAIL  %s%s%s\n", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
        }
        std::fflush(stdout);
        return condition;
    }

    void fail(const std::string& name, const std::string& detail) { expect(false, name, detail); }

    int passed() const { return passed_; }
    int failed() const { return failed_; }

    void add(const Checks& other) {
        passed_ += other.passed_;
        failed_ += other.failed_;
    }

private:
    int passed_ = 0;
    int failed_ = 0;
};

}  // namespace tb
