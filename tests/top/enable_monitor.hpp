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

    // First time at or after from when the pin is low and stays low to the end of the record
    Time low_from(int path, Time from) const {
        const std::vector<Change>& history = history_[path];
        if (history.empty() || history.back().level) return never;
        return std::max(history.back().time, from);
    }

    // Time both pins are low for good, measured from the fault
    Time mute_delay(Time fault) const {
        const Time first = low_from(0, fault);
        const Time second = low_from(1, fault);
        if (first == never || second == never) return never;
        return std::max(first, second) - fault;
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
