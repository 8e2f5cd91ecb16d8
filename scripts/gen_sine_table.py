#!/usr/bin/env python3
"""Print the case items of the quarter-wave table in rtl/cahaba_sine_table.sv.

Entry i is round(127 sin(2 pi i / 256)) for i = 0 to 64. The last entry is
printed as the default item, because the folded index never exceeds 64.
"""

import math

AMPLITUDE = 127
ENTRIES = 65


def main():
    for index in range(ENTRIES):
        value = math.floor(AMPLITUDE * math.sin(2.0 * math.pi * index / 256.0) + 0.5)
        label = "default" if index == ENTRIES - 1 else f"7'd{index}"
        print(f"      {label}: magnitude = 7'd{value};")


if __name__ == "__main__":
    main()
