#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_tables.py       Port budgets and macro power of a level
# ----------------------------------------------------------------------

import csv
import re
import sys
import tomllib
from pathlib import Path

config_path, netlist_path, out_dir = sys.argv[1], sys.argv[2], Path(sys.argv[3])
level = Path(config_path).stem


def load(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    if "include" not in config:
        return config
    base = load(config["include"])
    ports = base.get("timing", {}).get("port", []) + config.get("timing", {}).get("port", [])
    macros = base.get("power", {}).get("macro_mw", {}) | config.get("power", {}).get("macro_mw", {})
    return {"timing": {"port": ports}, "power": {"macro_mw": macros}}


config = load(config_path)

# ------------------------------------------------------------ port budgets
# Rows keep the configuration's order. A row named "*" holds for every
# port that no other row of its mode names.
ports = config["timing"]["port"]
if not ports:
    sys.exit(f"{config_path}: no port budgets")

with open(out_dir / f"{level}_port_budgets.csv", "w", newline="") as file:
    table = csv.writer(file)
    table.writerow(["ports", "mode", "input_min_ns", "input_max_ns", "output_min_ns", "output_max_ns",
                    "driver", "load_ff"])
    for port in ports:
        names = port["name"] if isinstance(port["name"], list) else [port["name"]]
        for mode in port["modes"]:
            table.writerow([" ".join(names), mode, *port.get("input_ns", ["", ""]),
                            *port.get("output_ns", ["", ""]), port.get("driver", ""), port.get("load_ff", "")])

# ------------------------------------------------------------ macro power
# Each macro counts the sign-off configuration's figure, an estimate
macros = config["power"]["macro_mw"]
if not macros:
    sys.exit(f"{config_path}: no macro power")

netlist = Path(netlist_path).read_text()
with open(out_dir / f"{level}_macro_power.csv", "w", newline="") as file:
    table = csv.writer(file)
    table.writerow(["macro", "instances", "mw_each", "mw_total", "basis"])
    for macro, power in macros.items():
        count = len(re.findall(rf"^\s*{re.escape(macro)}\s+\S", netlist, re.MULTILINE))
        if count == 0:
            sys.exit(f"{netlist_path}: no instance of {macro}")
        table.writerow([macro, count, power, f"{count * power:.1f}", "estimate"])

print(f"{level}: {len(ports)} budget rows, {len(macros)} macro power rows")
