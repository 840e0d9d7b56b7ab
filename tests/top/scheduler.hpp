// ============================================================================
// scheduler.hpp
// Picosecond event loop over clock edges and timers
// ============================================================================
#pragma once

#include <algorithm>
#include <functional>
#include <map>
#include <stdexcept>
#include <vector>

#include "clock_tree.hpp"

namespace tb {

class Scheduler {
public:
    using EdgeAction = std::function<void(bool level)>;
    using Action = std::function<void()>;

    void add(Clock& clock, EdgeAction on_edge = {}) {
        entries_.push_back({&clock, std::move(on_edge), clock.next_edge()});
    }

    // One-shot action, run after the edges due at the same time
    void at(Time time, Action action) { timers_.emplace(std::make_pair(time, sequence_++), std::move(action)); }

    // Called for every toggle of every clock, after its own edge action
    void on_any_edge(std::function<void(Clock&)> observer) { observers_.push_back(std::move(observer)); }

    // Called once per time step, after every edge and timer of that step
    void on_settle(Action action) { settle_ = std::move(action); }

    Time now() const { return now_; }

    Time next_time() const {
        Time next = timers_.empty() ? never : timers_.begin()->first.first;
        for (const Entry& entry : entries_) next = std::min(next, entry.next);
        return next;
    }

    // Advance to the next event time and apply all that is due
    bool step() {
        const Time next = next_time();
        if (next == never) return false;
        now_ = next;

        for (Entry& entry : entries_) {
            if (entry.next != now_) continue;
            const bool before = entry.clock->level();
            entry.clock->advance();
            entry.next = entry.clock->next_edge();
            if (entry.next < now_) throw std::logic_error(entry.clock->name() + ": edge scheduled in the past");
            if (entry.clock->level() == before) continue;
            if (entry.on_edge) entry.on_edge(entry.clock->level());
            for (auto& observer : observers_) observer(*entry.clock);
        }

        while (!timers_.empty() && timers_.begin()->first.first == now_) {
            Action action = std::move(timers_.begin()->second);
            timers_.erase(timers_.begin());
            action();
        }

        if (settle_) settle_();
        return true;
    }

    void run_until(Time end) {
        while (next_time() <= end && step()) {}
        now_ = std::max(now_, end);
    }

    // Run until the condition holds after a step, or the limit passes
    bool run_while(const std::function<bool()>& keep_going, Time limit) {
        while (keep_going()) {
            if (next_time() > limit || !step()) return false;
        }
        return true;
    }

private:
    struct Entry {
        Clock* clock;
        EdgeAction on_edge;
        Time next;
    };

    std::vector<Entry> entries_;
    std::multimap<std::pair<Time, uint64_t>, Action> timers_;
    uint64_t sequence_ = 0;
    std::vector<std::function<void(Clock&)>> observers_;
    Action settle_;
    Time now_ = 0;
};

}  // namespace tb
