"""Bit-exact reference of the spectrum unit: window, FFT, power, average and peak."""

import argparse
import math
import sys

import numpy as np

POINTS = 256
POWER_SHIFT = 11
POWER_MAX = (1 << 32) - 1
TWIDDLE_ONE = 1 << 15


def _round(value):
    return int(math.floor(value + 0.5))


# TABLES

def window_table():
    """Hann coefficients for n = 0 to 127, which the second half mirrors."""
    return [_round(32768.0 * (1.0 - math.cos(math.pi * (2 * n + 1) / POINTS)))
            for n in range(POINTS // 2)]


def window_coefficient(n):
    half = POINTS // 2
    return WINDOW[n] if n < half else WINDOW[POINTS - 1 - n]


def quarter_table():
    """cos and sin of 2 pi m / 256 for m = 0 to 63, scaled by 2^15 and rounded."""
    cosines = [_round(TWIDDLE_ONE * math.cos(2.0 * math.pi * m / POINTS)) for m in range(64)]
    sines = [_round(TWIDDLE_ONE * math.sin(2.0 * math.pi * m / POINTS)) for m in range(64)]
    return cosines, sines


WINDOW = window_table()
COSINES, SINES = quarter_table()


def twiddle_exponent(position, block):
    """Exponent of W_256 applied at stream position t after the stage pair of size block."""
    quarter = block // 4
    local = position % block
    n = local % quarter
    k = (0, 2, 1, 3)[local // quarter]
    return n * k * (POINTS // block)


def twiddle(exponent):
    """Quantized W_256^exponent as (real, imaginary) for exponents 0 to 191."""
    quadrant, m = divmod(exponent, 64)
    c = COSINES[m]
    s = SINES[m]
    if quadrant == 0:
        return c, -s
    if quadrant == 1:
        return -s, -c
    if quadrant == 2:
        return -c, s
    raise ValueError("twiddle exponent out of range")


def bit_reverse(value, bits=8):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# ARITHMETIC

def split_samples(words):
    """Split 32-bit sample words into signed I ([31:16]) and Q ([15:0])."""
    words = np.asarray(words, dtype=np.int64) & 0xffffffff
    real = (words >> 16) & 0xffff
    imag = words & 0xffff
    real = np.where(real >= 0x8000, real - 0x10000, real)
    imag = np.where(imag >= 0x8000, imag - 0x10000, imag)
    return real, imag


def window(real, imag):
    """Window one frame with (x * c + 2^16) >> 17 on each component, giving 15-bit parts."""
    coefficients = np.array([window_coefficient(n) for n in range(POINTS)], dtype=np.int64)
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    return (real * coefficients + (1 << 16)) >> 17, (imag * coefficients + (1 << 16)) >> 17


def _butterfly(real, imag, delay, rotate):
    """One radix-2 stage in stream order, with -j on the second half of odd periods if rotate."""
    real = real.reshape(-1, 2, delay)
    imag = imag.reshape(-1, 2, delay)
    first_real, second_real = real[:, 0, :], real[:, 1, :].copy()
    first_imag, second_imag = imag[:, 0, :], imag[:, 1, :].copy()
    if rotate:
        odd = np.arange(real.shape[0]) % 2 == 1
        rotated_real = second_imag[odd].copy()
        rotated_imag = -second_real[odd]
        second_real[odd] = rotated_real
        second_imag[odd] = rotated_imag
    out_real = np.concatenate([first_real + second_real, first_real - second_real], axis=1)
    out_imag = np.concatenate([first_imag + second_imag, first_imag - second_imag], axis=1)
    return out_real.reshape(-1), out_imag.reshape(-1)


def _rotate(real, imag, block):
    """Twiddle multiplier after a stage pair, rounding each output component once."""
    out_real = np.empty_like(real)
    out_imag = np.empty_like(imag)
    for t in range(POINTS):
        wr, wi = twiddle(twiddle_exponent(t, block))
        xr = int(real[t])
        xi = int(imag[t])
        out_real[t] = (xr * wr - xi * wi + (1 << 14)) >> 15
        out_imag[t] = (xr * wi + xi * wr + (1 << 14)) >> 15
    return out_real, out_imag


def fft_stream(real, imag):
    """R2^2 SDF FFT of one windowed frame, returned in stream (bit-reversed) order."""
    real = np.asarray(real, dtype=np.int64).copy()
    imag = np.asarray(imag, dtype=np.int64).copy()
    for stage in range(1, 9):
        delay = POINTS >> stage
        real, imag = _butterfly(real, imag, delay, rotate=(stage % 2 == 0))
        if stage in (2, 4, 6):
            real, imag = _rotate(real, imag, 4 * delay)
    return real, imag


def fft256(real, imag):
    """FFT of one windowed frame in bin order k = 0 to 255."""
    stream_real, stream_imag = fft_stream(real, imag)
    order = [bit_reverse(k) for k in range(POINTS)]
    return stream_real[order], stream_imag[order]


def power(real, imag):
    """P[k] = (Xr^2 + Xi^2) >> 11, saturated to 32 bits."""
    values = [(int(r) * int(r) + int(i) * int(i)) >> POWER_SHIFT for r, i in zip(real, imag)]
    return [min(value, POWER_MAX) for value in values]


def update_average(average, power_values, shift, load=False):
    """avg += (P - avg) >>> shift on 33-bit signed values, or avg = P for a loading frame."""
    if load:
        return list(power_values)
    return [a + ((p - a) >> shift) for a, p in zip(average, power_values)]


def update_peak(peak, power_values, load=False):
    if load:
        return list(power_values)
    return [max(a, p) for a, p in zip(peak, power_values)]


def frame_power(words):
    """Power of one frame of 256 sample words, in bin order."""
    real, imag = split_samples(words)
    windowed_real, windowed_imag = window(real, imag)
    return power(*fft256(windowed_real, windowed_imag))


# WORD WIDTHS

def word_bounds():
    """Largest part at each point of the FFT, from the modulus bound of the window output."""
    largest_twiddle = max(math.hypot(COSINES[m], SINES[m]) for m in range(64)) / TWIDDLE_ONE
    modulus = 16383 * math.sqrt(2)
    part = 16383
    rows = [("window", part)]
    for stage in range(1, 9):
        modulus *= 2
        part = min(2 * part, modulus)
        rows.append((f"stage {stage}", part))
        if stage in (2, 4, 6):
            modulus = modulus * largest_twiddle + math.sqrt(2) / 2
            part = modulus
            rows.append((f"twiddle {stage // 2}", part))
    return [(name, math.floor(bound), math.ceil(math.log2(math.floor(bound) + 1)) + 1)
            for name, bound in rows], modulus


def full_scale_tone_peak():
    """Largest power of a complex tone of amplitude 32767 on any bin, three phases."""
    n = np.arange(POINTS)
    largest = 0
    for k in range(POINTS):
        for phase in (0.0, 0.3, 1.1):
            angle = 2 * math.pi * k * n / POINTS + phase
            real = np.round(32767 * np.cos(angle)).astype(np.int64)
            imag = np.round(32767 * np.sin(angle)).astype(np.int64)
            largest = max(largest, max(power(*fft256(*window(real, imag)))))
    return largest


def corner_peak():
    """Largest power of a constant input at a corner of the sample range."""
    largest = 0
    for real in (-32768, 32767):
        for imag in (-32768, 32767):
            word = ((real & 0xffff) << 16) | (imag & 0xffff)
            largest = max(largest, max(frame_power([word] * POINTS)))
    return largest


# COMMAND LINE

def read_words(path):
    words = []
    with open(path, encoding="ascii") as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def write_bins(args):
    words = read_words(args.samples)
    if not words or len(words) % POINTS:
        sys.exit(f"{args.samples}: {len(words)} samples, not a whole number of frames")
    average = None
    peak = None
    with open(args.output, "w", encoding="ascii") as handle:
        for start in range(0, len(words), POINTS):
            values = frame_power(words[start:start + POINTS])
            average = update_average(average, values, args.average_shift, load=average is None)
            peak = update_peak(peak, values, load=peak is None)
            result = {"power": values, "average": average, "peak": peak}[args.result]
            handle.writelines(f"{value:08x}\n" for value in result)


def print_bounds(_args):
    rows, modulus = word_bounds()
    for name, bound, bits in rows:
        print(f"{name:12s} {bound:9d} {bits:3d} bits")
    print(f"largest |X|^2 {modulus ** 2:.6e}, below 2^45: {modulus ** 2 < 2 ** 45}")
    peak = full_scale_tone_peak()
    print(f"largest power of a full-scale tone {peak}, below 2^32 - 1: {peak < POWER_MAX}")
    corner = corner_peak()
    print(f"largest power of a constant corner input {corner}, below 2^32 - 1: {corner < POWER_MAX}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the spectrum unit.")
    commands = parser.add_subparsers(dest="command", required=True)
    bins = commands.add_parser(
        "bins", help="expected bins for frames of 256 samples (one hex word a line)")
    bins.add_argument("samples", help="sample file, I in [31:16] and Q in [15:0]")
    bins.add_argument("output", help="output file, 256 hex words a frame in bin order")
    bins.add_argument("--result", choices=("power", "average", "peak"), default="power")
    bins.add_argument("--average-shift", type=int, default=0, choices=range(8))
    bins.set_defaults(run=write_bins)
    bounds = commands.add_parser("bounds", help="word widths and the full-scale tone power")
    bounds.set_defaults(run=print_bounds)
    args = parser.parse_args(argv)
    args.run(args)


if __name__ == "__main__":
    main()
