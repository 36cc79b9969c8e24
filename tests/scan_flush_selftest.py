#!/usr/bin/env python3
"""Scan flush self-test."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_flush  # noqa: E402

WORK = ROOT / "build/checks/scan_flush_selftest"


def reconnect(text, instance, pin, net):
    """Return the netlist text with one pin of one instance moved to another net."""
    match = re.search(rf"^\s*\S+\s+{re.escape(instance)}\s+\(", text, flags=re.M)
    if not match:
        sys.exit(f"scan_flush_selftest: FAIL, no instance {instance}")
    start = match.start()
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\((?:\\\S+ |[^()]*)\)", lambda _: f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"scan_flush_selftest: FAIL, no pin {pin} on {instance}")
    return text[:start] + changed + text[end:]


def pin_net(netlist, instance, pin):
    net = netlist.instances[instance][1][pin][0]
    return f"{net} " if net.startswith("\\") else net


def check(name, netlist_path, expect_pass):
    print(f"scan_flush_selftest: {name}, expecting {'pass' if expect_pass else 'failure'}", flush=True)
    result = subprocess.run([sys.executable, str(ROOT / "scripts/scan_flush.py"), str(netlist_path),
                             "--work", str(WORK / name)], capture_output=True, text=True)
    log = WORK / f"{name}.log"
    log.write_text(result.stdout + result.stderr)
    shutil.rmtree(WORK / name / "obj", ignore_errors=True)
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith("chain ") or "FAIL" in line or line.startswith("scan_flush: pass"):
            print(f"    {line}")
    if (result.returncode == 0) != expect_pass:
        print(f"scan_flush_selftest: FAIL, {name} gave exit code {result.returncode}, log {log}")
        return False
    return True


def main():
    source = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build/checks/pimc_scan.v"
    if not source.is_file():
        sys.exit(f"scan_flush_selftest: FAIL, missing netlist {source}")
    WORK.mkdir(parents=True, exist_ok=True)
    text = source.read_text()

    # Trace the good netlist to choose the flops to damage
    netlist = scan_flush.read_netlist(source, "pimc")
    _, _, directions = scan_flush.load_models(netlist, WORK)
    chains = scan_flush.trace_chains(netlist, directions)
    if len(chains) < 3 or any(chain.error for chain in chains[:3]):
        sys.exit("scan_flush_selftest: FAIL, the good netlist does not trace")
    first, second, third = chains[0].flops, chains[1].flops, chains[2].flops

    # Cut one link in the middle of chain 0
    cut = first[len(first) // 2]
    (WORK / "cut.v").write_text(reconnect(text, cut, "SI", "1'b0"))

    # Swap the scan inputs of a flop in chain 1 and one in chain 2, so that both chains cross over
    left = second[len(second) // 3]
    right = third[len(third) // 2]
    swapped = reconnect(text, left, "SI", pin_net(netlist, right, "SI"))
    swapped = reconnect(swapped, right, "SI", pin_net(netlist, left, "SI"))
    (WORK / "swap.v").write_text(swapped)

    # Tie the scan enable of one flop in chain 2 low, which only the simulation can see
    held = third[len(third) // 4]
    (WORK / "enable.v").write_text(reconnect(text, held, "SE", "1'b0"))

    shown = [scan_flush.unescaped(name) for name in (cut, left, right, held)]
    print("scan_flush_selftest: cut at {}, swapped {} and {}, scan enable low on {}".format(*shown))
    results = [
        check("cut", WORK / "cut.v", False),
        check("swap", WORK / "swap.v", False),
        check("enable", WORK / "enable.v", False),
        check("good", source, True),
    ]
    if not all(results):
        sys.exit("scan_flush_selftest: FAIL")
    print("scan_flush_selftest: pass")


if __name__ == "__main__":
    main()
