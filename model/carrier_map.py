"""Carrier-store memory map, as rtl/carrier_map_pkg.sv."""

from common import MODES

BANK_WORDS = 512

# Words the FFT uses at the bottom of banks 0 and 1 (workspace half and scratch half)
FFT_WORDS = {"A": 360, "B": 256, "C": 352, "D": 224, "E": 216}


def _mode(mode):
    return MODES[mode] if isinstance(mode, int) else mode


def fft_words(mode):
    return FFT_WORDS[_mode(mode).name]


def workspace_words(mode):
    return _mode(mode).fft_size // 4


def slot_words(mode):
    return (_mode(mode).carriers + 1) // 2


def slot_bank(mode, slot):
    return slot if slot < 2 else 2


def slot_base(mode, slot):
    if slot < 2:
        return fft_words(mode)
    return slot_words(mode) * (slot - 2)


def grid_bank(mode):
    return 2


def grid_base(mode):
    return slot_words(mode) * (_mode(mode).pilot_period - 1)


def carrier_location(mode, slot, carrier):
    """Bank, word and element of carrier c of a slot."""
    return slot_bank(mode, slot), slot_base(mode, slot) + carrier // 2, carrier % 2


def grid_location(mode, index):
    """Bank, word and element of grid estimate g."""
    return grid_bank(mode), grid_base(mode) + index // 2, index % 2


def check_map():
    """Every region of every mode inside its bank and clear of the others."""
    for mode in MODES:
        used = {0: [], 1: [], 2: []}
        used[0].append((0, fft_words(mode), "fft"))
        used[1].append((0, fft_words(mode), "fft"))
        for slot in range(mode.pilot_period + 1):
            base = slot_base(mode, slot)
            used[slot_bank(mode, slot)].append((base, base + slot_words(mode), f"slot {slot}"))
        grid = grid_base(mode)
        used[grid_bank(mode)].append((grid, grid + (mode.grid_carriers + 1) // 2, "grid"))
        for bank, regions in used.items():
            regions.sort()
            for (start, end, name), (next_start, _, next_name) in zip(regions, regions[1:]):
                assert end <= next_start, f"mode {mode.name} bank {bank}: {name} overlaps {next_name}"
            assert regions[-1][1] <= BANK_WORDS, f"mode {mode.name} bank {bank} overflows"
        assert fft_words(mode) >= workspace_words(mode)


if __name__ == "__main__":
    check_map()
    for mode in MODES:
        slots = ", ".join(f"{slot_bank(mode, s)}:{slot_base(mode, s)}" for s in range(mode.pilot_period + 1))
        print(f"{mode.name}: slots {slots}; grid {grid_bank(mode)}:{grid_base(mode)}")
