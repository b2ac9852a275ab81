#!/usr/bin/env python3
# ============================================================================
#  sram_liberty.py   run-time copy of an SRAM Liberty view
# ============================================================================

# The kit's SRAM views give the output capacitance limit as a quoted value
# in farads ("6.4e-14"), while the library's unit is the picofarad, so the
# layout tool reads a limit of nearly zero and buffers every A_DOUT pin.
# The copy states it in picofarads. The copy is written only when its
# content changes, and a view without the quoted limit is an error.

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
    sys.exit(f"{source}: capacitance unit is not 1 pF")


def picofarads(match):
    return f"max_capacitance : {float(match.group(1)) * 1e12:.6g} ;"


fixed, count = re.subn(r'max_capacitance\s*:\s*"([0-9.eE+-]+)"\s*;', picofarads, text)
if count == 0:
    sys.exit(f"{source}: no quoted max_capacitance found")
if not target.exists() or target.read_text() != fixed:
    target.write_text(fixed)
