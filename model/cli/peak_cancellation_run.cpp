// ============================================================================
// peak_cancellation_run.cpp
// Runs peak cancellation over a sample file
// ============================================================================
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "cfr_pulse.h"
#include "flagtail/peak_cancellation.hpp"

namespace {

void usage()
{
    std::fprintf(stderr,
        "usage: peak_cancellation_run --input FILE --output FILE --threshold N\n"
        "       [--length N] [--generators N] [--window hann|blackman]\n"
        "       --carrier HZ:AMPLITUDE [--carrier ...]\n"
        "Files hold little-endian int32 pairs (I, Q) of 18-bit samples.\n");
    std::exit(2);
}

bool parse_carrier(const char* text, cfr_carrier_t& carrier)
{
    char* end = nullptr;
    const long frequency = std::strtol(text, &end, 10);
    if (end == text || *end != ':')
        return false;
    const char* rest = end + 1;
    const long amplitude = std::strtol(rest, &end, 10);
    if (end == rest || *end != '\0' || amplitude < 0 || amplitude > 65535)
        return false;
    carrier.frequency_hz = static_cast<int32_t>(frequency);
    carrier.amplitude = static_cast<uint16_t>(amplitude);
    return true;
}

}  // namespace

int main(int argc, char** argv)
{
    std::string input_name;
    std::string output_name;
    long threshold = -1;
    flagtail::PeakCancellationConfig config;
    cfr_window_t window = CFR_WINDOW_HANN;
    std::vector<cfr_carrier_t> carriers;

    // Arguments
    for (int index = 1; index < argc; index++) {
        const std::string option = argv[index];
        if (index + 1 >= argc)
            usage();
        const char* value = argv[++index];
        if (option == "--input") {
            input_name = value;
        } else if (option == "--output") {
            output_name = value;
        } else if (option == "--threshold") {
            threshold = std::strtol(value, nullptr, 10);
        } else if (option == "--length") {
            config.pulse_length = std::atoi(value);
        } else if (option == "--generators") {
            config.generators = std::atoi(value);
        } else if (option == "--window") {
            if (std::strcmp(value, "hann") == 0)
                window = CFR_WINDOW_HANN;
            else if (std::strcmp(value, "blackman") == 0)
                window = CFR_WINDOW_BLACKMAN;
            else
                usage();
        } else if (option == "--carrier") {
            cfr_carrier_t carrier;
            if (!parse_carrier(value, carrier))
                usage();
            carriers.push_back(carrier);
        } else {
            usage();
        }
    }
    if (input_name.empty() || output_name.empty() || threshold < 0 || threshold >= (1L << 17) || carriers.empty())
        usage();

    // Pulse
    std::vector<int32_t> taps_i(config.pulse_length);
    std::vector<int32_t> taps_q(config.pulse_length);
    const int status = cfr_pulse_compute(carriers.data(), static_cast<int>(carriers.size()), config.pulse_length,
                                         window, taps_i.data(), taps_q.data());
    if (status != CFR_PULSE_OK) {
        std::fprintf(stderr, "error: pulse computation failed (%d)\n", status);
        return 1;
    }

    flagtail::PeakCancellation unit(config);
    for (int tap = 0; tap < config.pulse_length; tap++)
        unit.write_pulse(0, tap, taps_i[tap], taps_q[tap]);

    // Samples
    FILE* input = std::fopen(input_name.c_str(), "rb");
    if (input == nullptr) {
        std::fprintf(stderr, "error: cannot open %s\n", input_name.c_str());
        return 1;
    }
    std::vector<int32_t> words;
    int32_t buffer[4096];
    size_t count;
    while ((count = std::fread(buffer, sizeof(int32_t), 4096, input)) > 0)
        words.insert(words.end(), buffer, buffer + count);
    std::fclose(input);
    if (words.size() % 2 != 0) {
        std::fprintf(stderr, "error: odd word count in %s\n", input_name.c_str());
        return 1;
    }

    // Run, then flush the latency with zeros so that output n matches input n
    const size_t samples = words.size() / 2;
    const int latency = unit.latency_samples();
    std::vector<int32_t> result;
    result.reserve(words.size());
    for (size_t n = 0; n < samples + static_cast<size_t>(latency); n++) {
        flagtail::Sample in;
        if (n < samples)
            in = flagtail::Sample{words[2 * n], words[2 * n + 1]};
        const flagtail::Sample out = unit.step(in, static_cast<uint32_t>(threshold), 0);
        if (n >= static_cast<size_t>(latency)) {
            result.push_back(out.i);
            result.push_back(out.q);
        }
    }

    FILE* output = std::fopen(output_name.c_str(), "wb");
    if (output == nullptr || std::fwrite(result.data(), sizeof(int32_t), result.size(), output) != result.size()) {
        std::fprintf(stderr, "error: cannot write %s\n", output_name.c_str());
        return 1;
    }
    std::fclose(output);

    std::printf("samples %zu latency %d detected %llu dropped %llu\n", samples, latency,
                static_cast<unsigned long long>(unit.counts().detected),
                static_cast<unsigned long long>(unit.counts().dropped));
    return 0;
}
