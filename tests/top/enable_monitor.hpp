// ============================================================================
// enable_monitor.hpp
// Transmit-enable pin history and mute timing
// ============================================================================
#pragma once

#include <algorithm>
#include <vector>

#include "clock_tree.hpp"

namespace tb {

class EnableMonitor {
public:
    // Record a pin level whenever it may have changed
    void observe(int path, bool level, Time now) {
        std::vector<Change>& history = history_[path];
        if (history.empty() || history.back().level != level) history.push_back({now, level});
    }

    bool level_at(int path, Time time) const {
        bool level = false;
        for (const Change& change : history_[path]) {
            if (change.time > time) break;
            level = change.level;
        }
        return level;
    }

    // Time from the fault until both pins are first low together
    Time mute_delay(Time fault) const {
        std::vector<Time> times = {fault};
        for (int path = 0; path < 2; ++path)
            for (const Change& change : history_[path])
                if (change.time > fault) times.push_back(change.time);
        std::sort(times.begin(), times.end());
        for (Time time : times)
            if (!level_at(0, time) && !level_at(1, time)) return time - fault;
        return never;
    }

    // Any low level on either pin in the window
    bool dropped_between(Time from, Time to) const {
        for (int path = 0; path < 2; ++path) {
            if (!level_at(path, from)) return true;
            for (const Change& change : history_[path])
                if (change.time > from && change.time <= to && !change.level) return true;
        }
        return false;
    }

    size_t changes(int path) const { return history_[path].size(); }

private:
    struct Change {
        Time time;
        bool level;
    };
    std::vector<Change> history_[2];
};

}  // namespace tb
