# Layout and netlist views of the flow's top under another cell name
#   python3 scripts/rename_view.py gds FLOW.gds VIEW.gds --top aucuba_chip --name NAME --kit GDS ...
#   python3 scripts/rename_view.py compare FLOW.gds VIEW.gds --top aucuba_chip --name NAME
#   python3 scripts/rename_view.py netlist FLOW.v VIEW.v --top aucuba_chip --name NAME

import argparse
import os
import re
import sys

import klayout.db as db

from gds_names import read_layout


def fail(message):
    print(f"RENAME FAIL {message}")
    sys.exit(1)


def only_top(layout, path, name):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        fail(f"{path} has top cells {tops}, not {name} alone")
    return layout.cell(name)


def kit_names(paths):
    names = set()
    for path in paths:
        names.update(cell.name for cell in read_layout(path, fail).each_cell())
    return names


# The view's name for a structure of the flow's GDS. Every structure that
# is not the kit's takes the view name as a prefix, since the flow writes
# its vias, seal ring and fill under the same names on every chip.
def view_cell_name(name, options, kit):
    if name == options.top:
        return options.name
    if name in kit:
        return name
    return f"{options.name}_{name}"


def flow_cell_name(name, options):
    if name == options.name:
        return options.top
    if name.startswith(options.name + "_"):
        return name[len(options.name) + 1:]
    return name


def rename_gds(options):
    kit = kit_names(options.kit)
    layout = read_layout(options.flow, fail)
    only_top(layout, options.flow, options.top)

    renames = {}
    for cell in layout.each_cell():
        new_name = view_cell_name(cell.name, options, kit)
        if new_name != cell.name:
            renames[cell.cell_index()] = new_name
    taken = {cell.name for cell in layout.each_cell()} & set(renames.values())
    if taken:
        fail(f"{len(taken)} new names already in {options.flow}, e.g. {sorted(taken)[0]}")
    for index, new_name in renames.items():
        layout.cell(index).name = new_name

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(options.view, save)
    kept = layout.cells() - len(renames)
    print(f"RENAMED {options.flow} to {options.view}: top {options.top} as {options.name}, "
          f"{len(renames) - 1} own structures with the prefix {options.name}_, {kept} kit cells kept")


# The view read back with the flow's names must equal the flow's GDS shape
# for shape, so that the sign-off of the flow's GDS holds for the view
def compare_gds(options):
    flow = read_layout(options.flow, fail)
    view = read_layout(options.view, fail)
    only_top(flow, options.flow, options.top)
    only_top(view, options.view, options.name)

    own = 0
    for cell in list(view.each_cell()):
        flow_name = flow_cell_name(cell.name, options)
        if flow_name != cell.name:
            own += 1
            cell.name = flow_name
    if not db.LayoutDiff().compare(flow, view, db.LayoutDiff.Silent):
        fail(f"{options.view} differs from {options.flow} beyond the names")
    print(f"SAME LAYOUT {options.view} is {options.flow} with {own} structures renamed")


def rename_netlist(options):
    if not os.path.isfile(options.flow):
        fail(f"no file {options.flow}")
    with open(options.flow) as netlist:
        text = netlist.read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if modules != [options.top]:
        fail(f"{options.flow} holds the modules {modules[:5]}, not {options.top} alone")
    text = re.sub(rf"^(\s*module\s+){re.escape(options.top)}(?=\s*[(;])", rf"\g<1>{options.name}", text,
                  count=1, flags=re.M)
    with open(options.view, "w") as netlist:
        netlist.write(text)
    print(f"RENAMED {options.flow} to {options.view}: module {options.top} as {options.name}")


parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["gds", "compare", "netlist"])
parser.add_argument("flow")
parser.add_argument("view")
parser.add_argument("--top", required=True)
parser.add_argument("--name", required=True)
parser.add_argument("--kit", nargs="+", default=[])
options = parser.parse_args()
if options.name == options.top:
    fail(f"the view name {options.name} is the flow's own")

if options.kind == "gds":
    if not options.kit:
        fail("no kit GDS files to tell the kit's cells from the flow's own")
    rename_gds(options)
elif options.kind == "compare":
    compare_gds(options)
else:
    rename_netlist(options)
