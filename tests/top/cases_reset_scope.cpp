// ============================================================================
// cases_reset_scope.cpp
// Bank commands and one-domain resets against their neighbours
// ============================================================================
#include <algorithm>
#include <array>
#include <cstdio>

#include "cases.hpp"
#include "registers.hpp"
#include "traffic.hpp"

namespace tb {

namespace {

// ============================================================================
// Transmit enables across bank commands
// ============================================================================

uint32_t bank_address(int path, uint32_t state, uint32_t offset) { return registers::path_base[path] + state + offset; }

// Bank status poll
std::optional<uint32_t> wait_status(Rig& rig, int path, uint32_t state, uint32_t mask, uint32_t value, Time limit,
                                    Time interval = microseconds(2)) {
    const Time end = rig.bench.now() + limit;
    while (rig.bench.now() < end) {
        const auto status = rig.host.read(bank_address(path, state, registers::bank_status));
        if (status && status->status == status_done && (status->data & mask) == value) return status->data;
        rig.bench.run_for(interval);
    }
    return std::nullopt;
}

// Unity gain on tap 0 into the inactive bank, swapped in and confirmed
bool load_table(Rig& rig, Checks& checks, int path) {
    using namespace registers;
    const std::string label = " of path " + std::to_string(path);
    const auto writable = wait_status(rig, path, table_bank_state, bank_writable, bank_writable, microseconds(50));
    if (!checks.expect(writable.has_value(), "table window writable" + label)) return false;
    const uint32_t active = *writable & bank_active;

    std::vector<RegisterOperation> batch;
    bool written = true;
    for (int tap = 0; tap < design_taps && written; ++tap)
        for (uint32_t entry = 0; entry < table_entries && written; ++entry) {
            const uint32_t address = table_entry(path, tap, static_cast<int>(entry));
            batch.push_back({command_write, address, tap == 0 ? 32768u : 0u, 0});
            batch.push_back({command_write, address + 4, 0, 0});
            if (batch.size() == 128) {
                const auto answers = rig.host.transact(batch);
                written = answers.has_value();
                for (size_t n = 0; written && n < answers->size(); ++n) written = (*answers)[n].status == status_done;
                batch.clear();
            }
        }
    if (!checks.expect(written, "unity table written to the inactive bank" + label)) return false;

    const auto swap = must_write(rig, checks, bank_address(path, table_bank_state, bank_control), bank_request_swap);
    const auto swapped =
        wait_status(rig, path, table_bank_state, bank_swap_pending | bank_active, active ^ 1, microseconds(100));
    const auto confirm = must_write(rig, checks, bank_address(path, table_bank_state, bank_control), bank_request_confirm);
    const auto confirmed = wait_status(rig, path, table_bank_state,
                                       bank_confirmed | bank_writable | bank_swap_pending | bank_mark_pending,
                                       bank_confirmed | bank_writable, microseconds(100));
    return checks.expect(swap && swap->status == status_done && swapped && confirm && confirm->status == status_done &&
                             confirmed,
                         "table swapped in and confirmed" + label, confirmed ? hex(*confirmed) : "not settled");
}

// Enables set again where an earlier command cleared them, so that each
// command is judged on its own
bool rearm(Rig& rig, Checks& checks) {
    const auto enables = must_read(rig, checks, registers::transmit_enable);
    if (enables && enables->data == 3 && rig.bench.pins.dac_transmit_enable[0] && rig.bench.pins.dac_transmit_enable[1])
        return true;
    std::printf("  note  transmit_enable %s before the command, written 3 again\n",
                enables ? hex(enables->data).c_str() : "unread");
    return enable_transmit(rig, checks, microseconds(50));
}

// Pins high from the command on, and the register reading 3 once it has completed
void expect_enables_kept(Rig& rig, Checks& checks, Time from, const std::string& label) {
    const Bench& bench = rig.bench;
    const bool dropped = bench.enables.dropped_between(from, bench.now());
    const Time muted = bench.enables.mute_delay(from);
    checks.expect(!dropped, "both transmit-enable pins high through " + label,
                  dropped ? "both low " + microseconds_text(muted) + " after the request" : "");
    const auto enables = must_read(rig, checks, registers::transmit_enable);
    checks.expect(enables && enables->status == status_done && enables->data == 3,
                  "transmit_enable reads 3 after " + label, enables ? hex(enables->data) : "");
}

void bank_commands_keep_enables(Checks& checks, const RunOptions&) {
    using namespace registers;
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    Traffic log(rig);
    if (!bring_up(rig, checks)) return;

    // Observation running, slip cleared
    bool valid = false;
    const Time limit = bench.now() + microseconds(200);
    while (!valid && bench.now() < limit) {
        const auto running = rig.host.read(observation_register);
        valid = running && running->status == status_done && (running->data & 1);
        if (!valid) bench.run_for(microseconds(5));
    }
    must_write(rig, checks, observation_register, 2);
    const auto observation = must_read(rig, checks, observation_register);
    if (!checks.expect(valid && observation && (observation->data & 3) == 1, "observation valid with no slip",
                       observation ? hex(observation->data) : ""))
        return;

    // Both gain tables loaded and confirmed
    for (int path = 0; path < 2; ++path)
        if (!load_table(rig, checks, path)) return;

    const auto enabled = must_write(rig, checks, transmit_enable, 3);
    checks.expect(enabled && enabled->status == status_done, "transmit_enable written 3 and accepted",
                  enabled ? "status " + std::to_string(enabled->status) : "");
    const bool high = bench.scheduler.run_while(
        [&] { return !(bench.pins.dac_transmit_enable[0] && bench.pins.dac_transmit_enable[1]); },
        bench.now() + microseconds(2));
    if (!checks.expect(high, "both transmit-enable pins high")) return;

    // Gain-table swap on path 0, as soon as possible
    const uint32_t table0 = bank_address(0, table_bank_state, bank_control);
    const auto before_swap = must_read(rig, checks, bank_address(0, table_bank_state, bank_status));
    if (!before_swap) return;
    Time from = bench.now();
    const auto swap = rig.host.transact({{command_write, event_control, 1, 0}, {command_write, table0, bank_request_swap, 0}});
    checks.expect(swap && (*swap)[1].status == status_done, "gain-table swap of path 0 taken");
    const auto swapped = wait_status(rig, 0, table_bank_state, bank_swap_pending | bank_active,
                                     (before_swap->data & bank_active) ^ 1, microseconds(100));
    checks.expect(swapped.has_value(), "path 0 reads the new bank");
    expect_enables_kept(rig, checks, from, "the gain-table swap of path 0");

    // Confirm of that swap
    if (!rearm(rig, checks)) return;
    from = bench.now();
    const auto confirm = must_write(rig, checks, table0, bank_request_confirm);
    checks.expect(confirm && confirm->status == status_done, "confirm of path 0 taken");
    const auto confirmed = wait_status(rig, 0, table_bank_state, bank_confirmed | bank_mark_pending, bank_confirmed,
                                       microseconds(100));
    checks.expect(confirmed.has_value(), "path 0 confirmed");
    expect_enables_kept(rig, checks, from, "the confirm of path 0");

    // Pulse swap on path 1
    if (!rearm(rig, checks)) return;
    const auto pulse = must_read(rig, checks, bank_address(1, pulse_bank_state, bank_status));
    if (!pulse) return;
    from = bench.now();
    const auto pulse_swap = must_write(rig, checks, bank_address(1, pulse_bank_state, bank_control), bank_request_swap);
    checks.expect(pulse_swap && pulse_swap->status == status_done, "pulse swap of path 1 taken",
                  "status before " + hex(pulse->data));
    const auto pulse_swapped = wait_status(rig, 1, pulse_bank_state, bank_swap_pending | bank_active,
                                           (pulse->data & bank_active) ^ 1, microseconds(100));
    checks.expect(pulse_swapped.has_value(), "path 1 reads the new pulse bank");
    expect_enables_kept(rig, checks, from, "the pulse swap of path 1");

    // Gain-table swap on path 1, staged 40,000 counts ahead
    if (!rearm(rig, checks)) return;
    const auto before_staged = must_read(rig, checks, bank_address(1, table_bank_state, bank_status));
    if (!before_staged) return;
    from = bench.now();
    const uint64_t at = bench.device.probe().sample_count + 40000;
    const auto staged = rig.host.transact({{command_write, event_time_low, static_cast<uint32_t>(at), 0},
                                           {command_write, event_time_high, static_cast<uint32_t>(at >> 32), 0},
                                           {command_write, event_control, 0, 0},
                                           {command_write, bank_address(1, table_bank_state, bank_control),
                                            bank_request_swap, 0},
                                           {command_write, event_control, 1, 0}});
    const auto pending = must_read(rig, checks, bank_address(1, table_bank_state, bank_status));
    checks.expect(staged && (*staged)[3].status == status_done && pending && (pending->data & bank_swap_pending),
                  "swap of path 1 staged for count " + std::to_string(at), pending ? hex(pending->data) : "");
    checks.expect(!bench.enables.dropped_between(from, bench.now()), "pins high after the staged request",
                  microseconds_text(bench.now() - from) + " after it");
    const auto applied = wait_status(rig, 1, table_bank_state, bank_swap_pending | bank_active,
                                     (before_staged->data & bank_active) ^ 1, microseconds(1500), microseconds(20));
    const uint64_t count = bench.device.probe().sample_count;
    checks.expect(applied && count >= at, "staged swap of path 1 applied at its count",
                  "seen at count " + std::to_string(count));
    expect_enables_kept(rig, checks, from, "the staged swap of path 1");

    // A sample reset still clears the enables
    if (!rearm(rig, checks)) return;
    if (!log.drain_log(checks, false)) return;
    const size_t records = log.records().size();
    const auto hold = rig.host.transact({{command_write, reset_hold, hold_sample, 0},
                                         {command_write, transmit_enable, 3, 0},
                                         {command_read, transmit_enable, 0, 0}});
    bench.run_for(microseconds(2));
    checks.expect(hold && (*hold)[0].status == status_done && (*hold)[1].status != status_done && (*hold)[2].data == 0,
                  "sample reset held, enables cleared and a write of 3 refused",
                  hold ? hex((*hold)[2].data) : "no answer");
    checks.expect(!bench.pins.dac_transmit_enable[0] && !bench.pins.dac_transmit_enable[1], "both pins low in the reset");

    // Writes of 3 behind the release, refused until the banks are loaded
    const size_t releases = bench.sample_releases().size();
    std::vector<RegisterOperation> release = {{command_write, reset_hold, 0, 0}};
    for (int n = 0; n < 24; ++n) release.push_back({command_write, transmit_enable, 3, 0});
    const auto answers = rig.host.transact(release);
    if (!checks.expect(answers.has_value(), "release and enable writes answered")) return;
    int refused = 0;
    int accepted = 0;
    bool ordered = true;
    for (size_t n = 1; n < answers->size(); ++n) {
        if ((*answers)[n].status == status_done) {
            ++accepted;
        } else {
            ordered = ordered && accepted == 0;
            ++refused;
        }
    }
    checks.expect(ordered, "writes of 3 behind the release never refused after one is taken",
                  std::to_string(refused) + " refused, " + std::to_string(accepted) + " taken");
    if (accepted == 0 && !enable_transmit(rig, checks)) return;
    bench.run_for(microseconds(2));
    const bool released = bench.sample_releases().size() == releases + 1;
    const Time released_at = released ? bench.sample_releases().back().time : 0;
    checks.expect(released && !bench.enables.level_at(0, released_at) && !bench.enables.level_at(1, released_at) &&
                      bench.pins.dac_transmit_enable[0] && bench.pins.dac_transmit_enable[1],
                  "pins low until reset_sample is released, set again after it");

    if (!log.drain_log(checks, false)) return;
    int loaded = 0;
    for (size_t n = records; n < log.records().size(); ++n)
        loaded += log.records()[n].count == 0 && (log.records()[n].kind == 2 || log.records()[n].kind == 3);
    checks.expect(loaded == 4, "four bank records at count 0 after the release", std::to_string(loaded));
}

CaseRegistration bank_commands_case({"top_bank_commands_keep_enables",
                                     "swaps and confirms leave the transmit enables set", true,
                                     bank_commands_keep_enables});

// ============================================================================
// Frames cut by the clk_eth_rx reset
// ============================================================================

constexpr uint32_t mac_counters = registers::ethernet_base + 0x040;
constexpr uint16_t ipv4_ethertype = 0x0800;

// frames_good to malformed, in register order
enum Counter { frames_good, fcs_errors, runts, oversize, dropped, ignored, malformed, counter_count };
const char* const counter_names[counter_count] = {"frames_good", "fcs_errors", "runts", "oversize",
                                                  "dropped", "ignored", "malformed"};

std::optional<std::array<uint32_t, counter_count>> read_counters(Rig& rig, Checks& checks) {
    std::vector<RegisterOperation> reads;
    for (uint32_t n = 0; n < counter_count; ++n) reads.push_back({command_read, mac_counters + 4 * n, 0, 0});
    const auto answers = rig.host.transact(reads);
    bool good = answers.has_value();
    for (size_t n = 0; good && n < answers->size(); ++n) good = (*answers)[n].status == status_done;
    if (!checks.expect(good, "MAC counters read")) return std::nullopt;
    std::array<uint32_t, counter_count> values{};
    for (size_t n = 0; n < counter_count; ++n) values[n] = (*answers)[n].data;
    return values;
}

// Own address, IPv4 EtherType, so that a whole frame counts as ignored
WireFrame foreign_frame(const Host& host, size_t payload_length, uint8_t seed) {
    Bytes payload(payload_length);
    for (size_t n = 0; n < payload_length; ++n) payload[n] = static_cast<uint8_t>(seed + 7 * n);
    Bytes frame = ethernet_frame(host.fpga_address, host.host_address, ipv4_ethertype, payload);
    append_fcs(frame);
    return wire_frame(frame);
}

// Edges of reset_eth_rx and frame starts on the receive pins
struct ReceiveTimeline {
    Time asserted = never;
    Time released = never;
    std::vector<Time> starts;
    bool control = false;
    bool reset = false;

    void observe(const Bench& bench) {
        const bool in_reset = bench.device.probe().reset_eth_rx;
        if (in_reset && !reset && asserted == never) asserted = bench.now();
        if (!in_reset && reset && asserted != never && released == never) released = bench.now();
        reset = in_reset;
        if (bench.pins.rgmii_rx_control && !control) starts.push_back(bench.now());
        control = bench.pins.rgmii_rx_control;
    }
};

// Expected count of each frame from its place against the reset. The
// margins cover the pin registers, the late push of each byte and the
// crossing of the abort into clk_eth; a frame inside a margin is ambiguous.
struct Classes {
    int ignored = 0;
    int dropped = 0;
    int uncounted = 0;
    int ambiguous = 0;
    std::string layout;
};

Classes classify(const ReceiveTimeline& timeline, const std::vector<Time>& lengths) {
    constexpr Time byte = nanoseconds(8);
    constexpr Time pipeline = nanoseconds(100);
    constexpr Time edge = nanoseconds(24);
    const Time asserted = timeline.asserted;
    const Time released = timeline.released;
    Classes classes;
    for (size_t n = 0; n < timeline.starts.size() && n < lengths.size(); ++n) {
        const Time start = timeline.starts[n];
        const Time delimiter = start + 8 * byte;
        const Time end = start + lengths[n];
        char kind = '?';
        if (end + pipeline <= asserted || start >= released + pipeline) {
            kind = 'i';
            ++classes.ignored;
        } else if (delimiter + 2 * pipeline <= asserted && asserted + edge <= end) {
            kind = 'd';
            ++classes.dropped;
        } else if ((asserted + edge <= delimiter - byte && start < asserted) ||
                   (start >= asserted + edge && delimiter + edge <= released)) {
            kind = 'u';
            ++classes.uncounted;
        } else {
            ++classes.ambiguous;
        }
        classes.layout += kind;
    }
    return classes;
}

// Counter changes against the classes of the frames sent
void expect_counts(Checks& checks, const std::array<uint32_t, counter_count>& before,
                   const std::array<uint32_t, counter_count>& after, const Classes& classes, const std::string& label) {
    const uint32_t dropped_delta = after[dropped] - before[dropped];
    const uint32_t ignored_delta = after[ignored] - before[ignored];
    const std::string detail = "dropped +" + std::to_string(dropped_delta) + ", ignored +" +
                               std::to_string(ignored_delta) + ", frames " + classes.layout;
    if (classes.ambiguous == 0) {
        checks.expect(dropped_delta == static_cast<uint32_t>(classes.dropped),
                      "dropped " + std::to_string(classes.dropped) + " higher" + label, detail);
        checks.expect(ignored_delta == static_cast<uint32_t>(classes.ignored),
                      "ignored " + std::to_string(classes.ignored) + " higher" + label, detail);
    } else {
        const uint32_t spread = static_cast<uint32_t>(classes.ambiguous);
        const uint32_t low_dropped = static_cast<uint32_t>(classes.dropped);
        const uint32_t low_ignored = static_cast<uint32_t>(classes.ignored);
        checks.expect(dropped_delta >= std::max(low_dropped, 1u) && dropped_delta <= low_dropped + spread &&
                          ignored_delta >= low_ignored && ignored_delta <= low_ignored + spread &&
                          dropped_delta + ignored_delta <= low_dropped + low_ignored + spread,
                      "dropped and ignored within the bounds of the " + std::to_string(spread) +
                          " frames at a reset edge" + label,
                      detail);
    }
    bool others = true;
    std::string changed;
    for (int counter : {fcs_errors, runts, oversize, malformed})
        if (after[counter] != before[counter]) {
            others = false;
            changed += std::string(changed.empty() ? "" : ", ") + counter_names[counter] + " +" +
                       std::to_string(after[counter] - before[counter]);
        }
    checks.expect(others, "cut frames counted in no other counter" + label, changed);
}

void eth_rx_reset_cut_frame(Checks& checks, const RunOptions&) {
    ReceiveTimeline timeline;
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    if (!bring_up(rig, checks)) return;
    bench.monitor = [&] { timeline.observe(bench); };

    // Short frames of 64 bytes take 672 ns with their preamble and gap
    constexpr Time short_period = nanoseconds(672);
    constexpr size_t short_payload = 46;
    const Time short_length = nanoseconds(8.0 * (8 + 64));
    const Time long_length = nanoseconds(8.0 * (8 + 14 + 1400 + 4));

    // One frame of 1,400 bytes over the whole reset, two whole frames before it and three after
    auto before = read_counters(rig, checks);
    const auto request = must_write(rig, checks, registers::reset_hold, registers::hold_eth_rx);
    const Time response = bench.now();
    if (!before || !checks.expect(request && request->status == status_done, "clk_eth_rx reset requested")) {
        bench.monitor = nullptr;
        return;
    }
    timeline = ReceiveTimeline{};
    bench.run_until(response + microseconds(14) - 2 * short_period);
    bench.phy_source.queue(foreign_frame(rig.host, short_payload, 1));
    bench.phy_source.queue(foreign_frame(rig.host, short_payload, 2));
    bench.phy_source.queue(foreign_frame(rig.host, 1400, 3));
    for (uint8_t n = 4; n < 7; ++n) bench.phy_source.queue(foreign_frame(rig.host, short_payload, n));
    bench.scheduler.run_while([&] { return !bench.phy_source.idle() || timeline.released == never; },
                              bench.now() + microseconds(40));
    bench.run_for(microseconds(2));
    const std::vector<Time> long_lengths = {short_length, short_length, long_length,
                                            short_length, short_length, short_length};
    const Classes long_classes = classify(timeline, long_lengths);
    checks.expect(timeline.released != never && timeline.starts.size() == 6 && long_classes.layout == "iidiii",
                  "reset 20 us after the response, inside the data of the long frame",
                  microseconds_text(timeline.asserted - response) + " after the response, frame " +
                      microseconds_text(timeline.starts.size() > 2 ? timeline.starts[2] - response : 0) +
                      " after it, frames " + long_classes.layout);
    auto after = read_counters(rig, checks);
    if (before && after) expect_counts(checks, *before, *after, long_classes, " for the long frame");
    const Time delay = timeline.asserted != never ? timeline.asserted - response : microseconds(20);

    // Twelve short frames back to back over the reset, placed so that the
    // reset falls 350 ns after the start delimiter of the seventh
    bench.run_for(microseconds(25));
    before = read_counters(rig, checks);
    const auto second = must_write(rig, checks, registers::reset_hold, registers::hold_eth_rx);
    const Time second_response = bench.now();
    if (!before || !checks.expect(second && second->status == status_done, "second clk_eth_rx reset requested")) {
        bench.monitor = nullptr;
        return;
    }
    timeline = ReceiveTimeline{};
    bench.run_until(second_response + delay - 6 * short_period - nanoseconds(414));
    for (uint8_t n = 0; n < 12; ++n) bench.phy_source.queue(foreign_frame(rig.host, short_payload, 16 + n));
    bench.scheduler.run_while([&] { return !bench.phy_source.idle() || timeline.released == never; },
                              bench.now() + microseconds(40));
    bench.run_for(microseconds(2));
    bench.monitor = nullptr;
    const Classes short_classes = classify(timeline, std::vector<Time>(12, short_length));
    checks.expect(timeline.released != never && timeline.starts.size() == 12,
                  "twelve short frames sent over the second reset",
                  std::to_string(timeline.starts.size()) + " frames, " + microseconds_text(timeline.released - timeline.asserted) +
                      " reset, frames " + short_classes.layout);
    if (short_classes.ambiguous)
        std::printf("  note  %d frames at a reset edge, counts checked against bounds\n", short_classes.ambiguous);
    after = read_counters(rig, checks);
    if (before && after) expect_counts(checks, *before, *after, short_classes, " for the short frames");
}

CaseRegistration eth_rx_cut_case({"top_eth_rx_reset_cut_frame", "frames cut by reset_eth_rx counted once as dropped",
                                  true, eth_rx_reset_cut_frame});

// ============================================================================
// PHY reset against the timed clk_eth reset
// ============================================================================

using registers::mdio_address;
using registers::mdio_command;
using registers::mdio_read_data;
using registers::mdio_status;
using registers::mdio_write_data;
using registers::phy_control;

// Power-up pulse of phy_reset_n after the Ethernet PLL lock in the
// bench-clocked build, 1,250 clk_eth cycles after the two synchronizer edges;
// ethernet-phy-reset runs the 10 ms of the production count
constexpr Time phy_pulse_minimum = microseconds(10);
constexpr Time phy_pulse_maximum = microseconds(10.2);

// One clause 22 frame to PHY 1: the data read, or 0 for a write, once busy
// has fallen without a turnaround error
std::optional<uint32_t> phy_register(Rig& rig, bool read, int reg, uint16_t data = 0) {
    std::vector<RegisterOperation> operations = {{command_write, mdio_address, 1u | (static_cast<uint32_t>(reg) << 8), 0}};
    if (!read) operations.push_back({command_write, mdio_write_data, data, 0});
    operations.push_back({command_write, mdio_command, read ? 1u : 0u, 0});
    const auto started = rig.host.transact(operations);
    if (!started) return std::nullopt;
    for (const RegisterOperation& operation : *started)
        if (operation.status != status_done) return std::nullopt;
    const Time end = rig.bench.now() + microseconds(100);
    while (rig.bench.now() < end) {
        rig.bench.run_for(microseconds(5));
        const auto status = rig.host.transact({{command_read, mdio_status, 0, 0}, {command_read, mdio_read_data, 0, 0}});
        if (!status || (*status)[0].status != status_done || ((*status)[0].data & 1)) continue;
        if ((*status)[0].data & 2) return std::nullopt;
        return read ? (*status)[1].data : 0;
    }
    return std::nullopt;
}

// Lows of phy_reset_n
struct PhyResetTimeline {
    Time lock = never;
    Time first_rise = never;
    Time last_fall = never;
    int falls = 0;
    bool low_at_start = false;
    bool started = false;
    bool level = false;

    void observe(const Bench& bench) {
        const bool high = bench.pins.phy_reset_n;
        if (!started) {
            low_at_start = !high;
            started = true;
        }
        if (bench.pins.sim_eth_pll_locked && lock == never) lock = bench.now();
        if (high && !level && first_rise == never) first_rise = bench.now();
        if (!high && level) {
            ++falls;
            last_fall = bench.now();
        }
        level = high;
    }
};

void eth_reset_keeps_phy(Checks& checks, const RunOptions&) {
    PhyResetTimeline phy;

    // The RGMII side of the PHY model keeps its link while phy_reset_n is low,
    // so that phy_control can be cleared over the network; its management
    // side still obeys the pin and returns its registers to their defaults
    BenchConfig config;
    config.phy_waits_for_reset = false;
    Rig rig(config);
    Bench& bench = rig.bench;
    bench.monitor = [&] { phy.observe(bench); };

    // Power-up pulse, which may last well over the usual bring-up time
    const bool up = bring_up(rig, checks, milliseconds(30));
    const Time release = config.board_reset_release;
    checks.expect(phy.low_at_start && phy.lock != never && phy.first_rise > phy.lock && phy.first_rise > release,
                  "phy_reset_n low from power-up until after the Ethernet PLL lock",
                  "lock at " + microseconds_text(phy.lock) + ", rise at " + microseconds_text(phy.first_rise));
    checks.expect(phy.first_rise != never && phy.lock != never && phy.first_rise - phy.lock >= phy_pulse_minimum &&
                      phy.first_rise - phy.lock <= phy_pulse_maximum,
                  "phy_reset_n low for 10 to 10.2 us after the Ethernet PLL lock (bench-clocked count)",
                  microseconds_text(phy.first_rise - phy.lock));
    if (!up) {
        bench.monitor = nullptr;
        return;
    }

    // A PHY register that its own reset would return to 0x01E1
    const auto written = phy_register(rig, false, 4, 0x1DE1);
    const auto read_back = phy_register(rig, true, 4);
    if (!checks.expect(written && read_back && *read_back == 0x1DE1, "PHY register 4 written 0x1DE1 over MDIO",
                       read_back ? hex(*read_back) : "no answer")) {
        bench.monitor = nullptr;
        return;
    }

    // Timed clk_eth reset
    const int falls = phy.falls;
    const uint64_t resets = bench.eth_resets();
    const Time start = bench.now();
    const auto request = must_write(rig, checks, registers::reset_hold, registers::hold_eth);
    checks.expect(request && request->status == status_done, "clk_eth reset requested");
    bench.scheduler.run_while([&] { return bench.eth_resets() == resets; }, bench.now() + microseconds(40));
    bench.scheduler.run_while([&] { return bench.device.probe().reset_eth; }, bench.now() + microseconds(10));
    checks.expect(bench.eth_resets() == resets + 1 && !bench.device.probe().reset_eth, "one reset_eth pulse",
                  microseconds_text(bench.now() - start) + " after the request");
    int answered = 0;
    for (int n = 0; n < 6; ++n) {
        const auto identity = rig.host.read(registers::identity, microseconds(30));
        if (identity && identity->status == status_done && identity->data == registers::identity_value) ++answered;
    }
    checks.expect(answered == 6, "requests after the reset answered", std::to_string(answered) + " of 6");
    const auto kept = phy_register(rig, true, 4);
    checks.expect(phy.falls == falls && bench.pins.phy_reset_n, "phy_reset_n high through the reset and after it",
                  phy.falls == falls ? "" : "fell " + microseconds_text(phy.last_fall - start) + " after the request");
    checks.expect(kept && *kept == 0x1DE1, "PHY register 4 kept through the reset", kept ? hex(*kept) : "no answer");

    // phy_control holds the PHY in reset
    const auto held = rig.host.transact({{command_write, phy_control, 1, 0}, {command_read, phy_control, 0, 0}});
    bench.run_for(microseconds(1));
    checks.expect(held && (*held)[0].status == status_done && (*held)[1].data == 1 && !bench.pins.phy_reset_n,
                  "phy_control bit 0 pulls phy_reset_n low", held ? hex((*held)[1].data) : "no answer");
    const auto cleared = must_write(rig, checks, phy_control, 0);
    const Time cleared_at = bench.now();
    const bool high = bench.scheduler.run_while([&] { return !bench.pins.phy_reset_n; }, bench.now() + milliseconds(30));
    checks.expect(cleared && cleared->status == status_done && high, "phy_reset_n high again once the bit is cleared",
                  microseconds_text(bench.now() - cleared_at) + " after the response");
    const auto identifier = phy_register(rig, true, 2);
    checks.expect(identifier && *identifier == 0x0141, "PHY answers after its reset",
                  identifier ? hex(*identifier) : "no answer");
    bench.monitor = nullptr;
}

CaseRegistration eth_reset_phy_case({"top_eth_reset_keeps_phy", "timed clk_eth reset leaves phy_reset_n high", true,
                                     eth_reset_keeps_phy});

}  // namespace

}  // namespace tb
