#!/usr/bin/env python3
"""Flow result check"""

import pathlib
import re
import sys

# Read the open items, whose keys without a colon are the project's own
def pending_keys(root):
    path = root / "signoff" / "pending"
    if not path.is_file():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def check_level(level, logs, pending):
    results = []
    route = logs / "5_route.log"
    final = logs / "6_final.log"
    for path in (route, final):
        if not path.is_file():
            results.append((f"{level}: {path.name} present", False, f"{path} is missing"))
            return results
    route_text = route.read_text(errors="replace")
    final_text = final.read_text(errors="replace")

    # Router and antenna violations after detailed routing
    match = re.search(r"^5_route: (\d+) router violations, (\d+) antenna violations", route_text, re.M)
    if not match:
        results.append((f"{level}: router violations", False, "no violation count in the routing log"))
    else:
        count = int(match[1]) + int(match[2])
        waived = f"flow_{level}_drc" in pending
        results.append((f"{level}: router violations", count == 0 or waived, f"{match[1]} router, {match[2]} antenna"
                        + (" (listed as pending)" if count and waived else "")))

    # Nets that break OpenROAD's antenna rule after the antenna repair, and before it
    counts = {}
    for stage in ("5_eco", "5_antenna"):
        path = logs / f"antenna_{stage}.log"
        match = re.search(r"^antenna check: \S+: (\d+) nets break the antenna rule", path.read_text(errors="replace"),
                          re.M) if path.is_file() else None
        counts[stage] = int(match[1]) if match else None
    if counts["5_antenna"] is None:
        results.append((f"{level}: antenna rule", False, "no count in the antenna check's log after the repair"))
    else:
        before = "no count" if counts["5_eco"] is None else counts["5_eco"]
        results.append((f"{level}: antenna rule", counts["5_antenna"] == 0,
                        f"{counts['5_antenna']} nets after the repair, {before} before"))

    # Setup and hold at each corner of the final database
    corners = re.findall(r"^6_final: (\w+) corner: setup wns (-?[\d.]+) ns, tns (-?[\d.]+) ns, hold wns (-?[\d.]+) ns", final_text, re.M)
    if len(corners) < 2:
        results.append((f"{level}: final slack", False, "fewer than two corners reported in the final log"))
    for corner, setup, _, hold in corners:
        for kind, value in (("setup", float(setup)), ("hold", float(hold))):
            waived = f"flow_{level}_{kind}" in pending
            results.append((f"{level}: {corner} {kind}", value >= 0 or waived, f"wns {value:+.3f} ns"
                            + (" (listed as pending)" if value < 0 and waived else "")))
    return results


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    levels = sys.argv[1:] or ["acq_slice", "polecat_acq"]
    pending = pending_keys(root)
    passed = failed = 0
    for level in levels:
        logs = pathlib.Path(level) if pathlib.Path(level).is_dir() else root / "build" / level / "logs"
        name = logs.parent.name if logs.name == "logs" else logs.name
        print(f"check_flow: reading {logs}")
        for item, ok, detail in check_level(name, logs, pending):
            print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
