# ============================================================================
# timing_sim_report.py : verdicts of the timing simulation runs
# ============================================================================

# Status 0 for a pass, 1 for a failed run or SDF, 2 when an input is missing
# or cannot be parsed.

import argparse
import collections
import json
import re
import sys
from pathlib import Path

SDF_CELL = re.compile(r"\(CELL\s*\(CELLTYPE \"([^\"]+)\"\)\s*\(INSTANCE ?([^)]*)\)")
SDF_CHECK = re.compile(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD|SKEW|NOCHANGE|SETUPHOLD|RECREM)\b")
SDF_EDGE = re.compile(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL) (?:\((?:posedge|negedge) ([^()\s]+)\)|([^()\s]+)) "
                      r"\((?:posedge|negedge) [^()\s]+\) \((-?[0-9.]+)::(-?[0-9.]+)\)\)$")
SDF_WIDTH = re.compile(r"^\s*\((WIDTH) \((?:posedge|negedge) ([^()\s]+)\) \((-?[0-9.]+)::(-?[0-9.]+)\)\)$")
SDF_IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) ")
SDF_WIRE = re.compile(r"\(INTERCONNECT (\S+) (\S+) ")
NETLIST_CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
NETLIST_WORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
MODEL = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
PROBE = re.compile(r"^PROBE (\w+) ([01xz]) (-?[0-9.]+)$")
KNOWN = re.compile(r"^KNOWN (\d+) of (\d+) registers and (\d+) outputs unknown ([0-9.]+) ns after "
                   r"(rst_n rose|the adc_clk side's reset ended|the data path reset ended) at ([0-9.]+)$")
RESET_PIN = re.compile(r"^RESETB ([01]) ([0-9.]+) (\S+)$")
BUS = re.compile(r"^output bus: (\d+) out_clk rises checked, (\d+) results compared$")
RATINGS = re.compile(r"^pin ratings: (\d+) edges and changes checked, (\d+) beyond a rating$")
WINDOWS = ("power_up", "rst_n_low", "own_reset", "adc_reset", "test_mode_change")
# The spread of a switched clock through its tree, in ns.
SWITCH_NS = 20.0


class Unreadable(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


def glob(pattern):
    return re.compile("^" + ".*".join(map(re.escape, pattern.split("*"))) + "$")


class Pattern:
    """An instance pattern, or PATTERN except PATTERN."""
    def __init__(self, text):
        keep, _, drop = text.partition(" except ")
        self.keep = glob(keep)
        self.drop = glob(drop) if drop else None

    def match(self, name):
        return self.keep.match(name) and not (self.drop and self.drop.match(name))


# ---------------------------------------------------------------- inputs
def sdf_cells(path):
    """Cells of the SDF by instance, with each timing check's pin and limit
    in fs, and the wires."""
    text = read(path)
    starts = [match for match in SDF_CELL.finditer(text)]
    if not starts:
        raise Unreadable(f"{path}: no CELL entry")
    cells = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        checks = collections.defaultdict(set)
        for line in body.splitlines():
            if not SDF_CHECK.match(line):
                continue
            found = SDF_EDGE.match(line) or SDF_WIDTH.match(line)
            if found is None:
                raise Unreadable(f"{path}: unparsed timing check: {line.strip()}")
            kind, *pins, low, high = found.groups()
            pin = next(pin for pin in pins if pin)
            for value in {low, high}:
                checks[(kind.lower(), round(float(value) * 1e6))].add(unescape(pin).split("[")[0])
        cells[unescape(match.group(2).strip())] = {
            "master": match.group(1), "checks": checks,
            "paths": [(unescape(start), unescape(finish)) for start, finish in SDF_IOPATH.findall(body)],
            "wires": [(start, finish) for start, finish in SDF_WIRE.findall(body)]}
    return cells


def wire_instance(end):
    """Instance of an SDF wire end: all before its last unescaped dot, or
    none for a port of the top."""
    parts = re.split(r"(?<!\\)\.", end)
    return unescape(".".join(parts[:-1])) if len(parts) > 1 else None


def netlist_instances(path):
    found = {}
    for master, name in NETLIST_CELL.findall(read(path)):
        if master not in NETLIST_WORDS:
            found[unescape(name)] = master
    if not found:
        raise Unreadable(f"{path}: no cell instance")
    return found


def timed_masters(file_list):
    """Cell models in the run's files whose specify block holds a path or a check."""
    timed = set()
    for line in read(file_list).splitlines():
        if line.strip().endswith((".v", ".sv")):
            for name, body in MODEL.findall(read(line.strip())):
                block = re.search(r"^\s*specify\b(.*?)^\s*endspecify", body, re.M | re.S)
                if block and re.search(r"=>|\*>|\$\w+\s*\(", block.group(1)):
                    timed.add(name)
    return timed


def allow_rows(path):
    rows = []
    lines = read(path).splitlines()
    header = None
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["pattern", "checks", "pins", "window", "reason"]:
                raise Unreadable(f"{path}:{number}: header is not pattern, checks, pins, window, reason")
            continue
        if len(fields) != 5 or not fields[4].strip():
            raise Unreadable(f"{path}:{number}: unparsed row")
        pattern, checks, pins, window, reason = fields
        if window not in WINDOWS and not (checks == "partial" and window == "-"):
            raise Unreadable(f"{path}:{number}: unknown window {window}")
        rows.append({"line": number, "pattern": pattern, "match": Pattern(pattern), "checks": set(checks.split(",")),
                     "pins": set(pins.split(",")), "window": window, "reason": reason})
    if header is None:
        raise Unreadable(f"{path}: no rows")
    return rows


def probe_events(log_lines):
    events = collections.defaultdict(list)
    for line in log_lines:
        match = PROBE.match(line)
        if match:
            events[match.group(1)].append((float(match.group(3)), match.group(2)))
    for signal in ("rst_n", "scan_en", "test_mode"):
        if not events[signal]:
            raise Unreadable(f"no probe line of {signal}")
    return events


# ---------------------------------------------------------------- windows
def value_at(changes, time):
    value = "x"
    for when, new in changes:
        if when > time:
            break
        value = new
    return value


class Windows:
    def __init__(self, events):
        rst_n = events["rst_n"]
        self.power_up_end = next((time for (time, value), (_, before) in zip(rst_n[1:], rst_n)
                                  if value == "1" and before == "0"), 0.0)
        self.low = []
        fall = None
        for time, value in rst_n:
            if value != "1" and fall is None:
                fall = time
            elif value == "1" and fall is not None:
                self.low.append((fall, time))
                fall = None
        if fall is not None:
            self.low.append((fall, float("inf")))
        self.rises = [end for start, end in self.low if end != float("inf")]
        # scan_en from the first rise of rst_n on, or from the start where
        # rst_n never falls.
        levels = events["scan_en"]
        self.scan_en = {value_at(levels, self.power_up_end)} | \
            {value for time, value in levels if time > self.power_up_end}
        # The adc_clk side's reset synchronizer from its clear to its first
        # stage's release.
        adc = events["adc_reset"]
        self.adc_reset = [(start, end) for (start, value), (end, _) in zip(adc, adc[1:] + [(float("inf"), "1")])
                          if value == "0"]
        test_mode = events["test_mode"]
        self.switch = [(time, time + SWITCH_NS) for (time, value), (_, before) in zip(test_mode[1:], test_mode)
                       if value != before]

    def holds(self, window, time, instance):
        if window == "power_up":
            return time < self.power_up_end
        if window == "own_reset":
            spans = self.reset_pins.get(instance, [])
        else:
            spans = {"rst_n_low": self.low, "adc_reset": self.adc_reset, "test_mode_change": self.switch}[window]
        return any(start <= time <= end for start, end in spans)

    def read_reset_pins(self, lines):
        """Spans in which a register's own reset pin is low while rst_n is
        high at the pin."""
        self.reset_pins = collections.defaultdict(list)
        fallen = {}
        for line in lines:
            match = RESET_PIN.match(line)
            if match is None:
                continue
            value, time, name = match.group(1), float(match.group(2)), match.group(3)
            if value == "0":
                fallen[name] = time
            elif name in fallen:
                self.reset_pins[name].append((fallen.pop(name), time))
        for name, time in fallen.items():
            self.reset_pins[name].append((time, float("inf")))


# ---------------------------------------------------------------- run
def judge_run(arguments):
    reasons = []
    lines = read(arguments.log).splitlines()
    status = [line.split()[2] for line in lines if re.fullmatch(r"exit status -?\d+", line)]
    wall = [line.split()[2] for line in lines if re.fullmatch(r"wall seconds [0-9.]+", line)]
    if len(status) != 1 or len(wall) != 1:
        raise Unreadable(f"{arguments.log}: no single exit status and wall time")
    status, wall = int(status[0]), float(wall[0])
    if status == 124:
        reasons.append(f"time-out after {wall:.0f} s")
    elif status != 0:
        reasons.append(f"simulator exit {status}")

    passed = any(line.startswith(arguments.pass_line) for line in lines)
    bench = next((line for line in lines if line.startswith(arguments.pass_line)), None) or \
        next((line for line in lines if re.match(r"^(BENCH FAIL|scan shift FAIL)", line)), "no verdict")
    first = next((line for line in lines if line.startswith("first failing check: ")), None)
    if not passed:
        reasons.append("testbench: " + bench + ("" if first is None else ", " + first))
    # The testbench's figures and its counts of checked bus cycles and
    # results, so that a check that never fired shows in the report.
    bench_lines = [line for line in lines if line.startswith(("FIGURE ", "output bus", "pin ratings"))]
    if arguments.bus_counts:
        counts_line = [match for match in map(BUS.match, lines) if match]
        if len(counts_line) != 1:
            reasons.append(f"{len(counts_line)} lines of the output bus's counts, 1 expected")
        elif int(counts_line[0].group(1)) == 0:
            reasons.append("no out_clk rise checked at the pins")
    if arguments.ratings:
        ratings_line = [match for match in map(RATINGS.match, lines) if match]
        if len(ratings_line) != 1:
            reasons.append(f"{len(ratings_line)} lines of the pin rating check's counts, 1 expected")
        elif int(ratings_line[0].group(1)) == 0:
            reasons.append("no input checked against its rating")

    checks = json.loads(read(arguments.checks))
    annotation, summary, violations = checks["annotation"], checks["checks"], checks["violations"]
    cells = sdf_cells(arguments.sdf)
    instances = netlist_instances(arguments.netlist)
    timed = timed_masters(arguments.files)
    rows = allow_rows(arguments.allow)
    events = probe_events(lines)
    windows = Windows(events)
    windows.read_reset_pins(lines)
    if summary["notifiers"] != "live":
        reasons.append(f"notifiers {summary['notifiers']}, so a violation makes no X")
    if windows.switch and not arguments.test_mode_changes:
        reasons.append(f"test_mode changed {len(windows.switch)} times in a run that holds it")
    if windows.scan_en != {arguments.scan_en}:
        reasons.append(f"scan_en {'/'.join(sorted(windows.scan_en))} after power-up, while the run's SDF "
                       f"assumes {arguments.scan_en}")

    # ------------------------------------------------ known after reset
    known = []
    if arguments.known_after_ns is not None:
        after = float(arguments.known_after_ns)
        found = {(match.group(5), round(float(match.group(6)), 3)): match
                 for match in map(KNOWN.match, lines) if match}
        falls = [start for start, end in windows.low]
        releases = [("rst_n rose", rise) for rise in windows.rises] + \
            [(label, time) for signal, label in (("adc_reset", "the adc_clk side's reset ended"),
                                                 ("data_path_reset", "the data path reset ended"))
             for (time, value), (_, before) in zip(events[signal][1:], events[signal])
             if value == "1" and before == "0" and time > windows.power_up_end]
        missing = []
        unknown = []
        for label, rise in sorted(releases, key=lambda item: item[1]):
            if any(rise < fall < rise + after for fall in falls) or windows.holds("rst_n_low", rise + after, None):
                continue
            match = found.get((label, round(rise, 3)))
            if match is None:
                missing.append(f"{label} at {rise:.3f} ns")
                continue
            known.append((rise, int(match.group(1))))
            if int(match.group(1)) or float(match.group(4)) != after:
                unknown.append(f"{match.group(1)} {match.group(4)} ns after {label} at {rise:.3f} ns")
        if missing:
            reasons.append(f"no count of unknown registers after {len(missing)} resets, the first {missing[0]}")
        if unknown:
            reasons.append(f"registers or outputs unknown after {len(unknown)} of {len(known)} resets, "
                           f"the first {unknown[0]}")
        if not windows.rises:
            reasons.append("rst_n never rose after a reset, so no register was seen known")

    # ------------------------------------------------ annotation
    top = [name for name in cells if name == ""]
    sdf_instances = {name: cell for name, cell in cells.items() if name}
    timed_instances = {name for name, master in instances.items() if master in timed}
    outside = sum(1 for cell in cells.values() for wire in cell["wires"]
                  if any(name is not None and name not in instances for name in map(wire_instance, wire)))
    partial_rows = [row for row in rows if "partial" in row["checks"]]
    partial_expected = sum(1 for name in timed_instances
                           if any(row["match"].match(instances[name]) for row in partial_rows))
    counts = [
        ("SDF cells matched", annotation["cells_matched"], annotation["cells"]),
        ("SDF cells not found", annotation["cells_missing"], 0),
        ("CELLTYPE mismatches", annotation["celltype_mismatch"], 0),
        ("SDF parse errors", annotation["parse_errors"], 0),
        ("SDF constructs skipped", annotation["skipped"], 0),
        ("SDF cells, top excluded", len(sdf_instances), len(timed_instances)),
        ("SDF cells counted by the simulator", annotation["cells"], len(sdf_instances) + len(top)),
        ("annotatable instances", annotation["annotatable"], len(timed_instances)),
        ("instances without delays", annotation["bare"], 0),
        ("instances partly annotated", annotation["partial"], partial_expected),
        ("instances fully annotated", annotation["fully"], len(timed_instances) - partial_expected),
        ("IOPATH entries applied", annotation["iopath_applied"], annotation["iopath"]),
        ("TIMINGCHECK entries applied", annotation["timingcheck_applied"], annotation["timingcheck"]),
        ("INTERCONNECT entries applied", annotation["interconnect_applied"],
         annotation["interconnect"] - outside),
        ("INTERCONNECT entries to cells outside the netlist", annotation["interconnect_unresolved"], outside),
    ]
    for name, found, expected in counts:
        if found != expected:
            reasons.append(f"{name}: {found}, expected {expected}")
    negative = re.search(r"^sdf_negative_limits: (\d+) pins on (\d+) of (\d+) ", read(arguments.negative), re.M)
    if negative is None:
        raise Unreadable(f"{arguments.negative}: no summary line")
    if annotation["infeasible"] != int(negative.group(2)):
        reasons.append(f"negative-limit windows that cannot be met: {annotation['infeasible']}, while "
                       f"{negative.group(2)} SRAMs have pins whose limits cross ({arguments.negative})")

    # ------------------------------------------------ violations
    groups = {}
    unknown_pins = 0
    for violation in violations:
        instance = violation["instance"]
        cell = sdf_instances.get(instance)
        pins = set() if cell is None else cell["checks"].get(
            (violation["check"], round(violation["limit_ns"] * 1e6)), set())
        if not pins:
            unknown_pins += 1
            pins = {"?"}
        covering = []
        for pin in sorted(pins):
            row = next((row for row in rows if "partial" not in row["checks"] and row["match"].match(instance)
                        and violation["check"] in row["checks"] and ("*" in row["pins"] or pin in row["pins"])
                        and windows.holds(row["window"], violation["time_ns"], instance)), None)
            covering.append(row)
        verdict = "allowed, row " + ",".join(sorted({str(row["line"]) for row in covering})) \
            if all(covering) else "NOT ALLOWED"
        key = (instance, violation["check"], "/".join(sorted(pins)), verdict)
        group = groups.setdefault(key, {"count": 0, "first": violation["time_ns"], "last": 0.0, "short": 0.0})
        group["count"] += 1
        group["first"] = min(group["first"], violation["time_ns"])
        group["last"] = max(group["last"], violation["time_ns"])
        group["short"] = max(group["short"], violation["short_ns"])
    refused = sum(group["count"] for key, group in groups.items() if key[3] == "NOT ALLOWED")
    if refused:
        reasons.append(f"{refused} violations outside the allow list")

    # ------------------------------------------------ report
    out = []
    out.append(f"timing simulation {arguments.name}: {arguments.corner} corner, clk {arguments.period_ns} ns")
    out.append(f"log            {arguments.log}")
    out.append(f"wall time      {wall:.1f} s")
    out.append(f"exit status    {status}")
    out.append(f"testbench      {bench}" + ("" if first is None or passed else f" ({first})"))
    out.append(f"SDF            {annotation['file']} at {annotation['corner'].lower()} values on {annotation['scope']}")
    out.append(f"netlist        {arguments.netlist}: {len(instances)} instances, {len(timed_instances)} of "
               f"timed cell models")
    out.append("")
    out.append(f"{'annotation':<50} {'found':>9} {'expected':>9}")
    for name, found, expected in counts:
        out.append(f"{name:<50} {found:>9} {expected:>9}" + ("" if found == expected else "  WRONG"))
    out.append(f"negative delays clamped {annotation['clamped']}, negative-limit windows that cannot be met "
               f"{annotation['infeasible']}, SRAMs with pins whose limits cross {negative.group(2)} "
               f"({negative.group(1)} pins, setup limits taken as zero)")
    out.append("")
    out.append(f"timing checks on, notifiers {summary['notifiers']}, {summary['violations']} violations on "
               f"{summary['instances']} instances, power-up until {windows.power_up_end:.3f} ns, "
               f"rst_n low {len(windows.low)} times, own reset pins low {sum(map(len, windows.reset_pins.values()))} "
               f"times with rst_n high, "
               f"test_mode changes {len(windows.switch)}, scan_en {'/'.join(sorted(windows.scan_en))} after power-up "
               f"(SDF for {arguments.scan_en})")
    if arguments.known_after_ns is not None:
        out.append(f"known {arguments.known_after_ns} ns after rst_n rose or the data path reset ended: "
                   f"{len(known)} counts, "
                   f"{sum(count for rise, count in known)} unknown in all")
    out += ["testbench      " + line for line in bench_lines]
    if unknown_pins:
        out.append(f"{unknown_pins} violations whose limit matches no pin of the instance in the SDF")
    out.append(f"{'count':>6} {'first_ns':>12} {'last_ns':>12} {'short_ns':>9}  {'check':<9} {'pin':<8} "
               f"{'verdict':<16} instance")
    table = ["instance\tcheck\tpin\tcount\tfirst_ns\tlast_ns\tworst_short_ns\tverdict"]
    for key in sorted(groups, key=lambda key: (key[3] != "NOT ALLOWED", key[0], key[1], key[2])):
        group = groups[key]
        out.append(f"{group['count']:>6} {group['first']:>12.3f} {group['last']:>12.3f} {group['short']:>9.4f}  "
                   f"{key[1]:<9} {key[2]:<8} {key[3]:<16} {key[0]}")
        table.append(f"{key[0]}\t{key[1]}\t{key[2]}\t{group['count']}\t{group['first']:.3f}\t{group['last']:.3f}\t"
                     f"{group['short']:.4f}\t{key[3]}")
    out.append("")
    verdict = "PASS" if not reasons else "FAIL: " + "; ".join(reasons)
    out.append(f"timing run {arguments.name} {verdict}")
    Path(arguments.out).write_text("\n".join(out) + "\n")
    Path(arguments.table).write_text("\n".join(table) + "\n")
    print("\n".join(out))
    return 0 if not reasons else 1


# ---------------------------------------------------------------- SDF content
def judge_sdf(arguments):
    """Every SRAM instance has its clock-to-output arcs and its setup and hold
    checks, and every pad cell with logic has its paths."""
    cells = sdf_cells(arguments.sdf)
    instances = netlist_instances(arguments.netlist)
    faults = []
    out = [f"SDF content of {arguments.sdf}"]
    for name, master in sorted(instances.items()):
        if glob(arguments.macro).match(master):
            cell = cells.get(name)
            reads = 0 if cell is None else sum(1 for start, finish in cell["paths"]
                                               if start == arguments.macro_clock and finish.startswith(arguments.macro_output))
            kinds = set() if cell is None else {(kind, pin) for (kind, limit), pins in cell["checks"].items()
                                                for pin in pins}
            setups = sorted(pin for kind, pin in kinds if kind == "setup")
            holds = sorted(pin for kind, pin in kinds if kind == "hold")
            out.append(f"{name:<36} {master:<34} {arguments.macro_clock} to {arguments.macro_output}: {reads:>3}, "
                       f"setup on {len(setups)} pins, hold on {len(holds)} pins")
            for pin in arguments.macro_checked.split(","):
                if pin not in setups or pin not in holds:
                    faults.append(f"{name}: no setup and hold check of {pin}")
            if reads == 0:
                faults.append(f"{name}: no {arguments.macro_clock} to {arguments.macro_output} path")
    pads = [(name, master) for name, master in sorted(instances.items()) if glob(arguments.pad).match(master)]
    timed_pads = [name for name, master in pads if name in cells and cells[name]["paths"]]
    out.append(f"pad cells {len(pads)}, with paths in the SDF {len(timed_pads)}")
    if not pads or len(timed_pads) != len(pads):
        faults.append(f"{len(pads) - len(timed_pads)} of {len(pads)} pad cells without paths")
    if not any(glob(arguments.macro).match(master) for master in instances.values()):
        faults.append("no SRAM instance in the netlist")
    out += ["FAIL " + fault for fault in faults]
    out.append("SDF content " + ("PASS" if not faults else "FAIL"))
    print("\n".join(out))
    return 0 if not faults else 1


# ---------------------------------------------------------------- summary
def judge_summary(arguments):
    out = [f"{'run':<28} {'wall_s':>7}  result"]
    failed = []
    for path in arguments.reports:
        lines = read(path).splitlines()
        wall = next((line.split()[2] for line in lines if line.startswith("wall time ")), None)
        verdict = next((line for line in lines if line.startswith("timing run ")), None)
        if wall is None or verdict is None:
            raise Unreadable(f"{path}: no wall time or verdict")
        name, result = verdict.split(" ", 3)[2:]
        out.append(f"{name:<28} {wall if wall == 'unknown' else format(float(wall), '.1f'):>7}  {result}")
        if result != "PASS":
            failed.append(name)
    if arguments.violations:
        merged = collections.defaultdict(lambda: {"count": 0, "runs": []})
        for path in arguments.reports:
            # A run that could not be judged has no table, and the summary
            # lists it as failed.
            if "cannot run: " in read(path) and not Path(path).with_suffix(".tsv").exists():
                continue
            rows = read(Path(path).with_suffix(".tsv")).splitlines()
            if not rows or not rows[0].startswith("instance\tcheck\tpin\tcount"):
                raise Unreadable(f"{Path(path).with_suffix('.tsv')}: no header line")
            for row in rows[1:]:
                instance, check, pin, count, first, last, short, verdict = row.split("\t")
                entry = merged[(instance, check, pin, verdict)]
                entry["count"] += int(count)
                entry["runs"].append(Path(path).stem)
        lines = ["instance\tcheck\tpin\tverdict\tcount\truns"]
        for key in sorted(merged):
            lines.append("\t".join(key) + f"\t{merged[key]['count']}\t{' '.join(merged[key]['runs'])}")
        Path(arguments.violations).write_text("\n".join(lines) + "\n")
    out.append(f"timing simulation {'PASS' if not failed else 'FAIL'}: {len(arguments.reports) - len(failed)} of "
               f"{len(arguments.reports)} runs pass" + ("" if not failed else ", failed: " + " ".join(failed)))
    print("\n".join(out))
    return 0 if not failed else 1


def ended(log):
    """The time-out of a run that cannot be judged, as a reason."""
    try:
        lines = Path(log).read_text().splitlines()
    except OSError:
        return ""
    return "time-out, " if "exit status 124" in lines else ""


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run")
    for option in ("name", "corner", "period-ns", "log", "checks", "sdf", "netlist", "files", "allow", "pass-line",
                   "out", "table"):
        run.add_argument("--" + option, required=True)
    run.add_argument("--scan-en", required=True, choices=("0", "1"))
    run.add_argument("--known-after-ns")
    run.add_argument("--bus-counts", action="store_true")
    run.add_argument("--ratings", action="store_true")
    run.add_argument("--test-mode-changes", action="store_true")
    run.add_argument("--negative", required=True)
    sdf = commands.add_parser("sdf")
    for option in ("sdf", "netlist", "macro", "macro-clock", "macro-output", "macro-checked", "pad"):
        sdf.add_argument("--" + option, required=True)
    summary = commands.add_parser("summary")
    summary.add_argument("--violations")
    summary.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    try:
        return {"run": judge_run, "sdf": judge_sdf, "summary": judge_summary}[arguments.command](arguments)
    except (Unreadable, json.JSONDecodeError, KeyError, ValueError) as error:
        print(f"timing_sim_report: cannot run: {error}")
        # A run that cannot be judged still leaves a report, so the summary
        # lists it as failed.
        if arguments.command == "run":
            Path(arguments.out).write_text(f"timing simulation {arguments.name}\nwall time      unknown\n"
                                           f"timing run {arguments.name} FAIL: {ended(arguments.log)}"
                                           f"cannot run: {error}\n")
        return 2


if __name__ == "__main__":
    sys.exit(main())
