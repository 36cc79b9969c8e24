#!/usr/bin/env python3
"""Clock gate Liberty for shift mode."""

import re
import sys
from pathlib import Path

# Remove the condition on the falling-only clock arc of each ICG cell. OpenSTA otherwise lets that condition disable
# the default arc, and a gate held open by its test enable then passes no rising clock edge.
HELD_OPEN_ARC = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')
CLOCK_GATE = re.compile(r"^\s*cell\s*\(\s*ICG\w*\s*\)", re.M)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: clock_gate_liberty.py OUTPUT_DIR SEQ_LIBERTY [SEQ_LIBERTY ...]")
    output = Path(sys.argv[1])
    sources = [Path(name) for name in sys.argv[2:]]

    # Check every input first
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        sys.exit(f"clock_gate_liberty: FAIL: missing {' '.join(missing)}")

    # Mend every file before writing any, so that a failure leaves no partial set
    copies = []
    for source in sources:
        text = source.read_text(errors="replace")
        gates = len(CLOCK_GATE.findall(text))
        text, removed = HELD_OPEN_ARC.subn(r"\1", text)
        if not removed:
            sys.exit(f"clock_gate_liberty: FAIL: no ICG clock arc condition removed in {source}")
        print(f"clock_gate_liberty: {source.name}: {removed} conditions removed, {gates} ICG cells")
        copies.append((source, text))

    # Write each copy under its resolved path, the layout of sign-off's own copies
    for source, text in copies:
        copy = output.joinpath(*source.resolve().parts[1:])
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
    print(f"clock_gate_liberty: {len(sources)} copies in {output}")


if __name__ == "__main__":
    main()
