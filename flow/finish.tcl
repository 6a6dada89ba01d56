# Fill, final database, netlist and GDS
source [file join [file dirname [info script]] common.tcl]
load_hooks finish
set ::clock_tree_built 1
load_stage $::flow(finish_from)

# Fill cells alone: the kit's decap cells break a Metal1 rule.
filler_placement $::flow(fill_cells)
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::build_dir/final.odb
write_def $::build_dir/final.def
write_verilog -remove_cells $::flow(fill_cells) $::build_dir/final.v
set drc_report $::build_dir/final.drc.rpt
detailed_route -check_only -output_drc $drc_report
set violations [count_lines $drc_report "*violation type*"]

extract_parasitics -ext_model_file $::flow(rcx_rules)
write_spef $::build_dir/final.spef
read_spef $::build_dir/final.spef
stage_report final drc_violations $violations \
  global_route_overflow_gcells [report_value 6_route global_route_overflow_gcells]

# GDS: the DEF streamed with the cells' and macros' own layouts
# A block's GDS is read ahead of the SRAMs, so that the block keeps its own copy of
# every cell inside it. The SRAM files share cell names whose contents differ in
# their instance names and outline layer, and a later file's copy is skipped.
set lefs [list $::flow(tech_lef) $::flow(cell_lef)]
set gds [list $::flow(cell_gds)]
foreach block $::flow(blocks) {
  if {![dict exists $block gds]} {
    error "block [dict get $block lef] has no gds in the settings"
  }
  lappend lefs [dict get $block lef]
  lappend gds [dict get $block gds]
}
foreach macro $::flow(macros) {
  lappend lefs [macro_view $macro lef]
  lappend gds [macro_view $macro gds]
}
set stream_script $::build_dir/stream_gds.py
set handle [open $stream_script w]
puts $handle {import re
import sys
import klayout.db as db

top_name, def_file, gds_file, layer_map = sys.argv[1:5]
lefs, gds_files = sys.argv[5].split(), sys.argv[6].split()
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = layer_map
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
# A cell already filled from an earlier file keeps its layout: a block's GDS holds
# its own copies of the library cells and vias, which would otherwise be added
# to them a second time.
#
# Each DEF defines its own vias, and a block's via can share a name with one of
# ours while its shapes differ: ours is renamed before the block's GDS is read.
def shapes(cell):
    owner = cell.layout()
    return {(owner.get_info(index).layer, owner.get_info(index).datatype): db.Region(cell.shapes(index))
            for index in owner.layer_indexes() if not cell.shapes(index).is_empty()}

def same_shapes(first, second):
    first, second = shapes(first), shapes(second)
    return first.keys() == second.keys() and all((first[key] ^ second[key]).is_empty() for key in first)

own_vias = {cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")}
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for name in gds_files:
    incoming = db.Layout()
    incoming.read(name)
    for cell in incoming.each_cell():
        ours = layout.cell(cell.name)
        if cell.name in own_vias and ours is not None and not same_shapes(ours, cell):
            print("renamed", cell.name, "of", top_name, "ahead of", name)
            ours.name = top_name + "_" + cell.name
    layout.read(name, gds_options)
top = layout.cell(top_name)
if top is None:
    sys.exit("no cell " + top_name + " in " + def_file)

# The DEF reader places a hardened block's mirrored copies as if the block had no
# size, so every block instance is placed again here from the DEF: the location is
# the lower-left corner of the oriented outline.
orientations = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
blocks = set(sys.argv[7].split()) if len(sys.argv) > 7 else set()
placements = []
if blocks:
    with open(def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orientation in re.findall(pattern, section):
        if master in blocks:
            placements.append((master, int(x) / units, int(y) / units, orientation))
    for master in blocks:
        index = layout.cell_by_name(master)
        for inst in list(top.each_inst()):
            if inst.cell_index == index:
                inst.delete()
    for master, x, y, orientation in placements:
        cell = layout.cell(master)
        rotation = db.DTrans(orientations[orientation], 0, 0)
        outline = cell.dbbox().transformed(rotation)
        place = db.DTrans(orientations[orientation], x - outline.left, y - outline.bottom)
        top.insert(db.DCellInstArray(cell.cell_index(), place))
    print("placed", len(placements), "block instances from the DEF")
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    sys.exit("cells without layout: " + " ".join(empty))
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print("wrote", gds_file)
}
close $handle
set block_masters {}
foreach block $::flow(blocks) {
  lappend block_masters [file rootname [file tail [dict get $block lef]]]
}
exec $::env(PYTHON_EXE) $stream_script $::design $::build_dir/final.def $::build_dir/final.gds \
  $::flow(layer_map) [join $lefs] [join $gds] [join $block_masters] >@ stdout 2>@ stderr
