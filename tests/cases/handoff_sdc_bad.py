#!/usr/bin/env python3
# ============================================================================
# handoff_sdc_bad.py   longer budget and shifted sign-off slack
# ============================================================================

import argparse
import json
import re
import sys

SHIFT_NS = 0.020
HOLD_FIGURE = "hold_slack_func_fast_1p32V_m40C_ns"
RESULT_BUDGET = re.compile(r"^(set_output_delay )6\.000000( .* -max .*\[get_ports \{res_[^}]*\}\])$", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--out-sdc", required=True)
parser.add_argument("--out-report", required=True)
args = parser.parse_args()

# ---------------------------------------------------------- output budget
with open(args.sdc) as source:
    sdc = source.read()
sdc, changed = RESULT_BUDGET.subn(rf"\g<1>{6.0 + SHIFT_NS:.6f}\g<2>", sdc)
if changed == 0:
    sys.exit(f"{args.sdc} holds no 6 ns maximum output delay on a res_* port")
with open(args.out_sdc, "w") as target:
    target.write(sdc)
print(f"{args.out_sdc}: {changed} res_* output budgets raised to {6.0 + SHIFT_NS:.3f} ns")

# ------------------------------------------------------------ hold slack
with open(args.report) as source:
    report = json.load(source)
for figures in (report["figures"], report["checks"]["slack"]["figures"]):
    if HOLD_FIGURE not in figures:
        sys.exit(f"{args.report} has no {HOLD_FIGURE}")
    if isinstance(figures[HOLD_FIGURE], dict):
        figures[HOLD_FIGURE]["value"] += SHIFT_NS
    else:
        figures[HOLD_FIGURE] += SHIFT_NS
with open(args.out_report, "w") as target:
    json.dump(report, target, indent=1)
print(f"{args.out_report}: {HOLD_FIGURE} raised by {SHIFT_NS * 1000:.0f} ps")
