#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import powerdown_sim as gate  # noqa: E402

# Outputs judged here: every output except the data buses
DATA_OUTPUTS = ("dma_data", "dma_addr", "dma_be", "req_desc", "cpl_data", "reg_rdata")
RESET_OUTPUT = re.compile(r"(^|\.)u_\w*reset_(sync|align)\.u_stage2$")


# RESET REMOVAL
def reset_levels(design):
    """Every net of the reset trees (synchronizer outputs through buffers and inverters) with its inactive level."""
    levels = {}
    work = []
    for instance in design.netlist.instances:
        if RESET_OUTPUT.search(instance.name):
            output = instance.pins.get("QN", [])
            if output and not isinstance(output[0], str):
                work.append((output[0], "1"))
    while work:
        bit, level = work.pop()
        if bit in levels:
            continue
        levels[bit] = level
        for instance, pin, _ in design.loads.get(bit, []):
            if instance is None:
                work.append((pin, level))
            elif len(instance.pins) == 2 and (gate.BUFFER.match(instance.master)
                                              or gate.INVERTER.match(instance.master)):
                output = instance.pins.get("Y", [])
                if output and not isinstance(output[0], str):
                    work.append((output[0], level if gate.BUFFER.match(instance.master) else "01"[level == "0"]))
    return levels


def remove_reset(design, flop_name):
    """Reconnections that take the reset out of one flop: in the logic that feeds only its D pin, every pin on a
    reset net is tied to the inactive level."""
    flop = design.instance(flop_name)
    data = flop.pins.get("D", [])
    if not data or isinstance(data[0], str):
        raise gate.CheckError(f"fault: {flop_name} has no D net")
    levels = reset_levels(design)
    if not levels:
        raise gate.CheckError("fault: no reset synchronizer found")
    cone = set()
    work = [data[0]]
    while work:
        bit = work.pop()
        driver = design.driver.get(bit)
        if not driver or not design.combinational(driver[0]) or driver[0].name in cone or bit in levels:
            continue
        instance = driver[0]
        loads = [load for load, _, _ in design.loads.get(bit, [])]
        if any(load is None or (load.name not in cone and load is not flop) for load in loads):
            continue
        cone.add(instance.name)
        directions = design.models.pins(instance.master)
        work.extend(input_bit for pin, bits in instance.pins.items() if directions[pin] == "input"
                    for input_bit in bits if not isinstance(input_bit, str))
    changes = []
    for name in sorted(cone):
        instance = design.instance(name)
        for pin, bits in sorted(instance.pins.items()):
            if len(bits) == 1 and bits[0] in levels:
                changes.append({"instance": name, "pin": pin, "net": "1'b" + levels[bits[0]]})
    if data[0] in levels:
        changes.append({"instance": flop_name, "pin": "D", "net": "1'b" + levels[data[0]]})
    if not changes:
        raise gate.CheckError(f"fault: no reset pin in the logic that feeds {flop_name} alone")
    return {"reconnect": changes}


def resolve_fault(design, fault):
    if "remove_reset" not in fault:
        raise gate.CheckError("the fault file names no flop (remove_reset)")
    return remove_reset(design, fault["remove_reset"])


# JUDGING
def judge(lines):
    masks = []
    samples = None
    done = False
    failures = []
    steps = []
    for line in lines:
        fields = line.split()
        if not fields or gate.TOOL_LINE.match(line):
            continue
        if fields[0] == "XOUT" and len(fields) == 3:
            masks.append((float(fields[1]), fields[2]))
        elif fields[0] == "STEP" and len(fields) == 3:
            steps.append((fields[1], float(fields[2])))
        elif fields[0] == "SAMPLES" and len(fields) == 2:
            samples = int(fields[1])
        elif fields[0] == "FAIL":
            failures.append(" ".join(fields[1:]))
        elif fields[0] == "DONE" and len(fields) == 2:
            done = True
        else:
            failures.append(f"unparsed line: {line.strip()[:80]}")
    if not done or samples is None:
        failures.append("the bench did not reach its end")
    unknown = gate.first_unknown_outputs(masks)
    control = [(name, at) for name, at in unknown if name.split("[")[0] not in DATA_OUTPUTS]
    data = [(name, at) for name, at in unknown if name.split("[")[0] in DATA_OUTPUTS]
    return steps, samples, control, data, failures


def reset_x(arguments):
    folder = arguments.build
    design, netlist, models = gate.prepare(arguments, folder, resolve_fault)
    print(f"reset_x: {netlist}: {len(design.netlist.instances)} cells")
    bench = os.path.join(gate.REPO, "tests", "gate", "reset_x_tb.v")
    lines, build_seconds, run_seconds = gate.simulate(folder, "reset_x_tb", [bench, netlist] + models,
                                                      limit=arguments.limit)
    steps, samples, control, data, failures = judge(lines)
    print("reset_x: " + ", ".join(f"{name} {at:.1f} ns" for name, at in steps))
    print(f"reset_x: {samples} samples at both clocks' edges from 8 reg_clk cycles after the resets fell, "
          f"build {build_seconds:.0f} s, run {run_seconds:.0f} s")
    if data:
        print(f"reset_x: note: {len(data)} data bus bits unknown, not judged, first " + gate.summarize(data, 4))
    if control:
        failures.insert(0, "unknown control output " + gate.summarize(control))
    if failures:
        print("RESET X FAIL " + "; ".join(failures[:6]))
        return 1
    print("RESET X PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Control outputs of the a2a_pull netlist after reset from all-X")
    gate.common_arguments(parser)
    arguments = parser.parse_args()
    try:
        return reset_x(arguments)
    except (gate.CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"RESET X FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
