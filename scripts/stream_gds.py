# Streams a routed DEF to GDS and puts the layout of every cell, SRAM and
# partition in place of its LEF abstract. Run by klayout -b -r with -rd for
# tech, layer_map, def_file, top, lef_files, gds_files, output and allowed_empty.
import re
import sys

import pya


def definition(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        own = cell.shapes(index)
        if own.is_empty():
            continue
        info = layout.get_info(index)
        # the kit's two SRAM files share cells whose labels differ only in
        # alignment, so a label is compared by its string and place alone
        texts = sorted(f"{shape.text_string} {shape.text_trans}" for shape in own.each(pya.Shapes.STexts))
        shapes[(info.layer, info.datatype)] = (pya.Region(own), texts)
    instances = sorted(f"{instance.cell.name} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"
                       for instance in cell.each_inst())
    return shapes, instances


def same_definition(layout, cell, other_layout, other):
    if layout.dbu != other_layout.dbu:
        return False
    shapes, instances = definition(layout, cell)
    other_shapes, other_instances = definition(other_layout, other)
    if instances != other_instances or shapes.keys() != other_shapes.keys():
        return False
    return all(texts == other_shapes[key][1] and (region ^ other_shapes[key][0]).is_empty()
               for key, (region, texts) in shapes.items())


def stream(tech, layer_map, def_file, top, lef_files, gds_files, output, allowed_empty):
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = layer_map

    # the .lyt finds LEF files relative to the DEF's folder, and a DEF read
    # from elsewhere then loses its vias with a warning only, so every LEF is
    # named here by its full path and nothing else is read beside the DEF
    config.read_lef_with_def = False
    config.lef_files = lef_files

    layout = pya.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()

    # the abstracts become ghost cells, which the first GDS that holds a cell
    # of that name fills. Later copies, such as the standard cells inside a
    # partition's GDS, are skipped.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True

    # SkipNewCell keeps the first definition of a name, also inside a
    # partition whose own copy differs, so a second definition that differs
    # from the one already held stops the merge
    errors = 0
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for gds in gds_files:
        incoming = pya.Layout()
        incoming.read(gds)
        for cell in incoming.each_cell():
            held = layout.cell(cell.name)
            if held is not None and not held.is_ghost_cell() and not same_definition(layout, held, incoming, cell):
                print(f"stream_gds: {gds} defines {cell.name} unlike the layout already merged")
                errors += 1
        layout.read(gds, merge)
    if errors:
        return errors

    allowed = re.compile(allowed_empty) if allowed_empty else None
    for cell in layout.each_cell():
        if cell.is_ghost_cell() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"stream_gds: no layout for {cell.name}")
            errors += 1

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"stream_gds: {cell.name} is empty")
            errors += 1
    if errors:
        return errors

    result.write(output)
    print(f"stream_gds: {output}, {result.cells()} cells")
    return 0


# an exit status is taken modulo 256, so a count is not returned as one
sys.exit(1 if stream(
    tech, layer_map, def_file, top,  # noqa: F821 (set by klayout -rd)
    lef_files.split(), gds_files.split(), output,  # noqa: F821
    allowed_empty) else 0)  # noqa: F821
