#!/usr/bin/env python3
"""Write the margin note doc/margins.rst from the sign-off and check reports of one run."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "lanes_off", "shift")
LANE_MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
FLAT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
FLAT_NAMES = {corner: name for name, corner in FLAT_CORNERS.items()}
RAILS = {"VDD": ("top",), "VDDL": ("top", "lane"), "VSS": ("top", "lane")}
TOP_CLOCKS = ("clk", "cfg_clk")
LOAD_FACTOR = 1.25
ESTIMATE = " [#estimate]_"
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"

IR_ITEM = (rf"(?P<percent>{NUMBER}) % \(at most (?P<limit>{NUMBER})\), (?P<millivolts>{NUMBER}) mV"
           rf" at (?P<where>\S+) \((?P<x>{NUMBER}), (?P<y>{NUMBER})\)")
SKEW_ITEM = (rf"(?P<value>{NUMBER}) ns \(at most (?P<limit>{NUMBER})\), (?P<pin>\S+) at {NUMBER},"
             rf" mean {NUMBER}; (?P<over>\d+) of (?P<count>\d+) (?P<what>port registers) over")
SLEW_ITEM = (rf"(?P<value>{NUMBER}) ps \(at most (?P<limit>{NUMBER})\), (?P<pin>\S+);"
             rf" (?P<over>\d+) of (?P<count>\d+) (?P<what>pins) over")
TARGET_LINE = (rf"(?:PASS|FAIL) IR (?P<rail>\w+) in (?P<mode>\w+): (?P<parts>.+?) = (?P<total>{NUMBER})% at"
               rf" the workload, (?P<scaled>{NUMBER})% at (?P<factor>{NUMBER}) times \(at most"
               rf" (?P<limit>{NUMBER})%, margin (?P<margin>{NUMBER})%\)")
FLAT_HEADER = "mode corner setup WNS setup TNS setup fails hold WNS hold fails".split()


class InputError(Exception):
    pass


class Missing:
    def __init__(self, reason):
        self.reason = reason


def shown(path):
    path = os.path.abspath(path)
    if path.startswith(str(ROOT) + os.sep):
        return os.path.relpath(path, ROOT)
    return path


class Gaps:
    """Figures that the inputs lack, each reported once as it is written."""

    def __init__(self):
        self.lines = []

    def text(self, value, what):
        if isinstance(value, Missing):
            self.lines.append(f"{what}: {value.reason}")
            return "not run"
        return f"{value:.1f}"


class SignOff:
    def __init__(self, level, path):
        self.level = level
        self.path = path
        self.absent = None
        if not path.is_file():
            self.absent = f"{shown(path)} does not exist"
            return
        try:
            report = json.loads(path.read_text())
        except (json.JSONDecodeError, UnicodeDecodeError) as error:
            raise InputError(f"{shown(path)} is not readable JSON ({error})")
        if not isinstance(report, dict):
            raise InputError(f"{shown(path)} does not hold a report")
        for key, kind in (("verdict", str), ("not_run", list), ("figures", dict), ("checks", dict)):
            if not isinstance(report.get(key), kind):
                raise InputError(f"{shown(path)} has no {key} of the expected kind")
        for name, check in report["checks"].items():
            if (not isinstance(check, dict) or not isinstance(check.get("status"), str)
                    or not isinstance(check.get("items"), list) or not isinstance(check.get("notes", []), list)):
                raise InputError(f"{shown(path)}: check {name} is not in the expected form")
            for item in check["items"]:
                if not isinstance(item, dict) or not all(isinstance(item.get(key), str)
                                                         for key in ("name", "status", "text")):
                    raise InputError(f"{shown(path)}: an item of check {name} is not in the expected form")
        self.verdict = report["verdict"]
        self.not_run = report["not_run"]
        self.figures = report["figures"]
        self.checks = report["checks"]

    def gap(self, check):
        if self.absent:
            return Missing(self.absent)
        if check in self.not_run:
            return Missing(f"the {self.level}'s sign-off did not run {check}")
        if check not in self.checks:
            return Missing(f"{shown(self.path)} has no {check} check")
        return None

    def figure(self, check, key):
        gap = self.gap(check)
        if gap:
            return gap
        if key not in self.figures:
            return Missing(f"{shown(self.path)} has no figure {key}")
        value = self.figures[key]
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"{shown(self.path)}: figure {key} is not a number")
        return float(value)

    def item(self, check, name, pattern):
        gap = self.gap(check)
        if gap:
            return gap
        found = [item for item in self.checks[check]["items"] if item["name"] == name]
        if not found:
            return Missing(f"the {self.level}'s {check} check has no item {name}")
        if len(found) > 1:
            raise InputError(f"{shown(self.path)}: item {name} of check {check} appears {len(found)} times")
        item = found[0]
        if item["status"] not in ("pass", "fail"):
            return Missing(f"item {name} of the {self.level}'s {check} check is {item['status']}: {item['text']}")
        match = re.fullmatch(pattern, item["text"])
        if not match:
            raise InputError(f"{shown(self.path)}: cannot read item {name} of check {check}: {item['text']}")
        return match

    def feeds(self):
        """Feed points of each rail, from the ir check's note."""
        if self.gap("ir"):
            return {}
        prefix = "static, with ideal supplies: "
        notes = [note for note in self.checks["ir"].get("notes", []) if isinstance(note, str)
                 and note.startswith(prefix)]
        if len(notes) != 1:
            raise InputError(f"{shown(self.path)}: the ir check does not say where its supplies are")
        found = {}
        for part in notes[0][len(prefix):].split("; "):
            sources = re.fullmatch(r"(\w+) at the (\d+) points of power\.sources", part)
            pins = re.fullmatch(r"(\w+) over its (\d+) pin shapes on (\w+)", part)
            if sources:
                found[sources.group(1)] = ("sources", int(sources.group(2)), None)
            elif pins:
                found[pins.group(1)] = ("pins", int(pins.group(2)), pins.group(3))
            else:
                raise InputError(f"{shown(self.path)}: cannot read the ir check's supplies: {part}")
        return found


def read_lines(path):
    try:
        return path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{shown(path)} cannot be read ({error})")


def read_flat(path):
    if not path.is_file():
        return Missing(f"{shown(path)} does not exist")
    lines = read_lines(path)
    if len(lines) < 4 or not lines[0].startswith("Flat timing of dcmp") or not lines[0].endswith("(ps)"):
        raise InputError(f"{shown(path)} does not begin with the flat timing title in ps")
    if lines[2].split() != FLAT_HEADER:
        raise InputError(f"{shown(path)}: unexpected column header: {lines[2]}")
    rows = {}
    for line in lines[3:]:
        if not line.strip():
            break
        if line.strip() == "(no mode was timed)":
            continue
        words = line.split()
        if (len(words) != 7 or words[0] not in MODES or words[1] not in FLAT_CORNERS
                or not all(re.fullmatch(NUMBER, word) for word in words[2:])):
            raise InputError(f"{shown(path)}: cannot read the row: {line}")
        mode, corner, setup, hold = words[0], words[1], float(words[2]), float(words[5])
        if (mode, FLAT_CORNERS[corner]) in rows:
            raise InputError(f"{shown(path)}: {mode} {corner} appears twice")
        # sta reports a huge slack when it timed no path at all
        rows[(mode, FLAT_CORNERS[corner])] = tuple(
            Missing(f"the flat timing check timed no path in {mode} at {corner}") if abs(value) > 1e6 else value
            for value in (setup, hold))
    if not any(line == "PASS" or re.fullmatch(r"FAIL: \d+ problems?", line) for line in lines):
        raise InputError(f"{shown(path)} ends before its verdict")
    return rows


def read_targets(path):
    if not path.is_file():
        return Missing(f"{shown(path)} does not exist")
    rails, ended = {}, False
    for line in read_lines(path):
        if re.fullmatch(r"\d+ failed", line) or line.startswith(("FAIL missing input:",
                                                                   "FAIL unreadable database:")):
            ended = True
        if not re.match(r"(?:PASS|FAIL) IR ", line):
            continue
        found = re.fullmatch(TARGET_LINE, line)
        lacking = re.fullmatch(r"FAIL IR (\w+): no drop figure at (.+)", line)
        if lacking:
            rails[lacking.group(1)] = Missing(f"the targets check had no drop figure at {lacking.group(2)}")
            continue
        if not found or found["rail"] not in RAILS or found["mode"] != "func":
            raise InputError(f"{shown(path)}: cannot read the line: {line}")
        parts = {}
        for part in found["parts"].split(" + "):
            level = re.fullmatch(rf"(top|lane) ({NUMBER})%", part)
            if not level:
                raise InputError(f"{shown(path)}: cannot read the line: {line}")
            parts[level.group(1)] = float(level.group(2))
        if tuple(parts) != RAILS[found["rail"]] or float(found["factor"]) != LOAD_FACTOR:
            raise InputError(f"{shown(path)}: unexpected levels or load factor: {line}")
        rails[found["rail"]] = {"parts": parts, "total": float(found["total"]), "scaled": float(found["scaled"]),
                                "limit": float(found["limit"]), "margin": float(found["margin"])}
    if not ended:
        raise InputError(f"{shown(path)} ends before its count of failures")
    return rails


def bump_sources(path):
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{shown(path)}: cannot read power.sources ({error})")
    layers = {}
    for rail, points in sources.items():
        if not isinstance(points, list) or not all(isinstance(point, list) and len(point) == 3
                                                   for point in points):
            raise InputError(f"{shown(path)}: power.sources.{rail} is not a list of [layer, x, y]")
        layers[rail] = (len(points), sorted({point[0] for point in points}))
    return layers


def table(header, rows):
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *map(line, rows), rule, ""]


def paragraph(sentences):
    text = " ".join(sentence for sentence in sentences if sentence)
    lines, current = [], ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > 79:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return [*lines, current, ""] if current else []


def share(percent):
    return f"{percent:.1f}" if round(percent, 1) == percent else f"{percent:g}"


def heading(title, mark):
    return [title, mark * len(title), ""]


def commit_name(given):
    if given:
        return given
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise InputError(f"git rev-parse failed: {result.stderr.strip()}")
    return result.stdout.strip()


def run_state(level, report):
    if report.absent:
        return f"the {level}'s sign-off report is missing"
    if report.not_run:
        return (f"the {level}'s sign-off was partial ({len(report.not_run)} checks not run,"
                f" verdict {report.verdict})")
    return f"the {level}'s sign-off ran in full (verdict {report.verdict})"


def where(match, level):
    return (f"{match['millivolts']} mV at ``{match['where']}`` ({match['x']}, {match['y']} um)"
            f" {'at the top' if level == 'top' else 'in the lane, in its own coordinates'}")


def rail_section(rail, reports, targets, feeds, bumps, gaps):
    out = heading(rail, "~")
    drops, rows = {}, []
    for level in RAILS[rail]:
        found = reports[level].item("ir", f"drop/{rail}", IR_ITEM)
        drops[level] = found
        label = level + (ESTIMATE if rail != "VDD" else "")
        what = f"IR {rail} {level}"
        if isinstance(found, Missing):
            rows.append([label, gaps.text(found, f"{what} drop"), "", "", gaps.text(found, f"{what} margin")])
            continue
        percent, limit = float(found["percent"]), float(found["limit"])
        rows.append([label, f"{percent:.3f}", found["millivolts"], share(limit), f"{limit - percent:.3f}"])

    # Sum of both levels, from the targets check
    total = targets if isinstance(targets, Missing) else targets.get(rail, Missing(
        "the targets check gives no figure for this rail"))
    if not isinstance(total, Missing):
        for level, value in total["parts"].items():
            if not isinstance(drops[level], Missing) and abs(float(drops[level]["percent"]) - value) > 0.0006:
                raise InputError(f"the targets check gives {level} {rail} {value:.3f}%, sign-off"
                                 f" {float(drops[level]['percent']):.3f}%, so it read other reports")
    marked = ESTIMATE if rail != "VDD" else ""
    if isinstance(total, Missing):
        rows.append(["sum" + marked, gaps.text(total, f"IR {rail} sum"), "", "", ""])
        rows.append([f"sum at {LOAD_FACTOR:g} times peak" + marked, gaps.text(total, f"IR {rail} sum at peak"),
                     "", "", gaps.text(total, f"IR {rail} margin at peak")])
    else:
        rows.append(["sum" + marked, f"{total['total']:.3f}", "", "", ""])
        rows.append([f"sum at {LOAD_FACTOR:g} times peak" + marked, f"{total['scaled']:.3f}", "",
                     share(total["limit"]), f"{total['margin']:.3f}"])
    out += table(["level", "drop (%)", "mV", "limit (%)", "margin (%)"], rows)

    # Worst place and feed points
    places = [where(drops[level], level) for level in RAILS[rail] if not isinstance(drops[level], Missing)]
    sentences = []
    if places:
        sentences.append("The worst drop is " + " and ".join(places) + ".")
    fed = []
    if not isinstance(drops["top"], Missing):
        kind, count, _ = feeds["top"].get(rail, (None, None, None))
        planned = bumps.get(rail, (0, []))
        if kind != "sources":
            raise InputError(f"the top's ir check does not say that {rail} is fed at power.sources")
        if planned[0] != count:
            raise InputError(f"the top's ir check fed {rail} at {count} points, and signoff/dcmp.power.toml"
                             f" lists {planned[0]}, so the bump plan changed after the run")
        fed.append(f"at the top at the {count} feed points of its bumps on the {' and '.join(planned[1])}"
                   f" straps, which the bump plan in signoff/dcmp.power.toml gives")
    if "lane" in drops and not isinstance(drops["lane"], Missing):
        kind, count, layer = feeds["lane"].get(rail, (None, None, None))
        if kind != "pins":
            raise InputError(f"the lane's ir check does not say that {rail} is fed at its pins")
        fed.append(f"in the lane at the lane's {count} {layer} block pins")
    if fed:
        sentences.append(f"{rail} is fed as an ideal supply " + ", and ".join(fed) + ".")
    return out + paragraph(sentences)


def timing_section(mode, reports, flat, gaps):
    out = heading(mode, "~")
    rows = []
    for level in ("top", "lane", "flat"):
        source = mode if level != "lane" or mode in LANE_MODES else "func"
        label = level + (f" ({source})" if source != mode else "") + ESTIMATE
        cells = [label]
        for kind in ("setup", "hold"):
            for corner in CORNERS:
                what = f"{level} {kind} {mode} {corner}"
                if level == "flat":
                    value = flat if isinstance(flat, Missing) else flat.get((mode, corner), Missing(
                        f"the flat timing summary has no {mode} row at {FLAT_NAMES[corner]}"))
                    if not isinstance(value, Missing):
                        value = value[0 if kind == "setup" else 1]
                else:
                    value = reports[level].figure("slack", f"{kind}_slack_{source}_{corner}_ns")
                    if not isinstance(value, Missing):
                        value *= 1000.0
                cells.append(gaps.text(value, what))
        rows.append(cells)
    out += table(["level", *(f"{kind} {corner}" for kind in ("setup", "hold") for corner in CORNERS)], rows)
    if mode not in LANE_MODES:
        out += paragraph(["The lane has no lanes_off mode, because an unpowered lane has nothing to time,"
                          " so its row gives its func figures."])

    # Clock figures
    rows, misses, shift_limits = [], [], set()
    for level, clocks in (("top", TOP_CLOCKS), ("lane", ("clk",))):
        source = mode if level == "top" or mode in LANE_MODES else "func"
        name = level + (f" ({source})" if source != mode else "")
        place = "At the top" if level == "top" else "In the lane"
        for clock in clocks:
            found = {corner: reports[level].item("clocks", f"port_skew/{source}/{corner}/{clock}", SKEW_ITEM)
                     for corner in CORNERS}
            shift_limits |= {float(match["limit"]) * 1000.0 for match in found.values()
                             if not isinstance(match, Missing)}
            rows.append(clock_row(f"{name} {clock} port skew", found, 1000.0, gaps,
                                  f"{level} {clock} port skew {mode}"))
            misses += overs(found, place, f"port registers of {clock}", "skew")
        found = {"TT": reports[level].item("clocks", f"slew/{source}/TT", SLEW_ITEM)}
        rows.append(clock_row(f"{name} clock slew", found, 1.0, gaps, f"{level} clock slew {mode}"))
        misses += overs(found, place, "clock pins", "slew")
    out += table(["clock figure (ps)", *CORNERS, "limit", "margin"], rows)
    if mode == "shift" and len(shift_limits) == 1:
        misses.insert(0, f"Both clocks run at the test period in shift, so the port skew limit is"
                         f" {shift_limits.pop():.0f} ps there.")
    return out + paragraph(misses)


def overs(found, place, things, kind):
    sentences = []
    for corner, match in found.items():
        if not isinstance(match, Missing) and int(match["over"]):
            verb = "is" if match["over"] == "1" else "are"
            sentences.append(f"{place}, {match['over']} of {match['count']} {things} {verb} over the {kind}"
                             f" limit at {corner}, the worst at ``{match['pin']}``.")
    return sentences


def clock_row(label, found, scale, gaps, what):
    cells = [label]
    values, limits = {}, set()
    for corner in CORNERS:
        if corner not in found:
            cells.append("")
            continue
        match = found[corner]
        if isinstance(match, Missing):
            cells.append(gaps.text(match, f"{what} {corner}"))
            continue
        values[corner] = float(match["value"]) * scale
        limits.add(float(match["limit"]) * scale)
        cells.append(f"{values[corner]:.1f}")
    if len(limits) > 1:
        raise InputError(f"{what}: the corners give different limits")
    if len(values) < len(found):
        return [*cells, "", gaps.text(Missing("a corner is not run"), f"{what} margin")]
    limit = limits.pop()
    return [*cells, f"{limit:.1f}", f"{limit - max(values.values()):.1f}"]


def note(run, commit, reports, flat, targets, bumps, gaps):
    out = [f".. Generated by doc/margins.py from the reports of run {run}.",
           "   Do not edit this file by hand, run the generator again.", ""]
    out += heading("Margins", "=")
    out += paragraph([
        "The block ``dcmp`` is the chunk-parallel asset decompression scheduler of the I/O complex.",
        "Its top level is on the always-on supply VDD, and its eight hardened lanes (``dcmp_lane``) are on",
        "VDDL, which the chip switches off between streaming bursts. Both rails are 0.7 V, and VSS is",
        "common to both. The block runs on ``clk`` at 937.5 MHz (1.0667 ns) and on ``cfg_clk`` at 250 MHz.",
        f"Every figure below comes from the reports of run {run}, as they stood at commit {commit}.",
        f"In that run {run_state('top', reports['top'])}, and {run_state('lane', reports['lane'])}.",
    ])
    footnote = paragraph([
        ".. [#estimate] Estimate. The top reads each lane through the lane's Liberty views and abstract,",
        "and its IR analysis draws each lane's power, from the lane's own run, at the lane's pins.",
        "Every SRAM is modelled by the typical-only fakeram views, which give its timing arcs at every",
        "corner and its power in the lane. A marked figure rests on one of these.",
    ])
    out += [footnote[0], *("   " + line if line else line for line in footnote[1:])]

    # IR drop
    out += heading("IR drop", "-")
    sentences = [
        "Sign-off takes the static drop from the power of the sustained workload (mode func, TT) over its",
        "steady window. With the lanes off VDDL carries no current, so func is the only mode that is",
        "measured. The top's analysis ends at the lane pins and the lane's begins there, so on VDDL and",
        "VSS the two drops add. The sum at 1.25 times peak is what the targets check compares",
        "against its limit, and each level is also held to its own share.",
    ]
    if isinstance(targets, Missing):
        sentences.append("The targets check has not been run on these reports, so the sums are not given.")
    out += paragraph(sentences)
    feeds = {level: reports[level].feeds() for level in ("top", "lane")}
    for rail in RAILS:
        out += rail_section(rail, reports, targets, feeds, bumps, gaps)

    # Timing
    out += heading("Timing", "-")
    sentences = [
        "Worst slack is given in ps over every path of the mode, input and output paths included. The top",
        "and the lane are timed by their own sign-off, and flat by the flat timing check, which links",
        "the top with its eight lanes and the parasitics of both levels.",
    ]
    if isinstance(flat, Missing):
        sentences.append("The flat timing check has not been run.")
    elif len(flat) < len(MODES) * len(CORNERS):
        timed = ", ".join(f"{mode} at {corner}" for mode, corner in flat) or "nothing"
        sentences.append(f"The flat timing check has timed {len(flat)} of the"
                         f" {len(MODES) * len(CORNERS)} pairs of mode and corner ({timed}).")
    sentences.append("Below each table of slack, port skew is the farthest that a port register's clock"
                     " arrives from the mean of all port registers of its clock, and clock slew is the worst"
                     " at any register clock pin at TT.")
    out += paragraph(sentences)
    for mode in MODES:
        out += timing_section(mode, reports, flat, gaps)
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", type=Path, default=ROOT / "build",
                        help="build folder with signoff/ and checks/ (default: the repository's build)")
    parser.add_argument("--run", required=True, help="run that the reports come from, e.g. top-route-8")
    parser.add_argument("--commit", help="commit to name (default: git rev-parse --short HEAD)")
    parser.add_argument("--output", type=Path, default=ROOT / "doc" / "margins.rst")
    parser.add_argument("--strict", action="store_true", help="exit 1 when any figure is missing")
    args = parser.parse_args()
    for name in (args.run, args.commit or "HEAD"):
        if not re.fullmatch(r"[\w.-]+", name):
            parser.error(f"unexpected run or commit name {name!r}")

    gaps = Gaps()
    try:
        commit = commit_name(args.commit)
        reports = {level: SignOff(level, args.build / "signoff" / name / "report.json")
                   for level, name in (("top", "dcmp"), ("lane", "dcmp_lane"))}
        flat = read_flat(args.build / "checks" / "flat_timing" / "summary.txt")
        targets = read_targets(args.build / "checks" / "targets" / "result.txt")
        bumps = bump_sources(ROOT / "signoff" / "dcmp.power.toml")
        text = note(args.run, commit, reports, flat, targets, bumps, gaps)
    except InputError as error:
        print(f"margins: error: {error}", file=sys.stderr)
        return 1

    for line in gaps.lines:
        print(f"margins: not run: {line}", file=sys.stderr)
    if args.strict and gaps.lines:
        print(f"margins: {len(gaps.lines)} figures not run, {shown(args.output)} not written", file=sys.stderr)
        return 1
    args.output.write_text(text)
    print(f"margins: wrote {shown(args.output)} from run {args.run}, {len(gaps.lines)} figures not run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
