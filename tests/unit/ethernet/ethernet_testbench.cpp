// ============================================================================
// ethernet_testbench.cpp
// Unit testbench of the Ethernet subsystem and carrier FIFOs
// ============================================================================
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vethernet_subsystem.h"
#include "flagtail/carrier_fifo.hpp"
#include "flagtail/frames.hpp"

using namespace flagtail;

// ============================================================================
// Settings
// ============================================================================

// Time unit 0.1 ps. The receive clock runs 100 ppm fast, clk_ctl 50 ppm slow.
constexpr uint64_t half_eth     = 40000;
constexpr uint64_t half_eth_rx  = 39996;
constexpr uint64_t half_sample  = 62500;
constexpr uint64_t half_ctl     = 100005;
constexpr uint64_t units_per_ns = 10000;

// Symbol ticks come every 256 clk_sample cycles instead of 4444 to keep the
// run short. The FIFO only needs them far apart compared with a block write.
constexpr uint32_t tick_period  = 256;

// Ticks that may pass between the end of a frame on the pins and the
// writer's decision; blocks are generated so that their verdict holds over it
constexpr uint32_t slack        = 16;

constexpr MacAddress host_mac   = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};

// Addresses served by the bus model
constexpr uint32_t memory_limit = 0x0F0000;
constexpr uint32_t slow_address = 0x000F00;

// ============================================================================
// Checks
// ============================================================================

static int failures = 0;
static int passes   = 0;

static void check(bool condition, const std::string& name) {
    std::printf("%-66s %s\n", name.c_str(), condition ? "pass" : "FAIL");
    if (condition)
        ++passes;
    else
        ++failures;
}

// ============================================================================
// Bench
// ============================================================================

struct RxByte {
    uint8_t data;
    bool    valid;
    bool    error;
};

struct PortRequest {
    bool     write   = false;
    uint32_t address = 0;
    uint32_t data    = 0;
};

struct PortResult {
    bool     done  = false;
    uint32_t data  = 0;
    bool     error = false;
};

struct PendingBlock {
    uint64_t    end_byte;
    SymbolBlock block;
    bool        apply;
};

class Bench {
public:
    Bench() {
        context = new VerilatedContext;
        dut = new Vethernet_subsystem{context};
        dut->reset_phy = 1;
        dut->reset_eth = 1;
        dut->reset_eth_rx = 1;
        dut->reset_sample = 1;
        dut->reset_ctl = 1;
        dut->sample_epoch = epoch;
        dut->eval();
        run_ns(200);
        dut->reset_phy = 0;
        dut->reset_eth = 0;
        dut->reset_eth_rx = 0;
        dut->reset_ctl = 0;
        release_sample();
    }

    ~Bench() {
        dut->final();
        delete dut;
        delete context;
    }

    Vethernet_subsystem* dut;
    VerilatedContext*    context;
    uint64_t             now = 0;

    // ------------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------------

    struct Clock {
        uint64_t half;
        uint64_t next;
        bool     level = false;
    };

    Clock eth{half_eth, 0}, rx{half_eth_rx, 13000}, sample{half_sample, 7000}, ctl{half_ctl, 3000};

    void step() {
        Clock* clocks[4] = {&eth, &rx, &sample, &ctl};
        Clock* first = clocks[0];
        for (Clock* clock : clocks)
            if (clock->next < first->next) first = clock;
        now = first->next;
        first->next += first->half;
        first->level = !first->level;
        if (first == &rx) edge_rx(first->level);
        if (first == &eth) edge_eth(first->level);
        if (first == &sample) edge_sample(first->level);
        if (first == &ctl) edge_ctl(first->level);
    }

    void run_until(uint64_t time) {
        while (now < time) step();
    }

    void run_ns(uint64_t ns) { run_until(now + ns * units_per_ns); }

    bool wait_for(const std::function<bool()>& done, uint64_t limit_ns) {
        const uint64_t limit = now + limit_ns * units_per_ns;
        while (!done() && now < limit) step();
        return done();
    }

    // ------------------------------------------------------------------------
    // RGMII receive pins
    // ------------------------------------------------------------------------

    std::deque<RxByte> rx_queue;
    RxByte             rx_current{0, false, false};
    uint64_t           rx_sent = 0;
    uint64_t           rx_queued = 0;
    std::deque<PendingBlock> pending_blocks;

    void edge_rx(bool rising) {
        if (rising) {
            if (!rx_queue.empty()) {
                rx_current = rx_queue.front();
                rx_queue.pop_front();
                ++rx_sent;
                settle_blocks();
            } else {
                rx_current = RxByte{0, false, false};
            }
            dut->rgmii_rx_data = rx_current.data & 0xF;
            dut->rgmii_rx_control = rx_current.valid;
        } else {
            dut->rgmii_rx_data = rx_current.data >> 4;
            dut->rgmii_rx_control = rx_current.valid ^ rx_current.error;
        }
        dut->clk_eth_rx = rising;
        dut->eval();
    }

    void queue_frame(const Bytes& frame, int error_at = -1, size_t gap = 12) {
        Bytes wire = with_preamble(frame);
        for (size_t n = 0; n < wire.size(); ++n)
            rx_queue.push_back(RxByte{wire[n], true, int(n) == error_at});
        for (size_t n = 0; n < gap; ++n) rx_queue.push_back(RxByte{0, false, false});
        rx_queued += wire.size() + gap;
    }

    void wait_rx_idle() {
        wait_for([&] { return rx_queue.empty(); }, 1000000);
    }

    // ------------------------------------------------------------------------
    // RGMII transmit pins
    // ------------------------------------------------------------------------

    std::vector<Bytes> tx_frames;
    Bytes              tx_wire;
    bool               tx_enable = false;
    uint8_t            tx_low = 0;

    void edge_eth(bool rising) {
        dut->clk_eth = rising;
        dut->eval();
        if (rising) {
            tx_enable = dut->rgmii_tx_control;
            tx_low = dut->rgmii_tx_data;
        } else {
            if (tx_enable) {
                tx_wire.push_back(uint8_t(dut->rgmii_tx_data << 4 | tx_low));
            } else if (!tx_wire.empty()) {
                tx_frames.push_back(tx_wire);
                tx_wire.clear();
            }
        }
    }

    // ------------------------------------------------------------------------
    // Timebase and FIFO comparison
    // ------------------------------------------------------------------------

    CarrierFifo model;
    uint16_t    epoch = 1;
    bool        timebase_running = false;
    bool        ticks_paused = false;
    uint32_t    symbol_count = 0;
    uint32_t    tick_timer = 0;
    uint32_t    first_tick = 100;
    uint64_t    sample_edges = 0;
    uint64_t    ticks = 0;
    uint64_t    compared = 0;
    uint64_t    mismatches = 0;
    uint64_t    latency_misses = 0;
    std::deque<std::pair<uint64_t, TickSymbols>> expected;

    void release_sample() {
        timebase_running = true;
        symbol_count = 0;
        tick_timer = 0;
        dut->reset_sample = 0;
    }

    void edge_sample(bool rising) {
        dut->clk_sample = rising;
        dut->eval();
        if (!rising) return;
        ++sample_edges;

        // Outputs of this edge
        if (dut->symbol_valid) {
            if (expected.empty() || expected.front().first != sample_edges) {
                ++latency_misses;
                if (latency_misses < 5)
                    std::printf("  symbol_valid at edge %llu without an expected tick\n",
                                (unsigned long long)sample_edges);
            } else {
                compare(expected.front().second);
                expected.pop_front();
            }
        }
        while (!expected.empty() && expected.front().first < sample_edges) {
            ++latency_misses;
            expected.pop_front();
        }

        // Inputs for the next cycle
        if (dut->symbol_tick) ++symbol_count;
        dut->symbol_tick = 0;
        if (timebase_running && !dut->reset_sample) {
            ++tick_timer;
            if (!ticks_paused && tick_timer >= first_tick && (tick_timer - first_tick) % tick_period == 0) {
                dut->symbol_tick = 1;
                expected.emplace_back(sample_edges + carrier_fifo_read_latency, model.read(symbol_count));
                ++ticks;
            }
        }
        dut->symbol_count = symbol_count;
        dut->eval();
    }

    void compare(const TickSymbols& symbols) {
        ++compared;
        bool same = true;
        for (int path = 0; path < 2; ++path) {
            for (int carrier = 0; carrier < 8; ++carrier) {
                const bool present = (dut->symbol_present >> (8 * path + carrier)) & 1;
                const unsigned dibit = (dut->symbol_dibit >> (2 * (8 * path + carrier))) & 3;
                same = same && present == symbols.present[path][carrier] &&
                       dibit == symbols.dibit[path][carrier];
            }
        }
        if (!same) {
            ++mismatches;
            if (mismatches < 5) {
                unsigned model_present = 0;
                for (int k = 0; k < 16; ++k)
                    model_present |= unsigned(symbols.present[k / 8][k % 8]) << k;
                std::printf("  count %u: present RTL %04x model %04x, dibits RTL %08x\n",
                            symbol_count, (unsigned)dut->symbol_present, model_present,
                            (unsigned)dut->symbol_dibit);
            }
        }
    }

    // Position as the writer will see it: the stamp of the next symbol to read
    uint32_t position() const { return symbol_count + (dut->symbol_tick ? 1 : 0); }

    void settle_blocks() {
        while (!pending_blocks.empty() && pending_blocks.front().end_byte <= rx_sent) {
            PendingBlock& pending = pending_blocks.front();
            if (pending.apply) {
                const uint32_t seen = position();
                const BlockVerdict verdict = model.write(pending.block, seen, epoch);
                if (!ticks_paused &&
                    CarrierFifo::classify(pending.block, seen + slack, epoch) != verdict)
                    ++generator_misses;
            }
            pending_blocks.pop_front();
        }
    }

    uint64_t generator_misses = 0;

    void queue_block(const SymbolBlock& block, bool apply = true, uint16_t sequence = 0) {
        Bytes frame = ethernet_frame(mac_default, host_mac, ethertype_flagtail,
                                     symbol_block_payload(block, sequence));
        queue_frame(frame);
        pending_blocks.push_back(PendingBlock{rx_queued - 12, block, apply});
    }

    // ------------------------------------------------------------------------
    // Register bus model and slave ports (clk_ctl)
    // ------------------------------------------------------------------------

    enum class BusState { Idle, Memory, Port, Direct };

    std::map<uint32_t, uint32_t> memory;
    BusState    bus_state = BusState::Idle;
    PortRequest bus_request;
    int         bus_delay = 0;
    bool        port_is_fifo = false;
    bool        port_accepted = false;
    bool        mac_ready_before = false;
    bool        fifo_ready_before = false;
    uint64_t    bus_requests = 0;

    // A direct request from the testbench on one slave port
    bool        direct_pending = false;
    bool        direct_to_fifo = false;
    PortRequest direct_request;
    PortResult  direct_result;

    static bool is_mac(uint32_t address) { return address >= 0x001000 && address < 0x001100; }

    static bool is_fifo(uint32_t address) {
        const uint32_t block = address & 0xFF0000;
        const uint32_t offset = address & 0xFFFF;
        return (block == 0x010000 || block == 0x020000) && offset >= 0x0100 && offset < 0x0400;
    }

    void drive_port(bool fifo, bool valid, const PortRequest& request) {
        if (fifo) {
            dut->fifo_request_valid = valid;
            dut->fifo_request_write = request.write;
            dut->fifo_request_address = request.address;
            dut->fifo_request_data = request.data;
        } else {
            dut->mac_request_valid = valid;
            dut->mac_request_write = request.write;
            dut->mac_request_address = request.address;
            dut->mac_request_data = request.data;
        }
    }

    void edge_ctl(bool rising) {
        if (rising) {
            mac_ready_before = dut->mac_request_ready;
            fifo_ready_before = dut->fifo_request_ready;
        }
        dut->clk_ctl = rising;
        dut->eval();
        if (!rising) return;

        dut->bridge_request_ready = 0;
        dut->bridge_response_valid = 0;

        if (dut->reset_ctl) {
            bus_state = BusState::Idle;
            drive_port(false, false, PortRequest{});
            drive_port(true, false, PortRequest{});
            dut->sample_epoch = epoch;
            dut->eval();
            return;
        }

        const bool mac_response = dut->mac_response_valid;
        const bool fifo_response = dut->fifo_response_valid;

        switch (bus_state) {
        case BusState::Idle:
            if (direct_pending) {
                direct_pending = false;
                bus_state = BusState::Direct;
                port_is_fifo = direct_to_fifo;
                port_accepted = false;
                drive_port(port_is_fifo, true, direct_request);
            } else if (dut->bridge_request_valid) {
                ++bus_requests;
                bus_request = PortRequest{bool(dut->bridge_request_write),
                                          uint32_t(dut->bridge_request_address),
                                          uint32_t(dut->bridge_request_data)};
                dut->bridge_request_ready = 1;
                if (is_mac(bus_request.address) || is_fifo(bus_request.address)) {
                    bus_state = BusState::Port;
                    port_is_fifo = is_fifo(bus_request.address);
                    port_accepted = false;
                    drive_port(port_is_fifo, true, bus_request);
                } else {
                    bus_state = BusState::Memory;
                    bus_delay = bus_request.address == slow_address ? 4000 : 3;
                }
            }
            break;

        case BusState::Memory:
            if (--bus_delay == 0) {
                const bool error = bus_request.address >= memory_limit;
                dut->bridge_response_valid = 1;
                dut->bridge_response_error = error;
                dut->bridge_response_data = 0;
                if (!error) {
                    if (bus_request.write)
                        memory[bus_request.address] = bus_request.data;
                    else
                        dut->bridge_response_data = memory[bus_request.address];
                }
                bus_state = BusState::Idle;
            }
            break;

        case BusState::Port:
        case BusState::Direct: {
            const bool ready = port_is_fifo ? fifo_ready_before : mac_ready_before;
            if (!port_accepted && ready) {
                port_accepted = true;
                drive_port(port_is_fifo, false, PortRequest{});
            }
            const bool response = port_is_fifo ? fifo_response : mac_response;
            if (response) {
                const uint32_t data = port_is_fifo ? dut->fifo_response_data : dut->mac_response_data;
                const bool error = port_is_fifo ? dut->fifo_response_error : dut->mac_response_error;
                if (bus_state == BusState::Port) {
                    dut->bridge_response_valid = 1;
                    dut->bridge_response_data = data;
                    dut->bridge_response_error = error;
                } else {
                    direct_result = PortResult{true, data, error};
                }
                bus_state = BusState::Idle;
            }
            break;
        }
        }

        dut->sample_epoch = epoch;
        dut->eval();
    }

    PortResult direct(bool fifo, const PortRequest& request) {
        direct_result = PortResult{};
        direct_pending = true;
        direct_to_fifo = fifo;
        direct_request = request;
        wait_for([&] { return direct_result.done; }, 200000);
        return direct_result;
    }

    // ------------------------------------------------------------------------
    // Register requests over Ethernet
    // ------------------------------------------------------------------------

    uint16_t sequence = 100;

    bool transact(const std::vector<RegisterOperation>& operations,
                  std::vector<RegisterOperation>& results, uint64_t limit_ns = 200000) {
        const size_t before = tx_frames.size();
        const uint16_t sent = ++sequence;
        queue_frame(ethernet_frame(mac_default, host_mac, ethertype_flagtail,
                                   register_request_payload(operations, sent)));
        if (!wait_for([&] { return tx_frames.size() > before; }, limit_ns)) return false;
        const Bytes wire = tx_frames[before];
        if (wire.size() < 8 + 64) return false;
        Bytes frame(wire.begin() + 8, wire.end());
        uint16_t echoed = 0;
        if (!parse_register_response(frame, echoed, results)) return false;
        return echoed == sent && Bytes(frame.begin(), frame.begin() + 6) ==
                                     Bytes(host_mac.begin(), host_mac.end());
    }

    uint32_t read_register(uint32_t address, bool* ok = nullptr) {
        std::vector<RegisterOperation> results;
        const bool done = transact({RegisterOperation{command_read, address, 0, 0}}, results);
        const bool good = done && results.size() == 1 && results[0].status == status_done;
        if (ok) *ok = good;
        return good ? results[0].data : 0xDEADBEEF;
    }
};

// ============================================================================
// Scenarios
// ============================================================================

static Bytes raw_frame(const Bytes& body_without_fcs) {
    Bytes frame = body_without_fcs;
    const uint32_t fcs = crc32(frame.data(), frame.size());
    for (int n = 0; n < 4; ++n) frame.push_back(uint8_t(fcs >> (8 * n)));
    return frame;
}

static Bytes header_bytes(const MacAddress& destination, uint16_t ethertype) {
    Bytes out(destination.begin(), destination.end());
    out.insert(out.end(), host_mac.begin(), host_mac.end());
    out.push_back(uint8_t(ethertype >> 8));
    out.push_back(uint8_t(ethertype));
    return out;
}

static uint32_t mac_counter(Bench& bench, int index) {
    return bench.read_register(0x001040 + 4 * index);
}

static void scenario_mac(Bench& bench) {
    std::printf("-- MAC receive and transmit\n");

    // Register write then read back through the bus model
    std::vector<RegisterOperation> results;
    bool done = bench.transact({{command_write, 0x000100, 0xCAFEF00D, 0},
                                {command_read, 0x000100, 0, 0},
                                {command_read, 0x001000, 0, 0},
                                {command_read, 0x001004, 0, 0}},
                               results);
    check(done && results.size() == 4, "register request answered to the requester");
    check(done && results[0].status == status_done && results[1].data == 0xCAFEF00D,
          "write then read of one address");
    check(done && results[2].data == 0x0246 && results[3].data == 0x4C544400,
          "MAC address register reads the default");

    // Error statuses
    done = bench.transact({{command_read, 0x0F0000, 0, 0},
                           {0x07, 0x000104, 0, 0},
                           {command_write, 0x000102, 1, 0},
                           {command_write, 0x001040, 5, 0}},
                          results);
    check(done && results[0].status == status_bus_error, "unmapped address gives a bus error");
    check(done && results[1].status == status_bad_command, "unknown command refused");
    check(done && results[2].status == status_bad_command, "unaligned address refused");
    check(done && results[3].status == status_bus_error, "write to a counter gives a bus error");

    // Frames that must be refused
    const uint32_t good_before = mac_counter(bench, 0);
    const size_t frames_before = bench.tx_frames.size();
    const uint64_t bus_before = bench.bus_requests;
    Bytes request = ethernet_frame(mac_default, host_mac, ethertype_flagtail,
                                   register_request_payload({{command_write, 0x000200, 1, 0}}, 7));
    Bytes bad_fcs = request;
    bad_fcs[30] ^= 0x01;
    bench.queue_frame(bad_fcs);

    Bytes runt = raw_frame(Bytes(request.begin(), request.begin() + 40));
    bench.queue_frame(runt);

    Bytes oversize_body = header_bytes(mac_default, ethertype_flagtail);
    oversize_body.resize(1520, 0x5A);
    bench.queue_frame(raw_frame(oversize_body));

    bench.queue_frame(request, 40);

    Bytes other_mac = request;
    other_mac[5] = 0x01;
    bench.queue_frame(raw_frame(Bytes(other_mac.begin(), other_mac.end() - 4)));

    Bytes other_type = request;
    other_type[13] = 0x00;
    bench.queue_frame(raw_frame(Bytes(other_type.begin(), other_type.end() - 4)));

    Bytes bad_version = request;
    bad_version[15] = 2;
    bench.queue_frame(raw_frame(Bytes(bad_version.begin(), bad_version.end() - 4)));

    Bytes no_operations = ethernet_frame(mac_default, host_mac, ethertype_flagtail,
                                         register_request_payload({}, 8));
    bench.queue_frame(no_operations);
    bench.wait_rx_idle();
    bench.run_ns(20000);

    check(bench.tx_frames.size() == frames_before && bench.bus_requests == bus_before,
          "refused frames cause no bus access and no response");

    std::vector<uint32_t> counters;
    for (int index = 0; index < 11; ++index) counters.push_back(mac_counter(bench, index));
    // Reads above are frames themselves: each adds one good frame and one request
    check(counters[1] == 1, "FCS error counted");
    check(counters[2] == 1, "runt counted");
    check(counters[3] == 1, "oversize counted");
    check(counters[4] == 1, "receive error counted as dropped");
    check(counters[5] == 2, "other address and other EtherType ignored");
    check(counters[6] == 2, "bad version and empty request malformed");
    check(counters[0] == good_before + 4 + 1, "good frames counted");

    // Broadcast and a changed MAC address
    Bytes broadcast = ethernet_frame(mac_broadcast, host_mac, ethertype_flagtail,
                                     register_request_payload({{command_read, 0x000100, 0, 0}}, 9));
    size_t before = bench.tx_frames.size();
    bench.queue_frame(broadcast);
    check(bench.wait_for([&] { return bench.tx_frames.size() > before; }, 100000),
          "broadcast request answered");

    // Back to back at the minimum gap, shortest frames
    before = bench.tx_frames.size();
    for (int n = 0; n < 6; ++n)
        bench.queue_frame(ethernet_frame(mac_default, host_mac, ethertype_flagtail,
                                         register_request_payload({{command_read, 0x000100, 0, 0}},
                                                                  uint16_t(200 + n))));
    bench.wait_for([&] { return bench.tx_frames.size() >= before + 6; }, 300000);
    bool all_good = bench.tx_frames.size() == before + 6;
    for (size_t n = before; n < bench.tx_frames.size() && all_good; ++n) {
        Bytes frame(bench.tx_frames[n].begin() + 8, bench.tx_frames[n].end());
        std::vector<RegisterOperation> operations;
        uint16_t echoed = 0;
        all_good = bench.tx_frames[n][7] == 0xD5 && frame.size() == 64 &&
                   parse_register_response(frame, echoed, operations) &&
                   echoed == 200 + (n - before) && operations[0].data == 0xCAFEF00D;
    }
    check(all_good, "six back-to-back minimum frames answered in order, 64 bytes each");

    // Status report
    before = bench.tx_frames.size();
    bench.queue_frame(ethernet_frame(mac_default, host_mac, ethertype_flagtail,
                                     status_request_payload(300)));
    bench.wait_for([&] { return bench.tx_frames.size() > before; }, 100000);
    bool status_good = bench.tx_frames.size() > before;
    if (status_good) {
        Bytes frame(bench.tx_frames[before].begin() + 8, bench.tx_frames[before].end());
        status_good = fcs_good(frame) && frame.size() >= 14 + 6 + 44 + 4 && frame[14] == frame_status &&
                      frame[18] == 11 && frame[14 + 6 + 4 * 1 + 3] == 1 && frame[14 + 6 + 4 * 2 + 3] == 1;
    }
    check(status_good, "status report carries the counters");

    // PHY reset bit, high address word and read position
    done = bench.transact({{command_write, 0x001008, 1, 0}}, results);
    bench.run_ns(1000);
    const bool phy_held = bench.dut->phy_reset_n == 0;
    done = done && bench.transact({{command_read, 0x001008, 0, 0},
                                   {command_write, 0x001008, 0, 0},
                                   {command_write, 0x001000, 0x0246, 0},
                                   {command_read, 0x001000, 0, 0},
                                   {command_read, 0x010144, 0, 0}},
                                  results);
    bench.run_ns(1000);
    const int64_t lag = int64_t(bench.position()) - int64_t(results[4].data);
    check(done && phy_held && results[0].data == 1 && bench.dut->phy_reset_n == 1,
          "PHY reset bit drives phy_reset_n");
    check(done && results[3].data == 0x0246 && results[4].status == status_done && lag >= 0 && lag <= 8,
          "high address word written, read position within 8 ticks of the timebase");

    // New MAC address: old address ignored, new one answered
    done = bench.transact({{command_write, 0x001004, 0x4C544455, 0}}, results);
    before = bench.tx_frames.size();
    bench.queue_frame(ethernet_frame(mac_default, host_mac, ethertype_flagtail,
                                     register_request_payload({{command_read, 0x000100, 0, 0}}, 10)));
    bench.wait_rx_idle();
    bench.run_ns(20000);
    const bool old_ignored = bench.tx_frames.size() == before;
    MacAddress changed = mac_default;
    changed[5] = 0x55;
    bench.queue_frame(ethernet_frame(changed, host_mac, ethertype_flagtail,
                                     register_request_payload({{command_write, 0x001004, 0x4C544400, 0}}, 11)));
    check(done && old_ignored &&
              bench.wait_for([&] { return bench.tx_frames.size() > before; }, 100000),
          "written MAC address takes effect");
}

// ----------------------------------------------------------------------------
// Carrier FIFO placement
// ----------------------------------------------------------------------------

static SymbolBlock random_block(std::mt19937& random, uint8_t path, uint8_t carrier,
                                uint16_t epoch, uint32_t stamp, size_t count) {
    SymbolBlock block{path, carrier, epoch, stamp, {}};
    for (size_t n = 0; n < count; ++n) block.dibits.push_back(uint8_t(random() & 3));
    return block;
}

static void scenario_fifo(Bench& bench, std::mt19937& random, uint32_t rounds, bool specials) {
    std::vector<uint32_t> cursor(16, bench.position() + 32);
    for (uint32_t round = 0; round < rounds; ++round) {
        for (int carrier = 0; carrier < 16; ++carrier) {
            const uint32_t here = bench.position();
            if (int32_t(cursor[carrier] - here) < int32_t(2 * slack))
                cursor[carrier] = here + 2 * slack + (random() % 8);
            const uint32_t room = here + 2047 - slack - cursor[carrier];
            if (int32_t(room) < 8 || random() % 5 == 0) continue;

            uint32_t count = 1 + random() % 255;
            if (count > room) count = room;
            const uint32_t stamp = cursor[carrier];
            bench.queue_block(random_block(random, uint8_t(carrier / 8), uint8_t(carrier % 8),
                                           bench.epoch, stamp, count));
            cursor[carrier] = stamp + count + (random() % 4 == 0 ? random() % 12 : 0);

            // Paced so that the writer, at about four cycles a symbol, keeps up
            bench.wait_rx_idle();
            bench.run_ns(500 + 40 * count);
        }

        if (specials) {
            const uint32_t here = bench.position();
            const uint8_t path = uint8_t(round & 1);
            bench.queue_block(random_block(random, path, 3, bench.epoch, here - (random() % 40), 20));
            bench.queue_block(random_block(random, path, 4, bench.epoch, here + 2048 + slack, 30));
            bench.queue_block(random_block(random, path, 5, uint16_t(bench.epoch - 1),
                                           here + 3 * slack, 10));
            bench.wait_rx_idle();
        }
        bench.run_ns(random() % 50000);
    }
}

static void fifo_summary(Bench& bench, const std::string& label) {
    check(bench.mismatches == 0, label + ": every tick equals the model");
    check(bench.latency_misses == 0, label + ": symbol_valid exactly three cycles after each tick");
    check(bench.generator_misses == 0, label + ": every block decided outside the uncertainty window");
    std::printf("  %llu ticks compared\n", (unsigned long long)bench.compared);
}

static void scenario_placement(Bench& bench, std::mt19937& random) {
    std::printf("-- carrier FIFO placement\n");
    scenario_fifo(bench, random, 40, true);
    bench.run_ns(uint64_t(2200) * tick_period * 125 / 10);
    fifo_summary(bench, "placement over a full wrap");

    // Counters over Ethernet
    std::printf("  MAC counters:");
    for (int index = 0; index < 11; ++index) std::printf(" %u", mac_counter(bench, index));
    std::printf("\n");
    bool counters_good = true;
    for (int path = 0; path < 2; ++path) {
        const uint32_t base = 0x010000 * uint32_t(path + 1) + 0x0100;
        const PathCounters& expect = bench.model.counters(path);
        std::printf("  path %d RTL %u %u %u %u %u model %u %u %u %u\n", path,
                    bench.read_register(base + 0x04), bench.read_register(base + 0x08),
                    bench.read_register(base + 0x0C), bench.read_register(base + 0x10),
                    bench.read_register(base + 0x14), expect.written, expect.old_epoch,
                    expect.late, expect.ahead);
        counters_good = counters_good && bench.read_register(base + 0x04) == expect.written &&
                        bench.read_register(base + 0x08) == expect.old_epoch &&
                        bench.read_register(base + 0x0C) == expect.late &&
                        bench.read_register(base + 0x10) == expect.ahead;
        for (int carrier = 0; carrier < 8; ++carrier) {
            // The register is read a few ticks after the model's count
            const uint32_t gaps = bench.read_register(base + 0x60 + 4 * carrier);
            const uint32_t model_gaps = bench.model.counters(path).gaps[carrier];
            counters_good = counters_good && gaps <= model_gaps && gaps + 64 >= model_gaps;
        }
    }
    check(counters_good, "written, old-epoch, late, ahead and gap counters match the model");

    // Exact edges with the ticks held
    bench.ticks_paused = true;
    bench.run_ns(5000);
    const uint32_t here = bench.position();
    const PathCounters before = bench.model.counters(1);
    bench.queue_block(random_block(random, 1, 6, bench.epoch, here, 4));
    bench.queue_block(random_block(random, 1, 6, bench.epoch, here + 1, 4));
    bench.queue_block(random_block(random, 1, 7, bench.epoch, here + 2047 - 9, 10));
    bench.queue_block(random_block(random, 1, 7, bench.epoch, here + 2048 - 9, 10));
    bench.wait_rx_idle();
    bench.run_ns(20000);
    const uint32_t late = bench.read_register(0x020100 + 0x0C);
    const uint32_t ahead = bench.read_register(0x020100 + 0x10);
    const uint32_t written = bench.read_register(0x020100 + 0x04);
    check(late == before.late + 1 && ahead == before.ahead + 1 && written == before.written + 2,
          "edges: stamp at the position late, last symbol 2048 ahead dropped");
    bench.ticks_paused = false;
    bench.run_ns(uint64_t(2100) * tick_period * 125 / 10);
    fifo_summary(bench, "edges played out");
}

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------

static void reset_domain(Bench& bench, unsigned char& reset, uint64_t ns) {
    reset = 1;
    bench.run_ns(ns);
    reset = 0;
}

static void scenario_resets(Bench& bench, std::mt19937& random) {
    std::printf("-- resets of one domain\n");

    // clk_eth alone while symbols play: everything placed is flushed
    scenario_fifo(bench, random, 4, false);
    bench.run_ns(20000);
    bench.wait_for([&] { return bench.dut->symbol_valid; }, 10000);
    bench.run_ns(1000);
    bench.model.flush();
    bool phy_kept = true;
    bench.dut->reset_eth = 1;
    for (int step = 0; step < 30; ++step) {
        bench.run_ns(10);
        phy_kept = phy_kept && bench.dut->phy_reset_n;
    }
    bench.dut->reset_eth = 0;
    const PortResult first = bench.direct(false, PortRequest{false, 0x001000, 0});
    check(first.done && (first.error || first.data == 0x0246),
          "MAC register access right after the clk_eth reset completes");
    check(phy_kept && bench.dut->phy_reset_n, "phy_reset_n stays high through the clk_eth reset");
    // A block arriving while the store is swept is refused
    bench.queue_block(random_block(random, 1, 1, bench.epoch, bench.position() + 100, 10), false);
    bench.run_ns(40000);
    bool ok = false;
    const uint32_t status = bench.read_register(0x010100, &ok);
    check(ok && (status & 1) && (status >> 16) == bench.epoch, "writer ready again after the clk_eth reset");
    check(bench.read_register(0x020114) == 1 && bench.read_register(0x010114) == 0,
          "block arriving during the sweep refused and counted on its path");
    scenario_fifo(bench, random, 4, false);
    bench.run_ns(uint64_t(600) * tick_period * 125 / 10);
    fifo_summary(bench, "clk_eth reset");

    // clk_sample alone: the epoch moves on and old blocks are dropped
    bench.run_ns(1000);
    bench.wait_for([&] { return bench.dut->symbol_valid; }, 10000);
    bench.run_ns(500);
    bench.model.flush();
    bench.expected.clear();
    bench.timebase_running = false;
    bench.dut->reset_sample = 1;
    bench.run_ns(2000);
    bench.epoch = uint16_t(bench.epoch + 1);
    bench.first_tick = 1;
    bench.release_sample();
    bench.run_ns(40000);
    const uint32_t old_before = bench.read_register(0x010108);
    bench.queue_block(random_block(random, 0, 0, uint16_t(bench.epoch - 1), bench.position() + 40, 50));
    bench.wait_rx_idle();
    bench.run_ns(10000);
    check(bench.read_register(0x010108) == old_before + 1, "block with the previous epoch dropped");
    scenario_fifo(bench, random, 4, false);
    bench.run_ns(uint64_t(600) * tick_period * 125 / 10);
    fifo_summary(bench, "clk_sample reset");
    bench.first_tick = 100;

    // A one-cycle clk_sample reset while the writer sweeps after a clk_eth
    // reset; the model check of the flush handshake found this collision
    scenario_fifo(bench, random, 2, false);
    bench.run_ns(20000);
    bench.wait_for([&] { return bench.dut->symbol_valid; }, 10000);
    bench.run_ns(1000);
    bench.model.flush();
    reset_domain(bench, bench.dut->reset_eth, 100);
    bench.run_ns(5000);
    bench.expected.clear();
    bench.timebase_running = false;
    bench.dut->reset_sample = 1;
    const uint64_t edge = bench.sample_edges;
    bench.wait_for([&] { return bench.sample_edges > edge; }, 100);
    bench.epoch = uint16_t(bench.epoch + 1);
    bench.first_tick = 1;
    bench.release_sample();
    bench.run_ns(40000);
    bool ready_ok = false;
    const uint32_t writer = bench.read_register(0x010100, &ready_ok);
    check(ready_ok && (writer & 1) && (writer >> 16) == bench.epoch,
          "sample reset during the sweep: writer ready on the new epoch");
    const uint32_t old_count = bench.read_register(0x020108);
    bench.queue_block(random_block(random, 1, 2, uint16_t(bench.epoch - 1), bench.position() + 40, 20));
    bench.wait_rx_idle();
    bench.run_ns(10000);
    check(bench.read_register(0x020108) == old_count + 1,
          "sample reset during the sweep: previous epoch dropped");
    scenario_fifo(bench, random, 3, false);
    bench.run_ns(uint64_t(600) * tick_period * 125 / 10);
    fifo_summary(bench, "sample reset during the sweep");
    bench.first_tick = 100;

    // clk_ctl alone while a register operation waits on the bus
    std::vector<RegisterOperation> results;
    const size_t before = bench.tx_frames.size();
    bench.queue_frame(ethernet_frame(mac_default, host_mac, ethertype_flagtail,
                                     register_request_payload({{command_read, slow_address, 0, 0},
                                                               {command_read, 0x000100, 0, 0}}, 400)));
    bench.wait_for([&] { return bench.bus_state == Bench::BusState::Memory; }, 100000);
    bench.run_ns(2000);
    reset_domain(bench, bench.dut->reset_ctl, 500);
    const PortResult after_ctl = bench.direct(false, PortRequest{false, 0x001004, 0});
    check(after_ctl.done && !after_ctl.error && after_ctl.data == 0x4C544400,
          "MAC register read in the first cycle after the clk_ctl reset");
    bench.wait_for([&] { return bench.tx_frames.size() > before; }, 1000000);
    bool parsed = bench.tx_frames.size() > before;
    if (parsed) {
        Bytes frame(bench.tx_frames[before].begin() + 8, bench.tx_frames[before].end());
        uint16_t echoed = 0;
        parsed = parse_register_response(frame, echoed, results) && results.size() == 2 &&
                 results[0].status == status_timeout && results[1].status == status_done &&
                 results[1].data == 0xCAFEF00D;
    }
    check(parsed, "operation cut by the clk_ctl reset times out, the next one completes");

    // clk_eth_rx alone in the middle of a frame
    const uint32_t dropped_before = mac_counter(bench, 4);
    const uint32_t good_before = mac_counter(bench, 0);
    bench.queue_frame(ethernet_frame(mac_default, host_mac, ethertype_flagtail,
                                     register_request_payload({{command_read, 0x000100, 0, 0}}, 500)));
    bench.run_ns(300);
    reset_domain(bench, bench.dut->reset_eth_rx, 100);
    bench.wait_rx_idle();
    bench.queue_frame(ethernet_frame(mac_default, host_mac, ethertype_flagtail,
                                     register_request_payload({{command_read, 0x000100, 0, 0}}, 501)));
    bench.wait_rx_idle();
    bench.run_ns(20000);
    const uint32_t good_after = mac_counter(bench, 0);
    const uint32_t dropped_after = mac_counter(bench, 4);
    check(good_after == good_before + 2, "frame cut by the clk_eth_rx reset lost, the next one received");
    check(dropped_after == dropped_before + 1, "frame cut by the clk_eth_rx reset counted once as dropped");
}

// ============================================================================
// Main
// ============================================================================

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::mt19937 random(12345);
    Bench bench;
    bench.run_ns(30000);

    scenario_mac(bench);
    scenario_placement(bench, random);
    scenario_resets(bench, random);

#if VM_COVERAGE
    bench.context->coveragep()->write("coverage.dat");
#endif

    std::printf("ethernet unit testbench: %d passed, %d failed\n", passes, failures);
    return failures == 0 ? 0 : 1;
}
