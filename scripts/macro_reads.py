#!/usr/bin/env python3
# ============================================================================
# macro_reads.py : SRAM macro access counts, rates and power
# ============================================================================
"""Reads the log of a testbench run with count_macro_reads.sv as its top and
prints one row per macro: clock edges, reads (A_MEN and A_REN high at the
A_CLK rising edge), writes, duties and rates over the whole run and over the
video window. With --liberty, every macro's A_CLK energy of each enable state
and its leakage are taken from the typical Liberty, and the power over the run
is printed. Reads are held to the data path's count for the sets carried.
Exit status 1 on a failed check, 2 on a log that cannot be read.
Usage: macro_reads.py [--sets-per-pixel N] [--liberty DIR] LOG"""

import argparse
import re
import sys
from pathlib import Path

MACROS = {
    "coef_a": "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "coef_b": "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "tmpl_a": "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "tmpl_b": "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "wgt_a":  "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "wgt_b":  "RM_IHPSG13_1P_512x32_c2_bm_bist",
}

# Reads of each set. The array reads both coefficient macros in 32 cycles of a
# set. A weight word holds an even and an odd channel and is read once, for
# the even one, from the macro of the set's page.
READS_PER_SET = {"coef_a": 32, "coef_b": 32, "tmpl_a": 8, "tmpl_b": 8}
WEIGHT_READS_PER_SET = 8

# State index {A_MEN, A_WEN, A_REN}
READ, WRITE, READ_WRITE = 0b101, 0b110, 0b111

ROW = re.compile(r"^MACRO (\S+) edges (\d+) unknown (\d+) bist (\d+) video_edges (\d+) "
                 r"video_reads (\d+) states((?: \d+){8})$")


def parse(path):
    text = path.read_text(errors="replace").splitlines()
    run_ns = None
    rows = {}
    pixels = None
    passed = False
    for line in text:
        if line.startswith("WINDOW run_ns "):
            run_ns = float(line.split()[2])
        elif line.startswith("pixels carried "):
            pixels = int(line.split()[2].rstrip(","))
        elif line.strip() == "BENCH PASS":
            passed = True
        match = ROW.match(line.strip())
        if match:
            name = match.group(1)
            rows[name] = {
                "edges": int(match.group(2)),
                "unknown": int(match.group(3)),
                "bist": int(match.group(4)),
                "video_edges": int(match.group(5)),
                "video_reads": int(match.group(6)),
                "states": [int(value) for value in match.group(7).split()],
            }
    return run_ns, rows, pixels, passed


# ---------------------------------------------------------------- Liberty
def liberty_clock_energy(path):
    """A_CLK rise energy (pJ) of each {A_MEN, A_WEN, A_REN} state, and leakage (W)."""
    text = path.read_text()
    start = text.index("pin(A_CLK)")
    end = text.index("bus(A_DIN)", start)
    energy = [None] * 8
    for when, rise in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([^)]+)\)',
                                 text[start:end]):
        level = {}
        for term in when.split("&"):
            term = term.strip()
            level[term.lstrip("!")] = 0 if term.startswith("!") else 1
        energy[(level["A_MEN"] << 2) | (level["A_WEN"] << 1) | level["A_REN"]] = float(rise)
    if None in energy:
        raise ValueError(f"{path}: A_CLK energy missing for a state")
    leakage = float(re.search(r"^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)", text, re.MULTILINE).group(1)) * 1e-9
    return energy, leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sets-per-pixel", type=int, default=4)
    parser.add_argument("--liberty", type=Path)
    parser.add_argument("log", type=Path)
    arguments = parser.parse_args()

    try:
        run_ns, rows, pixels, passed = parse(arguments.log)
    except OSError as error:
        print(f"macro_reads: {error}")
        return 2

    faults = []
    if not passed:
        faults.append("no BENCH PASS in the log")
    if run_ns is None or run_ns <= 0:
        faults.append("no run window in the log")
        run_ns = float("nan")
    if pixels is None:
        faults.append("no pixel count in the log")
        pixels = 0
    for name in MACROS:
        if name not in rows:
            faults.append(f"{name}: no counts in the log")
    if faults:
        for fault in faults:
            print("FAIL", fault)
        return 1

    sets = pixels * arguments.sets_per_pixel
    video_ns = max(row["video_edges"] for row in rows.values()) * run_ns / max(row["edges"] for row in rows.values())

    # ------------------------------------------------------------ counts
    print(f"run {run_ns / 1000:.3f} us, video window {video_ns / 1000:.3f} us, {pixels} pixels, {sets} sets")
    print()
    print(f"{'macro':8} {'edges':>7} {'reads':>7} {'writes':>7} {'rd+wr':>6} {'other':>6} "
          f"{'MEN duty':>9} {'REN duty':>9} {'reads/s':>10} {'video reads/s':>14}")
    for name in MACROS:
        row = rows[name]
        states = row["states"]
        edges = row["edges"]
        reads = states[READ] + states[READ_WRITE]
        writes = states[WRITE] + states[READ_WRITE]
        other = sum(states[index] for index in range(8) if index not in (0, READ, WRITE, READ_WRITE))
        men = sum(states[index] for index in range(4, 8)) / edges if edges else 0.0
        ren = sum(states[index] for index in range(1, 8, 2)) / edges if edges else 0.0
        video_rate = row["video_reads"] / (video_ns * 1e-9) if video_ns > 0 else 0.0
        row.update(reads=reads, writes=writes, other=other)
        print(f"{name:8} {edges:7d} {reads:7d} {writes:7d} {states[READ_WRITE]:6d} {other:6d} "
              f"{men:9.6f} {ren:9.6f} {reads / (run_ns * 1e-9):10.4e} {video_rate:14.4e}")

    # ------------------------------------------------------------ checks
    print()
    for name, per_set in READS_PER_SET.items():
        expected = per_set * sets
        good = rows[name]["reads"] == expected and expected > 0
        faults += [] if good else [name]
        print("ok  " if good else "FAIL", name, "reads", rows[name]["reads"], "expected", expected)
    weight_reads = rows["wgt_a"]["reads"] + rows["wgt_b"]["reads"]
    good = weight_reads == WEIGHT_READS_PER_SET * sets and weight_reads > 0
    faults += [] if good else ["weights"]
    print("ok  " if good else "FAIL", "wgt_a + wgt_b reads", weight_reads, "expected", WEIGHT_READS_PER_SET * sets)
    for name in MACROS:
        row = rows[name]
        good = row["unknown"] == 0 and row["other"] == 0 and row["bist"] == 0
        faults += [] if good else [name]
        print("ok  " if good else "FAIL", name, "unknown enables", row["unknown"],
              "enable states outside idle, read and write", row["other"], "BIST accesses", row["bist"])

    # ------------------------------------------------------------ power
    if arguments.liberty:
        print()
        print(f"{'macro':8} {'read_w':>11} {'write_w':>11} {'other_w':>11} {'leakage_w':>11} {'total_w':>11}")
        total = 0.0
        for name, cell in MACROS.items():
            energy, leakage = liberty_clock_energy(arguments.liberty / f"{cell}_typ_1p20V_25C.lib")
            states = rows[name]["states"]
            seconds = run_ns * 1e-9
            power = [states[index] * energy[index] * 1e-12 / seconds for index in range(8)]
            read = power[READ] + power[READ_WRITE]
            write = power[WRITE]
            other = sum(power[index] for index in range(8) if index not in (READ, WRITE, READ_WRITE))
            total += read + write + other + leakage
            print(f"{name:8} {read:11.4e} {write:11.4e} {other:11.4e} {leakage:11.4e} "
                  f"{read + write + other + leakage:11.4e}")
        print(f"{'total':8} {total:59.4e}")

    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
