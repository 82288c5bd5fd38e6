# Summary of make signoff

import re
import sys
from pathlib import Path

CHECK_RESULT = re.compile(r"^(pass|FAIL): (.*)")
CHECK_CLOSING = re.compile(r"^(lef_antennas|scan_shift|reset_outputs|clock_tree|flat_timing|topmetal2_spacing|utilization): (.*)")
SIGNOFF_CHECK = re.compile(r"^(PASS|FAIL|OPEN|ERROR|N/A)\s+(\S+)\s")
SIGNOFF_ITEM = re.compile(r"^\s+(?:fail|error) (\S+): (.*)")
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")


def status_of(folder, name):
    path = folder / f"{name}.status"
    if not path.is_file():
        return None
    text = path.read_text().strip()
    return int(text) if text.isdigit() else None


def mode_corner(words):
    mode = next((word for word in words if word in MODES), "")
    corner = next((word.split("_")[0] for word in words if word.split("_")[0] in CORNERS), "")
    return mode, corner


def signoff_rows(folder, level):
    """Return the verdict of one level and its failed or open items."""
    log = folder / f"signoff_{level}.log"
    status = status_of(folder, f"signoff_{level}")
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    verdict = next((line for line in reversed(lines) if line.startswith("SIGNOFF ")), "")
    passed = status == 0 and verdict.startswith("SIGNOFF PASS")
    rows = [(f"{level} signoff", "", "", "pass" if passed else "FAIL",
             verdict or f"no verdict (exit status {status}), see {log}")]
    check = None
    for line in lines:
        match = SIGNOFF_CHECK.match(line)
        if match:
            check = match.group(2) if match.group(1) in ("FAIL", "OPEN", "ERROR") else None
            kind = match.group(1)
            continue
        match = SIGNOFF_ITEM.match(line)
        if match and check:
            item, text = match.groups()
            text = re.sub(r" \[open: .*\]$", "", text)
            result = {"OPEN": "OPEN", "ERROR": "ERROR"}.get(kind, "FAIL")
            rows.append((f"{level} {check}", *mode_corner(item.split("/")), result, f"{item}: {text}"))
        if line.startswith("figures: "):
            figures = dict(word.split("=", 1) for word in line[len("figures: "):].split() if "=" in word)
            shown = [f"{key}={figures[key]}" for key in ("setup_slack_ns", "hold_slack_ns", "die_area_um2", "power_mw")
                     if key in figures]
            rows.append((f"{level} figures", "", "", "info", " ".join(shown)))
    return passed, rows


def check_rows(folder, name):
    """Return whether a project check passed, and its result lines."""
    log = folder / f"check_{name}.log"
    status = status_of(folder, f"check_{name}")
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    label = re.sub(r"_(func|shift)_(slow|typ|fast)$", "", name).replace("_", "-")
    mode, corner = mode_corner(name.split("_"))
    results = [CHECK_RESULT.match(line) for line in lines]
    results = [match for match in results if match]
    closing = [CHECK_CLOSING.match(line) for line in lines]
    closing = [match for match in closing if match]
    failed = [match for match in results if match.group(1) == "FAIL"]
    passed = status == 0 and not failed and bool(closing)
    rows = []
    for match in results:
        rows.append((label, mode, corner, "pass" if match.group(1) == "pass" else "FAIL", match.group(2)))
    if not results:
        for match in closing:
            rows.append((label, mode, corner, "pass" if passed else "FAIL", match.group(2)))
    if not passed and not failed:
        reason = f"exit status {status}" if status else "no result line"
        rows.append((label, mode, corner, "FAIL", f"the check did not finish ({reason}), see {log}"))
    return passed, rows


def main():
    folder = Path(sys.argv[1])
    rows = []
    failed = []
    build = status_of(folder, "top_build")
    if (folder / "top_build.log").is_file():
        rows.append(("top build", "", "", "pass" if build == 0 else "FAIL",
                     "make top-final" if build == 0 else f"exit status {build}, see {folder / 'top_build.log'}"))
        if build != 0:
            failed.append("top build")
    for level in ("pdr_egress", "pdr_top"):
        passed, level_rows = signoff_rows(folder, level)
        rows += level_rows
        if not passed:
            failed.append(f"{level} signoff")
    names = sorted(path.name[len("check_"):-len(".status")] for path in folder.glob("check_*.status"))
    if not names:
        rows.append(("checks", "", "", "FAIL", "no project check ran"))
        failed.append("checks")
    for name in names:
        passed, check = check_rows(folder, name)
        rows += check
        if not passed:
            failed.append(name)
    judged = status_of(folder, "judged")
    rows.append(("judged files", "", "", "pass" if judged == 0 else "FAIL",
                 "unchanged during the runs, hashes in judged.sha256" if judged == 0
                 else "missing or changed during the runs, see judged.sha256"))
    if judged != 0:
        failed.append("judged files")

    # Print the table
    headers = ("Item", "Mode", "Corner")
    widths = [max([len(headers[column])] + [len(row[column]) for row in rows]) for column in range(3)]
    print(f"{'Item':<{widths[0]}}  {'Mode':<{widths[1]}}  {'Corner':<{widths[2]}}  Result  Figure")
    for row in rows:
        print(f"{row[0]:<{widths[0]}}  {row[1]:<{widths[1]}}  {row[2]:<{widths[2]}}  {row[3]:<6}  {row[4]}")
    if failed:
        print(f"make signoff: FAIL, over target or not run: {', '.join(failed)}")
        sys.exit(1)
    print("make signoff: PASS, both levels signed off and every project check within its target")


if __name__ == "__main__":
    main()
