// ============================================================================
// cases_transmit.cpp
// Carrier, FIFO, bank swap and table cases
// ============================================================================
#include <cmath>
#include <cstdio>
#include <functional>

#include "cases.hpp"
#include "registers.hpp"
#include "traffic.hpp"

namespace tb {

namespace {

constexpr int table_taps = registers::design_taps;
constexpr int pulse_length = 128;
constexpr uint16_t unity_gain = 0x8000;
constexpr int slot_symbols = 255;

// Carrier offsets
double carrier_frequency(int path, int carrier) { return -2.1e6 + 0.6e6 * carrier + 25e3 * path; }

// Table variants
flagtail::Sample table_gain(int variant, int tap, int entry) {
    if (variant == 0) return {tap == 0 ? 32768 : 0, 0};
    if (tap == 0) return {32768 - 40 * entry, 12 * entry - 1500};
    if (tap == 1) return {-900 + 3 * entry, 700 - 2 * entry};
    if (tap == 3) return {400 - 2 * entry, -300 + entry};
    return {0, 0};
}

// ----------------------------------------------------------------------------
// Gain tables and their bank state
// ----------------------------------------------------------------------------

uint32_t bank_register(int path, uint32_t offset) {
    return registers::path_base[path] + registers::table_bank_state + offset;
}

// Bank status poll
std::optional<uint32_t> wait_bank(Rig& rig, int path, uint32_t mask, uint32_t value, Time limit) {
    const Time end = rig.bench.now() + limit;
    while (rig.bench.now() < end) {
        const auto status = rig.host.read(bank_register(path, registers::bank_status));
        if (status && status->status == status_done && (status->data & mask) == value) return status->data;
        rig.bench.run_for(microseconds(2));
    }
    return std::nullopt;
}

// Inactive bank write
bool write_table(Rig& rig, Checks& checks, int path, int variant, flagtail::Predistorter& model, int bank) {
    std::vector<RegisterOperation> batch;
    bool good = true;
    for (int tap = 0; tap < table_taps && good; ++tap) {
        for (int entry = 0; entry < static_cast<int>(registers::table_entries) && good; ++entry) {
            const flagtail::Sample gain = table_gain(variant, tap, entry);
            const uint32_t address = registers::table_entry(path, tap, entry);
            batch.push_back({command_write, address, static_cast<uint32_t>(gain.i) & 0x3FFFF, 0});
            batch.push_back({command_write, address + 4, static_cast<uint32_t>(gain.q) & 0x3FFFF, 0});
            model.write_table(bank, tap, entry, gain);
            if (batch.size() == 128) {
                const auto answers = rig.host.transact(batch);
                good = answers.has_value();
                for (size_t n = 0; good && n < answers->size(); ++n) good = (*answers)[n].status == status_done;
                batch.clear();
            }
        }
    }
    return checks.expect(good, "table " + std::to_string(variant) + " written to bank " + std::to_string(bank) +
                                   " of path " + std::to_string(path));
}

// Inactive bank read-back
bool read_table(Rig& rig, Checks& checks, int path, const flagtail::Predistorter& model, int bank) {
    int wrong = 0;
    int unanswered = 0;
    for (int tap = 0; tap < table_taps; ++tap) {
        for (int first = 0; first < static_cast<int>(registers::table_entries); first += 32) {
            std::vector<RegisterOperation> batch;
            for (int entry = first; entry < first + 32; ++entry) {
                batch.push_back({command_read, registers::table_entry(path, tap, entry), 0, 0});
                batch.push_back({command_read, registers::table_entry(path, tap, entry) + 4, 0, 0});
            }
            const auto answers = rig.host.transact(batch);
            if (!answers) {
                ++unanswered;
                continue;
            }
            for (int entry = first; entry < first + 32; ++entry) {
                const flagtail::Sample expected = model.read_table(bank, tap, entry);
                const RegisterOperation& i = (*answers)[2 * (entry - first)];
                const RegisterOperation& q = (*answers)[2 * (entry - first) + 1];
                const bool same = i.status == status_done && q.status == status_done &&
                                  static_cast<int32_t>(i.data) == expected.i && static_cast<int32_t>(q.data) == expected.q;
                if (!same) ++wrong;
            }
        }
    }
    return checks.expect(wrong == 0 && unanswered == 0, "bank " + std::to_string(bank) + " of path " +
                                                            std::to_string(path) + " read back",
                         std::to_string(wrong) + " entries differ, " + std::to_string(unanswered) + " reads lost");
}

// Swap and confirm
bool swap_and_confirm(Rig& rig, Checks& checks, int path, int& active) {
    const auto swap = must_write(rig, checks, bank_register(path, registers::bank_control), registers::bank_request_swap);
    if (!swap) return false;
    if (swap->status != status_done) {
        const auto status = rig.host.read(bank_register(path, registers::bank_status));
        const auto observation = rig.host.read(registers::observation_register);
        return checks.expect(false, "swap of path " + std::to_string(path) + " taken",
                             "bank status " + (status ? hex(status->data) : std::string("unread")) + ", observation " +
                                 (observation ? hex(observation->data) : std::string("unread")));
    }
    const auto swapped = wait_bank(rig, path, registers::bank_swap_pending | registers::bank_active,
                                   (active ^ 1) ? registers::bank_active : 0, microseconds(100));
    if (!checks.expect(swapped.has_value(), "path " + std::to_string(path) + " reads the new bank")) return false;
    active ^= 1;

    const auto confirm =
        must_write(rig, checks, bank_register(path, registers::bank_control), registers::bank_request_confirm);
    const auto confirmed = wait_bank(rig, path, registers::bank_confirmed | registers::bank_writable,
                                     registers::bank_confirmed | registers::bank_writable, microseconds(100));
    return checks.expect(confirm && confirm->status == status_done && confirmed.has_value(),
                         "path " + std::to_string(path) + " confirmed and writable");
}

// Hann pulse, swapped in
bool load_pulse(Rig& rig, Checks& checks, int path, flagtail::PeakCancellation& model, int& active) {
    const uint32_t state = registers::path_base[path] + registers::pulse_bank_state;
    const auto status = rig.host.read(state + registers::bank_status);
    if (!status || status->status != status_done || !(status->data & registers::bank_writable))
        return checks.expect(false, "pulse window of path " + std::to_string(path) + " writable");
    active = static_cast<int>(status->data & registers::bank_active);

    std::vector<RegisterOperation> batch;
    bool good = true;
    for (int tap = 0; tap < pulse_length && good; ++tap) {
        const int32_t value = static_cast<int32_t>(std::lround(32768.0 * (1.0 - std::cos(2.0 * M_PI * tap / pulse_length))));
        const uint32_t address = registers::path_base[path] + registers::pulse_window + 8u * static_cast<uint32_t>(tap);
        batch.push_back({command_write, address, static_cast<uint32_t>(value), 0});
        batch.push_back({command_write, address + 4, 0, 0});
        model.write_pulse(active ^ 1, tap, value, 0);
        if (batch.size() == 128) {
            const auto answers = rig.host.transact(batch);
            good = answers.has_value();
            for (size_t n = 0; good && n < answers->size(); ++n) good = (*answers)[n].status == status_done;
            batch.clear();
        }
    }
    if (!checks.expect(good, "pulse written to path " + std::to_string(path))) return false;

    const auto swap = must_write(rig, checks, state + registers::bank_control, registers::bank_request_swap);
    if (!swap || swap->status != status_done) return checks.expect(false, "pulse swap taken");
    const Time end = rig.bench.now() + microseconds(200);
    while (rig.bench.now() < end) {
        const auto now = rig.host.read(state + registers::bank_status);
        if (now && now->status == status_done && !(now->data & registers::bank_swap_pending) &&
            (now->data & registers::bank_active) == static_cast<uint32_t>(active ^ 1)) {
            active ^= 1;
            return checks.expect(true, "pulse bank of path " + std::to_string(path) + " swapped");
        }
        rig.bench.run_for(microseconds(5));
    }
    return checks.expect(false, "pulse bank of path " + std::to_string(path) + " swapped");
}

// ----------------------------------------------------------------------------
// Common traffic set-up
// ----------------------------------------------------------------------------

// All 48 carrier writes in one frame, then the log read back against them
bool configure_carriers(Rig& rig, Checks& checks, Traffic& traffic) {
    std::array<std::array<double, 8>, 2> frequency{};
    for (int path = 0; path < 2; ++path)
        for (int carrier = 0; carrier < 8; ++carrier) frequency[path][carrier] = carrier_frequency(path, carrier);
    const size_t before = traffic.records().size();
    if (!traffic.configure_all(checks, frequency, unity_gain)) return false;
    rig.bench.run_for(microseconds(2));
    if (!traffic.drain_log(checks)) return false;

    const std::vector<RegisterOperation>& written = traffic.configured();
    std::vector<LogRecord> logged;
    for (size_t n = before; n < traffic.records().size(); ++n)
        if (traffic.records()[n].kind == 1) logged.push_back(traffic.records()[n]);
    size_t same = 0;
    bool ordered = true;
    for (size_t n = 0; n < logged.size() && n < written.size(); ++n) {
        const int path = written[n].address >= registers::path_base[1] ? 1 : 0;
        same += logged[n].address == written[n].address && logged[n].data == written[n].data &&
                logged[n].path == path && !logged[n].late;
        ordered = ordered && (n == 0 || logged[n].count >= logged[n - 1].count);
    }
    return checks.expect(logged.size() == written.size() && same == written.size() && ordered,
                         "log holds the 48 carrier writes in order with their data",
                         std::to_string(logged.size()) + " records, " + std::to_string(same) + " equal");
}

struct Setup {
    std::array<flagtail::Predistorter, 2> tables = {flagtail::Predistorter(table_taps),
                                                    flagtail::Predistorter(table_taps)};
    std::array<flagtail::PeakCancellation, 2> pulses = {
        flagtail::PeakCancellation(flagtail::PeakCancellationConfig{pulse_length, 4}),
        flagtail::PeakCancellation(flagtail::PeakCancellationConfig{pulse_length, 4})};
    std::array<int, 2> active = {0, 0};
    std::array<int, 2> pulse_active = {0, 0};
    uint32_t play = 0;
};

// Tables, pulses and carriers
bool set_up_traffic(Rig& rig, Checks& checks, Traffic& traffic, Setup& setup) {
    if (!bring_up(rig, checks)) return false;

    // Timeline from a sample reset of its own
    must_write(rig, checks, registers::reset_hold, registers::hold_sample);
    must_write(rig, checks, registers::reset_hold, 0);
    rig.bench.run_for(microseconds(5));
    if (!traffic.drain_log(checks) || !enable_transmit(rig, checks)) return false;
    int loaded = 0;
    for (const LogRecord& record : traffic.records()) loaded += record.count == 0 && (record.kind == 2 || record.kind == 3);
    checks.expect(loaded == 4, "four bank records at count 0", std::to_string(loaded));

    // A startup slip freezes the tables
    must_write(rig, checks, registers::observation_register, 2);
    const auto observation = must_read(rig, checks, registers::observation_register);
    if (!checks.expect(observation && (observation->data & 0x3) == 0x1, "observation valid with no slip",
                       observation ? hex(observation->data) : ""))
        return false;

    for (int path = 0; path < 2; ++path) {
        const auto status = wait_bank(rig, path, registers::bank_writable, registers::bank_writable, microseconds(50));
        if (!checks.expect(status.has_value(), "table window of path " + std::to_string(path) + " writable")) return false;
        setup.active[path] = static_cast<int>(*status & registers::bank_active);
        const int inactive = setup.active[path] ^ 1;
        if (!write_table(rig, checks, path, 0, setup.tables[path], inactive)) return false;
        if (!read_table(rig, checks, path, setup.tables[path], inactive)) return false;
        if (!swap_and_confirm(rig, checks, path, setup.active[path])) return false;
        if (!load_pulse(rig, checks, path, setup.pulses[path], setup.pulse_active[path])) return false;
    }
    if (!traffic.drain_log(checks)) return false;
    if (!configure_carriers(rig, checks, traffic)) return false;

    // Muted slot, then play
    setup.play = (traffic.symbol_count() / slot_symbols + 2) * slot_symbols;
    return true;
}

// Both paths against the reference
void compare_paths(Rig& rig, Checks& checks, Traffic& traffic, const Setup& setup, uint64_t first_symbol) {
    Bench& bench = rig.bench;
    if (!traffic.drain_log(checks)) return;
    const uint64_t samples = bench.device.probe().sample_count;
    const auto streams = traffic.expected(samples, setup.tables, setup.pulses);
    if (bench.sample_releases().empty()) return;

    const uint64_t latency = 2 * (pulse_length / 2 + 13) + 16 + 2;
    const uint64_t first = first_symbol * 20000 / 9;
    for (int path = 0; path < 2; ++path) {
        const std::vector<ExpectedSample>& expected = streams[path];
        const uint64_t origin = bench.sample_releases().back().counter[path] + latency;
        const uint64_t last = expected.size() > 600 ? expected.size() - 600 : 0;
        uint64_t energy = 0;
        for (uint64_t n = first; n <= last && n < expected.size(); ++n) energy += expected[n].i != 0 || expected[n].q != 0;
        const Comparison result = compare_stream(bench.dac[path].samples(), expected, origin, 0, last);
        checks.expect(result.exact() && energy > 1000, "path " + std::to_string(path) + " DAC words equal the model",
                      result.summary() + ", " + std::to_string(energy) + " nonzero");
        if (!result.exact()) {
            const auto found = find_origin(bench.dac[path].samples(), expected, first + 2000, 64);
            std::printf("  note  path %d: model run found at origin %s, expected %llu\n", path,
                        found ? std::to_string(*found).c_str() : "nowhere", static_cast<unsigned long long>(origin));
        }
    }
}

// Run to a symbol
bool run_to_symbol(Rig& rig, Checks& checks, Traffic& traffic, uint32_t symbol) {
    const Time limit = rig.bench.now() + microseconds(60.0 * (symbol - traffic.symbol_count() + 2));
    while (traffic.symbol_count() < symbol && rig.bench.now() < limit) rig.bench.run_for(microseconds(50));
    return checks.expect(traffic.symbol_count() >= symbol, "symbol " + std::to_string(symbol) + " reached");
}

// ============================================================================
// Cases
// ============================================================================

// Sixteen carriers
void carrier_traffic(Checks& checks, const RunOptions& options) {
    BenchConfig config;
    config.oscillator_ppm = 30.0;
    config.oscillator_drift = 2.0;
    config.eth_rx_ppm = 60.0;
    Rig rig(config);
    Traffic traffic(rig);
    traffic.plant = options.plant;
    Setup setup;
    if (!set_up_traffic(rig, checks, traffic, setup)) return;

    const int length = options.full ? 255 : 16;
    const uint16_t epoch = traffic.epoch();
    traffic.send_every_carrier(setup.play, length, epoch);
    bool decided = true;
    for (const SentBlock& sent : traffic.blocks())
        decided = decided && !sent.ambiguous && sent.verdict == flagtail::BlockVerdict::Written;
    checks.expect(decided, "every block on time, none near a verdict boundary");

    if (!run_to_symbol(rig, checks, traffic, setup.play + length + 24)) return;
    compare_paths(rig, checks, traffic, setup, setup.play);
}

CaseRegistration carrier_traffic_case({"top_carrier_traffic", "16 carriers, both paths word for word", true,
                                       carrier_traffic});

// Dropped, late, far-ahead and old blocks
void fifo_faults(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Traffic traffic(rig);
    Setup setup;
    if (!set_up_traffic(rig, checks, traffic, setup)) return;

    const uint32_t play = setup.play;
    const uint16_t epoch = traffic.epoch();

    // Carrier 0, a block lost to its FCS
    traffic.send(traffic.block(0, 0, play, 8, epoch));
    traffic.send(traffic.block(0, 0, play + 8, 24, epoch), true);
    traffic.send(traffic.block(0, 0, play + 32, 8, epoch));

    // Carrier 2, a block 2048 ahead of a live slot
    traffic.send(traffic.block(0, 2, play, 8, epoch));
    traffic.send(traffic.block(0, 2, play + 2048, 8, epoch));

    // Carrier 3, an old epoch
    traffic.send(traffic.block(0, 3, play, 8, static_cast<uint16_t>(epoch - 1)));
    traffic.send(traffic.block(0, 3, play + 20, 8, epoch));

    // Path 1 unchanged
    for (int carrier = 0; carrier < 8; ++carrier) traffic.send(traffic.block(1, carrier, play, 40, epoch));

    // Carrier 1, a late block
    if (!run_to_symbol(rig, checks, traffic, play + 4)) return;
    traffic.send(traffic.block(0, 1, play + 2, 8, epoch));
    traffic.send(traffic.block(0, 1, play + 30, 8, epoch));

    // Planned verdicts
    using flagtail::BlockVerdict;
    const std::vector<SentBlock>& sent = traffic.blocks();
    checks.expect(sent[4].verdict == BlockVerdict::Ahead && sent[5].verdict == BlockVerdict::OldEpoch &&
                      sent[15].verdict == BlockVerdict::Late,
                  "ahead, old-epoch and late blocks sent as planned");
    bool clear = true;
    for (const SentBlock& block : sent) clear = clear && !block.ambiguous;
    checks.expect(clear, "no block near a verdict boundary");

    if (!run_to_symbol(rig, checks, traffic, play + 64)) return;
    compare_paths(rig, checks, traffic, setup, play);

    // Block counters of both paths
    const std::array<std::array<uint32_t, 5>, 2> expected = {{{5, 1, 1, 1, 0}, {8, 0, 0, 0, 0}}};
    for (int path = 0; path < 2; ++path) {
        const uint32_t base = registers::path_base[path];
        const auto counters = rig.host.transact({{command_read, base + registers::fifo_blocks_written, 0, 0},
                                                 {command_read, base + registers::fifo_old_epoch, 0, 0},
                                                 {command_read, base + registers::fifo_late, 0, 0},
                                                 {command_read, base + registers::fifo_ahead, 0, 0},
                                                 {command_read, base + registers::fifo_refused, 0, 0}});
        bool same = counters.has_value();
        std::string text;
        for (size_t n = 0; same && n < 5; ++n) {
            same = (*counters)[n].status == status_done && (*counters)[n].data == expected[path][n];
            text += (n ? " " : "") + std::to_string((*counters)[n].data);
        }
        checks.expect(same, "written, old epoch, late, ahead and refused counts of path " + std::to_string(path),
                      text);
    }
}

CaseRegistration fifo_faults_case({"top_fifo_faults", "DR-8, dropped, late, ahead and old blocks", true, fifo_faults});

// Swap and host write during traffic
void bank_swap_drift(Checks& checks, const RunOptions& options) {
    BenchConfig config;
    config.oscillator_ppm = -40.0;
    config.oscillator_drift = 8.0;
    Rig rig(config);
    Traffic traffic(rig);
    traffic.plant = options.plant;
    Setup setup;
    if (!set_up_traffic(rig, checks, traffic, setup)) return;

    const uint16_t epoch = traffic.epoch();
    traffic.send_every_carrier(setup.play, 110, epoch);
    if (!run_to_symbol(rig, checks, traffic, setup.play + 4)) return;

    // Second table on path 0
    const int inactive = setup.active[0] ^ 1;
    if (!write_table(rig, checks, 0, 1, setup.tables[0], inactive)) return;
    if (!read_table(rig, checks, 0, setup.tables[0], inactive)) return;

    // Swap at a stated count
    const uint64_t at = rig.bench.device.probe().sample_count + 1600;
    must_write(rig, checks, registers::event_time_low, static_cast<uint32_t>(at));
    must_write(rig, checks, registers::event_time_high, static_cast<uint32_t>(at >> 32));
    must_write(rig, checks, registers::event_control, 0);
    const auto swap = must_write(rig, checks, bank_register(0, registers::bank_control), registers::bank_request_swap);
    must_write(rig, checks, registers::event_control, 1);
    checks.expect(swap && swap->status == status_done, "swap at a stated count taken");

    // Host write on path 1
    must_write(rig, checks, registers::path_base[1] + registers::cfr_threshold, 40000);

    // Past the swap
    const uint32_t after = static_cast<uint32_t>(at * 9 / 20000) + 10;
    checks.expect(after < setup.play + 80, "swap falls inside the blocks", std::to_string(after));
    if (!run_to_symbol(rig, checks, traffic, after)) return;
    const auto status = must_read(rig, checks, bank_register(0, registers::bank_status));
    const auto count = must_read(rig, checks, bank_register(0, registers::bank_swap_count_low));
    checks.expect(status && (status->data & (registers::bank_active | registers::bank_swap_pending)) ==
                                static_cast<uint32_t>(inactive),
                  "path 0 reads the second table", status ? hex(status->data) : "");
    checks.expect(count && count->data == static_cast<uint32_t>(at), "swap count register holds the stated count",
                  count ? std::to_string(count->data) + " against " + std::to_string(at) : "");
    compare_paths(rig, checks, traffic, setup, setup.play);

    checks.expect(traffic.model_peaks()[1] > 0, "threshold written during traffic cuts peaks",
                  std::to_string(traffic.model_peaks()[1]) + " in the model");

    bool logged = false;
    for (const LogRecord& record : traffic.records())
        logged = logged || (record.kind == 2 && record.count == at &&
                            record.address == registers::path_base[0] + registers::table_bank_state &&
                            record.data == static_cast<uint32_t>(inactive));
    checks.expect(logged, "swap recorded at the stated count");
}

CaseRegistration bank_swap_case({"top_bank_swap_drift", "DR-4, swap and host write during traffic", true,
                                 bank_swap_drift});

// Table write with a fault, batches refused
int write_table_through_fault(Rig& rig, int path, int variant, const std::function<void()>& fault) {
    int refused = 0;
    int batches = 0;
    std::vector<RegisterOperation> batch;
    for (int tap = 0; tap < table_taps; ++tap) {
        for (int entry = 0; entry < static_cast<int>(registers::table_entries); ++entry) {
            const flagtail::Sample gain = table_gain(variant, tap, entry);
            const uint32_t address = registers::table_entry(path, tap, entry);
            batch.push_back({command_write, address, static_cast<uint32_t>(gain.i) & 0x3FFFF, 0});
            batch.push_back({command_write, address + 4, static_cast<uint32_t>(gain.q) & 0x3FFFF, 0});
            if (batch.size() < 64) continue;
            if (++batches == 3) fault();
            const auto answers = rig.host.transact(batch, microseconds(60));
            bool taken = answers.has_value();
            for (size_t n = 0; taken && n < answers->size(); ++n) taken = (*answers)[n].status == status_done;
            refused += taken ? 0 : 1;
            batch.clear();
        }
    }
    return refused;
}

// Reference lost during a table write
void reference_drop_write(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    Traffic traffic(rig);
    Setup setup;
    if (!set_up_traffic(rig, checks, traffic, setup)) return;

    for (int round = 0; round < 2; ++round) {
        const int live = setup.active[0];
        const std::string label = " (bank " + std::to_string(live) + " live)";
        const size_t releases = bench.sample_releases().size();
        Time stopped = 0;
        const int refused = write_table_through_fault(rig, 0, 1, [&] {
            stopped = bench.now() + microseconds(1);
            bench.stop_reference(stopped, stopped + microseconds(5));
        });
        bench.run_for(microseconds(400));
        std::string times;
        for (size_t n = releases; n < bench.sample_releases().size(); ++n)
            times += " " + microseconds_text(bench.sample_releases()[n].time - stopped);
        checks.expect(bench.sample_releases().size() == releases + 1, "one sample reset from the lost reference" + label,
                      "released after" + times);
        checks.expect(refused > 0, "writes refused while the sample domain was in reset" + label,
                      std::to_string(refused) + " batches refused");

        const auto status = must_read(rig, checks, bank_register(0, registers::bank_status));
        checks.expect(status && (status->data & registers::bank_active) == static_cast<uint32_t>(live) &&
                          (status->data & registers::bank_confirmed),
                      "live bank still live and confirmed" + label, status ? hex(status->data) : "");
        if (!traffic.drain_log(checks)) return;
        bool recorded = false;
        for (const LogRecord& record : traffic.records())
            recorded = recorded || (record.count == 0 && record.kind == 2 && record.read_at > bench.sample_releases().back().time &&
                                    record.address == registers::path_base[0] + registers::table_bank_state &&
                                    record.data == static_cast<uint32_t>(live));
        checks.expect(recorded, "live bank loaded at count 0 after the release" + label);

        // The crossing restart froze the tables, cleared as the firmware would
        must_write(rig, checks, registers::observation_register, 2);

        // Other bank live next
        flagtail::Predistorter& model = setup.tables[0];
        if (!write_table(rig, checks, 0, round + 1, model, live ^ 1)) return;
        if (!read_table(rig, checks, 0, model, live ^ 1)) return;
        if (!swap_and_confirm(rig, checks, 0, setup.active[0])) return;
    }

    // Carriers again after the resets
    if (!enable_transmit(rig, checks)) return;
    if (!configure_carriers(rig, checks, traffic)) return;
    const uint32_t play = (traffic.symbol_count() / slot_symbols + 2) * slot_symbols;
    const uint16_t epoch = traffic.epoch();
    traffic.send_every_carrier(play, 16, epoch);
    if (!run_to_symbol(rig, checks, traffic, play + 40)) return;
    compare_paths(rig, checks, traffic, setup, play);
}

CaseRegistration reference_drop_case({"top_reference_drop_write", "DR-5, reference lost during a table write", true,
                                      reference_drop_write});

// Control reset during a table write, from the oscillator or alone
void control_reset_write(Checks& checks, bool alone) {
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    Traffic traffic(rig);
    Setup setup;
    if (!set_up_traffic(rig, checks, traffic, setup)) return;

    // The Ethernet reset flushes the carrier FIFOs, so the first blocks have
    // played out and their filters drained before it
    const uint16_t epoch = traffic.epoch();
    traffic.send_every_carrier(setup.play, 8, epoch);
    if (!run_to_symbol(rig, checks, traffic, setup.play + 32)) return;

    const int live = setup.active[0];
    const size_t releases = bench.sample_releases().size();
    const size_t stretches = bench.dac[0].framing().size();
    const size_t control = bench.control_releases().size();
    const Time writing = bench.now();
    const int refused = write_table_through_fault(rig, 0, 1, [&] {
        if (alone) {
            rig.host.write(registers::reset_hold, registers::hold_ctl);
            return;
        }
        const Time stop = bench.now() + microseconds(1);
        bench.oscillator.stop(stop, stop + microseconds(3));
    });
    const Time written = bench.now();
    bench.run_for(microseconds(300));
    checks.expect(bench.sample_releases().size() == releases && bench.dac[0].framing().size() == stretches,
                  "sample domain ran on through the control reset");
    if (alone)
        checks.expect(bench.control_releases().size() == control + 1 &&
                          bench.control_releases().back().time > writing && bench.control_releases().back().time < written,
                      "one reset of clk_ctl alone while the table was written",
                      std::to_string(bench.control_releases().size() - control) + " releases, " +
                          std::to_string(refused) + " batches refused");

    bool answered = false;
    for (int attempt = 0; attempt < 10 && !answered; ++attempt) answered = rig.host.read(registers::identity).has_value();
    const auto status = must_read(rig, checks, bank_register(0, registers::bank_status));
    checks.expect(answered && status && (status->data & registers::bank_active) == static_cast<uint32_t>(live) &&
                      !(status->data & registers::bank_swap_pending),
                  "live bank kept through the control reset", status ? hex(status->data) : "");
    checks.expect(status && (status->data >> 16) == 0, "no rollback after the control reset");

    // New blocks after the reset
    const uint32_t again = traffic.symbol_count() + 12;
    traffic.send_every_carrier(again, 16, epoch);
    if (!run_to_symbol(rig, checks, traffic, again + 40)) return;
    compare_paths(rig, checks, traffic, setup, setup.play);
}

CaseRegistration control_reset_case({"top_control_reset_write", "DR-5, clk_ctl reset during a table write", true,
                                     [](Checks& checks, const RunOptions&) { control_reset_write(checks, false); }});

CaseRegistration ctl_reset_write_case({"top_ctl_reset_write", "DR-5, timed clk_ctl reset alone during a table write",
                                       true,
                                       [](Checks& checks, const RunOptions&) { control_reset_write(checks, true); }});

// Sample reset in mid-traffic
void sample_reset_traffic(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    Traffic traffic(rig);
    Setup setup;
    if (!set_up_traffic(rig, checks, traffic, setup)) return;

    const uint16_t epoch = traffic.epoch();
    traffic.send_every_carrier(setup.play, 60, epoch);
    if (!run_to_symbol(rig, checks, traffic, setup.play + 20)) return;
    compare_paths(rig, checks, traffic, setup, setup.play);

    // Reset and first access
    for (DacModel& dac : bench.dac) dac.keep_words = true;
    const auto held = must_write(rig, checks, registers::reset_hold, registers::hold_sample);
    const Time reset_at = bench.now();
    bench.run_for(microseconds(3));
    checks.expect(held && dac_quiet(bench, reset_at, bench.now()), "DACs at zero with the frame pin low in the reset");
    for (DacModel& dac : bench.dac) dac.keep_words = false;
    const auto answers = rig.host.transact({{command_write, registers::reset_hold, 0, 0},
                                            {command_read, registers::epoch_register, 0, 0},
                                            {command_read, bank_register(0, registers::bank_status), 0, 0}});
    checks.expect(answers && (*answers)[1].data == static_cast<uint32_t>(epoch + 1) &&
                      ((*answers)[2].data & registers::bank_active) == static_cast<uint32_t>(setup.active[0]),
                  "new epoch and the live bank right after the release",
                  answers ? std::to_string((*answers)[1].data) + ", " + hex((*answers)[2].data) : "no answer");

    // Carriers again, one block of the old epoch
    must_write(rig, checks, registers::observation_register, 2);
    if (!enable_transmit(rig, checks) || !traffic.drain_log(checks)) return;
    if (!configure_carriers(rig, checks, traffic)) return;
    const uint32_t play = (traffic.symbol_count() / slot_symbols + 2) * slot_symbols;
    traffic.send(traffic.block(0, 5, play, 16, epoch));
    checks.expect(traffic.blocks().back().verdict == flagtail::BlockVerdict::OldEpoch, "block of the old epoch sent");
    for (int path = 0; path < 2; ++path)
        for (int carrier = 0; carrier < 8; ++carrier)
            if (path != 0 || carrier != 5) traffic.send(traffic.block(path, carrier, play, 16, traffic.epoch()));
    if (!run_to_symbol(rig, checks, traffic, play + 40)) return;
    compare_paths(rig, checks, traffic, setup, play);
}

CaseRegistration sample_reset_traffic_case({"top_sample_reset_traffic", "reset of clk_sample alone in mid-traffic",
                                            true, sample_reset_traffic});

// Event log after the board reset
void event_log_startup(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Traffic traffic(rig);
    if (!bring_up(rig, checks)) return;
    rig.bench.run_for(microseconds(20));
    const auto status = must_read(rig, checks, registers::events_base + 0x10);
    checks.expect(status && !(status->data & 2), "no log overflow after the board reset",
                  status ? hex(status->data) : "");
    if (!traffic.drain_log(checks)) return;
    int loaded = 0;
    for (const LogRecord& record : traffic.records()) loaded += record.count == 0 && (record.kind == 2 || record.kind == 3);
    checks.expect(loaded == 4, "four bank records at count 0", std::to_string(loaded));
    const auto epoch = must_read(rig, checks, registers::epoch_register);
    checks.expect(epoch && epoch->data == traffic.epoch(), "sample_epoch register equals the epoch in use",
                  epoch ? std::to_string(epoch->data) + " against " + std::to_string(traffic.epoch()) : "");
}

CaseRegistration event_log_case({"top_event_log_startup", "event log after the board reset", true,
                                 event_log_startup});

// Peak-cancellation registers
void cfr_registers(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Traffic traffic(rig);
    Setup setup;
    if (!set_up_traffic(rig, checks, traffic, setup)) return;

    const uint16_t epoch = traffic.epoch();
    for (int path = 0; path < 2; ++path) {
        must_write(rig, checks, registers::path_base[path] + registers::cfr_threshold, 36000 + 4000 * path);
        for (int carrier = 0; carrier < 8; ++carrier) traffic.send(traffic.block(path, carrier, setup.play, 24, epoch));
    }
    if (!traffic.drain_log(checks) || !run_to_symbol(rig, checks, traffic, setup.play + 48)) return;
    compare_paths(rig, checks, traffic, setup, setup.play);

    for (int path = 0; path < 2; ++path) {
        const uint32_t base = registers::path_base[path];
        const auto config = must_read(rig, checks, base + registers::cfr_config);
        const auto peaks = must_read(rig, checks, base + registers::cfr_peaks);
        const auto threshold = must_read(rig, checks, base + registers::cfr_threshold);
        const std::string label = " of path " + std::to_string(path);
        checks.expect(config && config->status == status_done && (config->data & 0x7FF) == pulse_length &&
                          ((config->data >> 16) & 0xF) == 4,
                      "cfr_config" + label, config ? hex(config->data) : "");
        checks.expect(threshold && threshold->data == static_cast<uint32_t>(36000 + 4000 * path),
                      "cfr_threshold" + label, threshold ? std::to_string(threshold->data) : "");
        checks.expect(traffic.model_peaks()[path] > 0 && peaks && peaks->data == traffic.model_peaks()[path],
                      "cfr_peaks" + label + " as in the model",
                      (peaks ? std::to_string(peaks->data) : std::string("unread")) + " against " +
                          std::to_string(traffic.model_peaks()[path]));
    }
}

CaseRegistration cfr_registers_case({"top_cfr_registers", "peak-cancellation registers during traffic", true,
                                     cfr_registers});

// Frequency and gain staged after a commit wait for the next commit
void carrier_staging(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Traffic traffic(rig);
    Setup setup;
    if (!set_up_traffic(rig, checks, traffic, setup)) return;

    // Control of path 0 carrier 3 written again, then a new frequency and gain
    const uint32_t base = registers::path_base[0] + registers::carrier_settings + 3 * registers::carrier_stride;
    const uint32_t moved = flagtail::frequency_word(carrier_frequency(0, 3) + 150e3);
    const auto answers = rig.host.transact({{command_write, base + 0x0, 0x1, 0},
                                            {command_write, base + 0x4, moved, 0},
                                            {command_write, base + 0x8, 0x4000, 0},
                                            {command_read, base + 0x0, 0, 0},
                                            {command_read, base + 0x4, 0, 0}});
    const uint32_t boundary = (traffic.symbol_count() / slot_symbols + 1) * slot_symbols;
    checks.expect(boundary == setup.play - slot_symbols, "staged before the boundary that takes the set",
                  std::to_string(traffic.symbol_count()) + " of " + std::to_string(boundary));
    bool taken = answers.has_value();
    for (size_t n = 0; taken && n < 3; ++n) taken = (*answers)[n].status == status_done;
    checks.expect(taken, "commit, frequency and gain writes taken");
    rig.bench.run_for(microseconds(5));
    const auto waiting = must_read(rig, checks, base + 0x0);
    const auto staged = must_read(rig, checks, base + 0x4);
    checks.expect(waiting && waiting->status == status_done && waiting->data == 0x3,
                  "control reads enabled with a set waiting", waiting ? hex(waiting->data) : "");
    checks.expect(staged && staged->status == status_done && staged->data == moved,
                  "frequency reads the staging set", staged ? hex(staged->data) : "");

    const uint16_t epoch = traffic.epoch();
    traffic.send_every_carrier(setup.play, 24, epoch);
    if (!run_to_symbol(rig, checks, traffic, setup.play + 48)) return;
    const auto after = must_read(rig, checks, base + 0x0);
    checks.expect(after && after->status == status_done && after->data == 0x1, "no set waiting after the boundary",
                  after ? hex(after->data) : "");
    compare_paths(rig, checks, traffic, setup, setup.play);
}

CaseRegistration carrier_staging_case({"top_carrier_staging", "committed set taken, later staging kept apart", true,
                                       carrier_staging});

// Threshold applied at count S, with a peak at the input of count S
void threshold_at_count(Checks& checks, const RunOptions& options) {
    Rig rig(BenchConfig{});
    Traffic traffic(rig);
    traffic.plant = options.plant;
    Setup setup;
    if (!set_up_traffic(rig, checks, traffic, setup)) return;

    const uint16_t epoch = traffic.epoch();
    traffic.send_every_carrier(setup.play, 40, epoch);
    if (!traffic.drain_log(checks)) return;

    // First peak well inside the blocks
    constexpr uint32_t threshold = 40000;
    const uint64_t play_count = (uint64_t{setup.play} * 20000 + 8) / 9;
    const uint64_t horizon = play_count + 40 * 20000 / 9;
    traffic.assumed = {{1, play_count, threshold, false}};
    traffic.expected(horizon, setup.tables, setup.pulses);
    uint64_t detected = 0;
    for (uint64_t count : traffic.model_detections()[1])
        if (count > play_count + 4000) {
            detected = count;
            break;
        }
    if (!checks.expect(detected > 0, "peak found in the model blocks")) return;

    // Count whose own input is the peak
    uint64_t chosen = 0;
    for (uint64_t candidate = detected - 4; candidate <= detected && !chosen; ++candidate) {
        traffic.assumed = {{1, candidate, threshold, false}};
        const auto later = traffic.expected(detected + 400, setup.tables, setup.pulses);
        traffic.assumed = {{1, candidate, threshold, true}};
        const auto early = traffic.expected(detected + 400, setup.tables, setup.pulses);
        bool differ = false;
        for (size_t n = 0; n < later[1].size() && n < early[1].size(); ++n)
            differ = differ || later[1][n].i != early[1][n].i || later[1][n].q != early[1][n].q;
        if (differ) chosen = candidate;
    }
    traffic.assumed.clear();
    if (!checks.expect(chosen > 0, "count at which S and S + 1 differ",
                       "detection at " + std::to_string(detected)))
        return;
    const uint64_t now = rig.bench.device.probe().sample_count;
    if (!checks.expect(chosen > now + 2000, "count still ahead", std::to_string(chosen) + " against " +
                                                                     std::to_string(now)))
        return;

    // Timed threshold write
    const auto staged = rig.host.transact({{command_write, registers::event_time_low, static_cast<uint32_t>(chosen), 0},
                                           {command_write, registers::event_time_high, static_cast<uint32_t>(chosen >> 32), 0},
                                           {command_write, registers::event_control, 0, 0},
                                           {command_write, registers::path_base[1] + registers::cfr_threshold, threshold, 0},
                                           {command_write, registers::event_control, 1, 0}});
    checks.expect(staged && (*staged)[3].status == status_done, "threshold staged for count " + std::to_string(chosen));

    if (!run_to_symbol(rig, checks, traffic, setup.play + 60)) return;
    compare_paths(rig, checks, traffic, setup, setup.play);
    bool logged = false;
    for (const LogRecord& record : traffic.records())
        logged = logged || (record.kind == 5 && record.count == chosen && !record.late &&
                            record.address == registers::path_base[1] + registers::cfr_threshold);
    checks.expect(logged, "threshold recorded at the stated count, not late");
}

CaseRegistration threshold_at_count_case({"top_threshold_at_count", "first input after a threshold write is S + 1",
                                          true, threshold_at_count});

// More records than the log holds, overflow cleared by writing, set again
void event_log_overflow(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Traffic traffic(rig);
    if (!bring_up(rig, checks)) return;
    rig.bench.run_for(microseconds(20));
    if (!traffic.drain_log(checks)) return;
    const size_t startup = traffic.records().size();

    // 520 staged threshold writes in five frames
    const uint32_t threshold = registers::path_base[0] + registers::cfr_threshold;
    constexpr uint32_t writes = 520;
    bool taken = true;
    for (uint32_t first = 0; first < writes; first += 104) {
        std::vector<RegisterOperation> batch;
        for (uint32_t n = first; n < first + 104; ++n) batch.push_back({command_write, threshold, 1000 + n, 0});
        const auto answers = rig.host.transact(batch, microseconds(400));
        taken = taken && answers.has_value();
        for (size_t n = 0; taken && n < answers->size(); ++n) taken = (*answers)[n].status == status_done;
    }
    checks.expect(taken, "520 staged writes taken");
    rig.bench.run_for(microseconds(5));

    const auto full = rig.host.transact({{command_read, registers::log_status, 0, 0},
                                         {command_read, registers::log_lost, 0, 0}});
    const uint32_t lost = writes - registers::log_records;
    checks.expect(full && ((*full)[0].data & registers::log_overflow) && (*full)[1].data == lost,
                  "overflow set with " + std::to_string(lost) + " records lost",
                  full ? hex((*full)[0].data) + ", " + std::to_string((*full)[1].data) + " lost" : "");

    // Cleared by writing 1, with the log still full
    const auto cleared = rig.host.transact({{command_write, registers::log_status, registers::log_overflow, 0},
                                            {command_read, registers::log_status, 0, 0},
                                            {command_read, registers::log_lost, 0, 0}});
    checks.expect(cleared && (*cleared)[0].status == status_done && (*cleared)[1].data == registers::log_available &&
                      (*cleared)[2].data == 0,
                  "overflow and lost count cleared by writing 1",
                  cleared ? hex((*cleared)[1].data) + ", " + std::to_string((*cleared)[2].data) + " lost" : "");

    // One more record sets it again
    must_write(rig, checks, threshold, 5000);
    rig.bench.run_for(microseconds(2));
    const auto again = rig.host.transact({{command_read, registers::log_status, 0, 0},
                                          {command_read, registers::log_lost, 0, 0}});
    checks.expect(again && ((*again)[0].data & registers::log_overflow) && (*again)[1].data == 1,
                  "overflow set again by the next record",
                  again ? hex((*again)[0].data) + ", " + std::to_string((*again)[1].data) + " lost" : "");

    // The first 513 writes, in order
    if (!traffic.drain_log(checks, false)) return;
    const size_t read = traffic.records().size() - startup;
    size_t same = 0;
    for (size_t n = 0; n < read && n < registers::log_records; ++n) {
        const LogRecord& record = traffic.records()[startup + n];
        same += record.kind == 5 && record.address == threshold && record.data == 1000 + n;
    }
    checks.expect(read == registers::log_records && same == registers::log_records,
                  "513 records read back, the first writes in order",
                  std::to_string(read) + " read, " + std::to_string(same) + " equal");
}

CaseRegistration event_log_overflow_case({"top_event_log_overflow", "513-record log, overflow cleared and set again",
                                          true, event_log_overflow});

// Records of one threshold value since a point in the log
const LogRecord* find_record(const Traffic& traffic, size_t from, uint32_t address, uint32_t data) {
    for (size_t n = from; n < traffic.records().size(); ++n)
        if (traffic.records()[n].address == address && traffic.records()[n].data == data) return &traffic.records()[n];
    return nullptr;
}

// Horizon, passing, flush and the event time after a sample reset
void event_queue(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    Traffic traffic(rig);
    if (!bring_up(rig, checks)) return;
    bench.run_for(microseconds(20));
    if (!traffic.drain_log(checks)) return;
    const size_t start = traffic.records().size();
    const uint32_t threshold[2] = {registers::path_base[0] + registers::cfr_threshold,
                                   registers::path_base[1] + registers::cfr_threshold};

    auto timed_write = [&](uint64_t count, uint32_t address, uint32_t data) {
        const auto answers = rig.host.transact({{command_write, registers::event_time_low, static_cast<uint32_t>(count), 0},
                                                {command_write, registers::event_time_high, static_cast<uint32_t>(count >> 32), 0},
                                                {command_write, registers::event_control, 0, 0},
                                                {command_write, address, data, 0},
                                                {command_write, registers::event_control, 1, 0}});
        return answers ? (*answers)[3].status : status_timeout;
    };

    // One second ahead is beyond the horizon
    const uint64_t now = bench.device.probe().sample_count;
    checks.expect(timed_write(now + 40000000, threshold[0], 111) != status_done, "write 1 s ahead refused at staging");

    // A waiting timed write is passed by an as-soon-as-possible one
    const uint64_t ahead = bench.device.probe().sample_count + 40000;
    checks.expect(timed_write(ahead, threshold[0], 222) == status_done, "write 1 ms ahead staged");
    must_write(rig, checks, threshold[1], 333);
    bench.run_for(microseconds(5));
    if (!traffic.drain_log(checks)) return;
    const LogRecord* passed = find_record(traffic, start, threshold[1], 333);
    checks.expect(passed && passed->count < ahead && !find_record(traffic, start, threshold[0], 222),
                  "as-soon-as-possible write applied ahead of the waiting one",
                  passed ? "at " + std::to_string(passed->count) + " against " + std::to_string(ahead) : "no record");

    // Flush drops the waiting write
    const auto flush = must_write(rig, checks, registers::event_flush, 1);
    bool flushed = false;
    for (int poll = 0; poll < 20 && !flushed; ++poll) {
        const auto state = rig.host.read(registers::event_flush);
        flushed = state && state->status == status_done && state->data == 0;
    }
    checks.expect(flush && flush->status == status_done && flushed, "flush taken and finished");
    while (bench.device.probe().sample_count < ahead + 2000) bench.run_for(microseconds(50));
    if (!traffic.drain_log(checks)) return;
    checks.expect(!find_record(traffic, start, threshold[0], 222), "flushed write never applied");

    // After a sample reset the event time must be written again
    must_write(rig, checks, registers::reset_hold, registers::hold_sample);
    must_write(rig, checks, registers::reset_hold, 0);
    bench.run_for(microseconds(5));
    if (!traffic.drain_log(checks)) return;
    const auto stale = rig.host.transact({{command_write, registers::event_control, 0, 0},
                                          {command_write, threshold[0], 444, 0},
                                          {command_write, registers::event_control, 1, 0}});
    checks.expect(stale && (*stale)[1].status != status_done, "timed write refused until the event time is written");
    const uint64_t fresh = bench.device.probe().sample_count + 4000;
    checks.expect(timed_write(fresh, threshold[0], 555) == status_done, "timed write staged after a new event time");
    bench.run_for(microseconds(150));
    if (!traffic.drain_log(checks)) return;
    const LogRecord* applied = find_record(traffic, start, threshold[0], 555);
    checks.expect(applied && applied->count == fresh && !applied->late && !find_record(traffic, start, threshold[0], 444),
                  "applied at its count, the refused one never",
                  applied ? std::to_string(applied->count) + " against " + std::to_string(fresh) : "no record");
}

CaseRegistration event_queue_case({"top_event_queue", "horizon, passing, flush, event time after a reset", true,
                                   event_queue});

// Rates over a full-length run: 40 MS/s of I/Q words on each DAC with no
// gap, and 18,000 symbols a second, both following the radio reference
void rates(Checks& checks, const RunOptions& options) {
    BenchConfig config;
    config.reference_ppm = 10.0;
    config.oscillator_ppm = -30.0;
    config.eth_rx_ppm = 60.0;
    Rig rig(config);
    Bench& bench = rig.bench;
    Traffic traffic(rig);
    Setup setup;
    if (!set_up_traffic(rig, checks, traffic, setup)) return;

    const int length = options.full ? 255 : 32;
    traffic.send_every_carrier(setup.play, length, traffic.epoch());
    if (!run_to_symbol(rig, checks, traffic, setup.play - 2)) return;

    // The time of each symbol tick, found to within one step
    const Time step = nanoseconds(20);
    const auto tick = [&](uint32_t symbol) {
        while (traffic.symbol_count() < symbol) bench.run_for(step);
        return bench.now();
    };

    // Ticks fall on shape strobes, every 5 us, and nine symbols are exactly
    // 100 of them, so the span is a multiple of nine symbols
    const uint32_t measured = length / 9 * 9;
    const Time start = tick(setup.play);
    const size_t first_sample[2] = {bench.dac[0].samples().size(), bench.dac[1].samples().size()};
    if (!run_to_symbol(rig, checks, traffic, setup.play + measured - 2)) return;
    const Time end = tick(setup.play + measured);
    const double seconds = static_cast<double>(end - start) * 1e-12;
    const double scale = 1.0 + config.reference_ppm * 1e-6;

    const double symbol_rate = measured / seconds;
    const double tolerance = 2.0 * static_cast<double>(step) * 1e-12 / seconds;
    checks.expect(std::abs(symbol_rate / (18000.0 * scale) - 1.0) < tolerance, "18,000 symbols a second",
                  std::to_string(symbol_rate) + " per second over " + std::to_string(seconds * 1e3) + " ms, within " +
                      std::to_string(tolerance * 1e6) + " ppm");

    for (int path = 0; path < 2; ++path) {
        const std::vector<DacSample>& samples = bench.dac[path].samples();
        uint64_t gaps = 0;
        for (size_t n = first_sample[path] + 1; n < samples.size(); ++n) gaps += samples[n].counter != samples[n - 1].counter + 2;
        const DacSample& first = samples[first_sample[path]];
        const DacSample& last = samples.back();
        const double span = static_cast<double>(last.time - first.time) * 1e-12;
        const double rate = static_cast<double>(samples.size() - 1 - first_sample[path]) / span;
        checks.expect(gaps == 0 && std::abs(rate / (40e6 * scale) - 1.0) < 1e-6,
                      "DAC " + std::to_string(path) + " at 40 MS/s (80 Mwords/s), no gap",
                      std::to_string(rate * 1e-6) + " MS/s over " + std::to_string(samples.size() - first_sample[path]) +
                          " samples, " + std::to_string(gaps) + " gaps");
    }
    compare_paths(rig, checks, traffic, setup, setup.play);
}

CaseRegistration rates_case({"top_rates", "DAC and symbol rates over a full-length run", false, rates});

}  // namespace

}  // namespace tb

namespace tb {

bool set_up_transmit(Rig& rig, Checks& checks, Traffic& traffic, std::array<flagtail::Predistorter, 2>& tables,
                     std::array<flagtail::PeakCancellation, 2>& pulses) {
    Setup setup;
    if (!set_up_traffic(rig, checks, traffic, setup)) return false;
    tables = setup.tables;
    pulses = setup.pulses;
    return true;
}

}  // namespace tb
