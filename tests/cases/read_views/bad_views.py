import argparse
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("out")
parser.add_argument("--corner", default="slow")
arguments = parser.parse_args()

library_name = f"newberg_mgi_{arguments.corner}.lib"
with open(os.path.join(arguments.views, library_name)) as handle:
    library = handle.read()


def pin_group(text, name):
    start = text.index(f'    pin("{name}") {{')
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, text.index("\n", index) + 1
    raise ValueError(f"pin {name} does not close")


def write(folder, text):
    os.makedirs(folder, exist_ok=True)
    shutil.copy(os.path.join(arguments.views, "newberg_mgi.lef"), folder)
    with open(os.path.join(folder, library_name), "w") as handle:
        handle.write(text)


# TDO ENABLE MISSING FROM THE LIBERTY VIEW
start, end = pin_group(library, "jtag_tdo_en")
write(os.path.join(arguments.out, "dropped_pin"), library[:start] + library[end:])

# OUTPUT VALID 5 NS LATER
# Its clock-to-output then leaves no arrival of the neighbours' clk at which
# both the inputs' and the outputs' setup are met.
start, end = pin_group(library, "out_valid")


def later(match):
    values = ",".join(f"{float(value) + 5.0:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}");'


group = re.sub(r'(cell_(?:rise|fall)\(template_1\) \{\s+index_1\("[^"]*"\);\s+)values\("([^"]*)"\);', later,
               library[start:end])
write(os.path.join(arguments.out, "late_output"), library[:start] + group + library[end:])
