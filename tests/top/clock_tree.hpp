// ============================================================================
// clock_tree.hpp
// Oscillators and PLL outputs with offsets, drift and stops
// ============================================================================
#pragma once

#include <cstdint>
#include <deque>
#include <limits>
#include <string>
#include <vector>

namespace tb {

using Time = int64_t;  // picoseconds
constexpr Time never = std::numeric_limits<Time>::max();
constexpr Time nanoseconds(double value) { return static_cast<Time>(value * 1e3); }
constexpr Time microseconds(double value) { return static_cast<Time>(value * 1e6); }
constexpr Time milliseconds(double value) { return static_cast<Time>(value * 1e9); }

// ----------------------------------------------------------------------------
// Clock: one signal that toggles at scheduled times
// ----------------------------------------------------------------------------
class Clock {
public:
    explicit Clock(std::string name) : name_(std::move(name)) {}
    virtual ~Clock() = default;

    const std::string& name() const { return name_; }
    bool level() const { return level_; }
    uint64_t rising_edges() const { return rising_edges_; }

    virtual Time next_edge() = 0;
    virtual void advance() = 0;

protected:
    void toggle_to(bool level) {
        level_ = level;
        if (level) ++rising_edges_;
    }

private:
    std::string name_;
    bool level_ = false;
    uint64_t rising_edges_ = 0;
};

// ----------------------------------------------------------------------------
// Oscillator: free-running source with a frequency profile and stops
// ----------------------------------------------------------------------------
struct RisingEdge {
    double time = 0.0;      // exact, picoseconds
    double period = 0.0;    // to the next rising edge, or the nominal one before a stop
    bool stop_after = false;
};

class Oscillator : public Clock {
public:
    Oscillator(std::string name, double frequency_hz, Time first_edge = 0);

    // Profile changes must lie beyond the edges already generated
    void set_offset(Time from, double offset_ppm, double drift_ppm_per_ms = 0.0);
    void stop(Time from, Time until);

    double nominal_frequency() const { return frequency_hz_; }
    double offset_at(double time) const;
    Time horizon() const;

    // Rising edge k since the start, generated on demand
    const RisingEdge& rising(uint64_t index);

    Time next_edge() override;
    void advance() override;

private:
    struct Change {
        Time from;
        double offset_ppm;
        double drift_ppm_per_ms;
    };
    struct Stop {
        Time from;
        Time until;
    };

    void generate_next();
    void check_horizon(Time from) const;

    double frequency_hz_;
    std::vector<Change> changes_;
    std::vector<Stop> stops_;
    std::deque<RisingEdge> edges_;
    uint64_t first_index_ = 0;
    uint64_t next_rising_ = 0;
    bool pending_fall_ = false;
};

// ----------------------------------------------------------------------------
// Pll: outputs locked to an oscillator, free-running while it is stopped
// ----------------------------------------------------------------------------
class Pll;

class PllOutput : public Clock {
public:
    PllOutput(std::string name, Pll& pll, int index) : Clock(std::move(name)), pll_(pll), index_(index) {}
    Time next_edge() override;
    void advance() override;

private:
    friend class Pll;
    Pll& pll_;
    int index_;
};

class PllLock : public Clock {
public:
    PllLock(std::string name, Pll& pll) : Clock(std::move(name)), pll_(pll) {}
    Time next_edge() override;
    void advance() override;

private:
    friend class Pll;
    Pll& pll_;
};

class Pll {
public:
    Pll(std::string name, Oscillator& reference, Time lock_time, Time relock_time);

    // Output of multiplier times the reference, phase in fractions of its own period
    PllOutput& add_output(std::string name, int multiplier, double phase);
    PllLock& lock() { return lock_; }

    void set_free_run_offset(double offset_ppm) { free_run_ppm_ = offset_ppm; }

    // Lock falls this long after the first missing reference edge; never keeps it high
    void set_unlock_delay(Time delay) { unlock_delay_ = delay; }

private:
    friend class PllOutput;
    friend class PllLock;

    struct Output {
        PllOutput* clock = nullptr;
        int multiplier = 1;
        double phase = 0.0;
        uint64_t period_index = 0;  // reference rising edge of the current locked period
        int step = 0;               // edge within that period, even steps rise
        double free_time = 0.0;     // next edge while free-running
        double free_period = 0.0;
        bool free_rising = true;
        bool waiting = false;       // held low until the locked start
    };

    double output_edge(Output& output);
    void step_output(Output& output);
    void enter_free_run(uint64_t last_index);
    void plan_relock(uint64_t resume_index);

    Oscillator& reference_;
    Time lock_time_;
    Time relock_time_;
    double free_run_ppm_ = 0.0;
    Time unlock_delay_ = 0;
    std::deque<Output> outputs_;
    std::deque<PllOutput> clocks_;
    PllLock lock_;
    double lock_change_ = 0.0;
    bool lock_target_ = true;
    uint64_t lock_scan_ = 0;
    uint64_t relock_index_ = 0;
    bool relock_planned_ = false;
};

// Rounded edge time in picoseconds
inline Time to_time(double exact) {
    return exact >= 9.0e18 ? never : static_cast<Time>(exact + 0.5);
}

}  // namespace tb
