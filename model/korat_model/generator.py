import numpy as np

from .params import Params, PORTS, PORT_BITS, BEAM_TAP_LIMIT, DELAY_MAX, GACC_BITS, GAIN_ONE, STEP_BITS
from .taps import Tap, gain_code, step_code

FULL_SCALE = (1 << (PORT_BITS - 1)) - 1
NOISE_RMS = 256                 # per component, 1/8 of full scale
DESTINATION_POWER = 0.5         # largest summed tap power into one destination

STREAM_KINDS = ("noise", "tones", "full_scale")
LIST_KINDS = ("typical", "full", "beams_12", "one_destination", "delay_edges", "delay_zero", "ramp", "overload")


# PORT STREAMS

def _quantize(values):
    low = -(1 << (PORT_BITS - 1))
    samples = np.stack([np.rint(values.real), np.rint(values.imag)], axis=-1)
    return np.clip(samples, low, FULL_SCALE).astype(np.int64)


def _noise(rng, length, rms):
    return rng.normal(0.0, rms, (length, PORTS)) + 1j * rng.normal(0.0, rms, (length, PORTS))


def _tones(rng, length, count=3):
    index = np.arange(length)[:, None]
    port = np.arange(PORTS)[None, :]
    values = _noise(rng, length, 8.0)
    for _ in range(count):
        amplitude = rng.uniform(250.0, 450.0)
        frequency = rng.uniform(-0.45, 0.45)
        spatial = 2 * np.pi * (rng.integers(PORTS) + rng.uniform(-0.3, 0.3)) / PORTS
        phase = rng.uniform(0.0, 2 * np.pi)
        values = values + amplitude * np.exp(1j * (2 * np.pi * frequency * index + spatial * port + phase))
    return values


def _full_scale(rng, length, block=64):
    # Random full-scale blocks alternate with blocks steered at one beam, which drive the DFT into saturation.
    low = -(1 << (PORT_BITS - 1))
    samples = rng.choice([low, FULL_SCALE], size=(length, PORTS, 2)).astype(np.int64)
    angle = 2 * np.pi * np.arange(PORTS) / PORTS
    for start in range(block, length, 2 * block):
        beam = rng.integers(PORTS)
        real = np.where(np.cos(beam * angle) >= 0, FULL_SCALE, low)
        imag = np.where(np.sin(beam * angle) >= 0, FULL_SCALE, low)
        samples[start : start + block, :, 0] = real
        samples[start : start + block, :, 1] = imag
    return samples


def port_stream(rng, T, kind="noise"):
    if kind == "noise":
        return _quantize(_noise(rng, T, NOISE_RMS))
    if kind == "tones":
        return _quantize(_tones(rng, T))
    if kind == "full_scale":
        return _full_scale(rng, T)
    raise ValueError(f"unknown stream kind {kind!r}, expected one of {', '.join(STREAM_KINDS)}")


# TAP LISTS

def _sources(rng, count, beams=range(PORTS), used=None):
    """Source beams for count taps, no beam over the beam tap limit."""
    used = np.zeros(PORTS, dtype=int) if used is None else used.copy()
    beams = list(beams)
    chosen = []
    for _ in range(count):
        open_beams = [beam for beam in beams if used[beam] < BEAM_TAP_LIMIT]
        if not open_beams:
            raise ValueError(f"{count} taps do not fit the beam tap limit on beams {beams}")
        beam = open_beams[rng.integers(len(open_beams))]
        used[beam] += 1
        chosen.append(beam)
    return chosen


def _gains(rng, destinations, powers, level=DESTINATION_POWER):
    """Complex gains with random phase, scaled so the busiest destination gets level."""
    powers = np.asarray(powers, dtype=float)
    totals = np.zeros(PORTS)
    np.add.at(totals, np.asarray(destinations), powers)
    scale = level / totals.max()
    phases = rng.uniform(0.0, 2 * np.pi, len(powers))
    return [gain_code(np.sqrt(power * scale) * np.exp(1j * phase)) for power, phase in zip(powers, phases)]


def _build(rng, sources, destinations, delays, powers, level=DESTINATION_POWER):
    gains = _gains(rng, destinations, powers, level)
    return [Tap(src, dst, delay, gain) for src, dst, delay, gain in zip(sources, destinations, delays, gains)]


def _random_delays(rng, count):
    return [int(delay) for delay in rng.integers(0, DELAY_MAX + 1, count)]


def _typical(rng, clusters, level):
    sources, destinations, delays, powers = [], [], [], []
    used = np.zeros(PORTS, dtype=int)
    for cluster in range(clusters):
        size = int(rng.integers(4, 9))
        source_centre = int(rng.integers(PORTS))
        destination_centre = int(rng.integers(PORTS))
        base = int(rng.integers(0, DELAY_MAX - 200))
        spread = rng.uniform(10.0, 60.0)
        near = [(source_centre + offset) % PORTS for offset in (-1, 0, 1)]
        for src in _sources(rng, size, near, used):
            used[src] += 1
            excess = min(int(rng.exponential(spread)), DELAY_MAX - base)
            sources.append(src)
            destinations.append((destination_centre + int(rng.integers(-1, 2))) % PORTS)
            delays.append(base + excess)
            powers.append(0.5 ** cluster * np.exp(-excess / spread))
    return _build(rng, sources, destinations, delays, powers, level)


def _ramp(rng, count, ramp, saturate, level):
    sources = _sources(rng, count)
    destinations = [int(dst) for dst in rng.integers(0, PORTS, count)]
    delays = _random_delays(rng, count)
    powers = rng.uniform(0.2, 1.0, count)
    starts = _gains(rng, destinations, powers, level)
    targets = _gains(rng, destinations, powers, level)
    taps = [Tap(src, dst, delay, start, step_code(start, target, ramp), ramp)
            for src, dst, delay, start, target in zip(sources, destinations, delays, starts, targets)]

    if saturate:
        # Drive one accumulator into its limit so the hold at saturation is exercised.
        last = taps[-1]
        step_high = (1 << (STEP_BITS - 1)) - 1
        reach = (1 << (GACC_BITS - 1)) // step_high + 1
        taps[-1] = Tap(last.src, last.dst, last.delay, (GAIN_ONE // 4, -GAIN_ONE // 4),
                       (step_high, -step_high - 1), 2 * reach)
    return taps


def tap_list(rng, kind="typical", params=None, **options):
    params = params or Params()
    limit = params.tap_limit
    level = options.get("level", DESTINATION_POWER)

    if kind == "typical":
        return _typical(rng, options.get("clusters", 3), level)

    if kind == "full":
        count = options.get("count", limit)
        sources = _sources(rng, count)
        destinations = [int(dst) for dst in rng.integers(0, PORTS, count)]
        delays = _random_delays(rng, count)
        return _build(rng, sources, destinations, delays, rng.uniform(0.2, 1.0, count), level)

    if kind == "beams_12":
        busy = sorted(int(beam) for beam in rng.choice(PORTS, 8, replace=False))
        sources = [beam for beam in busy for _ in range(BEAM_TAP_LIMIT)]
        spare = [beam for beam in range(PORTS) if beam not in busy]
        sources += _sources(rng, limit - len(sources), spare) if limit > len(sources) else []
        count = len(sources)
        destinations = [int(dst) for dst in rng.integers(0, PORTS, count)]
        delays = _random_delays(rng, count)
        return _build(rng, sources, destinations, delays, rng.uniform(0.2, 1.0, count), level)

    if kind == "one_destination":
        destination = options.get("destination", int(rng.integers(PORTS)))
        return _build(rng, _sources(rng, limit), [destination] * limit, _random_delays(rng, limit),
                      rng.uniform(0.2, 1.0, limit), level)

    if kind == "delay_edges":
        count = options.get("count", 32)
        edges = [0, 0, 1, DELAY_MAX - 1, DELAY_MAX, DELAY_MAX]
        delays = (edges + _random_delays(rng, count))[:count]
        destinations = [int(dst) for dst in rng.integers(0, PORTS, count)]
        sources = _sources(rng, count)
        return _build(rng, sources, destinations, delays, rng.uniform(0.2, 1.0, count), level)

    if kind == "delay_zero":
        count = options.get("count", limit)
        diagonal = list(range(min(PORTS, count)))
        used = np.zeros(PORTS, dtype=int)
        used[diagonal] = 1
        extra = count - len(diagonal)
        sources = diagonal + _sources(rng, extra, used=used)
        destinations = diagonal + [int(dst) for dst in rng.integers(0, PORTS, extra)]
        powers = [1.0] * len(diagonal) + [0.05] * extra
        return _build(rng, sources, destinations, [0] * count, powers, level)

    if kind == "ramp":
        return _ramp(rng, options.get("count", 24), options.get("ramp", 512),
                     options.get("saturate", False), level)

    if kind == "overload":
        # Twelve equal taps of gain near 2.0 from one beam drive the destination sum past 18 bits.
        source = int(rng.integers(PORTS))
        destination = int(rng.integers(PORTS))
        gain = gain_code(1.99)
        return [Tap(source, destination, 0, gain) for _ in range(BEAM_TAP_LIMIT)]

    raise ValueError(f"unknown list kind {kind!r}, expected one of {', '.join(LIST_KINDS)}")
