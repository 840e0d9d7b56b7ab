// ============================================================================
// cases.cpp
// Common bring-up and the clock and register cases
// ============================================================================
#include "cases.hpp"

#include <cstdio>

#include "registers.hpp"

namespace tb {

std::vector<Case>& case_registry() {
    static std::vector<Case> cases;
    return cases;
}

namespace {

std::string microseconds_text(Time time) {
    if (time == never) return "never";
    char text[64];
    std::snprintf(text, sizeof text, "%.3f us", static_cast<double>(time) * 1e-6);
    return text;
}

}  // namespace

// ============================================================================
// Bring-up
// ============================================================================

bool bring_up(Rig& rig, Checks& checks, Time limit) {
    Bench& bench = rig.bench;
    const bool ready = bench.scheduler.run_while(
        [&] { return !(bench.pins.sim_eth_pll_locked && bench.pins.sim_sample_pll_locked && bench.pins.phy_reset_n); },
        limit);
    if (!checks.expect(ready, "PLLs locked and PHY out of reset", "at " + microseconds_text(bench.now()))) return false;

    // The first request may meet the Ethernet domain still leaving reset
    for (int attempt = 0; attempt < 4; ++attempt) {
        const auto identity = rig.host.read(registers::system_base, microseconds(50));
        if (identity && identity->status == status_done) {
            checks.expect(true, "first register read answered", "at " + microseconds_text(bench.now()));
            return true;
        }
        if (bench.now() > limit) break;
    }
    checks.fail("first register read answered", "no good response by " + microseconds_text(bench.now()));
    return false;
}

bool transmitting(Rig& rig, Checks& checks, Time limit) {
    Bench& bench = rig.bench;
    const bool high = bench.scheduler.run_while(
        [&] { return !(bench.pins.dac_transmit_enable[0] && bench.pins.dac_transmit_enable[1]); }, limit);
    return checks.expect(high, "both transmit enables high", "at " + microseconds_text(bench.now()));
}

// ============================================================================
// Register access over RGMII
// ============================================================================

namespace {

void register_access(Checks& checks, const RunOptions&) {
    BenchConfig config;
    config.eth_rx_ppm = 100.0;
    config.oscillator_ppm = -50.0;
    config.oscillator_drift = 5.0;
    Rig rig(config);
    if (!bring_up(rig, checks)) return;

    const auto identity = rig.host.read(registers::system_base);
    const auto again = rig.host.read(registers::system_base);
    checks.expect(identity && again && identity->data == again->data && identity->status == status_done,
                  "identity reads the same twice");

    const auto outside = rig.host.read(registers::unmapped);
    checks.expect(outside && outside->status != status_done && outside->data == 0, "unmapped read answers an error",
                  outside ? "status " + std::to_string(outside->status) : "no response");

    // Several operations in one frame come back in order
    std::vector<RegisterOperation> batch;
    for (int n = 0; n < 8; ++n) batch.push_back({command_read, registers::system_base, 0, 0});
    batch.push_back({command_read, registers::unmapped, 0, 0});
    const auto answers = rig.host.transact(batch);
    bool ordered = answers && answers->size() == batch.size();
    for (size_t n = 0; ordered && n < batch.size(); ++n) ordered = (*answers)[n].address == batch[n].address;
    checks.expect(ordered && answers->back().status != status_done, "batch answered in order");
    checks.expect(rig.host.bad_frames() == 0, "every response frame has a good FCS",
                  std::to_string(rig.host.bad_frames()) + " bad");
}

CaseRegistration register_access_case({"top_register_access", "register bus, RGMII both ways", false, register_access});

// ============================================================================
// Reference loss and frequency error
// ============================================================================

constexpr Time mute_limit = microseconds(10);

void reference_loss(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    if (!bring_up(rig, checks)) return;
    if (!transmitting(rig, checks, bench.now() + microseconds(200))) return;

    const Time fault = bench.now() + microseconds(2);
    bench.stop_reference(fault, fault + microseconds(30));
    bench.run_until(fault + microseconds(25));
    const Time delay = bench.enables.mute_delay(fault);
    checks.expect(delay <= mute_limit, "both DACs muted within 10 us of reference loss", microseconds_text(delay));
    checks.expect(!bench.enables.dropped_between(bench.now() - microseconds(50), fault), "no mute before the fault");
}

CaseRegistration reference_loss_case({"top_reference_loss", "DR-10, mute within 10 us", false, reference_loss});

void reference_frequency(Checks& checks, double offset_ppm, bool expect_mute, Time window) {
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    if (!bring_up(rig, checks)) return;
    if (!transmitting(rig, checks, bench.now() + microseconds(200))) return;

    const Time fault = bench.now() + microseconds(2);
    bench.reference.set_offset(fault, offset_ppm);
    bench.run_until(fault + window);
    const Time delay = bench.enables.mute_delay(fault);
    if (expect_mute)
        checks.expect(delay <= window, "muted with the reference off frequency", microseconds_text(delay));
    else
        checks.expect(!bench.enables.dropped_between(fault, bench.now()), "no mute with the reference off frequency",
                      "mute after " + microseconds_text(delay));
}

CaseRegistration reference_fast_case({"top_reference_3_percent", "DR-10, 3% error mutes", false,
                                      [](Checks& checks, const RunOptions&) {
                                          reference_frequency(checks, 30000.0, true, microseconds(200));
                                      }});

CaseRegistration reference_close_case({"top_reference_half_percent", "DR-10, 0.5% error does not mute", false,
                                       [](Checks& checks, const RunOptions& options) {
                                           reference_frequency(checks, 5000.0, false,
                                                               microseconds(options.full ? 1000 : 400));
                                       }});

}  // namespace

}  // namespace tb
