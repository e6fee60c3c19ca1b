# Final GDS: the final DEF streamed with the kit's cell layouts merged in
import collections
import os
import re
import sys

import klayout.db as db

platform_dir = os.environ["FLOW_HOME"] + "/platforms/asap7"
folder = os.environ.get("OCE_FINAL_DIR", "build/flow")
design = "oce"
def_file = folder + "/6_final.def"
gds_file = folder + "/6_final.gds"
vt_flavours = ["L", "R", "SL"]
macros = ["fakeram_256x64", "fakeram7_256x256", "fakeregfile_64x64"]


def fail(message):
    print("gds: " + message, file=sys.stderr)
    sys.exit(1)


if os.path.exists(gds_file):
    os.remove(gds_file)

# Run-time technology
# KLayout reads the kit's relative LEF paths from the DEF's folder, and a DEF read without its
# technology LEF loses every via with only a warning. The copy names each LEF by absolute path.
lef_files = [platform_dir + "/lef/asap7_tech_1x_201209.lef"]
lef_files += [platform_dir + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in vt_flavours]
lef_files += [platform_dir + "/lef/%s.lef" % name for name in macros]
for path in lef_files:
    if not os.path.isfile(path):
        fail("no LEF " + path)
with open(platform_dir + "/KLayout/asap7.lyt") as source:
    text = source.read()
entries = "".join("<lef-files>%s</lef-files>" % os.path.realpath(path) for path in lef_files)
text, replaced = re.subn(r"<lef-files>.*?</lef-files>", lambda match: entries, text)
if replaced != 1:
    fail("no single LEF entry in the kit's asap7.lyt")
text = re.sub(r"<base-path>.*?</base-path>", "<base-path>%s/KLayout</base-path>" % platform_dir, text)
technology_file = folder + "/klayout.lyt"
with open(technology_file, "w") as target:
    target.write(text)
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.via_cellname_prefix = "VIA_"

# DEF
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail("no cell %s in %s" % (design, def_file))

# Components and vias named by the DEF
components = 0
wanted_vias = collections.Counter()
via_pattern = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s;()]*)")
keywords = {"NEW", "RECT", "VIRTUAL", "MASK"}
in_wiring = False
with open(def_file) as source:
    for line in source:
        if line.startswith("COMPONENTS "):
            components = int(line.split()[1])
        elif re.match(r"(SPECIAL)?NETS\s", line):
            in_wiring = True
        elif line.startswith("END "):
            in_wiring = False
        elif in_wiring:
            for name in via_pattern.findall(line):
                if name not in keywords:
                    wanted_vias[name] += 1

# Every via of the wiring must arrive as an instance of its via cell.
via_count = 0
for name, count in sorted(wanted_vias.items()):
    cell = layout.cell("VIA_" + name)
    placed = 0
    if cell is not None and not cell.is_empty():
        placed = sum(parent.inst().size() for parent in cell.each_parent_inst())
    if placed != count:
        fail("via %s: %d of %d in the layout" % (name, placed, count))
    via_count += count

cell_instances = 0
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        cell_instances += instance.size()
if cell_instances != components:
    fail("%d of %d components in the layout" % (cell_instances, components))

# Cell layouts
# The LEF views are cleared and each cell takes its layout from the kit's GDS. A macro with a GDS of
# its own in the platform is merged too.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
libraries = [platform_dir + "/gds/asap7sc7p5t_28_%s_220121a.gds" % vt for vt in vt_flavours]
for name in macros:
    path = platform_dir + "/gds/%s.gds" % name
    if os.path.isfile(path):
        libraries.append(path)
for path in libraries:
    layout.read(path)

# Library cells that the design doesn't use
# One delete_cells call a level, since prune_cell takes a fifth of a second a cell at this size.
while True:
    unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if not unused:
        break
    layout.delete_cells(unused)

# Cells without a layout
# The kit ships no GDS for fakeram_256x64, fakeram7_256x256 or fakeregfile_64x64. Each stays an
# empty cell, placed like the DEF's instance, and sign-off treats it as a black box. Any other
# empty cell is an error.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
missing = [name for name in empty if name not in macros]
if missing:
    fail("no GDS for %d cells: %s" % (len(missing), " ".join(missing)))

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
save_options.no_empty_cells = False
layout.write(gds_file, save_options)

# Summary
shapes = []
for layer_index in layout.layer_indexes():
    count = top.shapes(layer_index).size()
    if count:
        shapes.append("%s %d" % (layout.get_info(layer_index).to_s(), count))
print("gds: %s, %d cell instances, %d vias, %d cells" % (gds_file, cell_instances, via_count, len(top.called_cells())))
print("gds: empty macro cells: %s" % (" ".join(empty) if empty else "none"))
print("gds: top-level shapes: " + ", ".join(shapes))
