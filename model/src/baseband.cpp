// ============================================================================
// baseband.cpp
// Bit-exact model of timebase and baseband path
// ============================================================================
#include "flagtail/baseband.hpp"

#include <cmath>

namespace flagtail {

namespace {

#include "baseband_coefficients.inc"

constexpr int kMacShift = 17;
constexpr int kCicShift = 24;
constexpr int kMixShift = 17;
constexpr int kHalfbandShift = 16;
constexpr int kIntegratorBits = 41;
constexpr int64_t kInverseRoot2 = 46341;
constexpr uint32_t kDitherSeed = 0x9E3779B9u;
constexpr int kDitherLead = 3;

// Phase step in eighths of a turn for dibit values 00, 01, 10, 11
constexpr uint8_t kPhaseStep[4] = {1, 3, 7, 5};

int64_t wrap(int64_t value, int bits) {
    const uint64_t mask = (uint64_t{1} << bits) - 1;
    uint64_t raw = static_cast<uint64_t>(value) & mask;
    if (raw >> (bits - 1)) raw |= ~mask;
    return static_cast<int64_t>(raw);
}

uint32_t xorshift(uint32_t state) {
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
}

}  // namespace

// ----------------------------------------------------------------------------
// Timebase
// ----------------------------------------------------------------------------
void Timebase::step() {
    ++sample_count;
    if (symbol_tick) {
        ++symbol_count;
        slot_position_ = (slot_position_ + 1) % kSlotSymbols;
    }
    sample_in_shape_ = (sample_in_shape_ + 1) % kSamplesPerShape;
    shape_strobe = sample_in_shape_ == 0;
    symbol_tick = false;
    if (shape_strobe) {
        const uint32_t next = shape_phase + kPhaseStep;
        symbol_tick = next >= kPhases;
        shape_phase = next % kPhases;
    }
    slot_boundary = symbol_tick && slot_position_ == 0;
}

uint32_t frequency_word(double hertz) {
    const double word = std::llround(hertz / 10e6 * 4294967296.0);
    return static_cast<uint32_t>(static_cast<int64_t>(word));
}

// ----------------------------------------------------------------------------
// Path
// ----------------------------------------------------------------------------
Baseband::Baseband() { reset(); }

void Baseband::reset() {
    const bool immediate = immediate_change;
    timebase_.reset();
    carriers_ = {};
    pending_settings_ = {};
    pending_mask_ = 0;
    taken_ = 0;
    dither_ = kDitherSeed;
    for (int i = 0; i < kDitherLead; ++i) dither_ = xorshift(dither_);
    line1_.assign(2 * kHalfband1Taps, Sample{});
    line2_.assign(2 * kHalfband2Taps, Sample{});
    output_.assign(kOutputDelay, Sample{});
    saturations_ = 0;
    immediate_change = immediate;
}

void Baseband::set_pending(int carrier, const CarrierSettings& settings) {
    pending_settings_[carrier] = settings;
    pending_mask_ |= uint8_t(1u << carrier);
}

int64_t Baseband::saturate18(int64_t value) {
    const int64_t limited = saturate(value, 18);
    if (limited != value) ++saturations_;
    return limited;
}

Sample Baseband::step(const SymbolInput& symbols) {
    taken_ = 0;
    const uint64_t sample = timebase_.sample_count;

    // Combiner rounds run before the shaping of the same strobe
    if (sample % 4 == 0) combine_round(sample / 4);

    if (timebase_.shape_strobe) {
        if (timebase_.symbol_tick) symbol_tick(symbols);
        shape();
    }

    const Sample out = output_.front();
    output_.pop_front();
    timebase_.step();
    return out;
}

// ----------------------------------------------------------------------------
// Carrier control and mapper
// ----------------------------------------------------------------------------
void Baseband::symbol_tick(const SymbolInput& symbols) {
    const bool boundary = timebase_.slot_boundary;
    const uint32_t position = timebase_.slot_position();

    for (int c = 0; c < kCarriers; ++c) {
        Carrier& carrier = carriers_[c];
        const uint8_t bit = uint8_t(1u << c);

        if (boundary) {
            if (pending_mask_ & bit) {
                carrier.next = pending_settings_[c];
                pending_mask_ &= uint8_t(~bit);
                taken_ |= bit;
                carrier.mode = Mode::Mute;
                carrier.armed = true;
            } else if (!carrier.armed) {
                carrier.mode = Mode::Play;
            }
        }

        const bool apply = immediate_change ? (boundary && (taken_ & bit))
                                            : (carrier.armed && position == kDrainSymbols);
        if (apply) {
            carrier.active = carrier.next;
            carrier.phase = 0;
            carrier.nco_load = true;
            carrier.armed = false;
            if (immediate_change) carrier.mode = Mode::Play;
        }

        const bool play = carrier.mode == Mode::Play && carrier.active.enable && symbols.valid &&
                          (symbols.present & bit);
        for (int j = kSpan - 1; j > 0; --j) carrier.history[j] = carrier.history[j - 1];
        if (play) {
            carrier.phase = (carrier.phase + kPhaseStep[symbols.dibits >> (2 * c) & 3]) & 7;
            carrier.history[0] = uint8_t(8 | carrier.phase);
        } else {
            carrier.history[0] = 0;
        }
    }
}

// ----------------------------------------------------------------------------
// Polyphase shaping and CIC combs
// ----------------------------------------------------------------------------
void Baseband::shape() {
    const int phase = int(timebase_.shape_phase);

    for (Carrier& carrier : carriers_) {
        const int64_t full = carrier.active.gain;
        const int64_t diagonal = carrier.diagonal;
        const int64_t cosine[8] = {full, diagonal, 0, -diagonal, -full, -diagonal, 0, diagonal};
        const int64_t sine[8] = {0, diagonal, full, diagonal, 0, -diagonal, -full, -diagonal};

        int64_t sum_i = 0;
        int64_t sum_q = 0;
        for (int j = 0; j < kSpan; ++j) {
            const uint8_t symbol = carrier.history[j];
            if (!(symbol & 8)) continue;
            const int64_t coefficient = kRrcCoefficients[phase + Timebase::kPhases * j];
            sum_i += coefficient * cosine[symbol & 7];
            sum_q += coefficient * sine[symbol & 7];
        }

        int64_t value_i = saturate18(round_shift(sum_i, kMacShift));
        int64_t value_q = saturate18(round_shift(sum_q, kMacShift));
        for (int s = 0; s < kCicStages; ++s) {
            const int64_t difference_i = value_i - carrier.comb_i[s];
            const int64_t difference_q = value_q - carrier.comb_q[s];
            carrier.comb_i[s] = value_i;
            carrier.comb_q[s] = value_q;
            value_i = difference_i;
            value_q = difference_q;
        }
        carrier.hold_i = value_i;
        carrier.hold_q = value_q;
    }

    for (Carrier& carrier : carriers_)
        carrier.diagonal = int32_t((int64_t(carrier.active.gain) * kInverseRoot2 + 32768) >> 16);
}

// ----------------------------------------------------------------------------
// CIC integrators, NCO mix, sum and half-bands
// ----------------------------------------------------------------------------
void Baseband::combine_round(uint64_t round) {
    const bool first = round % kCicRate == 0;
    int64_t sum_i = 0;
    int64_t sum_q = 0;

    for (Carrier& carrier : carriers_) {
        int64_t value_i = first ? carrier.hold_i : 0;
        int64_t value_q = first ? carrier.hold_q : 0;
        for (int s = 0; s < kCicStages; ++s) {
            carrier.integrator_i[s] = wrap(carrier.integrator_i[s] + value_i, kIntegratorBits);
            carrier.integrator_q[s] = wrap(carrier.integrator_q[s] + value_q, kIntegratorBits);
            value_i = carrier.integrator_i[s];
            value_q = carrier.integrator_q[s];
        }
        const int64_t y_i = saturate18(round_shift(value_i, kCicShift));
        const int64_t y_q = saturate18(round_shift(value_q, kCicShift));

        if (first && carrier.nco_load) {
            carrier.nco_phase = 0;
            carrier.frequency = carrier.active.frequency;
            carrier.nco_load = false;
        }
        const uint32_t used = carrier.nco_phase;
        carrier.nco_phase += carrier.frequency;
        const uint32_t address = (used + (dither_ >> 12)) >> 20;
        dither_ = xorshift(dither_);

        const int index = address & 1023;
        const int64_t near = kNcoQuarterWave[index];
        const int64_t far = kNcoQuarterWave[1023 - index];
        int64_t sine = 0;
        int64_t cosine = 0;
        switch (address >> 10) {
            case 0: sine = near;  cosine = far;   break;
            case 1: sine = far;   cosine = -near; break;
            case 2: sine = -near; cosine = -far;  break;
            default: sine = -far; cosine = near;  break;
        }
        sum_i += y_i * cosine - y_q * sine;
        sum_q += y_i * sine + y_q * cosine;
    }

    Sample composite;
    composite.i = int32_t(saturate18(round_shift(sum_i, kMixShift)));
    composite.q = int32_t(saturate18(round_shift(sum_q, kMixShift)));

    Sample twenty[2];
    halfband(kHalfband1Coefficients, kHalfband1Taps, line1_, composite, twenty);
    for (const Sample& input : twenty) {
        Sample forty[2];
        halfband(kHalfband2Coefficients, kHalfband2Taps, line2_, input, forty);
        output_.push_back(forty[0]);
        output_.push_back(forty[1]);
    }
}

void Baseband::halfband(const int32_t* coefficients, int taps, std::deque<Sample>& line,
                        const Sample& input, Sample outputs[2]) {
    line.push_front(input);
    line.pop_back();

    int64_t sum_i = 0;
    int64_t sum_q = 0;
    for (int k = 0; k < taps; ++k) {
        const Sample& newer = line[taps - 1 - k];
        const Sample& older = line[taps + k];
        sum_i += coefficients[k] * ((int64_t(newer.i) + older.i + 1) >> 1);
        sum_q += coefficients[k] * ((int64_t(newer.q) + older.q + 1) >> 1);
    }
    outputs[0] = line[taps];
    outputs[1].i = int32_t(saturate18(round_shift(sum_i, kHalfbandShift)));
    outputs[1].q = int32_t(saturate18(round_shift(sum_q, kHalfbandShift)));
}

}  // namespace flagtail
