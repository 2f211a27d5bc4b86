#!/usr/bin/env python3
# ============================================================================
# path_classes.py : worst slack of each path class at two periods
# ============================================================================
"""Reads the endpoint table (sta.tsv) of one sign-off timing run and prints
the worst slack of each class of path, as measured, and as expected at
another core period. A class's budget moves with the core period by its
factor: 1 for setup on paths of one clk cycle, 1.5 for the output bus
against the forwarded clock, 0.5 for that bus's hold, 0 for other hold
checks and for paths on adc_clk, spi_sck or the shift clock. A row or class that cannot be read stops the script.
Usage: path_classes.py TSV PERIOD_NS NEW_PERIOD_NS [MODE]"""

import re
import sys

STATUS_PORTS = {"irq", "bist_done", "bist_fail"}
BUS_PORTS = re.compile(r"^(out_data\[\d\]|out_valid)$")
MACRO_PIN = re.compile(r"^u_core\.(u_\w+)\.u_macro/(A_\w+)")


def domain(sinks, pin):
    """Clock of the register behind a pin, or the port's name."""
    if "/" not in pin:
        return "port"
    instance = pin.rsplit("/", 1)[0]
    return sinks.get(instance, "none")


def classify(check, start, end, sinks, shift):
    """Class name and the factor of its budget."""
    start_clock = domain(sinks, start)
    end_clock = domain(sinks, end)
    asynchronous = {"adc_clk", "spi_sck"}
    test = 0.0 if shift else 1.0
    read = re.match(r"^u_core\.(u_\w+)\.u_macro/A_DOUT", start)
    if read:
        return "macro read, " + read.group(1), test
    into = MACRO_PIN.match(end)
    if into:
        kind = "BIST pins" if into.group(2).startswith("A_BIST") else "functional pins"
        return "macro inputs, " + kind, test
    if end in STATUS_PORTS:
        return "status outputs", test
    if end == "spi_miso":
        return "SPI output", 0.0
    if BUS_PORTS.match(end):
        if check.endswith("hold"):
            return "output bus against out_clk, hold", 0.0 if shift else 0.5
        return "output bus against out_clk", 0.0 if shift else 1.5
    if end == "out_clk":
        return "forwarded clock at its port", 0.0
    if start.startswith("adc_"):
        return "ADC inputs", 0.0
    if start in ("spi_mosi", "spi_cs_n"):
        return "SPI inputs", 0.0
    if start in ("rst_n", "scan_en", "test_mode"):
        return "from " + start, test
    if "/" not in end:
        return "other outputs", test
    if not shift and (start_clock in asynchronous) != (end_clock in asynchronous):
        return "crossings (bounded at one core period)", 1.0
    if check in ("recovery", "removal"):
        return "reset recovery and removal", test
    if start_clock in asynchronous and end_clock in asynchronous:
        return "adc_clk and spi_sck registers", 0.0
    if end_clock == "clk_half" or start_clock == "clk_half":
        return "output queue on clk_half", test
    units = [
        ("u_core.u_weighting.product_", "weighting product stage"),
        ("u_core.u_weighting.", "weighting, other registers"),
        ("u_core.u_xtalk_array.g_lane", "crosstalk lanes"),
        ("u_core.u_xtalk_array.", "crosstalk sequencer and broadcast"),
        ("u_core.u_noise_monitor.", "noise monitor sums"),
        ("u_core.u_bist_ctrl.", "BIST controller and collars"),
        ("u_core.u_spi_target.", "SPI target, clk side"),
        ("u_core.u_reg_file.", "register file"),
        ("u_core.u_page_ctrl.", "page control"),
        ("u_core.u_out_tx.", "result queue"),
        ("u_core.u_input_fifo.", "input FIFO, clk side"),
        ("u_core.u_clock_reset.", "clock and reset"),
    ]
    for prefix, name in units:
        if end.startswith(prefix):
            return name, test
    if end.startswith("spare_"):
        return "spare cells", test
    if end.startswith("u_core."):
        return "other core registers", test
    raise ValueError("no class for %s -> %s" % (start, end))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    path, period, new_period = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    shift = len(sys.argv) == 5 and sys.argv[4] == "shift"
    sinks, rows = {}, []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                if len(fields) != 4:
                    sys.exit("%s:%d: sink row with %d fields" % (path, number, len(fields)))
                sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack":
                if len(fields) != 7:
                    sys.exit("%s:%d: slack row with %d fields" % (path, number, len(fields)))
                rows.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
    if not rows or not sinks:
        sys.exit("%s: no slack or sink rows" % path)

    worst = {}
    for kind, check, slack, end, start in rows:
        side = "hold" if kind == "min" else "setup"
        name, factor = classify(check, start, end, sinks, shift)
        if side == "hold" and not name.endswith(", hold"):
            factor = 0.0
        key = (side, name)
        count = worst.get(key, (None, 0))[1] + 1
        if key not in worst or slack < worst[key][0][0]:
            worst[key] = ((slack, factor, start, end), count)
        else:
            worst[key] = (worst[key][0], count)

    step = period - new_period
    print("%-6s %-42s %6s %9s %9s  %s" % ("check", "class", "ends", "%.4f" % period, "%.4f" % new_period,
                                         "worst path"))
    for (side, name), ((slack, factor, start, end), count) in sorted(worst.items()):
        expected = slack - factor * step
        print("%-6s %-42s %6d %9.3f %9.3f  %s -> %s" % (side, name, count, slack, expected, start, end))


if __name__ == "__main__":
    main()
