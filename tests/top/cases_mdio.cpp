// ============================================================================
// cases_mdio.cpp
// MDIO master against a clause 22 PHY model
// ============================================================================
#include <cstdio>

#include "cases.hpp"
#include "registers.hpp"

namespace tb {

namespace {

// ----------------------------------------------------------------------------
// MDIO master registers
// ----------------------------------------------------------------------------
using registers::mdio_address;
using registers::mdio_command;
using registers::mdio_read_data;
using registers::mdio_status;
using registers::mdio_unlisted;
using registers::mdio_write_data;
using registers::phy_control;

constexpr uint32_t status_busy = 1u << 0;
constexpr uint32_t status_turnaround_error = 1u << 1;
constexpr uint32_t command_read_frame = 1;
constexpr uint32_t command_write_frame = 0;

// 24 clk_ctl cycles per bit, 65 bits per frame
constexpr Time bit_period = nanoseconds(480);
constexpr uint64_t frame_bits = 65;

uint32_t frame_address(int phy, int reg) { return static_cast<uint32_t>(phy) | (static_cast<uint32_t>(reg) << 8); }

// Status once busy has fallen, polled every 2 us
std::optional<uint32_t> wait_idle(Rig& rig, Time limit, Time* busy_for = nullptr) {
    const Time start = rig.bench.now();
    const Time end = start + limit;
    while (rig.bench.now() < end) {
        const auto status = rig.host.read(mdio_status);
        if (status && status->status == status_done && !(status->data & status_busy)) {
            if (busy_for) *busy_for = rig.bench.now() - start;
            return status->data;
        }
        rig.bench.run_for(microseconds(2));
    }
    return std::nullopt;
}

// One frame: address, data for a write, command; the status after it
std::optional<uint32_t> frame(Rig& rig, Checks& checks, bool read, int phy, int reg, uint16_t data,
                              const std::string& label) {
    std::vector<RegisterOperation> operations = {{command_write, mdio_address, frame_address(phy, reg), 0}};
    if (!read) operations.push_back({command_write, mdio_write_data, data, 0});
    operations.push_back({command_write, mdio_command, read ? command_read_frame : command_write_frame, 0});
    const auto answers = rig.host.transact(operations);
    bool accepted = answers.has_value();
    for (size_t n = 0; accepted && n < answers->size(); ++n) accepted = (*answers)[n].status == status_done;
    if (!checks.expect(accepted, label + " started")) return std::nullopt;
    const auto status = wait_idle(rig, microseconds(80));
    checks.expect(status.has_value(), label + " ended", status ? hex(*status) : "still busy");
    return status;
}

bool timing_good(const Bench::MdioTiming& timing, std::string& detail) {
    auto ns = [](Time time) { return time == never ? std::string("none") : std::to_string(time / 1000) + " ns"; };
    detail = "period " + ns(timing.min_period) + " to " + ns(timing.max_period) + ", high " + ns(timing.min_high) +
             ", low " + ns(timing.min_low) + ", setup " + ns(timing.min_setup) + ", hold " + ns(timing.min_hold);
    return timing.min_period != never && timing.min_period >= nanoseconds(400) &&
           timing.min_period >= bit_period - nanoseconds(1) && timing.max_period <= bit_period + nanoseconds(1) &&
           timing.min_high >= nanoseconds(160) && timing.min_low >= nanoseconds(160) &&
           timing.min_setup >= nanoseconds(10) && timing.min_hold >= nanoseconds(10);
}

// ============================================================================
// Frames, registers and timing
// ============================================================================

void mdio_frames(Checks& checks, const RunOptions&) {
    // The RGMII side of the PHY model keeps its link while phy_reset_n is low,
    // so that the host can reach the registers with the PHY held; its
    // management side still obeys the pin
    BenchConfig config;
    config.phy_waits_for_reset = false;
    Rig rig(config);
    Bench& bench = rig.bench;
    if (!bring_up(rig, checks)) return;
    bench.mdio_timing = Bench::MdioTiming{};

    const auto reset = rig.host.transact({{command_read, mdio_address, 0, 0}, {command_read, mdio_write_data, 0, 0},
                                          {command_read, mdio_read_data, 0, 0}, {command_read, mdio_status, 0, 0}});
    bool zero = reset.has_value();
    for (size_t n = 0; zero && n < reset->size(); ++n) zero = (*reset)[n].status == status_done && (*reset)[n].data == 0;
    checks.expect(zero, "registers at their reset values");
    checks.expect(!bench.pins.mdio_clock && bench.mdio_timing.rising_edges == 0, "mdio_clock low with no frame");

    // Write frame, with the refused and allowed accesses while it runs
    const uint64_t edges_before = bench.mdio_timing.rising_edges;
    const auto started = rig.host.transact({{command_write, mdio_address, frame_address(1, 4), 0},
                                            {command_write, mdio_write_data, 0x1DE1, 0},
                                            {command_write, mdio_command, command_write_frame, 0},
                                            {command_read, mdio_status, 0, 0},
                                            {command_write, mdio_address, frame_address(1, 9), 0},
                                            {command_write, mdio_write_data, 0x0BAD, 0},
                                            {command_write, mdio_command, command_read_frame, 0},
                                            {command_read, mdio_address, 0, 0},
                                            {command_read, mdio_write_data, 0, 0}});
    if (!checks.expect(started.has_value(), "write frame started")) return;
    const auto& answers = *started;
    checks.expect(answers[2].status == status_done && (answers[3].data & status_busy), "busy after the command",
                  hex(answers[3].data));
    checks.expect(answers[4].status != status_done && answers[5].status != status_done && answers[6].status != status_done,
                  "address, write_data and command refused while busy");
    checks.expect(answers[7].data == frame_address(1, 4) && answers[8].data == 0x1DE1,
                  "address and write_data readable while busy, unchanged",
                  hex(answers[7].data) + ", " + hex(answers[8].data));
    const auto written = wait_idle(rig, microseconds(80));
    checks.expect(written && !(*written & status_turnaround_error), "write frame ended without a turnaround error",
                  written ? hex(*written) : "still busy");
    const MdioFrame* seen = bench.mdio.frames.empty() ? nullptr : &bench.mdio.frames.back();
    checks.expect(bench.mdio.frames.size() == 1 && seen && !seen->read && seen->phy == 1 && seen->reg == 4 &&
                      seen->data == 0x1DE1 && seen->turnaround_ok && seen->complete && seen->preamble == 64,
                  "PHY received one write of 0x1DE1 to register 4 of PHY 1 after 64 ones, turnaround 10",
                  seen ? "preamble " + std::to_string(seen->preamble) + ", data " + hex(seen->data) : "no frame");
    checks.expect(bench.mdio.registers[4] == 0x1DE1, "PHY register 4 written");
    checks.expect(bench.mdio_timing.rising_edges - edges_before == 32 + frame_bits,
                  "first frame after the board reset takes 32 released periods and 65 frame periods",
                  std::to_string(bench.mdio_timing.rising_edges - edges_before) + " rising edges");
    const uint64_t edges_second = bench.mdio_timing.rising_edges;

    // Read frames
    const auto read_back = frame(rig, checks, true, 1, 4, 0, "read of register 4");
    checks.expect(bench.mdio_timing.rising_edges - edges_second == frame_bits, "next frame takes 65 periods",
                  std::to_string(bench.mdio_timing.rising_edges - edges_second) + " rising edges");
    const auto value = must_read(rig, checks, mdio_read_data);
    checks.expect(read_back && !(*read_back & status_turnaround_error) && value && value->data == 0x1DE1,
                  "register 4 read back", value ? hex(value->data) : "");
    frame(rig, checks, true, 1, 2, 0, "read of register 2");
    const auto identifier = must_read(rig, checks, mdio_read_data);
    checks.expect(identifier && identifier->data == 0x0141, "PHY identifier read", identifier ? hex(identifier->data) : "");
    checks.expect(!bench.mdio.frames.empty() && bench.mdio.frames.back().read && bench.mdio.frames.back().answered,
                  "PHY answered the read");

    // No PHY at address 5
    const auto absent = frame(rig, checks, true, 5, 2, 0, "read of absent PHY 5");
    const auto idle_line = must_read(rig, checks, mdio_read_data);
    checks.expect(absent && (*absent & status_turnaround_error) && idle_line && idle_line->data == 0xFFFF,
                  "absent PHY reports a turnaround error and reads all ones",
                  (absent ? hex(*absent) : "") + ", " + (idle_line ? hex(idle_line->data) : ""));
    const auto cleared = frame(rig, checks, true, 1, 3, 0, "read of register 3");
    const auto second_identifier = must_read(rig, checks, mdio_read_data);
    checks.expect(cleared && !(*cleared & status_turnaround_error) && second_identifier &&
                      second_identifier->data == 0x0DD1,
                  "next frame clears the turnaround error", second_identifier ? hex(second_identifier->data) : "");
    const auto after_write = frame(rig, checks, false, 1, 0, 0x9140, "write of register 0");
    checks.expect(after_write && !(*after_write & status_turnaround_error) && bench.mdio.registers[0] == 0x9140,
                  "write frame leaves the turnaround bit at 0");

    // Accesses refused at any time
    const auto refused = rig.host.transact({{command_read, mdio_command, 0, 0}, {command_write, mdio_read_data, 1, 0},
                                            {command_write, mdio_status, 1, 0}, {command_read, mdio_unlisted, 0, 0},
                                            {command_write, mdio_unlisted, 1, 0}, {command_read, mdio_read_data, 0, 0}});
    bool errors = refused.has_value();
    for (size_t n = 0; errors && n < 5; ++n) errors = (*refused)[n].status != status_done;
    checks.expect(errors && (*refused)[3].data == 0, "command read, read_data and status writes, unlisted address refused");
    checks.expect(refused && (*refused)[5].data == 0x0DD1, "read_data unchanged by the refused write",
                  refused ? hex((*refused)[5].data) : "");

    // PHY held in reset answers nothing
    must_write(rig, checks, phy_control, 1);
    bench.run_for(microseconds(1));
    const auto held = frame(rig, checks, true, 1, 2, 0, "read with the PHY in reset");
    checks.expect(!bench.pins.phy_reset_n && held && (*held & status_turnaround_error),
                  "read with phy_reset_n low reports a turnaround error", held ? hex(*held) : "");
    must_write(rig, checks, phy_control, 0);
    bench.run_for(microseconds(2));
    const auto running = frame(rig, checks, true, 1, 2, 0, "read after the PHY reset");
    const auto after_reset = must_read(rig, checks, mdio_read_data);
    checks.expect(running && !(*running & status_turnaround_error) && after_reset && after_reset->data == 0x0141,
                  "PHY answers again after its reset");

    // Line and clock
    std::string detail;
    checks.expect(timing_good(bench.mdio_timing, detail), "clock at 480 ns, setup and hold of at least 10 ns", detail);
    checks.expect(bench.mdio_timing.contention == 0, "master and PHY never drive together",
                  std::to_string(bench.mdio_timing.contention) + " evaluations");
    checks.expect(bench.mdio_timing.rising_edges == 32 + frame_bits * 8 && !bench.pins.mdio_clock,
                  "clock runs only inside the eight frames and the released periods before the first",
                  std::to_string(bench.mdio_timing.rising_edges) + " rising edges");
}

CaseRegistration mdio_frames_case({"top_mdio_frames", "clause 22 frames against a PHY model", true, mdio_frames});

// ============================================================================
// Frame cut by reset_ctl
// ============================================================================

// A read of register 2 cut in its data bits by the timed clk_ctl reset, then
// a read of register 3 with the 32 released periods before it
void mdio_ctl_reset(Checks& checks, const RunOptions&) {
    Rig rig(BenchConfig{});
    Bench& bench = rig.bench;
    if (!bring_up(rig, checks)) return;

    frame(rig, checks, true, 1, 4, 0, "first read after the board reset");
    const size_t frames_before = bench.mdio.frames.size();

    const size_t control = bench.control_releases().size();
    const auto started = rig.host.transact({{command_write, mdio_address, frame_address(1, 2), 0},
                                            {command_write, mdio_command, command_read_frame, 0},
                                            {command_write, registers::reset_hold, registers::hold_ctl, 0}});
    checks.expect(started && (*started)[1].status == status_done && (*started)[2].status == status_done,
                  "read started and clk_ctl reset requested");

    const bool asserted = bench.scheduler.run_while([&] { return !bench.device.probe().reset_ctl; },
                                                    bench.now() + microseconds(30));
    if (!checks.expect(asserted, "reset_ctl asserted", microseconds_text(bench.now()))) return;
    const size_t cut_frame = bench.mdio.frames.size() - 1;
    checks.expect(bench.mdio.frames.size() == frames_before + 1 && !bench.mdio.frames.back().complete &&
                      bench.mdio.frames.back().read,
                  "reset falls inside the read frame", std::to_string(bench.mdio.frames.size() - frames_before) + " new frames");
    const uint64_t edges = bench.mdio_timing.rising_edges;
    bench.run_for(nanoseconds(40));
    bool quiet = true;
    bench.scheduler.run_while(
        [&] {
            quiet = quiet && !bench.pins.mdio_clock && !bench.pins.mdio_data_enable;
            return bench.device.probe().reset_ctl;
        },
        bench.now() + microseconds(5));
    checks.expect(quiet && bench.mdio_timing.rising_edges == edges, "clock low and line released during the reset");
    bench.run_for(nanoseconds(100));
    if (!checks.expect(bench.control_releases().size() == control + 1, "one release of reset_ctl")) return;
    bench.run_for(microseconds(1));

    const auto after = rig.host.transact({{command_read, mdio_status, 0, 0}, {command_read, mdio_read_data, 0, 0},
                                          {command_read, mdio_address, 0, 0}});
    checks.expect(after && (*after)[0].data == 0 && (*after)[1].data == 0 && (*after)[2].data == 0,
                  "registers at reset values after the release, busy 0, read data lost");

    // First frame after the release: 32 released periods, then the frame
    const uint64_t before_frame = bench.mdio_timing.rising_edges;
    const auto answers = rig.host.transact({{command_write, mdio_address, frame_address(1, 3), 0},
                                            {command_write, mdio_command, command_read_frame, 0}});
    checks.expect(answers && (*answers)[1].status == status_done, "first read after the release started");
    Time busy_for = 0;
    const auto status = wait_idle(rig, microseconds(80), &busy_for);
    const auto value = must_read(rig, checks, mdio_read_data);
    checks.expect(status && !(*status & status_turnaround_error) && value && value->data == 0x0DD1,
                  "first read after the release answers register 3", value ? hex(value->data) : "");
    checks.expect(busy_for >= microseconds(44) && busy_for <= microseconds(50), "first frame busy for about 46.6 us",
                  microseconds_text(busy_for) + " polled every 2 us");
    checks.expect(bench.mdio_timing.rising_edges - before_frame == 32 + frame_bits, "32 released periods before the frame",
                  std::to_string(bench.mdio_timing.rising_edges - before_frame) + " rising edges");
    checks.expect(bench.mdio.frames.size() >= cut_frame + 2 && bench.mdio.frames[cut_frame].complete &&
                      bench.mdio.frames.back().reg == 3 &&
                      bench.mdio.frames.back().preamble >= 32,
                  "PHY ended the cut frame before the new start code",
                  std::to_string(bench.mdio.frames.size()) + " frames, last preamble " +
                      (bench.mdio.frames.empty() ? "" : std::to_string(bench.mdio.frames.back().preamble)));
    checks.expect(bench.mdio_timing.contention == 0, "master and PHY never drive together",
                  std::to_string(bench.mdio_timing.contention) + " evaluations");

    // Later frames have no released periods
    const uint64_t before_second = bench.mdio_timing.rising_edges;
    frame(rig, checks, true, 1, 2, 0, "second read after the release");
    checks.expect(bench.mdio_timing.rising_edges - before_second == frame_bits, "later frames take 65 periods",
                  std::to_string(bench.mdio_timing.rising_edges - before_second) + " rising edges");
}

CaseRegistration mdio_ctl_reset_case({"top_mdio_ctl_reset", "MDIO frame cut by the timed clk_ctl reset", true,
                                      mdio_ctl_reset});

}  // namespace

}  // namespace tb
