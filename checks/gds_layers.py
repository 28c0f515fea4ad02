import os
import re
import sys

import klayout.db as db


# layer name to GDS layer numbers, from a layermap or a KLayout technology file
def layer_numbers(path):
    numbers = {}
    with open(path) as stream:
        text = stream.read()
    if path.endswith(".lyt"):
        for name, layer in re.findall(r"'([A-Za-z0-9_]+)(?:\.[A-Z]+)?\s*:\s*(\d+)/\d+'", text):
            numbers.setdefault(name, set()).add(int(layer))
        return numbers
    for line in text.splitlines():
        fields = line.split()
        if len(fields) < 4 or fields[0].startswith("#"):
            continue
        name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
        numbers.setdefault(name, set()).add(int(fields[2]))
    return numbers


def main():
    if len(sys.argv) != 4:
        print("usage: gds_layers.py LAYOUT.gds DERIVED_DIR KIT_LAYERMAP")
        return 2
    gds, derived_dir, kit_map = sys.argv[1:]

    kept = {}
    for name in ("asap7_7m.layermap", "asap7_7m.lyt"):
        for layer, numbers in layer_numbers(os.path.join(derived_dir, name)).items():
            kept.setdefault(layer, set()).update(numbers)
    full = layer_numbers(kit_map)
    kept_numbers = set().union(*kept.values())
    removed = {}
    for layer, numbers in full.items():
        if layer not in kept and re.fullmatch(r"(M|V)\d+|Pad", layer):
            for number in numbers - kept_numbers:
                removed[number] = "/".join(sorted(set(removed.get(number, "").split("/")) - {""} | {layer}))
    if "M7" not in kept or not removed:
        print("gds_layers: cannot tell the removed layers from the maps")
        return 2
    print("gds_layers: removed layers " + ", ".join(f"{removed[n]} {n}" for n in sorted(removed)))

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds_layers: {len(tops)} top cells in {gds}")
        return 2
    top = tops[0]

    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end() and count < 1000000:
            count += 1
            shapes.next()
        if count:
            counts[(info.layer, info.datatype)] = count

    metal_one = sum(count for (layer, _), count in counts.items() if layer in kept.get("M1", set()))
    seven = sum(count for (layer, _), count in counts.items() if layer in kept["M7"])
    above = {key: count for key, count in counts.items() if key[0] in removed}
    print(f"gds_layers: top cell {top.name}, {metal_one} shapes on M1, {seven} on M7")
    for (layer, datatype), count in sorted(above.items()):
        print(f"gds_layers: {count} shapes on {removed[layer]} ({layer}/{datatype})")
    if metal_one == 0:
        print("gds_layers: no shapes on M1, so the layout was not read as a placed block")
        return 2
    print(f"gds_layers: {sum(above.values())} shapes above M7")
    return 3 if above else 0


if __name__ == "__main__":
    sys.exit(main())
