"""Worst port slack of bpu in sign-off's own timing, for the integration notes.

Reads the per-endpoint slack lines that the sign-off command writes in its
functional-mode timing (timing/func/SS/sta.tsv for setup, timing/func/FF/sta.tsv
for hold) and prints the run's core clock period and, for each port group, the
worst slack of a listed path that starts at an input port of the group or ends
at an output port of it.
Sign-off lists the worst path of each endpoint, so a port path that is not the
worst at its endpoint is not seen. Clocks and asynchronous resets have no
budget and are left out.

Usage: port_slack.py SIGNOFF_TIMING_FUNC_DIR OUT_TXT
"""
import math
import re
import sys

GROUPS = ["req", "pred", "redir", "ret", "csr", "scan"]
NO_BUDGET = {"core_clk", "csr_clk", "core_rst_n", "csr_rst_n"}


def port_group(name):
    if "/" in name or "$" in name or name in NO_BUDGET:
        return None
    for group in GROUPS:
        if re.match(group + r"_", name):
            return group
    return None


def read_tsv(path):
    try:
        with open(path) as tsv:
            return [line.rstrip("\n").split("\t") for line in tsv]
    except OSError as error:
        sys.exit(f"port_slack: cannot read {path}: {error.strerror}")


def worst_by_group(path, kind):
    worst = {}
    lines = 0
    for fields in read_tsv(path):
        if fields[0] != "slack" or fields[2] not in (kind, "output " + kind):
            continue
        if len(fields) != 7:
            sys.exit(f"port_slack: unparsed slack line in {path}: {' '.join(fields)}")
        lines += 1
        slack = float(fields[4]) * 1000.0
        for pin in fields[5:7]:
            group = port_group(pin)
            if group is not None and (group not in worst or slack < worst[group]):
                worst[group] = slack
    if not lines:
        sys.exit(f"port_slack: no {kind} slack lines in {path}")
    return worst


def core_period(path):
    for fields in read_tsv(path):
        if fields[:5] == ["sdc", "create_clock", "-name", "core_clk", "-period"]:
            return float(fields[5]) * 1000.0
    sys.exit(f"port_slack: no core_clk period in {path}")


def main():
    timing_dir, out_txt = sys.argv[1], sys.argv[2]
    setup = worst_by_group(f"{timing_dir}/SS/sta.tsv", "setup")
    hold = worst_by_group(f"{timing_dir}/FF/sta.tsv", "hold")

    # The two sign-off configurations time the same layout at different periods.
    period = core_period(f"{timing_dir}/SS/sta.tsv")
    if core_period(f"{timing_dir}/FF/sta.tsv") != period:
        sys.exit(f"port_slack: SS and FF of {timing_dir} differ in the core_clk period")
    rows = [f"{timing_dir}, core_clk at {period:.1f} ps",
            f"{'ports':<8} {'setup SS (ps)':>14} {'hold FF (ps)':>14}"]
    for group in GROUPS:
        if group not in setup or group not in hold:
            sys.exit(f"port_slack: no listed path at a port of {group}_*")
        if math.isnan(setup[group]) or math.isnan(hold[group]):
            sys.exit(f"port_slack: slack of {group}_* is not a number")
        rows.append(f"{group + '_*':<8} {setup[group]:>14.1f} {hold[group]:>14.1f}")
    text = "\n".join(rows)
    with open(out_txt, "w") as out:
        out.write(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
