// ============================================================================
// bfm_selftest.cpp
// Bus-functional models checked against each other
// ============================================================================
#include <cmath>
#include <cstdio>
#include <functional>
#include <random>
#include <string>

#include "bench.hpp"
#include "checks.hpp"
#include "host.hpp"
#include "protocol.hpp"
#include "scoreboard.hpp"

using namespace tb;

namespace {

// ============================================================================
// Board loopback standing in for the FPGA
// ============================================================================

struct LoopbackSettings {
    std::vector<ExpectedSample> stream;
    Time stream_start = microseconds(2);
    int64_t flip_sample = -1;     // corrupt the I word of this sample
    int frame_delay_words = 0;    // frame pin late by whole words
    bool dac_clock_from_sample = false;
    Time mute_delay = nanoseconds(1500);
    bool mute = true;
};

class Loopback : public Device {
public:
    explicit Loopback(LoopbackSettings settings) : settings_(std::move(settings)) {}

    std::string name() const override { return "loopback"; }

    void evaluate(TopPins& pins, Time now) override {
        // RGMII echo, edge aligned
        if (pins.rgmii_rx_clock != last_rx_clock_) {
            last_rx_clock_ = pins.rgmii_rx_clock;
            pins.rgmii_tx_clock = pins.rgmii_rx_clock;
            pins.rgmii_tx_data = pins.rgmii_rx_data;
            pins.rgmii_tx_control = pins.rgmii_rx_control;
        }
        pins.phy_reset_n = pins.board_reset_n;

        // ADC capture
        if (pins.adc_clock != last_adc_) {
            last_adc_ = pins.adc_clock;
            if (pins.adc_clock) {
                adc_first_ = pins.adc_data;
                adc_frame_first_ = pins.adc_frame;
            } else if (adc_frame_first_ && !pins.adc_frame) {
                adc_words.push_back(static_cast<uint16_t>((adc_first_ << 7) | pins.adc_data));
            } else {
                ++adc_misframed;
            }
        }

        // DAC serializer
        if (pins.sim_clk_sample != last_sample_) {
            last_sample_ = pins.sim_clk_sample;
            if (pins.sim_clk_sample) {
                word_ = next_word(now);
                pins.dac_data[0] = static_cast<uint8_t>(word_ >> 8);
                frame_history_ = (frame_history_ << 1) | (frame_now_ ? 1u : 0u);
                const bool frame = (frame_history_ >> settings_.frame_delay_words) & 1u;
                pins.dac_frame[0] = settings_.frame_delay_words ? frame : frame_now_;
            } else {
                pins.dac_data[0] = static_cast<uint8_t>(word_);
            }
        }
        pins.dac_clock[0] = settings_.dac_clock_from_sample ? pins.sim_clk_sample : pins.sim_clk_dac;

        // Transmit enable after the lock
        if (pins.sim_sample_pll_locked) {
            unlocked_since_ = never;
            pins.dac_transmit_enable[0] = pins.dac_transmit_enable[1] = 1;
        } else {
            if (unlocked_since_ == never) unlocked_since_ = now;
            if (settings_.mute && now - unlocked_since_ >= settings_.mute_delay)
                pins.dac_transmit_enable[0] = pins.dac_transmit_enable[1] = 0;
        }
    }

    int64_t first_word_counter = -1;
    std::vector<uint16_t> adc_words;
    uint64_t adc_misframed = 0;

private:
    uint16_t next_word(Time now) {
        const uint64_t word = words_++;
        frame_now_ = false;
        if (now < settings_.stream_start) return 0;
        if (first_word_counter < 0) first_word_counter = static_cast<int64_t>(word);
        const uint64_t offset = word - static_cast<uint64_t>(first_word_counter);
        const uint64_t sample = offset / 2;
        if (sample >= settings_.stream.size()) return 0;
        const bool is_i = (offset & 1) == 0;
        frame_now_ = is_i;
        int16_t value = is_i ? settings_.stream[sample].i : settings_.stream[sample].q;
        if (is_i && static_cast<int64_t>(sample) == settings_.flip_sample) value ^= 0x0100;
        return static_cast<uint16_t>(value);
    }

    LoopbackSettings settings_;
    uint8_t last_rx_clock_ = 0;
    uint8_t last_adc_ = 0;
    uint8_t adc_first_ = 0;
    uint8_t adc_frame_first_ = 0;
    uint8_t last_sample_ = 0;
    uint16_t word_ = 0;
    bool frame_now_ = false;
    uint32_t frame_history_ = 0;
    uint64_t words_ = 0;
    Time unlocked_since_ = never;
};

std::vector<ExpectedSample> random_stream(size_t length, unsigned seed) {
    std::mt19937 generator(seed);
    std::uniform_int_distribution<int> value(-32768, 32767);
    std::vector<ExpectedSample> stream(length);
    for (ExpectedSample& sample : stream) {
        sample.i = static_cast<int16_t>(value(generator));
        sample.q = static_cast<int16_t>(value(generator));
    }
    return stream;
}

std::string text(const char* format, double value) {
    char buffer[128];
    std::snprintf(buffer, sizeof buffer, format, value);
    return buffer;
}

// ============================================================================
// Clock tree
// ============================================================================

// Edge statistics
struct ClockWatch {
    Time last_reference = -1;
    Time last_sample_rise = -1;
    Time last_sample_edge = -1;
    Time shortest_sample_half = never;
    int samples_in_period = 0;
    int64_t periods_bad = 0;
    int64_t periods_seen = 0;
    int64_t coincidence_bad = 0;
    bool coincided = false;
    int64_t dac_phase_bad = 0;
    int64_t dac_seen = 0;
    Time from = 0;

    void attach(Bench& bench) {
        bench.scheduler.on_any_edge([this, &bench](Clock& clock) {
            const Time now = bench.now();
            const bool counting = now >= from && bench.pins.sim_sample_pll_locked;
            // The reference edge is seen before a clk_sample edge at the same time
            if (&clock == &bench.reference && clock.level()) {
                if (counting && last_reference >= 0) {
                    ++periods_seen;
                    if (samples_in_period != 2) ++periods_bad;
                    if (!coincided) ++coincidence_bad;
                }
                last_reference = now;
                samples_in_period = 0;
                coincided = false;
            }
            if (&clock == &bench.clk_sample) {
                if (last_sample_edge >= 0 && now >= from) shortest_sample_half = std::min(shortest_sample_half, now - last_sample_edge);
                last_sample_edge = now;
                if (clock.level()) {
                    last_sample_rise = now;
                    ++samples_in_period;
                    if (now == last_reference) coincided = true;
                }
            }
            if (&clock == &bench.clk_dac && clock.level() && counting) {
                ++dac_seen;
                if (now - last_sample_rise < 3120 || now - last_sample_rise > 3130) ++dac_phase_bad;
            }
        });
    }
};

// Mean frequency over a window
struct FrequencyMeter {
    Time from = 0;
    Time to = never;
    Time first = never;
    Time last = never;
    uint64_t edges = 0;

    FrequencyMeter(Bench& bench, Clock& watched, Time start, Time end) : from(start), to(end) {
        bench.scheduler.on_any_edge([this, &bench, &watched](Clock& clock) {
            const Time now = bench.now();
            if (&clock != &watched || !clock.level() || now < from || now > to) return;
            if (first == never) first = now;
            last = now;
            ++edges;
        });
    }

    double hertz() const {
        if (edges < 2) return 0.0;
        return static_cast<double>(edges - 1) / (static_cast<double>(last - first) * 1e-12);
    }
};

void clock_tests(Checks& checks) {
    std::printf("clock tree\n");

    // Locked clocks with offsets
    {
        Loopback device({});
        BenchConfig config;
        config.oscillator_ppm = 50.0;
        config.eth_rx_ppm = -100.0;
        Bench bench(device, config);
        ClockWatch watch;
        watch.from = microseconds(2);
        watch.attach(bench);

        FrequencyMeter sample_meter(bench, bench.clk_sample, microseconds(2), never);
        FrequencyMeter eth_meter(bench, bench.clk_eth, microseconds(2), never);
        FrequencyMeter ctl_meter(bench, bench.clk_ctl, microseconds(2), never);
        FrequencyMeter rx_meter(bench, bench.eth_rx, microseconds(2), never);
        bench.run_until(microseconds(102));
        const double sample = sample_meter.hertz(), eth = eth_meter.hertz();
        const double ctl = ctl_meter.hertz(), rx = rx_meter.hertz();
        checks.expect(std::fabs(sample / 80e6 - 1.0) < 2e-6, "clk_sample at 80 MHz", text("%.1f Hz", sample));
        checks.expect(std::fabs(eth / 125e6 - 1.0 - 50e-6) < 2e-6, "clk_eth +50 ppm", text("%.1f Hz", eth));
        checks.expect(std::fabs(ctl / 50e6 - 1.0 - 50e-6) < 4e-6, "clk_ctl +50 ppm", text("%.1f Hz", ctl));
        checks.expect(std::fabs(rx / 125e6 - 1.0 + 100e-6) < 2e-6, "clk_eth_rx -100 ppm", text("%.1f Hz", rx));
        checks.expect(watch.periods_seen > 3900 && watch.periods_bad == 0, "two clk_sample edges per reference period",
                      std::to_string(watch.periods_bad) + " of " + std::to_string(watch.periods_seen) + " wrong");
        checks.expect(watch.coincidence_bad == 0, "clk_sample rises with the reference");
        checks.expect(watch.dac_seen > 7900 && watch.dac_phase_bad == 0, "clk_dac 90 degrees after clk_sample",
                      std::to_string(watch.dac_phase_bad) + " of " + std::to_string(watch.dac_seen) + " off");
        checks.expect(bench.pins.sim_sample_pll_locked && bench.pins.sim_eth_pll_locked, "both PLLs locked");
    }

    // Reference fast and drifting
    {
        Loopback device({});
        BenchConfig config;
        config.reference_ppm = 30000.0;
        Bench bench(device, config);
        FrequencyMeter meter(bench, bench.clk_sample, microseconds(2), never);
        bench.run_until(microseconds(52));
        const double sample = meter.hertz();
        checks.expect(std::fabs(sample / 80e6 - 1.03) < 1e-5, "clk_sample follows a 3% fast reference",
                      text("%.1f Hz", sample));
    }
    {
        Loopback device({});
        BenchConfig config;
        config.reference_drift = 20.0;
        Bench bench(device, config);
        FrequencyMeter meter(bench, bench.clk_sample, microseconds(900), microseconds(1100));
        bench.run_until(microseconds(1100));
        const double sample = meter.hertz();
        const double expected = 80e6 * (1.0 + 20e-6);  // 20 ppm per ms at the window centre
        checks.expect(std::fabs(sample / expected - 1.0) < 1e-6, "reference drift of 20 ppm/ms",
                      text("%.1f Hz", sample) + text(" against %.1f Hz", expected));
    }

    // Reference stopped for 5 us
    {
        Loopback device({});
        BenchConfig config;
        Bench bench(device, config);
        ClockWatch watch;
        watch.from = microseconds(2);
        watch.attach(bench);
        Time lock_fall = never;
        Time lock_rise = never;
        bench.scheduler.on_any_edge([&](Clock& clock) {
            if (&clock != &bench.sample_pll.lock()) return;
            if (!clock.level() && lock_fall == never) lock_fall = bench.now();
            if (clock.level() && lock_fall != never) lock_rise = bench.now();
        });
        bench.stop_reference(microseconds(20), microseconds(25));
        FrequencyMeter meter(bench, bench.clk_sample, microseconds(21), microseconds(24));
        bench.run_until(microseconds(40));
        const double free_run = meter.hertz();

        checks.expect(lock_fall >= microseconds(20) && lock_fall <= microseconds(20) + 25000, "lock drops at the missing edge",
                      text("%.3f us", lock_fall * 1e-6));
        checks.expect(std::fabs(free_run / 80e6 - 1.0 - 200e-6) < 2e-6, "clk_sample free-runs 200 ppm off while the reference is away",
                      text("%.1f Hz", free_run));
        checks.expect(lock_rise > microseconds(26) && lock_rise < microseconds(26.1), "lock returns after relock time",
                      text("%.3f us", lock_rise * 1e-6));
        checks.expect(watch.periods_bad == 0 && watch.dac_phase_bad == 0, "locked phases hold after relock",
                      std::to_string(watch.periods_bad) + " periods, " + std::to_string(watch.dac_phase_bad) + " phases");
        checks.expect(watch.shortest_sample_half >= 6200, "no runt clk_sample pulse",
                      text("shortest half period %.0f ps", static_cast<double>(watch.shortest_sample_half)));
    }

    // Lock held through a stop
    {
        Loopback device({});
        BenchConfig config;
        config.sample_unlock_delay = never;
        Bench bench(device, config);
        uint64_t lock_falls = 0;
        bench.scheduler.on_any_edge([&](Clock& clock) {
            if (&clock == &bench.sample_pll.lock() && !clock.level()) ++lock_falls;
        });
        bench.stop_reference(microseconds(20), microseconds(25));
        FrequencyMeter meter(bench, bench.clk_sample, microseconds(21), microseconds(24));
        bench.run_until(microseconds(40));
        checks.expect(lock_falls == 0 && bench.pins.sim_sample_pll_locked, "lock held through the stop when asked");
        checks.expect(std::fabs(meter.hertz() / 80e6 - 1.0 - 200e-6) < 2e-6, "clk_sample free-runs meanwhile",
                      text("%.1f Hz", meter.hertz()));
    }
}

// ============================================================================
// RGMII source against sink
// ============================================================================

Bytes test_frame(size_t payload_length, unsigned seed, bool pad = true) {
    std::mt19937 generator(seed);
    Bytes payload(payload_length);
    for (uint8_t& byte : payload) byte = static_cast<uint8_t>(generator());
    const MacAddress destination = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01};
    const MacAddress source = {0x02, 0x00, 0x00, 0x00, 0x00, 0x02};
    Bytes frame = ethernet_frame(destination, source, flagtail_ethertype, payload, pad);
    append_fcs(frame);
    return frame;
}

void rgmii_tests(Checks& checks) {
    std::printf("rgmii\n");
    Loopback device({});
    BenchConfig config;
    config.eth_rx_ppm = 80.0;
    Bench bench(device, config);

    // Frames with and without faults
    std::vector<Bytes> sent = {test_frame(46, 1), test_frame(286, 2), test_frame(100, 3),
                               test_frame(14, 4, false), test_frame(200, 5), test_frame(1500, 6)};
    sent[2][sent[2].size() - 1] ^= 0x01;
    std::vector<int> gaps = {12, 40, 12, 12, 12, 12};
    for (size_t n = 0; n < sent.size(); ++n) {
        WireFrame wire = wire_frame(sent[n], preamble_bytes, gaps[n]);
        if (n == 4) wire.error[20] = true;
        bench.phy_source.queue(wire);
    }
    bench.run_until(microseconds(1));
    bench.scheduler.run_while([&] { return !bench.phy_source.idle(); }, microseconds(40));
    bench.run_for(microseconds(1));

    const std::vector<ReceivedFrame>& got = bench.phy_sink.frames();
    checks.expect(got.size() == sent.size(), "every frame received", std::to_string(got.size()) + " frames");
    if (got.size() != sent.size()) return;

    bool preambles = true;
    for (const ReceivedFrame& frame : got) preambles = preambles && frame.preamble == 7 && frame.sfd;
    checks.expect(preambles, "preamble and SFD");
    checks.expect(got[0].fcs && got[0].frame == sent[0], "minimum frame intact");
    checks.expect(got[1].fcs && got[1].frame == sent[1], "frame after a 40-byte gap intact");
    checks.expect(got[5].fcs && got[5].frame == sent[5], "1518-byte frame intact");
    checks.expect(got[1].gap_before == 12 && got[2].gap_before == 40, "gaps measured",
                  std::to_string(got[1].gap_before) + " and " + std::to_string(got[2].gap_before) + " byte times");
    checks.expect(!got[2].fcs, "bad FCS detected");
    checks.expect(got[3].fcs && got[3].frame.size() < minimum_frame, "short frame seen as short",
                  std::to_string(got[3].frame.size()) + " bytes");
    checks.expect(got[4].error && !got[0].error, "RX_ER carried to the sink");
}

// ============================================================================
// DAC serializer against DAC model and scoreboard
// ============================================================================

struct DacRun {
    std::vector<DacSample> samples;
    std::vector<DacFraming> framing;
    uint64_t violations = 0;
    int64_t first_word = -1;
};

DacRun run_dac(LoopbackSettings settings) {
    Loopback device(settings);
    BenchConfig config;
    Bench bench(device, config);
    bench.run_until(settings.stream_start + static_cast<Time>(settings.stream.size() + 20) * 25000);
    return {bench.dac[0].samples(), bench.dac[0].framing(), bench.dac_setup_violations(0), device.first_word_counter};
}

void dac_tests(Checks& checks) {
    std::printf("dac\n");
    LoopbackSettings settings;
    settings.stream = random_stream(2000, 7);
    const size_t last = settings.stream.size() - 1;

    const DacRun good = run_dac(settings);
    const std::optional<uint64_t> origin = find_origin(good.samples, settings.stream, 0, 64);
    checks.expect(origin && static_cast<int64_t>(*origin) == good.first_word, "origin found at the first word",
                  origin ? std::to_string(*origin) + " against " + std::to_string(good.first_word) : "none");
    if (!origin) return;
    const Comparison exact = compare_stream(good.samples, settings.stream, *origin, 0, last);
    checks.expect(exact.exact(), "2000 samples word for word", exact.summary());
    checks.expect(good.violations == 0, "data stable at DAC clock edges");
    size_t framed = 0;
    for (const DacFraming& stretch : good.framing)
        if (stretch.last_counter >= *origin && stretch.first_counter <= *origin + 2 * last) ++framed;
    checks.expect(framed == 1, "one framing stretch over the stream");

    // Checkers on bad input
    settings.flip_sample = 777;
    const DacRun flipped = run_dac(settings);
    const Comparison one_bad = compare_stream(flipped.samples, settings.stream, *origin, 0, last);
    checks.expect(one_bad.mismatched == 1 && one_bad.first_bad == 777, "flipped word caught", one_bad.summary());

    settings.flip_sample = -1;
    settings.frame_delay_words = 1;
    const DacRun late = run_dac(settings);
    const Comparison swapped = compare_stream(late.samples, settings.stream, *origin, 0, last);
    const bool phase_moved = !late.framing.empty() && late.framing.back().phase != static_cast<int>(*origin & 1);
    checks.expect(!swapped.exact() && phase_moved, "frame pin one word late caught", swapped.summary());

    settings.frame_delay_words = 0;
    settings.dac_clock_from_sample = true;
    const DacRun aligned = run_dac(settings);
    checks.expect(aligned.violations > 0, "edge-aligned DAC clock caught",
                  std::to_string(aligned.violations) + " edges with moving data");
}

// ============================================================================
// ADC pairs against a capture in the loopback
// ============================================================================

void adc_tests(Checks& checks) {
    std::printf("adc\n");
    for (int frame_phase = 0; frame_phase < 2; ++frame_phase) {
        for (bool locked : {true, false}) {
            Loopback device({});
            BenchConfig config;
            config.adc_locked_to_reference = locked;
            config.adc_ppm = locked ? 0.0 : 10.0;
            config.adc_phase = 0.37;
            Bench bench(device, config);
            bench.adc.frame_phase = frame_phase;
            bench.adc.source = [](uint64_t index) { return static_cast<uint16_t>((index * 2654435761u) >> 7); };
            bench.run_until(microseconds(20));

            // The capture pairs the halves by the frame pin, so at frame phase 1
            // every word straddles two ADC words and none is framed
            const std::string label = std::string(locked ? "locked" : "+10 ppm") + " ADC clock, frame phase " +
                                      std::to_string(frame_phase);
            if (frame_phase == 0) {
                bool exact = device.adc_words.size() > 1500;
                for (size_t n = 0; exact && n < device.adc_words.size(); ++n) {
                                        const uint64_t offset = device.adc_words[0] == (bench.adc.source(0) & 0x3FFF) ? 0 : 1;
                    exact = device.adc_words[n] == (bench.adc.source(n + offset) & 0x3FFF);
                }
                // One cycle before the first launch can show no frame
                checks.expect(exact && device.adc_misframed <= 1, "words captured, " + label,
                              std::to_string(device.adc_words.size()) + " words");
            } else {
                checks.expect(device.adc_words.empty() && device.adc_misframed > 1500, "frame phase 1 seen, " + label);
            }
        }
    }
}

// ============================================================================
// Transmit-enable monitor
// ============================================================================

void enable_tests(Checks& checks) {
    std::printf("transmit enable\n");
    {
        Loopback device({});
        Bench bench(device, BenchConfig{});
        bench.stop_reference(microseconds(20), microseconds(60));
        bench.run_until(microseconds(40));
        const Time delay = bench.enables.mute_delay(microseconds(20));
        checks.expect(delay >= microseconds(1.5) && delay <= microseconds(1.55), "mute delay measured",
                      text("%.3f us", delay * 1e-6));
        checks.expect(!bench.enables.dropped_between(microseconds(2), microseconds(19.9)), "no drop before the fault");
    }
    {
        LoopbackSettings settings;
        settings.mute = false;
        Loopback device(settings);
        Bench bench(device, BenchConfig{});
        bench.stop_reference(microseconds(20), microseconds(60));
        bench.run_until(microseconds(40));
        checks.expect(bench.enables.mute_delay(microseconds(20)) == never, "missing mute caught");
    }
}

// ============================================================================
// Host against a C++ register responder
// ============================================================================

// Register responder, reads return the address inverted
class Responder : public Device {
public:
    std::string name() const override { return "responder"; }

    void evaluate(TopPins& pins, Time now) override {
        pins.phy_reset_n = pins.board_reset_n;
        if (pins.rgmii_rx_clock != last_rx_) {
            last_rx_ = pins.rgmii_rx_clock;
            sink_.sample(pins.rgmii_rx_clock, pins.rgmii_rx_data, pins.rgmii_rx_control, now);
            answer();
        }
        if (pins.sim_clk_eth != last_eth_) {
            last_eth_ = pins.sim_clk_eth;
            pins.rgmii_tx_clock = pins.sim_clk_eth;
            source_.launch(pins.sim_clk_eth, pins.rgmii_tx_data, pins.rgmii_tx_control);
        }
    }

    bool drop_responses = false;
    bool corrupt_responses = false;
    std::vector<SymbolBlock> blocks;

private:
    void answer() {
        for (; handled_ < sink_.frames().size(); ++handled_) {
            const ReceivedFrame& frame = sink_.frames()[handled_];
            Payload payload;
            if (!frame.fcs || !parse_payload(frame.body(), payload)) continue;
            if (payload.type == type_symbol_block) blocks.push_back(decode_block(payload));
            if (payload.type != type_register_request || drop_responses) continue;

            Bytes response = common_header(type_register_response, payload.sequence);
            const size_t count = payload.body.at(0);
            put8(response, static_cast<uint32_t>(count));
            put8(response, 0);
            for (size_t n = 0; n < count; ++n) {
                const size_t at = 2 + 8 * n;
                const uint8_t command = payload.body.at(at);
                const uint32_t address = get24(payload.body, at + 1);
                const bool outside = address >= 0x800000;
                put8(response, outside ? status_bus_error : status_done);
                put24(response, address);
                put32(response, command == command_read && !outside ? ~address : 0u);
            }
            Bytes reply = ethernet_frame(MacAddress{0x02, 0x00, 0x00, 0x00, 0x00, 0x10},
                                         MacAddress{0x02, 0x46, 0x4C, 0x54, 0x44, 0x00}, flagtail_ethertype, response);
            append_fcs(reply);
            if (corrupt_responses) reply[20] ^= 0x04;
            source_.queue(wire_frame(reply));
        }
    }

    static SymbolBlock decode_block(const Payload& payload) {
        SymbolBlock block;
        block.path = payload.body.at(0);
        block.carrier = payload.body.at(1);
        block.epoch = static_cast<uint16_t>(get16(payload.body, 2));
        block.stamp = get32(payload.body, 4);
        const size_t count = payload.body.at(8);
        for (size_t n = 0; n < count; ++n) block.dibits.push_back((payload.body.at(10 + n / 4) >> (6 - 2 * (n % 4))) & 3);
        return block;
    }

    RgmiiSink sink_;
    RgmiiSource source_;
    size_t handled_ = 0;
    uint8_t last_rx_ = 0;
    uint8_t last_eth_ = 0;
};

void host_tests(Checks& checks) {
    std::printf("host\n");
    {
        Responder device;
        BenchConfig config;
        config.eth_rx_ppm = 100.0;
        config.oscillator_ppm = -50.0;
        Bench bench(device, config);
        Host host(bench);
        bench.run_until(microseconds(2));

        const auto read = host.read(0x000010);
        checks.expect(read && read->status == status_done && read->data == ~0x000010u, "register read answered",
                      read ? "" : "no response");
        const auto write = host.write(0x000014, 0x12345678);
        checks.expect(write && write->status == status_done && write->data == 0, "register write answered");
        const auto outside = host.read(0x800000);
        checks.expect(outside && outside->status == status_bus_error, "error status returned");

        std::vector<RegisterOperation> batch;
        for (uint32_t n = 0; n < 20; ++n) batch.push_back({command_read, 0x100 + 4 * n, 0, 0});
        const auto answers = host.transact(batch);
        bool ordered = answers && answers->size() == batch.size();
        for (size_t n = 0; ordered && n < batch.size(); ++n) ordered = (*answers)[n].data == ~batch[n].address;
        checks.expect(ordered, "batch of 20 answered in order");

        std::vector<std::vector<RegisterOperation>> requests;
        for (uint32_t n = 0; n < 5; ++n) requests.push_back({{command_read, 0x40 + 4 * n, 0, 0}});
        const auto piped = host.pipeline(requests, SendOptions{});
        int matched = 0;
        for (uint32_t n = 0; n < piped.size(); ++n)
            if (piped[n] && (*piped[n])[0].data == ~(0x40 + 4 * n)) ++matched;
        checks.expect(matched == 5, "five requests back to back answered", std::to_string(matched) + " of 5");

        SymbolBlock block;
        block.path = 1;
        block.carrier = 5;
        block.epoch = 7;
        block.stamp = 0x01020304;
        for (int n = 0; n < 37; ++n) block.dibits.push_back(static_cast<uint8_t>((n * 7 + 1) & 3));
        host.send_block(block);
        host.send_block(block, SendOptions{true, true, minimum_gap});
        bench.scheduler.run_while([&] { return !bench.phy_source.idle(); }, bench.now() + microseconds(20));
        bench.run_for(microseconds(1));
        checks.expect(device.blocks.size() == 1 && device.blocks[0].dibits == block.dibits &&
                          device.blocks[0].stamp == block.stamp && device.blocks[0].carrier == 5,
                      "symbol block packed and decoded, bad FCS copy refused",
                      std::to_string(device.blocks.size()) + " blocks taken");
        checks.expect(host.bad_frames() == 0, "no bad response frames");
    }
    {
        Responder device;
        device.drop_responses = true;
        Bench bench(device, BenchConfig{});
        Host host(bench);
        bench.run_until(microseconds(2));
        const Time start = bench.now();
        checks.expect(!host.read(0x000010, microseconds(20)), "missing response caught");
        checks.expect(bench.now() - start <= microseconds(21), "wait bounded by its time-out");
    }
    {
        Responder device;
        device.corrupt_responses = true;
        Bench bench(device, BenchConfig{});
        Host host(bench);
        bench.run_until(microseconds(2));
        const bool answered = host.read(0x000010, microseconds(20)).has_value();
        checks.expect(!answered && host.bad_frames() == 1, "corrupt response caught",
                      std::to_string(host.bad_frames()) + " bad frames");
    }
}

}  // namespace

int main() {
    Checks checks;
    clock_tests(checks);
    rgmii_tests(checks);
    dac_tests(checks);
    adc_tests(checks);
    enable_tests(checks);
    host_tests(checks);
    std::printf("%d passed, %d failed\n", checks.passed(), checks.failed());
    return checks.failed() == 0 ? 0 : 1;
}
