# ============================================================================
# timing_log.py : poppy's SDF and timing-check output as plain JSON
# ============================================================================

# Reads a poppy log and its -tchk_report file, and writes the annotation
# counts, the timing-check mode and every violation in the project's own
# terms, so that the report script names no simulator. A missing or
# unparsed line stops it with status 2.

import json
import re
import sys

SDF_LINE = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<corner>Min|Typ|Max), scope (?P<scope>\S+)\): "
    r"cells (?P<cells_matched>\d+)/(?P<cells>\d+) matched \((?P<cells_missing>\d+) not found, "
    r"(?P<celltype_mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopath>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<interconnect>\d+) \((?P<interconnect_applied>\d+) applied, "
    r"(?P<interconnect_unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<timingcheck>\d+) \((?P<timingcheck_applied>\d+) applied\); "
    r"empty selected delval components \d+; negative delays clamped (?P<clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); parse errors (?P<parse_errors>\d+); "
    r"NTC \([^)]*\) \d+ delayed nets shifted on \d+ instances \(max \d+ ticks\), "
    r"\d+ check offsets \(\d+ looser than their own limit from sharing\), (?P<infeasible>\d+) infeasible"
    r"(?:; coverage: (?P<fully>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated "
    r"\((?P<partial>\d+) partial, (?P<bare>\d+) not, (?P<default_rows>\d+) path rows at default\))?$")

CHECK_LINE = re.compile(
    r"^\[tchk\] timing checks \((?P<mode>[^,]+), unit (?P<unit>\d+)fs\): "
    r"(?P<violations>\d+) violation\(s\) on (?P<instances>\d+) instance\(s\)$")

REPORT_HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"
CHECK_NAMES = {"$setup": "setup", "$hold": "hold", "$recovery": "recovery", "$removal": "removal",
               "$width": "width", "$period": "period", "$skew": "skew", "$nochange": "nochange"}


def stop(message):
    print("timing_log: cannot run: " + message, file=sys.stderr)
    sys.exit(2)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        stop(f"{path}: {error.strerror}")


def main(log_path, report_path, out_path):
    lines = read_lines(log_path)
    annotation = [match.groupdict() for match in map(SDF_LINE.match, lines) if match]
    if len(annotation) != 1:
        stop(f"{log_path}: {len(annotation)} SDF annotation lines, 1 expected")
    # The simulator leaves out the coverage clause when every annotatable
    # instance is fully annotated, as an SDF with one cell's delays removed
    # showed (the clause then read 1 partial). The annotatable instances are
    # then the matched cells less the top's own.
    if annotation[0]["fully"] is None:
        annotatable = int(annotation[0]["cells_matched"]) - 1
        annotation[0].update(fully=annotatable, annotatable=annotatable, partial=0, bare=0, default_rows=0)
    annotation = {key: value if key in ("file", "corner", "scope") else int(value)
                  for key, value in annotation[0].items()}
    scope = annotation["scope"]

    summaries = [match.groupdict() for match in map(CHECK_LINE.match, lines) if match]
    if len(summaries) != 1:
        stop(f"{log_path}: {len(summaries)} timing-check summaries, 1 expected")
    summary = summaries[0]
    unit_ns = int(summary["unit"]) * 1e-6
    # Report-only checks keep every notifier still, so no violation makes an
    # X. With x-injection each violated check toggles its notifier.
    modes = {"report-only": "still", "notifier x-injection ON": "live"}
    if summary["mode"] not in modes:
        stop(f"{log_path}: unknown timing-check mode {summary['mode']}")
    checks = {"notifiers": modes[summary["mode"]],
              "violations": int(summary["violations"]), "instances": int(summary["instances"])}

    rows = read_lines(report_path)
    if not rows or rows[0] != REPORT_HEADER:
        stop(f"{report_path}: no header line")
    violations = []
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        if len(fields) != 8 or fields[3] not in CHECK_NAMES or not fields[1].startswith(scope + "."):
            stop(f"{report_path}:{number}: unparsed line")
        try:
            time, reference, event, limit, short = (int(fields[index]) for index in (0, 4, 5, 6, 7))
        except ValueError:
            stop(f"{report_path}:{number}: unparsed line")
        violations.append({"time_ns": round(time * unit_ns, 6), "instance": fields[1][len(scope) + 1:], "cell": fields[2],
                           "check": CHECK_NAMES[fields[3]], "reference_ns": round(reference * unit_ns, 6),
                           "event_ns": round(event * unit_ns, 6), "limit_ns": round(limit * unit_ns, 6),
                           "short_ns": round(short * unit_ns, 6)})
    if len(violations) != checks["violations"]:
        stop(f"{report_path}: {len(violations)} rows, the log counts {checks['violations']}")

    with open(out_path, "w") as handle:
        json.dump({"annotation": annotation, "checks": checks, "violations": violations}, handle, indent=1)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        stop("usage: timing_log.py LOG REPORT OUT.json")
    main(*sys.argv[1:])
