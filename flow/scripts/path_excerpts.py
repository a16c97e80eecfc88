#!/usr/bin/env python3
"""Worst-path excerpts from a sign-off run, for the run records.

Reads OUT/timing/MODE/CORNER/setup.rpt and hold.rpt, which signoff writes with
report_checks (five paths per group, full clock expanded), and writes the path with the
least slack of each, up to and including its slack line, to DEST/MODE_CORNER_KIND.txt,
with a header naming the source.

    path_excerpts.py SIGNOFF_OUT DEST LABEL

Fails when a mode has no corner folder, a report is missing, or a report holds
no path with a slack line.
"""
import pathlib
import sys


def worst_path(text):
    """The path with the least slack among all path groups of a report."""
    lines = text.splitlines()
    starts = [i for i, l in enumerate(lines) if l.startswith("Startpoint:")]
    worst = None
    for n, start in enumerate(starts):
        stop = starts[n + 1] if n + 1 < len(starts) else len(lines)
        for j in range(start, stop):
            if "slack (" in lines[j]:
                slack = float(lines[j].split()[0])
                if worst is None or slack < worst[0]:
                    worst = (slack, "\n".join(lines[start:j + 1]) + "\n")
                break
    return worst


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    out, dest, label = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
    timing = out / "timing"
    modes = sorted(p for p in timing.iterdir() if p.is_dir()) if timing.is_dir() else []
    if not modes:
        sys.exit(f"path_excerpts: no mode folders in {timing}")
    dest.mkdir(parents=True, exist_ok=True)
    failed = []
    for mode in modes:
        corners = sorted(p for p in mode.iterdir() if p.is_dir())
        if not corners:
            failed.append(f"{mode.name}: no corner folders")
        for corner in corners:
            for kind in ("setup", "hold"):
                report = corner / f"{kind}.rpt"
                if not report.is_file():
                    failed.append(f"{mode.name}/{corner.name}: no {kind}.rpt")
                    continue
                worst = worst_path(report.read_text())
                if worst is None:
                    failed.append(f"{mode.name}/{corner.name}: no path with a slack line in {kind}.rpt")
                    continue
                name = dest / f"{mode.name}_{corner.name}_{kind}.txt"
                name.write_text(f"# {label}: worst {kind} path, mode {mode.name}, corner {corner.name}\n"
                                f"# least slack of the paths in signoff's timing/{mode.name}/{corner.name}/{kind}.rpt\n\n" + worst[1])
                print(f"path_excerpts: {name}")
    if failed:
        sys.exit("path_excerpts: " + "; ".join(failed))


if __name__ == "__main__":
    main()
