import argparse
import csv
import re
import sys


def fail(message):
    print("EARLY LIBERTY FAIL " + message)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--arrivals", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ARRIVALS
# Early less late arrival of each output, rise and fall. A constant output has no arrival.
moves = {}
with open(arguments.arrivals) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        try:
            early_rise, early_fall, late_rise, late_fall = [
                float(row[key]) for key in ("early_rise_ps", "early_fall_ps", "late_rise_ps", "late_fall_ps")]
        except ValueError:
            continue
        if max(abs(early_rise), abs(early_fall), abs(late_rise), abs(late_fall)) > 1e6:
            continue
        if early_rise > late_rise or early_fall > late_fall:
            fail("the early arrival of %s is later than its late one" % row["port"])
        moves[row["port"]] = {"rise": early_rise - late_rise, "fall": early_fall - late_fall}

# MODEL
# Only the clock-to-output delays move. The transitions and the input constraints stay as they are.
with open(arguments.lib) as handle:
    text = handle.read()
library = re.match(r"library \((\w+)\)", text)
if not library:
    fail("%s does not begin with a library group" % arguments.lib)
text = text.replace("library (%s)" % library.group(1), "library (%s_early)" % library.group(1), 1)

table_pattern = re.compile(r'(cell_(rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))')
pieces = re.split(r'(\n    pin\(")', text)
moved = []
for index in range(2, len(pieces), 2):
    name = pieces[index].split('"', 1)[0]
    if "timing_type : rising_edge;" not in pieces[index]:
        continue
    if pieces[index].count("timing()") != 1:
        fail("pin %s has more than one timing group" % name)
    if name not in moves:
        fail("no arrival of %s" % name)

    def move(match):
        shift = moves[name][match.group(2)]
        values = ",".join("%.5f" % (float(value) + shift) for value in match.group(3).split(","))
        return match.group(1) + values + match.group(4)

    pieces[index], count = table_pattern.subn(move, pieces[index])
    if count != 2:
        fail("pin %s has %d clock-to-output tables, not 2" % (name, count))
    moved.append((min(moves[name].values()), name))

if not moved:
    fail("no clock-to-output table in %s" % arguments.lib)
with open(arguments.out, "w") as handle:
    handle.write("".join(pieces))
largest, name = min(moved)
print("early liberty: %d outputs moved, by up to %.1f ps (%s), %s" % (len(moved), -largest, name, arguments.out))
