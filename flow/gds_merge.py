# ============================================================================
# gds_merge.py : stream the final DEF out with the cell layouts
# ============================================================================
#
# Run by KLayout in batch mode with these variables (klayout -zz -rd NAME=VALUE):
# def_file, lef_files and gds_files (comma separated), layer_map (the kit's
# technology file, whose LEF/DEF layer map is used) and out_file.

import re
import sys

import pya


def technology_layer_map(path):
    text = open(path).read()
    section = re.search(r"<lefdef>(.*?)</lefdef>", text, re.S)
    if section is None:
        raise RuntimeError(f"no LEF/DEF section in {path}")
    mapping = re.search(r"<layer-map>(.*?)</layer-map>", section.group(1), re.S)
    if mapping is None:
        raise RuntimeError(f"no LEF/DEF layer map in {path}")
    entries = re.findall(r"'([^']*)'", mapping.group(1))
    return pya.LayerMap.from_string("\n".join(entries))


# Routed design from the DEF and the abstracts
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split(",")
config.layer_map = technology_layer_map(layer_map)
config.create_other_layers = False
config.produce_obstructions = False
config.produce_blockages = False
config.read_lef_with_def = False
config.dbu = 0.00025
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts in place of the abstracts
replaced = set()
for gds in gds_files.split(","):
    library = pya.Layout()
    library.read(gds)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

# Every standard cell must have a layout; the SRAM abstracts have none
missing = [cell.name for cell in layout.each_cell()
           if "_ASAP7_75t_" in cell.name and cell.name not in replaced]
if missing:
    print(f"gds_merge: no layout for {len(missing)} cells, such as {missing[:5]}")
    sys.exit(1)

layout.write(out_file)
print(f"gds_merge: wrote {out_file} with {len(replaced)} cell layouts")
