"""Sizes, indices and register map of the symbol aligner."""

# Timing search lags, the value of aligner_pkg. The model, the case generator
# and the testbench constant must all change with it.
SEARCH_LAGS = 8

LANES = 8
CARRIERS = 16
BODY = 4096
CP_NORMAL = 288
CP_EXTENDED = 544
SYMBOL_NORMAL = BODY + CP_NORMAL
SYMBOL_EXTENDED = BODY + CP_EXTENDED

LATCH_INDEX = 2048
LOAD_INDEX = 144
DELAY = 256
T_LIMIT = 224
OFFSET_LIMIT = 1 << 24
STEP_FACTOR = 15308
RECORD_SHIFT = 10

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1

# Register map
ID = 0x000
RESET_STATUS = 0x004
CONTROL = 0x010
RHO = 0x014
ENERGY_THRESHOLD = 0x018
KP = 0x01C
KI = 0x020
LIMIT_STATUS = 0x024
LANE_STATUS = 0x028
TIMING_INT = 0x100
TIMING_FRAC = 0x104
OFFSET = 0x108
LAST_PEAK = 0x10C

ID_VALUE = 0x53410100

RESET_VALUES = {
    CONTROL: 0,
    RHO: 0x8000,
    ENERGY_THRESHOLD: 0,
    KP: 0x2000,
    KI: 0x0400,
    LIMIT_STATUS: 0,
    LANE_STATUS: 0,
}

FIELD_MASKS = {
    CONTROL: 0xFFFF,
    RHO: 0xFFFF,
    ENERGY_THRESHOLD: MASK32,
    KP: 0xFFFF,
    KI: 0xFFFF,
    TIMING_INT: 0x3FF,
    TIMING_FRAC: MASK24,
    OFFSET: MASK32,
}


def carrier_register(base, carrier):
    return base + 16 * carrier


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value
