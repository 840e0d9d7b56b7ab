#!/usr/bin/env python3
# ============================================================================
# baseband_coefficients.py
# Generates shaping, half-band and NCO tables
# ============================================================================
"""Write the coefficient tables of the carrier shaping bank and interpolators.

Usage: baseband_coefficients.py RTL_PACKAGE MODEL_INCLUDE
       baseband_coefficients.py --report    (floating-point pulse comparison)
"""

import sys

import numpy as np

# ----------------------------------------------------------------------------
# Fixed design values
# ----------------------------------------------------------------------------
SYMBOL_RATE = 18e3
ROLL_OFF = 0.35
SPAN = 16
PHASES = 100
TAPS = SPAN * PHASES
KAISER_BETA = 5.0
ZERO_FORCED = 6

CIC_RATE = 50
CIC_STAGES = 5
SHAPE_RATE = 200e3
COMBINED_RATE = 10e6

COEFFICIENT_MAX = (1 << 17) - 1
GAIN_UNITY = 1 << 15
MAC_SHIFT = 17
CIC_SHIFT = 24
MIX_SHIFT = 17
NCO_AMPLITUDE = (1 << 17) - 1
NCO_QUARTER = 1024
OUTPUT_FULL_SCALE = (1 << 17) - 1
COMPOSITE_DBFS = -14.0
CARRIERS = 8

HALFBAND_TAPS = (7, 4)
HALFBAND_BETA = (10.0, 7.25)
HALFBAND_SCALE = 1 << 16


def rrc_response(frequency):
    f = np.abs(frequency) / SYMBOL_RATE
    low = (1 - ROLL_OFF) / 2
    high = (1 + ROLL_OFF) / 2
    response = np.zeros_like(f)
    response[f <= low] = 1.0
    edge = (f > low) & (f < high)
    response[edge] = np.sqrt(0.5 * (1 + np.cos(np.pi / ROLL_OFF * (f[edge] - low))))
    return response


def cic_response(frequency):
    x = np.sin(np.pi * frequency / SHAPE_RATE)
    y = CIC_RATE * np.sin(np.pi * frequency / COMBINED_RATE)
    ratio = np.ones_like(frequency)
    nonzero = np.abs(frequency) > 1e-9
    ratio[nonzero] = x[nonzero] / y[nonzero]
    return ratio ** CIC_STAGES


def band_grid():
    edge = SYMBOL_RATE * (1 + ROLL_OFF) / 2
    frequency = np.linspace(-edge, edge, 4001)
    return frequency, frequency[1] - frequency[0]


def shaping_pulse(span=SPAN, beta=KAISER_BETA, droop=True, zero_forced=ZERO_FORCED):
    # RRC pre-emphasized against the CIC droop, in symbol-time units
    taps = span * PHASES
    frequency, step = band_grid()
    spectrum = rrc_response(frequency) / (cic_response(frequency) if droop else 1.0)
    time = (np.arange(taps) - taps / 2) / PHASES / SYMBOL_RATE
    pulse = np.cos(2 * np.pi * np.outer(time, frequency)) @ spectrum * step
    window = np.kaiser(taps + 1, beta)[:taps]
    pulse *= window
    if zero_forced == 0:
        return pulse

    # Window-weighted correction that zeroes the intersymbol interference
    # after the ideal receive filter for the nearest symbols
    through = rrc_response(frequency) * cic_response(frequency)
    lags = np.arange(-zero_forced, zero_forced + 1)
    rows = np.zeros((len(lags), taps))
    for row, lag in enumerate(lags):
        delay = lag / SYMBOL_RATE - time
        rows[row] = np.cos(2 * np.pi * np.outer(delay, frequency)) @ through * step
    response = rows @ pulse
    target = np.where(lags == 0, response[zero_forced], 0.0)
    weighted = window[:, None] * rows.T
    pulse += weighted @ np.linalg.solve(rows @ weighted, target - response)
    return pulse


def composite_scale(pulse):
    # Per-carrier rms at the output for a unity-gain symbol stream
    fine = 1 << 20
    sample_rate = PHASES * SYMBOL_RATE
    spectrum = np.fft.fft(pulse, fine)
    frequency = np.fft.fftfreq(fine, 1 / sample_rate)
    energy = np.sum(np.abs(spectrum * cic_response(frequency)) ** 2) / fine
    power_per_unit = energy / PHASES
    chain = (GAIN_UNITY / 2 ** MAC_SHIFT) * (CIC_RATE ** (CIC_STAGES - 1) / 2 ** CIC_SHIFT) \
        * (NCO_AMPLITUDE / 2 ** MIX_SHIFT)
    target = OUTPUT_FULL_SCALE * 10 ** (COMPOSITE_DBFS / 20) / np.sqrt(CARRIERS)
    return target / (chain * np.sqrt(power_per_unit))


def halfband(distinct, beta):
    length = 4 * distinct - 1
    n = np.arange(length) - (length - 1) // 2
    taps = 0.5 * np.sinc(n / 2) * np.kaiser(length, beta)
    odd = taps[(length - 1) // 2 + 1::2]
    scaled = np.round(4 * odd * HALFBAND_SCALE / (4 * np.sum(odd))).astype(int)
    scaled[0] += HALFBAND_SCALE - np.sum(scaled)
    return scaled


def nco_quarter():
    index = np.arange(NCO_QUARTER)
    return np.round(NCO_AMPLITUDE * np.sin(2 * np.pi * (index + 0.5) / (4 * NCO_QUARTER))).astype(int)


def pulse_figures(pulse):
    # Adjacent leakage through the RRC receive filter and EVM after it, with
    # the CIC response applied
    fine = 1 << 20
    sample_rate = PHASES * SYMBOL_RATE
    spectrum = np.fft.fft(pulse, fine)
    frequency = np.fft.fftfreq(fine, 1 / sample_rate)
    power = np.abs(spectrum * cic_response(frequency)) ** 2
    leakage = np.sum(power * rrc_response(frequency - 25e3) ** 2) / np.sum(power * rrc_response(frequency) ** 2)
    through = np.real(np.fft.ifft(spectrum * cic_response(frequency) * rrc_response(frequency)))
    centre = len(pulse) // 2
    samples = through[(centre + np.arange(-30, 31) * PHASES) % fine]
    evm = np.sqrt(np.sum(np.delete(samples, 30) ** 2)) / samples[30]
    return 10 * np.log10(leakage), 100 * evm


def report():
    cases = [("8 symbols, rectangular, no droop correction", dict(span=8, beta=0.0, droop=False, zero_forced=0)),
             ("16 symbols, Kaiser 5, no droop correction", dict(droop=False, zero_forced=0)),
             ("16 symbols, Kaiser 5", dict(zero_forced=0)),
             ("16 symbols, Kaiser 5, zero-forced +-6 (used)", dict())]
    for name, options in cases:
        leakage, evm = pulse_figures(shaping_pulse(**options))
        print("%-48s leakage %6.1f dBc  EVM %.3f %%" % (name, leakage, evm))


def main():
    if sys.argv[1:] == ["--report"]:
        report()
        return
    if len(sys.argv) != 3:
        sys.exit(__doc__)

    pulse = shaping_pulse()
    coefficients = np.round(pulse * composite_scale(pulse)).astype(int)
    if np.max(np.abs(coefficients)) > COEFFICIENT_MAX:
        sys.exit("shaping coefficient exceeds 18 bits")
    first = halfband(HALFBAND_TAPS[0], HALFBAND_BETA[0])
    second = halfband(HALFBAND_TAPS[1], HALFBAND_BETA[1])
    quarter = nco_quarter()

    banner = "Generated by baseband_coefficients.py, do not edit"

    def sv_array(name, width, values):
        # Flat vector, entry n in bits width*n +: width, highest entry first
        words = ["%d'h%0*x" % (width, (width + 3) // 4, v & ((1 << width) - 1)) for v in values[::-1]]
        body = ",\n".join("    " + ", ".join(words[i:i + 8]) for i in range(0, len(words), 8))
        return ("localparam logic [%d*%d-1:0] %s = {\n%s\n};\n"
                % (len(values), width, name, body))

    with open(sys.argv[1], "w") as header:
        header.write("// " + "=" * 76 + "\n// baseband_coefficients.sv\n// " + banner
                     + "\n// " + "=" * 76 + "\n\npackage baseband_coefficients;\n\n")
        header.write(sv_array("RRC_COEFFICIENTS", 18, coefficients) + "\n")
        header.write(sv_array("HALFBAND1_COEFFICIENTS", 18, first) + "\n")
        header.write(sv_array("HALFBAND2_COEFFICIENTS", 18, second) + "\n")
        header.write(sv_array("NCO_QUARTER_WAVE", 17, quarter) + "\nendpackage\n")

    def cpp_array(name, values):
        body = ",\n".join("    " + ", ".join("%d" % v for v in values[i:i + 10])
                          for i in range(0, len(values), 10))
        return "static const int32_t %s[%d] = {\n%s\n};\n" % (name, len(values), body)

    with open(sys.argv[2], "w") as include:
        include.write("// " + "=" * 76 + "\n// baseband_coefficients.inc\n// " + banner
                      + "\n// " + "=" * 76 + "\n\n")
        include.write(cpp_array("kRrcCoefficients", coefficients) + "\n")
        include.write(cpp_array("kHalfband1Coefficients", first) + "\n")
        include.write(cpp_array("kHalfband2Coefficients", second) + "\n")
        include.write(cpp_array("kNcoQuarterWave", quarter))


if __name__ == "__main__":
    main()
