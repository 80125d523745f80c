#!/usr/bin/env python3
"""Spare cell sites in a routed layout"""

import math
import re
import sys
from collections import defaultdict

# grid over the channel between the SRAM rows and one cluster in the south pin gap
COLUMNS = 15
ROWS = 5

# contents of one cluster: (cell, master), largest first, and the ties that hold its inputs
CLUSTER = [
    ("dff0", "sg13g2_sdfrbpq_1"),
    ("dff1", "sg13g2_sdfrbpq_1"),
    ("buf0", "sg13g2_buf_8"),
    ("mux0", "sg13g2_mux2_1"),
    ("xnor0", "sg13g2_xnor2_1"),
    ("aoi0", "sg13g2_a21oi_1"),
    ("oai0", "sg13g2_o21ai_1"),
    ("nand0", "sg13g2_nand2_1"),
    ("nor0", "sg13g2_nor2_1"),
    ("tielo0", "sg13g2_tielo"),
    ("tielo1", "sg13g2_tielo"),
    ("tiehi0", "sg13g2_tiehi"),
    ("tiehi1", "sg13g2_tiehi"),
    ("inv0", "sg13g2_inv_1"),
    ("inv1", "sg13g2_inv_1"),
    ("diode0", "sg13g2_antennanp"),
]
# Each tie drives at most eight pins, the kit's fanout limit. A flop's clock is held low and its
# reset asserted, so its output is a known 0; the other gates' inputs are held at either value.
TIES = {
    "tielo0": [("dff0", "CLK"), ("dff0", "RESET_B"), ("dff0", "D"), ("dff0", "SCD"), ("dff0", "SCE"),
               ("inv0", "A"), ("inv1", "A"), ("buf0", "A")],
    "tielo1": [("dff1", "CLK"), ("dff1", "RESET_B"), ("dff1", "D"), ("dff1", "SCD"), ("dff1", "SCE"),
               ("xnor0", "A"), ("xnor0", "B")],
    "tiehi0": [("mux0", "A0"), ("mux0", "A1"), ("mux0", "S"), ("nand0", "A"), ("nand0", "B"),
               ("nor0", "A"), ("nor0", "B")],
    "tiehi1": [("aoi0", "A1"), ("aoi0", "A2"), ("aoi0", "B1"), ("oai0", "A1"), ("oai0", "A2"),
               ("oai0", "B1")],
}
TIE_PIN = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}

# layout rules used by the site test, in DEF units (nm)
M1_SPACING = 180
M2_HALF_WIDTH = 100
M2_SPACING = 210
M2_PITCH = 480
VIA_KEEPOUT = 145          # half the Metal2 landing of a Via1, along the track
ACCESS_REACH = 420         # along a track, a pin's access needs this much free Metal2 either side
HALO = 10000               # the SRAMs' placement halo
GAP_PIN_CLEARANCE_UM = 60.0
# routing density map
TILE = 20000
CROWDED_SHARE = 0.05       # the most crowded 5% of the channel's tiles take no spare cell
SEARCH_UM = 5.0            # the search for a cell's site widens in rings of this step
MAX_SEARCH_UM = 100.0      # and gives up beyond this distance from the grid point


def fail(text):
    print(f"spare_sites: FAIL {text}")
    sys.exit(1)


def read_lef_macros(path):
    """Size and Metal1 pin rectangles (um) of each macro."""
    macros = {}
    name = pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "dirs": {}}
                pin = None
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = []
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["dirs"][pin] = words[1]
            elif name and pin and words[0] == "LAYER":
                layer = words[1]
            elif name and pin and words[0] == "RECT" and layer == "Metal1":
                macros[name]["pins"][pin].append(tuple(float(v) for v in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_lef_vias(path):
    """Rectangles (nm) of each fixed via on Metal1 and Metal2."""
    vias = {}
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = []
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer in ("Metal1", "Metal2"):
                vias[name].append((layer, tuple(round(float(v) * 1000) for v in words[1:5])))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return vias


class Shapes:
    """Metal1 and Metal2 shapes of the routed nets, in buckets of one tile."""

    def __init__(self):
        self.buckets = defaultdict(list)
        self.m2_length = defaultdict(float)
        self.m3_length = defaultdict(float)

    def add(self, layer, box):
        x1, y1, x2, y2 = box
        for bx in range(int(x1 // TILE), int(x2 // TILE) + 1):
            for by in range(int(y1 // TILE), int(y2 // TILE) + 1):
                self.buckets[(layer, bx, by)].append(box)

    def hits(self, layer, box):
        x1, y1, x2, y2 = box
        for bx in range(int(x1 // TILE), int(x2 // TILE) + 1):
            for by in range(int(y1 // TILE), int(y2 // TILE) + 1):
                for sx1, sy1, sx2, sy2 in self.buckets.get((layer, bx, by), ()):
                    if sx1 < x2 and x1 < sx2 and sy1 < y2 and y1 < sy2:
                        return True
        return False


WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200}


def read_def(path, vias, shapes):
    rows = []
    components = {}
    die = None
    section = None
    net_text = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("DIEAREA"):
                    nums = [int(v) for v in re.findall(r"-?\d+", line)]
                    die = (nums[0], nums[1], nums[2], nums[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    break
                net_text.append(line)
    if die is None or not rows or not components or not net_text:
        fail(f"{path} lacks its die, rows, components or nets")
    # Each net's wiring, statement by statement.
    nets = 0
    for statement in "".join(net_text).split(";"):
        if "ROUTED" not in statement:
            continue
        nets += 1
        wiring = statement[statement.index("+ ROUTED") + len("+ ROUTED"):]
        for part in wiring.split(" NEW "):
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            i = 1
            while i < len(tokens):
                token = tokens[i]
                if token == "(":
                    j = tokens.index(")", i)
                    values = tokens[i + 1:j]
                    x = points[-1][0] if values[0] == "*" and points else (None if values[0] == "*" else int(values[0]))
                    y = points[-1][1] if values[1] == "*" and points else (None if values[1] == "*" else int(values[1]))
                    points.append((x, y))
                    i = j + 1
                elif token == "RECT":
                    j = tokens.index(")", i)
                    dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:j])
                    x, y = points[-1]
                    if layer in ("Metal1", "Metal2"):
                        shapes.add(layer, (x + dx1, y + dy1, x + dx2, y + dy2))
                    i = j + 1
                elif token in ("TAPER", "VIRTUAL", "+", "SHAPE", "STYLE", "MASK", "TAPERRULE"):
                    if token in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
                        i += 2
                    else:
                        i += 1
                elif re.match(r"^[A-Za-z]", token):
                    if token not in vias:
                        fail(f"via {token} is not in the technology LEF")
                    x, y = points[-1]
                    for via_layer, (vx1, vy1, vx2, vy2) in vias[token]:
                        shapes.add(via_layer, (x + vx1, y + vy1, x + vx2, y + vy2))
                    i += 1
                else:
                    fail(f"unread wiring token {token!r} in {path}")
            if len(points) >= 2:
                half = WIDTH.get(layer, 200) // 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                    if layer in ("Metal1", "Metal2"):
                        shapes.add(layer, box)
                    length = abs(x2 - x1) + abs(y2 - y1)
                    tile = (int((x1 + x2) / 2 // TILE), int((y1 + y2) / 2 // TILE))
                    if layer == "Metal2":
                        shapes.m2_length[tile] += length
                    elif layer == "Metal3":
                        shapes.m3_length[tile] += length
    return die, rows, components, nets


def main():
    args = sys.argv[1:]
    if len(args) != 5:
        fail("usage: spare_sites.py ROUTED_DEF CELL_LEF TECH_LEF PLAN_TCL REPORT")
    def_path, cell_lef, tech_lef, plan_path, report_path = args
    macros = read_lef_macros(cell_lef)
    sram_lef = cell_lef.replace("sg13g2_stdcell.lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef")
    macros.update(read_lef_macros(sram_lef))
    vias = read_lef_vias(tech_lef)
    for _, master in CLUSTER:
        if master not in macros:
            fail(f"{master} is not in {cell_lef}")
    for tie, loads in TIES.items():
        if len(loads) > 8:
            fail(f"{tie} drives {len(loads)} pins, over the fanout limit of 8")
        for cell, pin in loads:
            master = dict(CLUSTER)[cell]
            if pin not in macros[master]["pins"]:
                fail(f"{master} has no pin {pin}")
    shapes = Shapes()
    die, rows, components, nets = read_def(def_path, vias, shapes)
    if any(name.startswith("spare_") for name in components):
        fail(f"{def_path} already holds spare cells")
    site_width = rows[0][4]
    row_height = round(macros["sg13g2_fill_1"]["size"][1] * 1000)

    # channel and south gap, from the SRAMs
    srams = sorted((x, y, name) for name, (master, x, y, _) in components.items() if master.startswith("RM_IHPSG13"))
    if len(srams) != 8:
        fail(f"{len(srams)} SRAMs in {def_path}, expected 8")
    sram_w, sram_h = (round(v * 1000) for v in macros["RM_IHPSG13_1P_1024x64_c2_bm_bist"]["size"])
    south = sorted((x, y) for x, y, _ in srams if y < die[3] / 2)
    north = sorted((x, y) for x, y, _ in srams if y >= die[3] / 2)
    channel_low = south[0][1] + sram_h
    channel_high = north[0][1]
    core_left = min(r[0] for r in rows)
    core_right = max(r[0] + r[3] * r[4] for r in rows)
    gap_left = south[1][0] + sram_w
    gap_right = south[2][0]
    if not (gap_right - gap_left > 50000):
        fail("no south pin gap between banks 5 and 6")

    # filler runs in each row
    runs = defaultdict(list)
    orient_of = {}
    for x, y, orient, count, step in rows:
        orient_of[y] = orient
    fill = defaultdict(list)
    cells = []
    for name, (master, x, y, orient) in components.items():
        if master.startswith("sg13g2_fill"):
            fill[y].append((x, x + round(macros[master]["size"][0] * 1000)))
        elif master.startswith("sg13g2_"):
            w, h = macros[master]["size"]
            cells.append((x + w * 500, y + h * 500))
    for y, spans in fill.items():
        spans.sort()
        merged = []
        for a, b in spans:
            if merged and merged[-1][1] == a:
                merged[-1][1] = b
            else:
                merged.append([a, b])
        runs[y] = merged

    # routing density map: Metal2 and Metal3 wire length over track capacity, tile by tile
    usage = {}
    for bx in range(int(core_left // TILE), int(core_right // TILE) + 1):
        for by in range(int(channel_low // TILE), int(channel_high // TILE) + 1):
            m2 = shapes.m2_length.get((bx, by), 0.0) / (TILE / M2_PITCH * TILE)
            m3 = shapes.m3_length.get((bx, by), 0.0) / (TILE / 420 * TILE)
            usage[(bx, by)] = (m2 + m3) / 2
    ranked = sorted(usage.values())
    crowded_limit = ranked[int(len(ranked) * (1 - CROWDED_SHARE))] if ranked else 1.0

    # grid points: cell centres of COLUMNS x ROWS over the channel, and the gap's cluster
    width = core_right - core_left
    height = channel_high - channel_low
    points = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            points.append((f"c{column:02d}r{row}", core_left + width * (column + 0.5) / COLUMNS,
                           channel_low + height * (row + 0.5) / ROWS))
    # The gap's cluster stands where the largest distance from a cell of the gap to its nearest
    # cluster is least, searched on a 5 um grid clear of the macros' halos and at least
    # GAP_PIN_CLEARANCE_UM above the pin column at the die edge and the port buffers beside it.
    gap_cells = [(x, y) for x, y in cells if gap_left <= x <= gap_right and y < channel_low]
    if not gap_cells:
        fail("no cell in the south pin gap")
    def gap_worst(px, py):
        return max(min(abs(x - px) + abs(y - py),
                       min(abs(x - gx) + abs(y - gy) for _, gx, gy in points)) for x, y in gap_cells)
    best = None
    for px in range(int(gap_left + HALO + 10000), int(gap_right - HALO - 10000) + 1, 5000):
        for py in range(int(south[0][1] + GAP_PIN_CLEARANCE_UM * 1000), int(channel_low - HALO - 10000) + 1, 5000):
            worst = gap_worst(px, py)
            if best is None or worst < best[0]:
                best = (worst, px, py)
    points.append(("gap", best[1], best[2]))

    def m1_clear(x1, y1, x2, y2):
        return not shapes.hits("Metal1", (x1 - M1_SPACING, y1 + 250, x2 + M1_SPACING, y2 - 250))

    def access_free(master, x, y, orient):
        w, h = macros[master]["size"]
        for pin, rects in macros[master]["pins"].items():
            if macros[master]["dirs"].get(pin) not in ("INPUT", "OUTPUT") or not rects:
                continue
            found = False
            for rx1, ry1, rx2, ry2 in rects:
                if orient in ("FS", "S"):
                    ry1, ry2 = h - ry2, h - ry1
                px1, px2 = x + round(rx1 * 1000), x + round(rx2 * 1000)
                py1, py2 = y + round(ry1 * 1000), y + round(ry2 * 1000)
                py = (py1 + py2) // 2
                track = math.ceil((px1 + 50) / M2_PITCH) * M2_PITCH
                while track <= px2 - 50 and not found:
                    column = (track - M2_HALF_WIDTH - M2_SPACING, py - ACCESS_REACH,
                              track + M2_HALF_WIDTH + M2_SPACING, py + ACCESS_REACH)
                    if not shapes.hits("Metal2", column):
                        found = True
                    track += M2_PITCH
                if found:
                    break
            if not found:
                return False
        return True

    used = defaultdict(list)   # row y -> taken spans

    def place_cell(cell, master, gx, gy, rejected):
        """The qualifying site nearest a point, searched in widening rings."""
        w = round(macros[master]["size"][0] * 1000)
        reach = SEARCH_UM * 1000
        while reach <= MAX_SEARCH_UM * 1000:
            candidates = []
            for y in runs:
                cy = y + row_height / 2
                if abs(cy - gy) > reach:
                    continue
                for a, b in runs[y]:
                    if b < gx - reach or a > gx + reach:
                        continue
                    x = a
                    while x + w <= b:
                        distance = abs(x + w / 2 - gx) + abs(cy - gy)
                        if distance <= reach:
                            candidates.append((distance, x, y))
                        x += site_width
            candidates.sort()
            for distance, x, y in candidates:
                if any(x < b2 and a2 < x + w for a2, b2 in used[y]):
                    rejected["taken"] += 1
                    continue
                tile = (int((x + w / 2) // TILE), int((y + row_height / 2) // TILE))
                if usage.get(tile, 0.0) > crowded_limit:
                    rejected["crowded"] += 1
                    continue
                if not m1_clear(x, y, x + w, y + row_height):
                    rejected["metal1"] += 1
                    continue
                if not access_free(master, x, y, orient_of[y]):
                    rejected["access"] += 1
                    continue
                used[y].append((x, x + w))
                return (cell, master, x, y, orient_of[y])
            reach += SEARCH_UM * 1000
        return None

    def place_cluster(label, gx, gy):
        """Place a cluster tie group by tie group, so that each tie net stays short: the group's
        largest cell at the qualifying site nearest the grid point, its tie nearest that cell,
        and the group's other cells nearest the tie."""
        placed = []
        rejected = defaultdict(int)
        masters = dict(CLUSTER)
        width = lambda cell: macros[masters[cell]]["size"][0]
        centre = lambda site: (site[2] + round(macros[site[1]]["size"][0] * 500), site[3] + row_height / 2)
        groups = []
        for tie, loads in TIES.items():
            cells = []
            for cell, _ in loads:
                if cell not in cells:
                    cells.append(cell)
            groups.append((tie, sorted(cells, key=width, reverse=True)))
        grouped = {cell for _, cells in groups for cell in cells} | set(TIES)
        for tie, cells in sorted(groups, key=lambda g: -width(g[1][0])):
            first = place_cell(cells[0], masters[cells[0]], gx, gy, rejected)
            if first is None:
                fail(f"cluster {label}: no site for {cells[0]} within {MAX_SEARCH_UM} um; rejected {dict(rejected)}")
            placed.append(first)
            tx, ty = centre(first)
            tie_site = place_cell(tie, masters[tie], tx, ty, rejected)
            if tie_site is None:
                fail(f"cluster {label}: no site for {tie} within {MAX_SEARCH_UM} um; rejected {dict(rejected)}")
            placed.append(tie_site)
            tx, ty = centre(tie_site)
            for cell in cells[1:]:
                site = place_cell(cell, masters[cell], tx, ty, rejected)
                if site is None:
                    fail(f"cluster {label}: no site for {cell} within {MAX_SEARCH_UM} um; rejected {dict(rejected)}")
                placed.append(site)
        for cell, master in CLUSTER:
            if cell not in grouped:
                site = place_cell(cell, master, gx, gy, rejected)
                if site is None:
                    fail(f"cluster {label}: no site for {cell} within {MAX_SEARCH_UM} um; rejected {dict(rejected)}")
                placed.append(site)
        return placed, rejected

    plan = []
    report = []
    centres = []
    moved = []
    for label, gx, gy in points:
        placed, rejected = place_cluster(label, gx, gy)
        area = [(x + round(macros[m]["size"][0] * 500), y + row_height / 2) for _, m, x, y, _ in placed]
        cx = sum(a for a, _ in area) / len(area)
        cy = sum(b for _, b in area) / len(area)
        centres.append((label, cx, cy))
        spread = max(abs(a - gx) + abs(b - gy) for a, b in area)
        offset = abs(cx - gx) + abs(cy - gy)
        tile_crowded = usage.get((int(gx // TILE), int(gy // TILE)), 0.0) > crowded_limit
        if tile_crowded:
            moved.append(label)
        report.append(f"{label:8s} grid ({gx / 1000:8.2f}, {gy / 1000:7.2f})  centre ({cx / 1000:8.2f}, {cy / 1000:7.2f})"
                      f"  offset {offset / 1000:5.1f} um  spread {spread / 1000:5.1f} um"
                      f"  grid tile {'crowded' if tile_crowded else 'free   '}"
                      f"  rejected: taken {rejected['taken']}, crowded {rejected['crowded']},"
                      f" metal1 {rejected['metal1']}, access {rejected['access']}")
        for cell, master, x, y, orient in placed:
            plan.append((f"spare_{label}_{cell}", master, x, y, orient, label, cell))

    # largest distance from a standard cell of the layout to its nearest cluster
    worst = (0.0, None, None)
    for x, y in cells:
        best = min((abs(x - cx) + abs(y - cy), label) for label, cx, cy in centres)
        if best[0] > worst[0]:
            worst = (best[0], (x, y), best[1])

    with open(plan_path, "w") as out:
        out.write("# Spare cell plan, written by scripts/spare_sites.py from the ECO stage's DEF; do not edit\n")
        out.write(f"# {len(points)} clusters of {len(CLUSTER)} cells\n")
        out.write("set spare_cells {\n")
        for name, master, x, y, orient, label, cell in plan:
            out.write(f"  {{{name} {master} {x} {y} {orient}}}\n")
        out.write("}\n")
        out.write("set spare_ties {\n")
        for label, _, _ in points:
            for tie, loads in TIES.items():
                master = dict(CLUSTER)[tie]
                pins = " ".join(f"{{spare_{label}_{cell} {pin}}}" for cell, pin in loads)
                out.write(f"  {{spare_{label}_{tie} {TIE_PIN[master]} spare_{label}_{tie}_net {{{pins}}}}}\n")
        out.write("}\n")

    with open(report_path, "w") as out:
        out.write("Spare cell sites, written by scripts/spare_sites.py; do not edit\n\n")
        out.write(f"layout: {def_path}, {nets} routed nets\n")
        out.write(f"channel: x {core_left / 1000:.2f} to {core_right / 1000:.2f} um, y {channel_low / 1000:.2f} to {channel_high / 1000:.2f} um\n")
        out.write(f"south gap: x {gap_left / 1000:.2f} to {gap_right / 1000:.2f} um\n")
        out.write(f"grid: {COLUMNS} columns of {width / COLUMNS / 1000:.1f} um by {ROWS} rows of {height / ROWS / 1000:.1f} um,"
                  f" reach at the grid points {(width / COLUMNS + height / ROWS) / 2000:.1f} um\n")
        out.write(f"density map: {TILE / 1000:.0f} um tiles, crowded above {crowded_limit:.3f} of the Metal2 and Metal3 tracks"
                  f" (the top {CROWDED_SHARE * 100:.0f}% of {len(usage)} channel tiles)\n")
        out.write(f"grid points in a crowded tile: {len(moved)} ({', '.join(moved) if moved else 'none'})\n")
        out.write(f"clusters: {len(points)}, cells: {len(plan)} ({len(CLUSTER)} a cluster)\n")
        out.write(f"standard cells of the layout: {len(cells)}\n")
        label = worst[2]
        out.write(f"largest distance from a standard cell to its nearest cluster: {worst[0] / 1000:.1f} um"
                  f" (cell at ({worst[1][0] / 1000:.1f}, {worst[1][1] / 1000:.1f}) um, cluster {label})\n\n")
        out.write("\n".join(report) + "\n")
    print(f"spare_sites: {len(points)} clusters, {len(plan)} cells, largest distance {worst[0] / 1000:.1f} um,"
          f" {len(moved)} grid points in crowded tiles")


if __name__ == "__main__":
    main()
