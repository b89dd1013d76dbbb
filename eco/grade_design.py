import json
import re
import sys

# The grade's copy of the design files runs every clock and every bench run
# at the grade's clk_phy period: clk_core is twice that at the slice.
root, period = sys.argv[1], float(sys.argv[2])
clock_periods = {"clk_phy": period, "clk_core": 2 * period}
for name in ("design.json", "designs/lrc_slice.json"):
    path = f"{root}/{name}"
    with open(path) as handle:
        design = json.load(handle)
    for clock in design["clocks"]:
        if clock["port"] in clock_periods:
            clock["period_ns"] = clock["target_ns"] = round(clock_periods[clock["port"]], 4)
    runs = design["bench"]["plusargs"]
    design["bench"]["plusargs"] = [re.sub(r"\+period_ns=[0-9.]+", f"+period_ns={period}", run) for run in runs]
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
