// ============================================================================
// clock_tree.cpp
// Oscillators and PLL outputs with offsets, drift and stops
// ============================================================================
#include "clock_tree.hpp"

#include <algorithm>
#include <stdexcept>

namespace tb {

namespace {
constexpr double never_exact = 1.0e19;
}

// ============================================================================
// Oscillator
// ============================================================================

Oscillator::Oscillator(std::string name, double frequency_hz, Time first_edge)
    : Clock(std::move(name)), frequency_hz_(frequency_hz) {
    changes_.push_back({0, 0.0, 0.0});
    edges_.push_back({static_cast<double>(first_edge), 0.0, false});
}

void Oscillator::check_horizon(Time from) const {
    if (from <= horizon())
        throw std::logic_error(name() + ": profile change at " + std::to_string(from) +
                               " ps lies before generated edges up to " + std::to_string(horizon()));
}

void Oscillator::set_offset(Time from, double offset_ppm, double drift_ppm_per_ms) {
    check_horizon(from);
    changes_.push_back({from, offset_ppm, drift_ppm_per_ms});
    std::stable_sort(changes_.begin(), changes_.end(),
                     [](const Change& a, const Change& b) { return a.from < b.from; });
}

void Oscillator::stop(Time from, Time until) {
    check_horizon(from);
    if (until <= from) throw std::logic_error(name() + ": empty stop interval");
    stops_.push_back({from, until});
}

Time Oscillator::horizon() const { return to_time(edges_.back().time); }

double Oscillator::offset_at(double time) const {
    const Change* active = &changes_.front();
    for (const Change& change : changes_)
        if (static_cast<double>(change.from) <= time) active = &change;
    return active->offset_ppm + active->drift_ppm_per_ms * (time - static_cast<double>(active->from)) * 1e-9;
}

void Oscillator::generate_next() {
    RisingEdge& last = edges_.back();
    if (last.time >= never_exact) throw std::logic_error(name() + ": no edge after a permanent stop");

    const double period = 1e12 / (frequency_hz_ * (1.0 + offset_at(last.time) * 1e-6));
    const double candidate = last.time + period;
    last.period = period;

    // A stop starting before the next edge ends the clock low after this one
    for (const Stop& stop : stops_) {
        if (static_cast<double>(stop.from) > last.time && static_cast<double>(stop.from) <= candidate) {
            last.stop_after = true;
            const double resume = stop.until == never ? never_exact : static_cast<double>(stop.until);
            edges_.push_back({resume, 0.0, false});
            return;
        }
    }
    edges_.push_back({candidate, 0.0, false});
}

const RisingEdge& Oscillator::rising(uint64_t index) {
    if (index < first_index_) throw std::logic_error(name() + ": rising edge already discarded");
    while (first_index_ + edges_.size() < index + 2 && edges_.back().time < never_exact) generate_next();
    if (index >= first_index_ + edges_.size()) throw std::logic_error(name() + ": rising edge after a permanent stop");
    return edges_[index - first_index_];
}

Time Oscillator::next_edge() {
    if (pending_fall_) {
        const RisingEdge& edge = rising(next_rising_ - 1);
        return to_time(edge.time + edge.period / 2.0);
    }
    return to_time(rising(next_rising_).time);
}

void Oscillator::advance() {
    if (pending_fall_) {
        toggle_to(false);
        pending_fall_ = false;
    } else {
        toggle_to(true);
        ++next_rising_;
        pending_fall_ = true;
    }
    while (first_index_ + 256 < next_rising_ && edges_.size() > 2) {
        edges_.pop_front();
        ++first_index_;
    }
}

// ============================================================================
// Pll
// ============================================================================

Pll::Pll(std::string name, Oscillator& reference, Time lock_time, Time relock_time)
    : reference_(reference), lock_time_(lock_time), relock_time_(relock_time), lock_(name + "_locked", *this) {
    lock_change_ = reference_.rising(0).time + static_cast<double>(lock_time_);
}

PllOutput& Pll::add_output(std::string name, int multiplier, double phase) {
    clocks_.emplace_back(std::move(name), *this, static_cast<int>(outputs_.size()));
    Output output;
    output.clock = &clocks_.back();
    output.multiplier = multiplier;
    output.phase = phase;
    outputs_.push_back(output);
    return clocks_.back();
}

void Pll::plan_relock(uint64_t resume_index) {
    relock_planned_ = false;
    const RisingEdge& stopped = reference_.rising(resume_index - 1);
    const double earliest = stopped.time + stopped.period;
    const RisingEdge& resume = reference_.rising(resume_index);
    if (resume.time >= never_exact) return;
    const double start = std::max(resume.time + static_cast<double>(relock_time_), earliest);
    uint64_t index = resume_index;
    while (reference_.rising(index).time < start) ++index;
    relock_index_ = index;
    relock_planned_ = true;
}

double Pll::output_edge(Output& output) {
    const double multiplier = output.multiplier;
    if (output.waiting) {
        const RisingEdge& edge = reference_.rising(relock_index_);
        return edge.time + edge.period * output.phase / multiplier;
    }
    if (output.free_period > 0.0) {
        // Hold low rather than start a cycle that the locked start would cut short
        if (output.free_rising && relock_planned_) {
            const RisingEdge& edge = reference_.rising(relock_index_);
            const double locked_start = edge.time + edge.period * output.phase / multiplier;
            if (output.free_time + output.free_period > locked_start) {
                output.waiting = true;
                return locked_start;
            }
        }
        return output.free_time;
    }
    const RisingEdge& edge = reference_.rising(output.period_index);
    return edge.time + edge.period * (output.phase + output.step / 2.0) / multiplier;
}

void Pll::step_output(Output& output) {
    if (output.waiting) {
        output.waiting = false;
        output.free_period = 0.0;
        output.period_index = relock_index_;
        output.step = 1;
        return;
    }
    if (output.free_period > 0.0) {
        output.free_time += output.free_period / 2.0;
        output.free_rising = !output.free_rising;
        return;
    }
    if (++output.step < 2 * output.multiplier) return;

    const RisingEdge& edge = reference_.rising(output.period_index);
    if (!edge.stop_after) {
        ++output.period_index;
        output.step = 0;
        return;
    }

    // Free run after a stop
    const double multiplier = output.multiplier;
    output.free_period = edge.period / multiplier / (1.0 + free_run_ppm_ * 1e-6);
    output.free_time = edge.time + edge.period * (1.0 + output.phase / multiplier);
    output.free_rising = true;
    plan_relock(output.period_index + 1);
}

Time PllOutput::next_edge() { return to_time(pll_.output_edge(pll_.outputs_[index_])); }

void PllOutput::advance() {
    Pll::Output& output = pll_.outputs_[index_];
    toggle_to(!level());
    pll_.step_output(output);
}

// Lock pin
Time PllLock::next_edge() { return to_time(pll_.lock_change_); }

void PllLock::advance() {
    Pll& pll = pll_;
    const double now = pll.lock_change_;
    if (pll.lock_target_ != level()) toggle_to(pll.lock_target_);

    if (!level()) {
        pll.plan_relock(pll.lock_scan_ + 1);
        if (pll.relock_planned_) {
            const RisingEdge& edge = pll.reference_.rising(pll.relock_index_);
            pll.lock_change_ = edge.time + edge.period;
            pll.lock_target_ = true;
            pll.lock_scan_ = pll.relock_index_;
        } else {
            pll.lock_change_ = never_exact;
        }
        return;
    }

    // One reference period per event
    while (true) {
        const RisingEdge& edge = pll.reference_.rising(pll.lock_scan_);
        const bool ignored_stop = edge.stop_after && pll.unlock_delay_ == never;
        if (edge.time >= never_exact) {
            pll.lock_change_ = never_exact;
            return;
        }
        if (edge.time + edge.period > now && !ignored_stop) break;
        ++pll.lock_scan_;
    }
    const RisingEdge& edge = pll.reference_.rising(pll.lock_scan_);
    pll.lock_change_ = edge.time + edge.period;
    pll.lock_target_ = !edge.stop_after;
    if (edge.stop_after) pll.lock_change_ += static_cast<double>(pll.unlock_delay_);
}

}  // namespace tb
