import argparse
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys

DESIGN = "a2a_pull"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ["func", "eng_off", "shift"]


def digest(path):
    hash_object = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hash_object.update(block)
    return hash_object.hexdigest()


def fail(message):
    print("handoff: " + message)
    sys.exit(1)


# The sign-off report of this final database, or None when there is none or it is of another one.
def signoff_report(arguments):
    path = os.path.join(arguments.signoff, "report.json")
    if not os.path.exists(path):
        return None, "no sign-off report at " + path
    with open(path) as handle:
        report = json.load(handle)
    named = [value for name, value in report.get("inputs", {}).items() if os.path.basename(name) == "final.odb"]
    if len(named) != 1:
        return None, "the sign-off report at %s names no final.odb" % path
    if named[0] != digest(os.path.join(arguments.build, "final.odb")):
        return None, "the sign-off report at %s is of another final.odb" % path
    return report, path


# A copy newer than its source and of its size is kept, so that a second run does not copy the SPEF again.
def copy_file(source, target):
    if os.path.exists(target) and os.path.getsize(target) == os.path.getsize(source) \
            and os.path.getmtime(target) >= os.path.getmtime(source):
        return
    shutil.copyfile(source, target)


# Each step names what made its files in a sources file of its own, which the manifest reads.
def record_sources(arguments, step, rows):
    with open(os.path.join(arguments.out, "logs", "sources_%s.tsv" % step), "w") as handle:
        for name, made_by in rows:
            handle.write("%s\t%s\n" % (name, made_by))


# SPEF
def spef(arguments):
    report, note = signoff_report(arguments)
    rows = []
    for corner, tag in CORNERS.items():
        target = os.path.join(arguments.out, "%s_%s.spef" % (DESIGN, corner))
        source = os.path.join(arguments.signoff, "parasitics", tag + ".spef")
        if report is not None and os.path.exists(source):
            made_by = "sign-off parasitics %s.spef of this final.odb" % tag
        else:
            source = os.path.join(arguments.build, "final.spef")
            made_by = "flow extraction final.spef (%s)" % note
        copy_file(source, target)
        rows.append((os.path.basename(target), made_by))
        print("%s from %s" % (os.path.basename(target), source))
    record_sources(arguments, "spef", rows)


# COPIES
def copies(arguments):
    rows = []
    for source, name, made_by in [
            (os.path.join(arguments.build, "final.gds"), DESIGN + ".gds", "make final (flow/finish.tcl)"),
            ("upf/%s.upf" % DESIGN, DESIGN + ".upf", "committed upf/%s.upf" % DESIGN),
            (os.path.join(arguments.build, "reports", "bumps.tsv"), "bumps.tsv", "flow/pdn.tcl (make floorplan)"),
            (os.path.join(arguments.build, "reports", "bumps.txt"), "bumps.txt", "flow/pdn.tcl (make floorplan)")]:
        copy_file(source, os.path.join(arguments.out, name))
        rows.append((name, made_by))
        print("%s from %s" % (name, source))
    record_sources(arguments, "copies", rows)


# REPORTS
def item_lines(check, pattern=None):
    lines = []
    for item in check.get("items", []):
        if pattern is not None and pattern not in "/" + item["name"] + "/":
            continue
        status = item["status"]
        if item.get("pending"):
            status = "open"
        lines.append("%-6s %-34s %s" % (status, item["name"], item["text"]))
    return lines


def check_of(report, name):
    check = report["checks"].get(name)
    if check is None:
        fail("the sign-off report has no check %s" % name)
    return check


def reports(arguments):
    report, note = signoff_report(arguments)
    if report is None:
        fail(note + ", so no report can be written (make signoff)")
    figures = report["figures"]
    heading = ["Sign-off %s of %s, version %s, verdict %s" % (report["name"], report["top"], report["version"],
                                                              report["verdict"]),
               "final.odb sha256 %s" % digest(os.path.join(arguments.build, "final.odb")), ""]

    for mode in MODES:
        lines = list(heading)
        lines.append("TIMING, MODE %s (ns)" % mode)
        lines.append("%-8s %10s %10s %16s" % ("corner", "setup", "hold", "clk arrival"))
        for corner, tag in CORNERS.items():
            keys = ["setup_slack_%s_%s_ns" % (mode, tag), "hold_slack_%s_%s_ns" % (mode, tag),
                    "clock_arrival_clk_%s_%s_ns" % (mode, tag)]
            missing = [key for key in keys if key not in figures]
            if missing:
                fail("the sign-off report has no figure " + ", ".join(missing))
            lines.append("%-8s %10.4f %10.4f %16.4f" % (corner, *[figures[key] for key in keys]))
        lines.append("")
        lines.append("WORST PATHS, MODE %s" % mode)
        slack = item_lines(check_of(report, "slack"), "/%s/" % mode)
        if not slack:
            fail("the sign-off report has no slack items for mode " + mode)
        lines.extend(slack)
        lines.append("")
        lines.append("CLOCKS, MODE %s" % mode)
        lines.extend(item_lines(check_of(report, "clocks"), "/%s/" % mode))
        lines.append("")
        lines.append("ELECTRICAL, MODE %s" % mode)
        lines.extend(item_lines(check_of(report, "electrical"), "/%s/" % mode))
        write_report(arguments, "report_%s.txt" % mode, lines)

    lines = list(heading)
    for name, title in [("power", "POWER"), ("ir", "IR DROP"), ("drc", "DRC"), ("lvs", "LVS")]:
        check = check_of(report, name)
        lines.append("%s (check %s: %s)" % (title, name, check["status"]))
        lines.extend(item_lines(check))
        lines.extend("note   " + note_text for note_text in check.get("notes", []))
        lines.append("")
    power_keys = [key for key in figures if key.endswith("power_mw")]
    lines.append("POWER FIGURES (mW)")
    lines.extend("%-28s %10.3f" % (key, figures[key]) for key in power_keys)
    write_report(arguments, "report_layout.txt", lines)
    record_sources(arguments, "reports", [
        (name, "scripts/handoff.py reports, from the sign-off report of this final.odb")
        for name in ["report_%s.txt" % mode for mode in MODES] + ["report_layout.txt"]])


def write_report(arguments, name, lines):
    with open(os.path.join(arguments.out, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(name)


# MANIFEST
MADE_BY = {
    DESIGN + ".lef": "flow/views.tcl, slow session (write_abstract_lef)",
    DESIGN + ".v": "flow/views.tcl, slow session (write_verilog, no fill or taps)",
    DESIGN + ".pg.v": "flow/views.tcl, slow session (write_verilog -include_pwr_gnd, no fill or taps)",
    "pins.tsv": "flow/views.tcl, slow session",
    "clock_insertion.tsv": "scripts/clock_insertion.tcl, one session a corner",
}
for corner in CORNERS:
    MADE_BY["%s_%s.lib" % (DESIGN, corner)] = "flow/views.tcl, %s session (write_timing_model)" % corner
    MADE_BY["%s_%s_early.lib" % (DESIGN, corner)] = \
        "scripts/early_liberty.py from the %s model and the output arrivals of its session" % corner
for mode in MODES:
    MADE_BY["%s_%s.sdc" % (DESIGN, mode)] = "flow/handoff_sdc.tcl from constraints/%s.sdc (write_sdc)" % mode


def manifest(arguments):
    made_by = dict(MADE_BY)
    for sources in glob.glob(os.path.join(arguments.out, "logs", "sources_*.tsv")):
        with open(sources) as handle:
            made_by.update(line.rstrip("\n").split("\t", 1) for line in handle if line.strip())
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.strip()
    if changed:
        commit += " with uncommitted changes"
    present = sorted(os.path.basename(path) for path in glob.glob(os.path.join(arguments.out, "*"))
                     if os.path.isfile(path) and os.path.basename(path) != "MANIFEST.tsv")
    unknown = [name for name in present if name not in made_by]
    missing = [name for name in made_by if name not in present]
    if unknown or missing:
        fail("manifest: %s not made by a hand-off step, %s missing" % (unknown or "nothing", missing or "nothing"))
    with open(os.path.join(arguments.out, "MANIFEST.tsv"), "w") as handle:
        handle.write("file\tmade_by\tsha256\tcommit\n")
        for name in present:
            handle.write("%s\t%s\t%s\t%s\n" % (name, made_by[name], digest(os.path.join(arguments.out, name)),
                                               commit))
    print("MANIFEST.tsv: %d files, commit %s" % (len(present), commit))


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["spef", "copies", "reports", "manifest"])
parser.add_argument("--build", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
os.makedirs(os.path.join(arguments.out, "logs"), exist_ok=True)
{"spef": spef, "copies": copies, "reports": reports, "manifest": manifest}[arguments.step](arguments)
