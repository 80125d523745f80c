#!/usr/bin/env python3
"""Write clock report folders for the test of scripts/clock_summary.py.

good/ holds a report for every stage and corner and the padding count. Each other folder breaks
one thing: unread_line/ has a line that the summary cannot read, missing_bank/ lacks bank 7, and
missing_direction/ lacks the clk to reg_clk padding line.
"""
import shutil
import sys
from pathlib import Path

STAGES = ["6_cts", "7_global_route", "8_detail_route", "9_finish", "final"]
CORNERS = ["slow", "typical", "fast"]


def report(stage, corner):
    lines = [
        f"# clock report of {stage} at the {corner} corner, parasitics: placement, CLK_PERIOD 8.0 ns",
        "clock     set   registers   mean ns    min ns    max ns   max-min",
        "clk       all        3711     1.581     1.464     1.668     0.204",
        "clk       port        190     1.506     1.464     1.603     0.139",
        "reg_clk   all          61     1.829     1.820     1.837     0.017",
        "reg_clk   port         52     1.829     1.820     1.837     0.017",
        "reg_clk mean less clk mean: 0.248 ns",
        "port registers of clk: largest distance from the mean of all its registers 0.117 ns",
        "  earliest:",
        "    1.464 u_output.m_axis_tdata[15]$_DFF_PN0_/CLK",
        "      branch: port:clk > clkbuf_0_clk(sg13g2_buf_16)",
        "port registers of reg_clk: largest distance from the mean of all its registers 0.009 ns",
        "bank     A_CLK ns   registers ns   early ns",
    ]
    lines += [f"{bank}           0.880          1.600      0.720" for bank in range(8)]
    return "\n".join(lines) + "\n"


PADDING = """# hold padding between reg_clk and clk registers in scan shift, blr_final, fast corner
reg_clk  to clk      cells on the paths   458, hold padding cells    3
    sg13g2_buf_1            3
clk      to reg_clk  cells on the paths   220, hold padding cells   89
    sg13g2_buf_1           89
"""


def main():
    out = Path(sys.argv[1])
    shutil.rmtree(out, ignore_errors=True)
    good = out / "good"
    good.mkdir(parents=True)
    for stage in STAGES:
        for corner in CORNERS:
            (good / f"{stage}_{corner}.rpt").write_text(report(stage, corner))
    (good / "crossing_padding.rpt").write_text(PADDING)
    for fault in ["unread_line", "missing_bank", "missing_direction"]:
        shutil.copytree(good, out / fault)
    target = out / "unread_line" / "final_fast.rpt"
    target.write_text(target.read_text().replace("reg_clk mean less clk mean: 0.248 ns", "reg_clk mean less clk mean: n/a"))
    target = out / "missing_bank" / "9_finish_slow.rpt"
    target.write_text("".join(line for line in target.read_text().splitlines(True) if not line.startswith("7 ")))
    target = out / "missing_direction" / "crossing_padding.rpt"
    target.write_text("".join(line for line in target.read_text().splitlines(True) if not line.startswith("clk      to")))


if __name__ == "__main__":
    main()
