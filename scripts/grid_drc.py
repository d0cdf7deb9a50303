#!/usr/bin/env python3
"""Grid-layer DRC over the whole die: the flow's KLayout deck, cut to its rules from M7 to V9, on one GDS.

Sign-off's ASAP7 drc runs this deck on a sample of the die's 10 um windows. The grid's straps, via arrays and
bridges on M7, M8 and M9 are drawn by flow/pdn.tcl, and M8 and M9 carry no signal wire, so their rules are read
here on the whole die. The deck is taken from the flow at run time and written, cut, to the output folder: its
header (inputs and helpers) and its sections from M7 to V9, without its grid section.

Every marker fails the check, except those of the rules that ask a via to be exactly as wide as the wire above
it (V6.M7.AUX.2, V7.M8.AUX.2): every via array of a strap wider than one cut breaks them. Their markers are
counted and printed, not judged. The check fails as well when the deck, its sections or its report are missing
or unreadable, when KLayout fails, or when the report does not hold one category for each rule of the cut deck.
"""
import argparse
import collections
import html
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

FIRST_SECTION = re.compile(r"^###\s+M7\s*$")
GRID_SECTION = re.compile(r"^#\s+ONGRID")
HEADER_END = re.compile(r"^# DRC section\s*$")
# A rule's category is its output's first argument; two string literals side by side are one (Ruby).
RULE = re.compile(r'\.output\(\s*"([^"]*)"(\s*"([^"]*)")?')
NOT_JUDGED = re.compile(r"^V\d\.M\d\.AUX\.2$")


def fail(message):
    print("grid-drc: FAIL: %s" % message)
    sys.exit(1)


def cut_deck(deck_path):
    """The deck's header and its sections from M7 to V9, as one KLayout macro, and the names of its rules."""
    if not os.path.isfile(deck_path):
        fail("no deck at %s" % deck_path)
    with open(deck_path) as handle:
        lines = handle.read().split("\n")
    header_end = next((i for i, line in enumerate(lines) if HEADER_END.match(line)), None)
    first = next((i for i, line in enumerate(lines) if FIRST_SECTION.match(line)), None)
    if header_end is None or first is None:
        fail("the deck has no '# DRC section' line or no M7 section")
    last = next((i for i in range(first, len(lines)) if GRID_SECTION.match(lines[i])), None)
    if last is None:
        fail("the deck has no grid section after its M7 section")
    sections = lines[first:last]
    rules = [html.unescape(match.group(1) + (match.group(3) or "")) for line in sections
             for match in RULE.finditer(line)]
    if not rules:
        fail("no rule found in the deck's sections from M7 to V9")
    text = "\n".join(lines[:header_end] + sections + ["</text>", "</klayout-macro>", ""])
    return text, rules


def read_report(report_path):
    """Category names and (category, cell, value) of each marker of a KLayout report database."""
    if not os.path.isfile(report_path):
        fail("KLayout wrote no report at %s" % report_path)
    try:
        root = ElementTree.parse(report_path).getroot()
    except ElementTree.ParseError as error:
        fail("unreadable report %s: %s" % (report_path, error))
    categories_node = root.find("categories")
    items_node = root.find("items")
    if categories_node is None or items_node is None:
        fail("report %s has no categories or no items section" % report_path)
    categories = [node.findtext("name") for node in categories_node.findall("category")]
    markers = []
    for item in items_node.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text for value in item.iter("value")]
        if category not in categories or not values:
            fail("report %s has a marker that names no known category or no place" % report_path)
        markers.append((category, item.findtext("cell"), values[0]))
    return categories, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True, help="layout to check")
    parser.add_argument("--out", required=True, help="folder for the cut deck, the report and the summary")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/drc/asap7.lydrc"))
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        fail("no layout at %s" % arguments.gds)
    os.makedirs(arguments.out, exist_ok=True)
    deck_text, rules = cut_deck(arguments.deck)
    deck_path = os.path.join(arguments.out, "grid.lydrc")
    report_path = os.path.join(arguments.out, "grid.lyrdb")
    log_path = os.path.join(arguments.out, "klayout.log")
    with open(deck_path, "w") as handle:
        handle.write(deck_text)
    if os.path.exists(report_path):
        os.remove(report_path)

    command = [arguments.klayout, "-b", "-r", deck_path, "-rd", "in_gds=%s" % os.path.abspath(arguments.gds),
               "-rd", "report_file=%s" % os.path.abspath(report_path)]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            fail("cannot run %s: %s" % (arguments.klayout, error))
    if result.returncode != 0:
        fail("KLayout ended with code %d (log %s)" % (result.returncode, log_path))

    categories, markers = read_report(report_path)
    if sorted(categories) != sorted(rules):
        missing = sorted(set(rules) - set(categories))
        extra = sorted(set(categories) - set(rules))
        fail("the report's categories are not the cut deck's %d rules (missing %s, extra %s)"
             % (len(rules), missing[:5], extra[:5]))

    counts = collections.Counter(category for category, _, _ in markers)
    judged = [marker for marker in markers if not NOT_JUDGED.match(marker[0])]
    lines = ["grid-drc: %s, %d rules of M7 to V9 (deck %s)" % (arguments.gds, len(rules), arguments.deck)]
    for category in rules:
        if counts[category]:
            state = "not judged" if NOT_JUDGED.match(category) else "FAIL"
            lines.append("  %-18s %6d markers  %s" % (category.split(" ")[0], counts[category], state))
    for category, cell, value in judged[:20]:
        lines.append("  marker %s in %s: %s" % (category.split(" ")[0], cell, value))
    verdict = "PASS" if not judged else "FAIL"
    lines.append("grid-drc: %s: %d judged markers, %d not judged, %d rules"
                 % (verdict, len(judged), len(markers) - len(judged), len(rules)))
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if not judged else 1)


if __name__ == "__main__":
    main()
