// ============================================================================
// cases.cpp
// Bring-up, register, clock monitor and reset cases
// ============================================================================
#include "cases.hpp"

#include <algorithm>
#include <cstdio>

#include "registers.hpp"

namespace tb {

std::vector<Case>& case_registry() {
    static std::vector<Case> cases;
    return cases;
}

std::string microseconds_text(Time time) {
    if (time == never) return "never";
    char text[64];
    std::snprintf(text, sizeof text, "%.3f us", static_cast<double>(time) * 1e-6);
    return text;
}

std::string hex(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%08X", value);
    return text;
}

// ============================================================================
// Common steps
// ============================================================================

bool bring_up(Rig& rig, Checks& checks, Time limit) {
    Bench& bench = rig.bench;
    const bool ready = bench.scheduler.run_while(
        [&] { return !(bench.pins.sim_eth_pll_locked && bench.pins.sim_sample_pll_locked && bench.pins.phy_reset_n); },
        limit);
    if (!checks.expect(ready, "PLLs locked and PHY out of reset", "at " + microseconds_text(bench.now()))) return false;

    // First requests may meet the Ethernet resets
    while (bench.now() < limit) {
        const auto identity = rig.host.read(registers::identity, microseconds(50));
        if (identity && identity->status == status_done && identity->data == registers::identity_value) {
            checks.expect(true, "identity read", "at " + microseconds_text(bench.now()));
            return true;
        }
    }
    checks.fail("identity read", "no good response by " + microseconds_text(bench.now()));
    return false;
}

std::optional<RegisterOperation> must_read(Rig& rig, Checks& checks, uint32_t address) {
    const auto result = rig.host.read(address);
    if (!result) checks.fail("read of " + hex(address) + " answered", "no response");
    return result;
}

std::optional<RegisterOperation> must_write(Rig& rig, Checks& checks, uint32_t address, uint32_t data) {
    const auto result = rig.host.write(address, data);
    if (!result) checks.fail("write of " + hex(address) + " answered", "no response");
    return result;
}

bool enable_transmit(Rig& rig, Checks& checks, Time limit) {
    Bench& bench = rig.bench;
    const Time end = bench.now() + limit;
    while (bench.now() < end) {
        const auto written = rig.host.write(registers::transmit_enable, 3);
        if (written && written->status == status_done) break;
        bench.run_for(microseconds(10));
    }
    const bool high = bench.scheduler.run_while(
        [&] { return !(bench.pins.dac_transmit_enable[0] && bench.pins.dac_transmit_enable[1]); },
        bench.now() + microseconds(2));
    return checks.expect(high, "both transmit enables set", "at " + microseconds_text(bench.now()));
}

// DACs quiet over a window
bool dac_quiet(const Bench& bench, Time from, Time to) {
    bool quiet = true;
    uint64_t seen = 0;
    for (int path = 0; path < 2; ++path)
        for (const DacWord& word : bench.dac[path].words())
            if (word.time >= from && word.time <= to) {
                ++seen;
                quiet = quiet && word.word == 0 && !word.frame;
            }
    return quiet && seen > 0;
}

std::optional<uint64_t> expected_dac_latency(Rig& rig, Checks& checks) {
    const auto config = must_read(rig, checks, registers::path_base[0] + registers::cfr_config);
    if (!config || config->status != status_done) return std::nullopt;
    const uint64_t pulse_length = config->data & 0x7FF;
    checks.expect(pulse_length >= 2, "pulse length read from cfr_config", hex(config->data));
    return 2 * (pulse_length / 2 + 13) + 16 + 2;
}

namespace {

// ============================================================================
// Register access over RGMII
// ============================================================================

void register_access(Checks& checks, const RunOptions&) {
    BenchConfig config;
    config.eth_rx_ppm = 100.0;
    config.oscillator_ppm = -50.0;
    config.oscillator_drift = 5.0;
    Rig rig(config);
    if (!bring_up(rig, checks)) return;

    const auto version = must_read(rig, checks, registers::version);
    checks.expect(version && version->data == registers::version_value && version->status == status_done,
                  "version register", version ? hex(version->data) : "");

    // Scratch patterns
    bool scratch = true;
    for (uint32_t pattern : {0xA5A5A5A5u, 0x5A5A5A5Au, 0xFFFFFFFFu, 0x00000001u, 0u}) {
        const auto answers = rig.host.transact({{command_write, registers::scratch, pattern, 0},
                                                {command_read, registers::scratch, 0, 0}});
        scratch = scratch && answers && (*answers)[0].status == status_done && (*answers)[0].data == 0 &&
                  (*answers)[1].status == status_done && (*answers)[1].data == pattern;
    }
    checks.expect(scratch, "scratch written and read back in one frame");

    // Refused and unmapped requests
    const auto read_only = must_write(rig, checks, registers::identity, 0x12345678);
    const auto identity = must_read(rig, checks, registers::identity);
    checks.expect(read_only && read_only->status != status_done && identity &&
                      identity->data == registers::identity_value,
                  "write to a read-only register refused and ignored");
    const auto unlisted = must_read(rig, checks, registers::system_unlisted);
    checks.expect(unlisted && unlisted->status != status_done && unlisted->data == 0,
                  "unlisted system address answers an error with zero");
    const auto outside = must_read(rig, checks, registers::unmapped);
    checks.expect(outside && outside->status != status_done && outside->data == 0,
                  "address outside every block answers an error with zero");

    // Long batch
    std::vector<RegisterOperation> batch;
    for (int n = 0; n < 16; ++n) batch.push_back({command_read, n % 2 ? registers::identity : registers::version, 0, 0});
    batch.push_back({command_read, registers::unmapped, 0, 0});
    const auto answers = rig.host.transact(batch);
    bool ordered = answers && answers->size() == batch.size();
    for (size_t n = 0; ordered && n + 1 < batch.size(); ++n)
        ordered = (*answers)[n].address == batch[n].address &&
                  (*answers)[n].data == (n % 2 ? registers::identity_value : registers::version_value);
    checks.expect(ordered && answers->back().status != status_done, "batch of 17 answered in order");

    // Four-word program through the core loader: addi, addi, nop, ebreak
    const uint32_t program[4] = {0x00100093, 0x00208113, 0x00000013, 0x00100073};
    const auto unheld = must_write(rig, checks, registers::core_imem_data, program[0]);
    checks.expect(unheld && unheld->status != status_done, "loader refused while the core runs");
    std::vector<RegisterOperation> load = {{command_write, registers::core_control, registers::core_hold, 0},
                                           {command_read, registers::core_status, 0, 0},
                                           {command_write, registers::core_imem_address, 0, 0}};
    for (uint32_t word : program) load.push_back({command_write, registers::core_imem_data, word, 0});
    load.push_back({command_write, registers::core_imem_address, 0, 0});
    for (int n = 0; n < 4; ++n) load.push_back({command_read, registers::core_imem_data, 0, 0});
    const auto loaded = rig.host.transact(load);
    bool same = loaded.has_value() && loaded->size() == load.size();
    for (size_t n = 0; same && n < 8; ++n) same = (*loaded)[n].status == status_done;
    for (size_t n = 0; same && n < 4; ++n) same = (*loaded)[8 + n].status == status_done && (*loaded)[8 + n].data == program[n];
    checks.expect(same && ((*loaded)[1].data & registers::core_hold), "program loaded and read back with the core held",
                  loaded ? "status " + hex((*loaded)[1].data) : "");
    must_write(rig, checks, registers::core_control, 0);
    rig.bench.run_for(microseconds(2));
    const auto halted = must_read(rig, checks, registers::core_status);
    checks.expect(halted && halted->status == status_done && halted->data == (registers::core_halted | (1u << 8)),
                  "core released, halted on ebreak with cause 1", halted ? hex(halted->data) : "");

    checks.expect(rig.host.bad_frames() == 0, "every response frame has a good FCS",
                  std::to_string(rig.host.bad_frames()) + " bad");
}

CaseRegistration register_access_case({"top_register_access", "register bus over RGMII", true, register_access});

// Bad frames and minimum gaps
void ethernet_errors(Checks& checks, const RunOptions&) {
    BenchConfig config;
    config.eth_rx_ppm = 100.0;
    Rig rig(config);
    if (!bring_up(rig, checks)) return;

    must_write(rig, checks, registers::scratch, 0x11111111);
    const auto corrupt = rig.host.pipeline({{{command_write, registers::scratch, 0xBADBAD00, 0}}},
                                           SendOptions{true, true, minimum_gap}, microseconds(50));
    const auto scratch = must_read(rig, checks, registers::scratch);
    checks.expect(!corrupt.front() && scratch && scratch->data == 0x11111111,
                  "request with a bad FCS neither answered nor acted on");

    // Requests at the minimum gap
    std::vector<std::vector<RegisterOperation>> requests;
    for (uint32_t n = 0; n < 8; ++n)
        requests.push_back({{command_write, registers::scratch, 0x1000 + n, 0}, {command_read, registers::scratch, 0, 0}});
    const auto answers = rig.host.pipeline(requests, SendOptions{});
    int good = 0;
    for (uint32_t n = 0; n < answers.size(); ++n)
        if (answers[n] && (*answers[n])[1].data == 0x1000 + n) ++good;
    checks.expect(good == 8, "eight requests at the minimum gap answered in order", std::to_string(good) + " of 8");

    // Bad frame between good ones
    std::vector<std::vector<RegisterOperation>> mixed = {{{command_read, registers::identity, 0, 0}}};
    const auto before = rig.host.pipeline(mixed, SendOptions{});
    const auto bad = rig.host.pipeline(mixed, SendOptions{true, true, minimum_gap}, microseconds(20));
    const auto after = rig.host.pipeline(mixed, SendOptions{});
    checks.expect(before.front() && !bad.front() && after.front(), "frames around a bad one answered");

    // A request left short of 64 bytes is a runt and is not acted on
    const auto runt = rig.host.pipeline({{{command_write, registers::scratch, 0x0BAD0BAD, 0}}},
                                        SendOptions{false, false, minimum_gap}, microseconds(20));
    const auto counters = rig.host.transact({{command_read, registers::scratch, 0, 0},
                                             {command_read, registers::mac_fcs_errors, 0, 0},
                                             {command_read, registers::mac_runts, 0, 0}});
    checks.expect(!runt.front() && counters && (*counters)[0].data == 0x1007, "runt neither answered nor acted on");
    checks.expect(counters && (*counters)[1].data == 2 && (*counters)[2].data == 1, "FCS errors and runts counted",
                  counters ? std::to_string((*counters)[1].data) + " and " + std::to_string((*counters)[2].data) : "");
    checks.expect(rig.host.bad_frames() == 0, "no bad frame from the FPGA", std::to_string(rig.host.bad_frames()));
}

CaseRegistration ethernet_errors_case({"top_ethernet_errors", "bad FCS, minimum gaps", true, ethernet_errors});

// SPI transfers to each device, and the requests the master must refuse
void spi_transfers(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    if (!bring_up(rig, checks)) return;

    const auto reset_value = must_read(rig, checks, registers::spi_control);
    checks.expect(reset_value && reset_value->data == 0x00041000, "control at its reset value",
                  reset_value ? hex(reset_value->data) : "");

    const uint32_t responses[3] = {0x3C5A96, 0x81, 0x1F0E0D0C};
    const int lengths[3] = {24, 8, 32};
    for (int device = 0; device < 3; ++device) {
        const std::string label = " of device " + std::to_string(device);
        bench.spi[device].response = responses[device];
        bench.spi[device].response_length = lengths[device];
        const uint32_t control = static_cast<uint32_t>(device) | (static_cast<uint32_t>(lengths[device]) << 8) |
                                 (static_cast<uint32_t>(device + 1) << 16);
        const uint32_t word = 0xA5C3F00Fu ^ (0x11111111u * static_cast<uint32_t>(device));
        const int before[3] = {bench.spi[0].transfers(), bench.spi[1].transfers(), bench.spi[2].transfers()};

        const auto answers = rig.host.transact({{command_write, registers::spi_control, control, 0},
                                                {command_write, registers::spi_transmit, word, 0},
                                                {command_write, registers::spi_control, control, 0}});
        checks.expect(answers && (*answers)[0].status == status_done && (*answers)[1].status == status_done &&
                          (*answers)[2].status != status_done,
                      "transfer started, control refused while busy" + label);

        bool idle = false;
        for (int poll = 0; poll < 50 && !idle; ++poll) {
            const auto status = rig.host.read(registers::spi_status);
            idle = status && status->status == status_done && !(status->data & 1);
        }
        const auto received = must_read(rig, checks, registers::spi_receive);
        const uint64_t mask = (uint64_t{1} << lengths[device]) - 1;
        const uint64_t sent = (uint64_t{word} >> (32 - lengths[device])) & mask;
        checks.expect(idle && bench.spi[device].bits() == lengths[device] && bench.spi[device].received() == sent,
                      "device received the top bits of the word" + label,
                      std::to_string(bench.spi[device].bits()) + " bits");
        checks.expect(received && (received->data & mask) == (responses[device] & mask),
                      "receive register holds the device's answer" + label,
                      received ? hex(received->data) : "");
        bool alone = true;
        for (int other = 0; other < 3; ++other)
            alone = alone && (bench.spi[other].transfers() - before[other]) == (other == device ? 1 : 0);
        checks.expect(alone, "only its own select taken low" + label);
    }
    checks.expect(bench.spi_stray_edges() == 0 && !bench.pins.spi_clock, "no clock edge without a select",
                  std::to_string(bench.spi_stray_edges()) + " stray edges");

    // Device 3, a length of 0 and of 33 are refused
    const auto refused = rig.host.transact({{command_write, registers::spi_control, 0x00041003, 0},
                                            {command_write, registers::spi_control, 0x00040000, 0},
                                            {command_write, registers::spi_control, 0x00042100, 0}});
    bool all_refused = refused.has_value();
    for (size_t n = 0; all_refused && n < 3; ++n) all_refused = (*refused)[n].status != status_done;
    checks.expect(all_refused, "device 3 and lengths 0 and 33 refused");
}

CaseRegistration spi_case({"top_spi_transfers", "SPI master to both DACs and the ADC", true, spi_transfers});

// ============================================================================
// Reference loss and frequency error
// ============================================================================

constexpr Time mute_requirement = microseconds(10);
constexpr Time mute_bound_loss = microseconds(2.12);
constexpr Time mute_bound_frequency = microseconds(200.1);

void reference_loss(Checks& checks, Time unlock_delay) {
    BenchConfig config;
    config.sample_unlock_delay = unlock_delay;
    Rig rig(config);
    Bench& bench = rig.bench;
    if (!bring_up(rig, checks) || !enable_transmit(rig, checks)) return;

    const Time enabled = bench.now();
    const Time fault = enabled + microseconds(2);
    const Time restart = fault + microseconds(30);
    bench.stop_reference(fault, restart);
    bench.run_until(fault + microseconds(20));
    const Time delay = bench.enables.mute_delay(fault);
    checks.expect(delay <= mute_requirement, "both DACs muted within 10 us of reference loss",
                  microseconds_text(delay));
    checks.expect(delay <= mute_bound_loss, "mute within the specified 2.12 us", microseconds_text(delay));
    checks.expect(!bench.enables.dropped_between(enabled, fault), "no mute before the fault");

    // Enable writes during the fault
    const auto refused = must_write(rig, checks, registers::transmit_enable, 3);
    const auto cleared = must_write(rig, checks, registers::transmit_enable, 0);
    const auto state = must_read(rig, checks, registers::transmit_enable);
    checks.expect(refused && refused->status != status_done && state && (state->data & 3) == 0,
                  "enable refused during the fault");
    checks.expect(cleared && cleared->status == status_done, "clear accepted during the fault");

    // Enables after the return
    bench.run_until(restart + microseconds(250));
    checks.expect(!bench.pins.dac_transmit_enable[0] && !bench.pins.dac_transmit_enable[1] &&
                      bench.enables.mute_delay(restart) == 0,
                  "enables stay cleared after the reference returns");
    enable_transmit(rig, checks);
}

CaseRegistration reference_loss_case({"top_reference_loss", "DR-10, PLL reports the unlock", true,
                                      [](Checks& checks, const RunOptions&) { reference_loss(checks, 0); }});

// Monitor alone, PLL lock held
CaseRegistration reference_loss_monitor_case({"top_reference_loss_monitor", "DR-10, monitor alone", true,
                                              [](Checks& checks, const RunOptions&) {
                                                  reference_loss(checks, never);
                                              }});

void reference_frequency(Checks& checks, double offset_ppm, bool expect_mute, Time window) {
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    if (!bring_up(rig, checks) || !enable_transmit(rig, checks)) return;

    const Time fault = bench.now() + microseconds(2);
    bench.reference.set_offset(fault, offset_ppm);
    bench.run_until(fault + window);
    const Time delay = bench.enables.mute_delay(fault);
    const auto faults = must_read(rig, checks, registers::clock_faults);
    if (expect_mute) {
        checks.expect(delay <= mute_bound_frequency, "muted within 200.1 us", microseconds_text(delay));
        checks.expect(faults && (faults->data & registers::reference_in_limits), "frequency fault recorded",
                      faults ? hex(faults->data) : "");
    } else {
        checks.expect(!bench.enables.dropped_between(fault, bench.now()), "no mute",
                      "mute after " + microseconds_text(delay));
        checks.expect(faults && !(faults->data & registers::reference_in_limits), "no frequency fault recorded",
                      faults ? hex(faults->data) : "");
        const auto count = must_read(rig, checks, registers::reference_count);
        checks.expect(count && count->data >= 1003 && count->data <= 1007, "reference count 0.5% high",
                      count ? std::to_string(count->data) : "");
    }
}

CaseRegistration reference_fast_case({"top_reference_3_percent", "DR-10, 3% error mutes", true,
                                      [](Checks& checks, const RunOptions&) {
                                          reference_frequency(checks, 30000.0, true, microseconds(210));
                                      }});

CaseRegistration reference_close_case({"top_reference_half_percent", "DR-10, 0.5% error does not mute", true,
                                       [](Checks& checks, const RunOptions& options) {
                                           reference_frequency(checks, 5000.0, false,
                                                               microseconds(options.full ? 1000 : 400));
                                       }});

// ============================================================================
// Resets of one domain
// ============================================================================

// Framing stretch after a time
const DacFraming* stretch_after(const DacModel& dac, Time time) {
    for (const DacSample& sample : dac.samples()) {
        if (sample.time < time) continue;
        for (const DacFraming& stretch : dac.framing())
            if (stretch.first_counter <= sample.counter && sample.counter <= stretch.last_counter) return &stretch;
    }
    return nullptr;
}


// Sample reset at several release phases
void sample_reset_alone(Checks& checks, const RunOptions& options) {
    BenchConfig config;
    config.oscillator_ppm = 37.0;
    Rig rig(config);
    Bench& bench = rig.bench;
    for (DacModel& dac : bench.dac) dac.keep_words = true;
    if (!bring_up(rig, checks) || !enable_transmit(rig, checks)) return;
    if (!checks.expect(bench.probed(), "reset_sample probed")) return;

    int phases_seen[2] = {0, 0};
    std::vector<int64_t> latencies;
    const int repeats = options.full ? 16 : 8;
    const size_t stretches[2] = {bench.dac[0].framing().size(), bench.dac[1].framing().size()};
    for (int repeat = 0; repeat < repeats; ++repeat) {
        const std::string label = " (release " + std::to_string(repeat) + ")";
        const auto hold = must_write(rig, checks, registers::reset_hold, registers::hold_sample);
        const auto state = must_read(rig, checks, registers::reset_state);
        if (!hold || !state) return;
        checks.expect(hold->status == status_done && (state->data & registers::hold_sample), "sample reset held" + label);
        const Time held = bench.now();
        bench.run_for(microseconds(2));
        checks.expect(dac_quiet(bench, held, bench.now()), "DACs at zero with the frame pin low" + label);
        checks.expect(!bench.pins.dac_transmit_enable[0] && !bench.pins.dac_transmit_enable[1],
                      "transmit enables cleared" + label);

        // Release a little later each time
        bench.run_for(nanoseconds(3.0 * repeat));
        const auto release = must_write(rig, checks, registers::reset_hold, 0);
        const Time released = bench.now();
        bench.run_for(microseconds(5));
        const DacFraming* first = stretch_after(bench.dac[0], released - microseconds(1));
        const DacFraming* second = stretch_after(bench.dac[1], released - microseconds(1));
        const bool framed = first && second && first->last_counter >= first->first_counter + 300 &&
                            second->first_counter == first->first_counter;
        checks.expect(release && framed, "framing resumes together on both DACs" + label);
        if (!first || !second || bench.sample_releases().empty()) continue;
        ++phases_seen[first->phase];

        // Latency in DAC words
        const Bench::Release& last = bench.sample_releases().back();
        latencies.push_back(static_cast<int64_t>(first->first_counter - last.counter[0]));
        latencies.push_back(static_cast<int64_t>(second->first_counter - last.counter[1]));
        checks.expect(!bench.pins.dac_transmit_enable[0] && !bench.pins.dac_transmit_enable[1],
                      "transmit enables stay cleared" + label);
    }
    bool same = !latencies.empty();
    for (int64_t value : latencies) same = same && value == latencies.front();
    checks.expect(same, "same latency after every release on both DACs",
                  latencies.empty() ? "none measured" : std::to_string(latencies.front()) + " cycles");
    checks.expect(phases_seen[0] > 0 && phases_seen[1] > 0, "both DAC word phases met after a release",
                  std::to_string(phases_seen[0]) + " even, " + std::to_string(phases_seen[1]) + " odd");
    const size_t added[2] = {bench.dac[0].framing().size() - stretches[0], bench.dac[1].framing().size() - stretches[1]};
    checks.expect(added[0] == static_cast<size_t>(repeats) && added[1] == static_cast<size_t>(repeats),
                  "one framing stretch per release, unbroken until the next hold",
                  std::to_string(added[0]) + " and " + std::to_string(added[1]) + " stretches");
}

CaseRegistration sample_reset_case({"top_sample_reset_alone", "DR-9, reset of clk_sample alone", true,
                                    sample_reset_alone});

// Specified latency after a release
void dac_latency(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    if (!bring_up(rig, checks)) return;
    const auto latency = expected_dac_latency(rig, checks);
    if (!latency || !checks.expect(bench.probed(), "reset_sample probed")) return;

    must_write(rig, checks, registers::reset_hold, registers::hold_sample);
    bench.run_for(microseconds(1));
    must_write(rig, checks, registers::reset_hold, 0);
    bench.run_for(microseconds(5));
    const DacFraming* first = stretch_after(bench.dac[0], bench.now() - microseconds(4));
    if (!checks.expect(first && !bench.sample_releases().empty(), "framing after the release")) return;
    const int64_t measured = static_cast<int64_t>(first->first_counter - bench.sample_releases().back().counter[0]);
    checks.expect(measured == static_cast<int64_t>(*latency),
                  "first I word " + std::to_string(*latency) + " cycles after the release",
                  std::to_string(measured) + " cycles");
}

CaseRegistration dac_latency_case({"top_dac_latency", "latency from reset release to the DAC", true, dac_latency});

// ADC reset alone
void adc_reset_alone(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    if (!bring_up(rig, checks) || !enable_transmit(rig, checks)) return;
    bench.run_for(microseconds(20));

    const Time start = bench.now();
    const size_t stretches = bench.dac[0].framing().size();
    const auto hold = must_write(rig, checks, registers::reset_hold, registers::hold_adc);
    const auto state = must_read(rig, checks, registers::reset_state);
    checks.expect(hold && state && hold->status == status_done && (state->data & registers::hold_adc),
                  "ADC reset held");
    bench.run_for(microseconds(5));
    const auto release = must_write(rig, checks, registers::reset_hold, 0);
    bench.run_for(microseconds(5));
    const auto after = must_read(rig, checks, registers::reset_state);
    checks.expect(release && after && (after->data & registers::hold_adc) == 0, "ADC reset released");
    checks.expect(bench.dac[0].framing().size() == stretches && bench.dac[1].samples().back().time > start,
                  "DAC framing unbroken");
    checks.expect(!bench.enables.dropped_between(start, bench.now()), "transmit enables kept");
}

CaseRegistration adc_reset_case({"top_adc_reset_alone", "reset of clk_adc alone", true, adc_reset_alone});

// Errors first, then answers
bool errors_then_answers(const std::vector<RegisterOperation>& answers, size_t from, size_t to, size_t& errors) {
    errors = 0;
    bool answered = false;
    for (size_t n = from; n < to && n < answers.size(); ++n) {
        if (answers[n].status == status_done) {
            answered = true;
        } else {
            if (answered) return false;
            ++errors;
        }
    }
    return answered;
}

// Sample-domain access around a reset
void sample_first_access(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    if (!bring_up(rig, checks)) return;
    const uint32_t threshold = registers::path_base[0] + registers::cfr_threshold;

    const auto baseline = must_write(rig, checks, threshold, 1000);
    checks.expect(baseline && baseline->status == status_done, "threshold written while running");
    must_write(rig, checks, registers::reset_hold, registers::hold_sample);
    const auto refused = must_write(rig, checks, threshold, 2000);
    const auto unread = must_read(rig, checks, threshold);
    checks.expect(refused && refused->status != status_done && unread && unread->status != status_done,
                  "sample-domain access answers an error during the reset");

    std::vector<RegisterOperation> batch = {{command_write, registers::reset_hold, 0, 0}};
    for (int n = 0; n < 24; ++n) batch.push_back({command_read, threshold, 0, 0});
    batch.push_back({command_write, threshold, 3000, 0});
    batch.push_back({command_read, threshold, 0, 0});
    const auto answers = rig.host.transact(batch);
    if (!checks.expect(answers.has_value(), "batch behind the release answered")) return;
    size_t errors = 0;
    const bool ordered = errors_then_answers(*answers, 1, 25, errors);
    checks.expect(ordered, "reads after the release: errors first, then answers",
                  std::to_string(errors) + " errors of 24");
    checks.expect((*answers)[25].status == status_done, "write right after the release taken");

    // Read back after the event
    rig.bench.run_for(microseconds(5));
    const auto value = must_read(rig, checks, threshold);
    checks.expect(value && value->status == status_done && value->data == 3000, "threshold written after the release",
                  value ? std::to_string(value->data) : "");
}

CaseRegistration sample_first_access_case({"top_sample_first_access", "access in the first cycles after reset_sample",
                                           true, sample_first_access});

// Timed reset of clk_eth_rx with requests spread across it
void eth_rx_reset_alone(Checks& checks, const RunOptions&) {
    BenchConfig config;
    config.eth_rx_ppm = -70.0;
    Rig rig(config);
    if (!bring_up(rig, checks)) return;

    const auto request = rig.host.transact({{command_write, registers::reset_hold, registers::hold_eth_rx, 0},
                                            {command_read, registers::reset_hold, 0, 0}});
    checks.expect(request && (*request)[0].status == status_done && ((*request)[1].data & registers::hold_eth_rx),
                  "clk_eth_rx reset requested and its bit reading 1", request ? hex((*request)[1].data) : "no answer");

    // One request every 5 us for 40 us, so that one meets the reset
    int answered = 0;
    for (int n = 0; n < 8; ++n) {
        const Time next = rig.bench.now() + microseconds(5);
        const auto read = rig.host.read(registers::identity, microseconds(5));
        if (read && read->status == status_done && read->data == registers::identity_value) ++answered;
        if (rig.bench.now() < next) rig.bench.run_until(next);
    }
    checks.expect(answered >= 7, "requests across the reset answered but the one it cut",
                  std::to_string(answered) + " of 8");
    const auto state = rig.host.transact({{command_read, registers::reset_hold, 0, 0},
                                          {command_read, registers::reset_state, 0, 0}});
    checks.expect(state && ((*state)[0].data & registers::hold_eth_rx) == 0 &&
                      ((*state)[1].data & registers::hold_eth_rx) == 0,
                  "request bit and reset state clear afterwards",
                  state ? hex((*state)[0].data) + ", " + hex((*state)[1].data) : "");
    checks.expect(rig.host.bad_frames() == 0, "no bad frame from the FPGA", std::to_string(rig.host.bad_frames()));
}

// A timed reset of clk_eth requested over the network
void eth_reset_from_network(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    if (!bring_up(rig, checks) || !enable_transmit(rig, checks)) return;
    bench.run_for(microseconds(20));

    const size_t stretches = bench.dac[0].framing().size();
    const size_t releases = bench.sample_releases().size();
    const uint64_t resets = bench.eth_resets();
    const Time start = bench.now();
    const auto request = rig.host.transact({{command_write, registers::reset_hold, registers::hold_eth, 0},
                                            {command_write, registers::reset_hold, registers::hold_eth, 0},
                                            {command_read, registers::reset_hold, 0, 0}});
    checks.expect(request && (*request)[0].status == status_done && (*request)[1].status != status_done &&
                      ((*request)[2].data & registers::hold_eth),
                  "request answered, a second one refused while it counts",
                  request ? hex((*request)[2].data) : "no answer");

    // Reset, then the link back without a board reset
    bench.scheduler.run_while([&] { return bench.eth_resets() == resets; }, bench.now() + microseconds(40));
    const Time asserted = bench.now();
    bench.scheduler.run_while([&] { return bench.device.probe().reset_eth; }, bench.now() + microseconds(10));
    const Time released = bench.now();
    checks.expect(bench.eth_resets() == resets + 1 && released > asserted,
                  "one reset_eth pulse about 20.5 us after the request",
                  microseconds_text(asserted - start) + " after the request, " + microseconds_text(released - asserted) +
                      " long");
    int answered = 0;
    for (int n = 0; n < 6; ++n) {
        const auto identity = rig.host.read(registers::identity, microseconds(30));
        if (identity && identity->status == status_done && identity->data == registers::identity_value) ++answered;
    }
    checks.expect(answered == 6, "requests after the reset answered", std::to_string(answered) + " of 6");
    const auto state = rig.host.transact({{command_read, registers::reset_hold, 0, 0},
                                          {command_read, registers::reset_state, 0, 0},
                                          {command_read, registers::transmit_enable, 0, 0}});
    checks.expect(state && ((*state)[0].data & registers::hold_eth) == 0 && ((*state)[1].data & registers::hold_eth) == 0,
                  "request bit and reset state clear afterwards", state ? hex((*state)[0].data) : "");
    checks.expect(state && (*state)[2].data == 3 && !bench.enables.dropped_between(start, bench.now()),
                  "transmit enables kept");
    checks.expect(bench.dac[0].framing().size() == stretches && bench.sample_releases().size() == releases,
                  "sample domain runs on", std::to_string(bench.dac[0].framing().size() - stretches) +
                                               " new framing stretches, " +
                                               std::to_string(bench.sample_releases().size() - releases) +
                                               " sample releases");
}

CaseRegistration eth_reset_case({"top_eth_reset_from_network", "timed reset of clk_eth alone from the network", true,
                                 eth_reset_from_network});

// A timed reset of clk_ctl alone, with requests queued across it
void ctl_reset_alone(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    if (!bring_up(rig, checks) || !enable_transmit(rig, checks)) return;
    must_write(rig, checks, registers::scratch, 0x600DF00D);
    const auto epoch = must_read(rig, checks, registers::epoch_register);
    bench.run_for(microseconds(20));

    const size_t stretches = bench.dac[0].framing().size();
    const size_t releases = bench.sample_releases().size();
    const size_t control = bench.control_releases().size();
    const auto request = must_write(rig, checks, registers::reset_hold, registers::hold_ctl);
    const Time answered = bench.now();
    checks.expect(request && request->status == status_done, "clk_ctl reset request answered");

    // Scratch reads back to back across the reset
    std::vector<std::vector<RegisterOperation>> frames;
    for (int frame = 0; frame < 6; ++frame)
        frames.push_back(std::vector<RegisterOperation>(64, RegisterOperation{command_read, registers::scratch, 0, 0}));
    const auto answers = rig.host.pipeline(frames, SendOptions{}, microseconds(300));
    int before = 0;
    int cut = 0;
    int after = 0;
    bool ordered = true;
    for (const auto& frame : answers) {
        if (!frame) {
            ++cut;
            continue;
        }
        for (const RegisterOperation& read : *frame) {
            const bool old_value = read.status == status_done && read.data == 0x600DF00D;
            const bool new_value = read.status == status_done && read.data == 0;
            if (old_value) {
                ordered = ordered && cut == 0 && after == 0;
                ++before;
            } else if (new_value) {
                ++after;
            } else {
                ordered = ordered && after == 0;
                ++cut;
            }
        }
    }
    checks.expect(ordered && before > 0 && after > 0,
                  "old scratch, then errors, then the reset value, never out of order",
                  std::to_string(before) + " old, " + std::to_string(cut) + " cut or refused, " + std::to_string(after) +
                      " reset value");

    if (!checks.expect(bench.control_releases().size() == control + 1, "one release of reset_ctl",
                       std::to_string(bench.control_releases().size() - control)))
        return;
    const Bench::ControlRelease& release = bench.control_releases().back();
    checks.expect(release.time - answered > microseconds(20) && release.time - answered < microseconds(23),
                  "reset ends 20.5 us plus its length after the response",
                  microseconds_text(release.time - answered));
    checks.expect(release.first_bridge_offer > 0 && release.first_bridge_request == release.first_bridge_offer,
                  "first bridge request after the release taken in the cycle it is offered",
                  "offered in cycle " + std::to_string(release.first_bridge_offer) + ", taken in cycle " +
                      std::to_string(release.first_bridge_request));

    // Other domains ran on, system block at reset values
    checks.expect(bench.dac[0].framing().size() == stretches && bench.sample_releases().size() == releases,
                  "sample domain runs on, DAC framing unbroken");
    const auto state = rig.host.transact({{command_read, registers::transmit_enable, 0, 0},
                                          {command_read, registers::reset_hold, 0, 0},
                                          {command_read, registers::epoch_register, 0, 0}});
    checks.expect(state && (*state)[0].data == 0 && (*state)[1].data == 0, "enables and hold bits at reset values",
                  state ? hex((*state)[0].data) + ", " + hex((*state)[1].data) : "");
    checks.expect(state && epoch && (*state)[2].data == epoch->data, "sample_epoch kept",
                  state ? std::to_string((*state)[2].data) : "");
    checks.expect(bench.enables.dropped_between(answered, bench.now()), "transmit enables cleared by the reset");
}

CaseRegistration ctl_reset_case({"top_ctl_reset_alone", "timed reset of clk_ctl alone, first access after it", true,
                                 ctl_reset_alone});

CaseRegistration eth_rx_reset_case({"top_eth_rx_reset_alone", "timed reset of clk_eth_rx alone", true,
                                    eth_rx_reset_alone});

// ============================================================================
// Observation crossing slips
// ============================================================================

// Slip bit cleared after the start, then watched every 50 us
Time first_slip(Rig& rig, Checks& checks, Time window) {
    must_write(rig, checks, registers::observation_register, 2);
    const Time cleared = rig.bench.now();
    while (rig.bench.now() < cleared + window) {
        rig.bench.run_for(microseconds(50));
        const auto observation = rig.host.read(registers::observation_register);
        if (observation && observation->status == status_done && (observation->data & 2)) return rig.bench.now() - cleared;
    }
    return never;
}

// A free-running ADC clock 10 ppm fast slips one sample every 1.25 ms, and
// the slip freezes the gain tables
void adc_slip(Checks& checks, const RunOptions&) {
    BenchConfig config;
    config.adc_locked_to_reference = false;
    config.adc_ppm = 10.0;
    Rig rig(config);
    if (!bring_up(rig, checks)) return;
    rig.bench.run_for(microseconds(100));

    const Time slip = first_slip(rig, checks, microseconds(1600));
    checks.expect(slip != never, "slip flagged within 1.6 ms of a 10 ppm drift", microseconds_text(slip));
    const uint32_t status_address = registers::path_base[0] + registers::table_bank_state + registers::bank_status;
    const auto status = must_read(rig, checks, status_address);
    const auto swap = must_write(rig, checks, registers::path_base[0] + registers::table_bank_state, 1);
    checks.expect(status && (status->data & (1u << 8)) && swap && swap->status != status_done,
                  "tables frozen and a swap refused after the slip", status ? hex(status->data) : "");
}

CaseRegistration adc_slip_case({"top_adc_slip", "DR-6, 10 ppm ADC drift", true, adc_slip});

// A locked ADC clock at four phases, restarted once at each, never slips
void adc_phases(Checks& checks, const RunOptions& options) {
    for (double phase : {0.1, 0.35, 0.6, 0.85}) {
        BenchConfig config;
        config.adc_phase = phase;
        Rig rig(config);
        const std::string label = " at ADC phase " + std::to_string(phase).substr(0, 4);
        if (!bring_up(rig, checks)) return;
        rig.bench.run_for(microseconds(100));
        must_write(rig, checks, registers::reset_hold, registers::hold_adc);
        must_write(rig, checks, registers::reset_hold, 0);
        rig.bench.run_for(microseconds(20));
        const auto restarted = must_read(rig, checks, registers::observation_register);
        checks.expect(restarted && (restarted->data & 1), "observation valid after an ADC restart" + label,
                      restarted ? hex(restarted->data) : "");
        const Time slip = first_slip(rig, checks, microseconds(options.full ? 3000 : 1500));
        checks.expect(slip == never, "no slip with the ADC clock locked" + label, microseconds_text(slip));
    }
}

CaseRegistration adc_phases_case({"top_adc_phases", "DR-6, restarts at four ADC clock phases", true, adc_phases});

// ADC clock swept slowly through each sampling instant and back
void adc_wander(Checks& checks, const RunOptions& options) {
    const Time leg = microseconds(options.full ? 600 : 400);
    for (double instant : {0.0, 0.5}) {
        BenchConfig config;
        config.adc_locked_to_reference = false;
        config.adc_phase = instant + 0.5 * static_cast<double>(leg / microseconds(1)) / 12500.0;
        Rig rig(config);
        Bench& bench = rig.bench;
        const std::string label = instant == 0.0 ? " through the rising instant" : " through the falling instant";
        if (!bring_up(rig, checks)) return;
        bench.run_for(microseconds(100));
        const auto start = must_read(rig, checks, registers::observation_register);
        checks.expect(start && (start->data & 1), "observation valid before the sweep" + label);

        // 1 ps/us earlier, then back
        must_write(rig, checks, registers::observation_register, 2);
        const Time from = std::max(bench.now(), bench.adc_free.horizon() + 1);
        bench.adc_free.set_offset(from, 1.0);
        bench.adc_free.set_offset(from + leg, -1.0);
        bench.adc_free.set_offset(from + 2 * leg, 0.0);
        Time slip = never;
        while (bench.now() < from + 2 * leg + microseconds(50) && slip == never) {
            bench.run_for(microseconds(50));
            const auto observation = rig.host.read(registers::observation_register);
            if (observation && observation->status == status_done && (observation->data & 2)) slip = bench.now() - from;
        }
        checks.expect(slip == never, "no slip while the ADC clock wanders" + label, microseconds_text(slip));
    }
}

CaseRegistration adc_wander_case({"top_adc_wander", "ADC clock phase swept through both sampling instants", true,
                                  adc_wander});

// Oscillator stop, resetting clk_ctl and clk_eth
void oscillator_loss(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    if (!bring_up(rig, checks) || !enable_transmit(rig, checks)) return;
    must_write(rig, checks, registers::scratch, 0x600DF00D);
    bench.run_for(microseconds(20));

    const Time fault = bench.now() + microseconds(2);
    const size_t stretches = bench.dac[0].framing().size();
    const size_t releases = bench.sample_releases().size();
    bench.oscillator.stop(fault, fault + microseconds(3));
    bench.run_until(fault + microseconds(10));
    const Time delay = bench.enables.mute_delay(fault);
    checks.expect(delay <= microseconds(0.1), "transmit enables drop with the Ethernet PLL lock",
                  microseconds_text(delay));
    checks.expect(bench.dac[0].framing().size() == stretches && bench.sample_releases().size() == releases,
                  "sample domain runs on, DAC framing unbroken",
                  std::to_string(bench.dac[0].framing().size() - stretches) + " new framing stretches, " +
                      std::to_string(bench.sample_releases().size() - releases) + " sample releases");

    // System block at reset values
    bool answered = false;
    while (!answered && bench.now() < fault + microseconds(300)) answered = rig.host.read(registers::identity).has_value();
    checks.expect(answered, "register bus answers after the reset", microseconds_text(bench.now()));
    const auto scratch = must_read(rig, checks, registers::scratch);
    const auto enables = must_read(rig, checks, registers::transmit_enable);
    checks.expect(scratch && scratch->data == 0 && enables && enables->data == 0, "system registers at reset values");
}

CaseRegistration oscillator_loss_case({"top_oscillator_loss", "reset of clk_ctl with clk_eth", true, oscillator_loss});

}  // namespace

}  // namespace tb
