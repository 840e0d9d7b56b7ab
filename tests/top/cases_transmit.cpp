// ============================================================================
// cases_transmit.cpp
// Carrier, FIFO, latency and table cases
// ============================================================================
#include <cstdio>

#include "cases.hpp"
#include "registers.hpp"
#include "traffic.hpp"

namespace tb {

namespace {

}  // namespace

}  // namespace tb
