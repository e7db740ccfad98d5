"""Reference cells of the DRM signal for robustness modes A to E.

Every figure below is taken from ETSI ES 201 980, Digital Radio Mondiale
(DRM); System Specification, V4.1.2, clause 8.3 (carriers in use) and clause
8.4 (pilot cells): 8.4.2 frequency references, 8.4.3 time references, 8.4.4.1
gain reference positions, 8.4.4.2 gains (the boosted carriers) and 8.4.4.3
phases. Modes A to D use spectrum occupancy 3 (10 kHz), mode E its only
occupancy (100 kHz). Phases are in 1024ths of a turn.

Two rules of the standard need care in the receiver:

* A gain reference that falls on a frequency or time reference takes that
  cell's phase, not the formula's (clause 8.4.4.3).
* An unused carrier stays empty even where the gain reference pattern falls
  on it. In mode D the pattern reaches k = 0 in every symbol with
  l mod 3 = 2, so grid carrier k = 0 never carries a pilot.

Cells that the demodulator does not use (FAC, SDC and the AFS references of
mode E) are left out, and the signal generator fills them with data.
"""

from common import MODES, MODE_BY_NAME, Mode

# Gain reference grid (x, y, k0), clause 8.4.4.3.1
GAIN_GRID = {
    "A": (4, 5, 2),
    "B": (2, 3, 1),
    "C": (2, 2, 1),
    "D": (1, 3, 1),
    "E": (4, 4, 2),
}

# Gain reference phases of modes A to D, clauses 8.4.4.3.2 to 8.4.4.3.5,
# indexed [n][m] with n = l mod y and m = l div y
W1024 = {
    "A": (
        (228, 341, 455),
        (455, 569, 683),
        (683, 796, 910),
        (910, 0, 114),
        (114, 228, 341),
    ),
    "B": (
        (512, 0, 512, 0, 512),
        (0, 512, 0, 512, 0),
        (512, 0, 512, 0, 512),
    ),
    "C": (
        (465, 372, 279, 186, 93, 0, 931, 838, 745, 652),
        (931, 838, 745, 652, 559, 465, 372, 279, 186, 93),
    ),
    "D": (
        (366, 439, 512, 585, 658, 731, 805, 878),
        (731, 805, 878, 951, 0, 73, 146, 219),
        (73, 146, 219, 293, 366, 439, 512, 585),
    ),
}

Z256 = {
    "A": (
        (0, 81, 248),
        (18, 106, 106),
        (122, 116, 31),
        (129, 129, 39),
        (33, 32, 111),
    ),
    "B": (
        (0, 57, 164, 64, 12),
        (168, 255, 161, 106, 118),
        (25, 232, 132, 233, 38),
    ),
    "C": (
        (0, 76, 29, 76, 9, 190, 161, 248, 33, 108),
        (179, 178, 83, 253, 127, 105, 101, 198, 250, 145),
    ),
    "D": (
        (0, 240, 17, 60, 220, 38, 151, 101),
        (110, 7, 78, 82, 175, 150, 106, 25),
        (165, 7, 252, 124, 253, 177, 197, 142),
    ),
}

Q1024 = {"A": 36, "B": 12, "C": 12, "D": 14}

# Gain reference phases of mode E, clause 8.4.4.3.6, indexed [n][m]
R1024_E = (
    (39, 118, 197, 276, 354, 433, 39, 118, 197, 276),
    (37, 183, 402, 37, 183, 402, 37, 183, 402, 37),
    (110, 329, 475, 110, 329, 475, 110, 329, 475, 110),
    (79, 158, 236, 315, 394, 473, 79, 158, 236, 315),
)

Z1024_E = (
    (473, 394, 315, 236, 158, 79, 0, 0, 0, 0),
    (183, 914, 402, 37, 475, 841, 768, 768, 987, 183),
    (549, 622, 475, 110, 37, 622, 256, 768, 329, 549),
    (79, 158, 236, 315, 394, 473, 158, 315, 473, 630),
)

Q1024_E = (
    (329, 489, 894, 419, 607, 519, 1020, 942, 817, 939),
    (824, 1023, 74, 319, 225, 207, 348, 422, 395, 92),
    (959, 379, 7, 738, 500, 920, 440, 727, 263, 733),
    (907, 946, 924, 91, 189, 133, 910, 804, 1022, 433),
)

# Time references of symbol 0 as (carrier, phase), clause 8.4.3
TIME_REFERENCES = {
    "A": (
        (17, 973), (18, 205), (19, 717), (21, 264), (28, 357), (29, 357),
        (32, 952), (33, 440), (39, 856), (40, 88), (41, 88), (53, 68),
        (54, 836), (55, 836), (56, 836), (60, 1008), (61, 1008), (63, 752),
        (71, 215), (72, 215), (73, 727),
    ),
    "B": (
        (14, 304), (16, 331), (18, 108), (20, 620), (24, 192), (26, 704),
        (32, 44), (36, 432), (42, 588), (44, 844), (48, 651), (49, 651),
        (50, 651), (54, 460), (56, 460), (62, 944), (64, 555), (66, 940),
        (68, 428),
    ),
    "C": (
        (8, 722), (10, 466), (11, 214), (12, 214), (14, 479), (16, 516),
        (18, 260), (22, 577), (24, 662), (28, 3), (30, 771), (32, 392),
        (33, 392), (36, 37), (38, 37), (42, 474), (44, 242), (45, 242),
        (46, 754),
    ),
    "D": (
        (5, 636), (6, 124), (7, 788), (8, 788), (9, 200), (11, 688),
        (12, 152), (14, 920), (15, 920), (17, 644), (18, 388), (20, 652),
        (21, 1014), (23, 176), (24, 176), (26, 752), (27, 496), (28, 332),
        (29, 432), (30, 964), (32, 452),
    ),
    "E": (
        (-80, 219), (-79, 475), (-77, 987), (-53, 652), (-52, 652),
        (-51, 140), (-32, 819), (-31, 819), (12, 907), (13, 907), (14, 651),
        (21, 903), (22, 391), (23, 903), (40, 203), (41, 203), (42, 203),
        (67, 797), (68, 29), (79, 508), (80, 508),
    ),
}

# Frequency references as (carrier, phase), clause 8.4.2; mode E has none
FREQUENCY_REFERENCES = {
    "A": ((18, 205), (54, 836), (72, 215)),
    "B": ((16, 331), (48, 651), (64, 555)),
    "C": ((11, 214), (33, 392), (44, 242)),
    "D": ((7, 788), (21, 1014), (28, 332)),
    "E": (),
}

# Mode D carriers 7 and 21 lie half a turn apart from one symbol to the next,
# because k (1 + Tg/Tu) is an odd multiple of one half there.
FREQUENCY_FLIPPED = {"D": (7, 21)}

# Gain references with power 4 instead of 2, clause 8.4.4.2
BOOSTED = {
    "A": (-114, -110, 110, 114),
    "B": (-103, -101, 101, 103),
    "C": (-69, -67, 67, 69),
    "D": (-44, -43, 43, 44),
    "E": (-106, -102, 102, 106),
}

# Carriers left empty, clause 8.3.1
UNUSED = {
    "A": (-1, 0, 1),
    "B": (0,),
    "C": (0,),
    "D": (0,),
    "E": (),
}

REFERENCE_POWER = 2
BOOSTED_POWER = 4

DATA = 0
GAIN = 1
TIME = 2
FREQUENCY = 3
EMPTY = 4


def mode_of(mode):
    """A Mode from a Mode, its code (0 to 4) or its letter."""
    if isinstance(mode, Mode):
        return mode
    if isinstance(mode, str):
        return MODE_BY_NAME[mode]
    return MODES[int(mode)]


def is_gain_reference(mode, symbol, carrier):
    """Whether the gain pattern of the standard falls on (symbol, carrier)."""
    mode = mode_of(mode)
    x, y, k0 = GAIN_GRID[mode.name]
    if not mode.kmin <= carrier <= mode.kmax:
        return False
    return (carrier - k0 - x * (symbol % y)) % (x * y) == 0


def gain_carriers(mode, symbol):
    """Carriers of the gain pattern in one symbol, unused carriers included."""
    mode = mode_of(mode)
    return [k for k in range(mode.kmin, mode.kmax + 1)
            if is_gain_reference(mode, symbol, k)]


def gain_phase(mode, symbol, carrier):
    """Phase of a gain reference from the standard's formula alone."""
    mode = mode_of(mode)
    if not is_gain_reference(mode, symbol, carrier):
        raise ValueError(f"no gain reference at l={symbol}, k={carrier}")
    x, y, k0 = GAIN_GRID[mode.name]
    symbol %= mode.frame_length
    n = symbol % y
    m = symbol // y
    p = (carrier - k0 - n * x) // (x * y)
    if mode.name == "E":
        phase = p * p * R1024_E[n][m] + p * Z1024_E[n][m] + Q1024_E[n][m]
    else:
        phase = (4 * Z256[mode.name][n][m] + p * W1024[mode.name][n][m]
                 + p * p * (1 + symbol) * Q1024[mode.name])
    return phase % 1024


def frequency_phase(mode, symbol, carrier):
    mode = mode_of(mode)
    phase = dict(FREQUENCY_REFERENCES[mode.name])[carrier]
    if carrier in FREQUENCY_FLIPPED.get(mode.name, ()) and symbol % 2:
        phase = (phase + 512) % 1024
    return phase


def cell(mode, symbol, carrier):
    """Kind, power and phase of one cell, with the standard's precedence.

    Data cells come back as (DATA, 1, None) and empty ones as (EMPTY, 0, None).
    """
    mode = mode_of(mode)
    symbol %= mode.frame_length
    if carrier in UNUSED[mode.name]:
        return EMPTY, 0, None
    gain = is_gain_reference(mode, symbol, carrier)
    power = REFERENCE_POWER
    if gain and carrier in BOOSTED[mode.name]:
        power = BOOSTED_POWER
    if carrier in dict(FREQUENCY_REFERENCES[mode.name]):
        return FREQUENCY, power, frequency_phase(mode, symbol, carrier)
    if symbol == 0 and carrier in dict(TIME_REFERENCES[mode.name]):
        return TIME, power, dict(TIME_REFERENCES[mode.name])[carrier]
    if gain:
        return GAIN, power, gain_phase(mode, symbol, carrier)
    return DATA, 1, None


def symbol_cells(mode, symbol):
    """Cells of one symbol from kmin to kmax as (kind, power, phase)."""
    mode = mode_of(mode)
    return [cell(mode, symbol, k) for k in range(mode.kmin, mode.kmax + 1)]


def reference(mode, symbol, carrier):
    """(power, phase) of a reference cell as sent, or None for any other cell."""
    kind, power, phase = cell(mode, symbol, carrier)
    if kind in (DATA, EMPTY):
        return None
    return power, phase
