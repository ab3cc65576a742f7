"""Stream a routed DEF to GDS with the kit's cell layouts in place of the LEF views."""

import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# Vias placed in the DEF's wiring, arrays counted by their size. In a
# wiring statement, a name that follows a point is a via.
WIRING_WORDS = {"(", ")", "NEW", "+", ";", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP"}


def def_via_count(def_file):
    count = 0
    section = None
    with open(def_file) as def_text:
        for line in def_text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if section is None:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            for index in range(1, len(words)):
                word = words[index]
                if words[index - 1] != ")" or word in WIRING_WORDS or word.lstrip("-").isdigit():
                    continue
                if index + 4 < len(words) and words[index + 1] == "DO" and words[index + 3] == "BY":
                    count += int(words[index + 2]) * int(words[index + 4])
                else:
                    count += 1
    return count


def main():
    args = parse_arguments()
    layout = db.Layout()

    # DEF with the LEF views, by the kit flow's layer map
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if len(layout.top_cells()) != 1:
        sys.exit("merge: the DEF gave %d top cells" % len(layout.top_cells()))

    # Cells placed by the DEF, apart from its vias
    masters = {}
    cell_instances = 0
    via_instances = 0
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith("VIA_"):
            via_instances += instance.size()
        else:
            cell_instances += instance.size()
            masters[cell.name] = cell
    print("merge: %d instances of %d cells, %d vias" % (cell_instances, len(masters), via_instances))

    # Each library's cells replace the LEF views of the same name. Children
    # of several library cells are copied once, and a child whose name is
    # taken by another library's cell gets a new one.
    unresolved = dict(masters)
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        targets = []
        sources = []
        for name in list(unresolved):
            source = library.cell(name)
            if source is None:
                continue
            target = unresolved.pop(name)
            target.clear()
            targets.append(target.cell_index())
            sources.append(source.cell_index())
        if not targets:
            continue
        mapping = db.CellMapping()
        mapping.for_multi_cells_full(layout, targets, library, sources)
        layout.copy_tree_shapes(library, mapping)
        print("merge: %d cells from %s" % (len(targets), path))
    if unresolved:
        sys.exit("merge: no GDS for %s" % " ".join(sorted(unresolved)))

    # Every via of the DEF must be in the GDS. A via that the reader can't
    # resolve is dropped with only a warning.
    expected = def_via_count(args.def_file)
    print("merge: %d vias in the DEF, %d in the GDS" % (expected, via_instances))
    if expected != via_instances:
        sys.exit("merge: via count differs from the DEF")

    layout.cleanup()
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    print("merge: wrote %s" % args.out)


if __name__ == "__main__":
    main()
