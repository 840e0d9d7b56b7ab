// ============================================================================
// host.cpp
// Network host reaching the FPGA through the PHY model
// ============================================================================
#include "host.hpp"

#include <cstdio>

namespace tb {

void Host::send(const Bytes& payload, const SendOptions& options) {
    Bytes frame = ethernet_frame(fpga_address, host_address, flagtail_ethertype, payload, options.pad);
    append_fcs(frame);
    if (options.corrupt_fcs) frame.back() ^= 0x80;
    bench_.phy_source.queue(wire_frame(frame, preamble_bytes, options.gap));
}

void Host::send_block(const SymbolBlock& block, const SendOptions& options) {
    send(symbol_block_payload(block, sequence_[type_symbol_block]++), options);
}

void Host::collect() {
    std::vector<ReceivedFrame>& frames = bench_.phy_sink.frames();
    for (; scanned_ < frames.size(); ++scanned_) {
        const ReceivedFrame& frame = frames[scanned_];
        Payload payload;
        if (!frame.fcs || frame.error || !parse_payload(frame.body(), payload)) {
            ++bad_frames_;
            std::printf("  note  bad frame from the FPGA at %.3f us: %zu bytes, preamble %d, SFD %d, FCS %d, error %d\n",
                        static_cast<double>(frame.start) * 1e-6, frame.frame.size(), frame.preamble, frame.sfd,
                        frame.fcs, frame.error);
            continue;
        }
        if (payload.type == type_status)
            status_reports_.push_back(payload);
        else
            responses_.push_back(payload);
    }
}

std::optional<std::vector<RegisterOperation>> Host::transact(const std::vector<RegisterOperation>& operations,
                                                              Time timeout) {
    const uint16_t sequence = sequence_[type_register_request]++;
    send(register_request_payload(operations, sequence));

    std::optional<Payload> answer;
    auto waiting = [&] {
        collect();
        for (auto it = responses_.begin(); it != responses_.end(); ++it) {
            if (it->type == type_register_response && it->sequence == sequence) {
                answer = *it;
                responses_.erase(it);
                return false;
            }
        }
        return true;
    };
    bench_.scheduler.run_while(waiting, bench_.now() + timeout);
    if (!answer) return std::nullopt;

    std::vector<RegisterOperation> result;
    if (!parse_register_response(*answer, result) || result.size() != operations.size()) {
        ++bad_frames_;
        return std::nullopt;
    }
    return result;
}

std::vector<std::optional<std::vector<RegisterOperation>>> Host::pipeline(
    const std::vector<std::vector<RegisterOperation>>& requests, const SendOptions& options, Time timeout) {
    std::vector<uint16_t> sequences;
    for (const auto& operations : requests) {
        sequences.push_back(sequence_[type_register_request]);
        send(register_request_payload(operations, sequence_[type_register_request]++), options);
    }

    std::vector<std::optional<std::vector<RegisterOperation>>> answers(requests.size());
    size_t remaining = requests.size();
    auto waiting = [&] {
        collect();
        for (auto it = responses_.begin(); it != responses_.end();) {
            bool taken = false;
            for (size_t n = 0; n < sequences.size() && !taken; ++n) {
                if (it->type != type_register_response || it->sequence != sequences[n] || answers[n]) continue;
                std::vector<RegisterOperation> result;
                if (parse_register_response(*it, result) && result.size() == requests[n].size()) {
                    answers[n] = result;
                    --remaining;
                } else {
                    ++bad_frames_;
                }
                taken = true;
            }
            it = taken ? responses_.erase(it) : it + 1;
        }
        return remaining > 0;
    };
    bench_.scheduler.run_while(waiting, bench_.now() + timeout);
    return answers;
}

std::optional<RegisterOperation> Host::read(uint32_t address, Time timeout) {
    const auto result = transact({{command_read, address, 0, 0}}, timeout);
    if (!result) return std::nullopt;
    return result->front();
}

std::optional<RegisterOperation> Host::write(uint32_t address, uint32_t data, Time timeout) {
    const auto result = transact({{command_write, address, data, 0}}, timeout);
    if (!result) return std::nullopt;
    return result->front();
}

}  // namespace tb
