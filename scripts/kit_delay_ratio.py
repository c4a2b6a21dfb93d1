#!/usr/bin/env python3
# Kit delay ratios between corners

import bisect
import re
import sys


# Read every cell_rise and cell_fall table of a Liberty file
def read_tables(path):
    tables = {}
    cell = pin = related = None
    lines = open(path).read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'related_pin\s*:\s*"?(\w+)"?', line)
        if match:
            related = match.group(1)
        match = re.match(r"(cell_rise|cell_fall)\s*\(", line)
        if match:
            body = []
            while ");" not in lines[index] or "values" not in " ".join(body + [lines[index]]):
                body.append(lines[index])
                index += 1
            body.append(lines[index])
            text = " ".join(body)
            axis1 = re.search(r'index_1\s*\(\s*"([^"]*)"', text)
            axis2 = re.search(r'index_2\s*\(\s*"([^"]*)"', text)
            values = re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text.split("values", 1)[1])
            if axis1 and axis2:
                tables[(cell, pin, related, match.group(1))] = (
                    [float(value) for value in axis1.group(1).split(",")],
                    [float(value) for value in axis2.group(1).split(",")],
                    [float(value) for value in values],
                )
        index += 1
    return tables


# Interpolate a table bilinearly
def lookup(table, slew, load):
    slews, loads, values = table

    def bracket(axis, point):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, point)))
        return upper - 1, upper

    low_slew, high_slew = bracket(slews, slew)
    low_load, high_load = bracket(loads, load)
    width = len(loads)
    slew_part = (slew - slews[low_slew]) / (slews[high_slew] - slews[low_slew])
    load_part = (load - loads[low_load]) / (loads[high_load] - loads[low_load])
    near = values[low_slew * width + low_load] * (1 - load_part) + values[low_slew * width + high_load] * load_part
    far = values[high_slew * width + low_load] * (1 - load_part) + values[high_slew * width + high_load] * load_part
    return near * (1 - slew_part) + far * slew_part


# Compare each arc at the typical table's inner points
def ratios(corner, typical):
    found = []
    for key, table in typical.items():
        if key not in corner:
            continue
        slews, loads, values = table
        for slew_index in range(1, 5):
            for load_index in range(1, 5):
                typical_delay = values[slew_index * len(loads) + load_index]
                if typical_delay > 0.05:
                    found.append(lookup(corner[key], slews[slew_index], loads[load_index]) / typical_delay)
    return sorted(found)


def percentile(values, fraction):
    return values[int(fraction * (len(values) - 1))]


# Print the ratios and hold the SDC's SRAM derates to them
def main():
    if len(sys.argv) != 5:
        sys.exit("usage: kit_delay_ratio.py TT_LIB SS_LIB FF_LIB SDC")
    typical_path, slow_path, fast_path, sdc_path = sys.argv[1:]
    print("kit_delay_ratio: reading", typical_path)
    typical = read_tables(typical_path)
    print("kit_delay_ratio: reading", slow_path)
    slow = ratios(read_tables(slow_path), typical)
    print("kit_delay_ratio: reading", fast_path)
    fast = ratios(read_tables(fast_path), typical)
    if len(slow) < 1000 or len(fast) < 1000:
        sys.exit(f"kit_delay_ratio: FAIL only {len(slow)} and {len(fast)} table points compared")
    print(f"kit_delay_ratio: ss/tt over {len(slow)} points: median {percentile(slow, 0.5):.3f}, 95th percentile {percentile(slow, 0.95):.3f}, max {slow[-1]:.3f}")
    print(f"kit_delay_ratio: ff/tt over {len(fast)} points: median {percentile(fast, 0.5):.3f}, 5th percentile {percentile(fast, 0.05):.3f}, min {fast[0]:.3f}")

    sdc = open(sdc_path).read()
    late = re.search(r"set_timing_derate -late -cell_delay ([\d.]+) \$sram_cells", sdc)
    early = re.search(r"set_timing_derate -early -cell_delay ([\d.]+) \$sram_cells", sdc)
    ocv_late = re.search(r"^set_timing_derate -late ([\d.]+)$", sdc, re.M)
    ocv_early = re.search(r"^set_timing_derate -early ([\d.]+)$", sdc, re.M)
    if not (late and early and ocv_late and ocv_early):
        sys.exit("kit_delay_ratio: FAIL the SDC's SRAM or block derates were not found")
    needed_late = percentile(slow, 0.95) * float(ocv_late.group(1))
    needed_early = percentile(fast, 0.05) * float(ocv_early.group(1))
    print(f"kit_delay_ratio: SRAM late derate {late.group(1)}, needed {needed_late:.3f}; early {early.group(1)}, needed {needed_early:.3f}", flush=True)
    if float(late.group(1)) < needed_late - 0.005 or float(early.group(1)) > needed_early + 0.005:
        sys.exit("kit_delay_ratio: FAIL the SRAM derates are weaker than the kit's ratios")
    print("kit_delay_ratio: PASS")


main()
