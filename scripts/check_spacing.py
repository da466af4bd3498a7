# ----------------------------------------------------------------------
# check_spacing.py        Least metal spacing over the whole layout
# ----------------------------------------------------------------------
# Usage: check_spacing.py GDS REPORT [THREADS]
#
# Every gap on M1, M2 and M3 that is narrower than the layer's least
# spacing of 18 nm, whatever the lengths of the two edges that face
# each other. The kit's deck tests this spacing only between edges
# longer than 36 nm, and its wider spacings for shorter edges leave out
# a gap between a short edge and a long one, such as a wire's end
# against another wire's side. Sign-off also runs the deck on a share of
# a large die's windows. This check reads the whole layout, with its
# cells measured in place.
#
# Writes REPORT (one line for each layer, then each gap's centre in um)
# and exits 1 on any gap, on a layer that holds no shape, or on a
# layout that cannot be read.

import sys

import klayout.db as kdb

# GDS layer and least spacing in nm, from the kit's rules M1.S.1,
# M2.S.1 and M3.S.1
LAYERS = (("M1", 19, 18), ("M2", 20, 18), ("M3", 30, 18))

# Markers listed in the report for each layer, beyond which only the
# count is given
LISTED = 200


def unique_pairs(pairs):
    """Each gap once: a gap between a cell's shape and its parent's can
    come back from both sides of the hierarchy."""
    seen = {}
    for pair in pairs.each():
        key = tuple(sorted(
            tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y))))
            for edge in (pair.first, pair.second)))
        seen.setdefault(key, pair)
    return [seen[key] for key in sorted(seen)]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: check_spacing.py GDS REPORT [THREADS]")
    gds, report = sys.argv[1], sys.argv[2]
    threads = int(sys.argv[3]) if len(sys.argv) == 4 else 4

    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        sys.exit(f"FAIL  spacing: {gds} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL  spacing: {gds} has {len(tops)} top cells, not one")
    top = tops[0]
    dbu = layout.dbu

    store = kdb.DeepShapeStore()
    store.threads = threads
    lines = []
    failed = False
    for name, gds_layer, spacing_nm in LAYERS:
        index = layout.find_layer(gds_layer, 0)
        if index is None:
            lines.append(f"FAIL  {name}: no shapes on layer {gds_layer}/0")
            failed = True
            continue
        region = kdb.Region(top.begin_shapes_rec(index), store)
        if region.is_empty():
            lines.append(f"FAIL  {name}: no shapes on layer {gds_layer}/0")
            failed = True
            continue
        limit = int(round(spacing_nm * 1e-3 / dbu))
        # Euclidean distance, edges of every length, gaps inside one
        # polygon (notches) as well as between polygons
        pairs = unique_pairs(region.space_check(limit).flatten())
        count = len(pairs)
        verdict = "PASS" if count == 0 else "FAIL"
        lines.append(f"{verdict}  {name}: gaps under {spacing_nm} nm: {count}")
        if count:
            failed = True
        for position, pair in enumerate(pairs):
            if position == LISTED:
                lines.append(f"      {name}: {count - LISTED} more not listed")
                break
            box = pair.bbox()
            centre_x = (box.left + box.right) / 2 * dbu
            centre_y = (box.bottom + box.top) / 2 * dbu
            gap = pair.distance() * dbu * 1000
            lines.append(f"      {name} gap {gap:.0f} nm at ({centre_x:.3f}, {centre_y:.3f})")

    with open(report, "w") as output:
        output.write(f"Spacing of M1 to M3 in {gds}, cell {top.name}\n")
        output.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("      ")))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
