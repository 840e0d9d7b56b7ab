// ============================================================================
// correlator.cpp
// Bit-exact least-squares correlator over capture buffers
// ============================================================================
#include "flagtail/correlator.hpp"

#include <stdexcept>

namespace flagtail {

Correlator::Correlator(int taps, AddressFunction address, const uint32_t magnitude[DSP_ENTRIES], int stride)
    : taps_(taps), stride_(stride < 1 ? 1 : stride), address_(address) {
    if (taps < 1 || taps > DSP_MAX_TAPS) throw std::invalid_argument("correlator tap count out of range");
    dsp_power_table_build(magnitude, &powers_);
}

int64_t Correlator::wrap(int64_t value) {
    const int unused = 64 - kAccumulatorBits;
    return int64_t(uint64_t(value) << unused) >> unused;
}

void Correlator::clear(dsp_statistics& statistics) const {
    statistics = dsp_statistics{};
    statistics.taps = taps_;
    statistics.functions = functions();
}

void Correlator::basis(const Sample& u, Sample out[DSP_ORDERS]) const {
    const uint32_t* power = powers_.power[address_(u)];
    for (int k = 0; k < DSP_ORDERS; ++k) {
        out[k].i = int32_t(saturate(round_shift(int64_t{u.i} * power[k], DSP_POWER_SHIFT), kBasisBits));
        out[k].q = int32_t(saturate(round_shift(int64_t{u.q} * power[k], DSP_POWER_SHIFT), kBasisBits));
    }
}

void Correlator::accumulate(const Capture& capture, dsp_statistics& statistics) const {
    const int count = functions();
    const int length = int(capture.u.size());
    std::vector<Sample> row(count);
    std::vector<std::vector<Sample>> history(taps_, std::vector<Sample>(DSP_ORDERS));

    for (int n = 0; n < length; ++n) {
        for (int m = taps_ - 1; m > 0; --m) history[m] = history[m - 1];
        basis(capture.u[n], history[0].data());
        if (n < taps_ - 1 || (n - (taps_ - 1)) % stride_ != 0) continue;

        for (int m = 0; m < taps_; ++m)
            for (int k = 0; k < DSP_ORDERS; ++k) row[DSP_FUNCTION(m, k)] = history[m][k];

        // Gram matrix, upper triangle of conj(phi_a) phi_b
        int index = 0;
        for (int a = 0; a < count; ++a) {
            for (int b = a; b < count; ++b, ++index) {
                const int64_t re = int64_t{row[a].i} * row[b].i + int64_t{row[a].q} * row[b].q;
                const int64_t im = int64_t{row[a].i} * row[b].q - int64_t{row[a].q} * row[b].i;
                statistics.gram_re[index] = wrap(statistics.gram_re[index] + re);
                statistics.gram_im[index] = wrap(statistics.gram_im[index] + im);
            }
        }

        // Cross products with the error u - y
        Sample error;
        error.i = int32_t(saturate(int64_t{capture.u[n].i} - capture.y[n].i, kErrorBits));
        error.q = int32_t(saturate(int64_t{capture.u[n].q} - capture.y[n].q, kErrorBits));
        for (int a = 0; a < count; ++a) {
            const int64_t re = int64_t{row[a].i} * error.i + int64_t{row[a].q} * error.q;
            const int64_t im = int64_t{row[a].i} * error.q - int64_t{row[a].q} * error.i;
            statistics.cross_re[a] = wrap(statistics.cross_re[a] + re);
            statistics.cross_im[a] = wrap(statistics.cross_im[a] + im);
        }

        // Energies and peak for the checks
        statistics.error_energy =
            wrap(statistics.error_energy + int64_t{error.i} * error.i + int64_t{error.q} * error.q);
        statistics.reference_energy = wrap(statistics.reference_energy + int64_t{capture.u[n].i} * capture.u[n].i +
                                           int64_t{capture.u[n].q} * capture.u[n].q);
        const uint32_t entry = address_(capture.u[n]);
        if (entry > statistics.peak_entry) statistics.peak_entry = entry;
    }
    ++statistics.captures;
}

}  // namespace flagtail
