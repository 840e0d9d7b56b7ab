// ============================================================================
// device.hpp
// Design under test seen through its pins
// ============================================================================
#pragma once

#include <string>

#include "clock_tree.hpp"
#include "pins.hpp"

namespace tb {

class Device {
public:
    virtual ~Device() = default;

    // Apply the input pins, settle the design and read back the outputs
    virtual void evaluate(TopPins& pins, Time now) = 0;

    virtual std::string name() const = 0;
    virtual void close() {}
};

}  // namespace tb
