import re
from dataclasses import dataclass

# SIZES
PORTS = 16
SLOTS = 6
BEAM_TAP_LIMIT = 12
DELAY_MAX = 1536
HISTORY_DEPTH = 2048
MARKER_PERIOD = 256
EBUF_OFFSET = 8
LATENCY = 24
FS_OFFSET = 4

# WIDTHS
PORT_BITS = 12
BEAM_BITS = 13
DSUM_BITS = 18
GAIN_BITS = 18
STEP_BITS = 24
RAMP_BITS = 18
DELAY_BITS = 11
ACC_BITS = 40
GACC_BITS = 34

GAIN_ONE = 1 << 16

# REGISTERS
REG_PARAMS = 0x0002
REG_LIST_START = 0x0010
REG_LIST_ARM = 0x0011
REG_LIST_STATUS = 0x0012
REG_SWAP_FRAME = 0x0013
REG_TAP_BASE = 0x1000
TAP_WORDS = 6
TAP_STRIDE = 8

# BUILDS
BUILD_TAP_LIMITS = {9: 104}


@dataclass(frozen=True)
class Params:
    lanes: int = 9
    tap_limit: int = None

    ports = PORTS
    slots = SLOTS
    beam_tap_limit = BEAM_TAP_LIMIT
    delay_max = DELAY_MAX
    history_depth = HISTORY_DEPTH

    def __post_init__(self):
        if not 1 <= self.lanes <= 16:
            raise ValueError(f"lanes must be 1 to 16, got {self.lanes}")
        if self.tap_limit is None:
            if self.lanes not in BUILD_TAP_LIMITS:
                raise ValueError(f"no build has {self.lanes} lanes, so the tap limit must be given")
            object.__setattr__(self, "tap_limit", BUILD_TAP_LIMITS[self.lanes])
        if not 1 <= self.tap_limit <= self.positions:
            raise ValueError(
                f"tap limit {self.tap_limit} does not fit {self.positions} positions of {self.lanes} lanes")
        if self.tap_limit % 2:
            raise ValueError(f"tap limit {self.tap_limit} must be even, one half per replica")

    @property
    def positions(self):
        return self.lanes * 2 * SLOTS

    @property
    def side_limit(self):
        return self.tap_limit // 2

    def register_value(self):
        """Value of the PARAMS register."""
        return self.lanes | (self.tap_limit << 8) | (BEAM_TAP_LIMIT << 16)


def flat_index(lane, mult, slot):
    return (lane * 2 + mult) * SLOTS + slot


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


# RTL PACKAGE
PACKAGE_NAMES = {
    "PORTS": PORTS, "SLOTS": SLOTS, "BEAM_TAP_LIMIT": BEAM_TAP_LIMIT, "DELAY_MAX": DELAY_MAX,
    "HISTORY_DEPTH": HISTORY_DEPTH, "MARKER_PERIOD": MARKER_PERIOD, "EBUF_OFFSET": EBUF_OFFSET,
    "LATENCY": LATENCY, "FS_OFFSET": FS_OFFSET, "PORT_W": 2 * PORT_BITS, "BEAM_W": 2 * BEAM_BITS,
    "DSUM_W": 2 * DSUM_BITS, "GAIN_W": GAIN_BITS, "STEP_W": STEP_BITS, "RAMP_W": RAMP_BITS,
    "DELAY_W": DELAY_BITS, "ACC_W": ACC_BITS, "GACC_W": GACC_BITS,
}


def package_mismatches(path, params=None):
    """Names whose value in the RTL package differs from the model, or that it lacks."""
    params = params or Params()
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    found = {name: int(value) for name, value in
             re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
    wanted = dict(PACKAGE_NAMES, LANES=params.lanes, TAP_LIMIT=params.tap_limit)
    return [f"{name}: package {found.get(name, 'missing')}, model {value}"
            for name, value in wanted.items() if found.get(name) != value]
