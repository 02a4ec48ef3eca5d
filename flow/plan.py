"""Floorplan geometry shared by the levels."""

import json
import math

# ROW macro columns
# West to east: ingress array, egress copy B, egress copy A, each around its own channel.
ROW_ARRAYS = ["u_ig_array", "u_eg_b_array", "u_eg_a_array"]
ROW_STACK_BOTTOM_GAP = 5.76

# Top arrangement
TOP_EDGE_X = 5.0
# The regions are twice the plan's 14 um, since the record queue alone filled the north one (run 09),
# and stay on the 0.432 um grid, so that ROW1 and its FE pins share the M5 tracks.
TOP_REGION_WIDTH = 27.648
TOP_CHANNEL = 8.0
TOP_MIN_EDGE_Y = 4.0
TOP_ASPECT = 1.6

# FE height
# The specification sizes FE's core at 58% of its routed cells. Routing adds the
# tree, hold, repair and port buffers to the synthesised netlist, which grew by
# 24.0% on FE in release run L (4,109.2 um2 with scan flops to 5,097 um2 routed).
# The rows come in pairs, and FE takes at most the height that the die's 1.6:1
# width leaves beside the two ROWs, the channels and the edges.
FE_UTILIZATION = 0.58
FE_ROUTED_GROWTH = 1.240
FE_TAP_AREA = 0.108 * 0.27
FE_TAP_SPACING = 25.0

# Grids in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
M6_PITCH = 0.064
M6_OFFSET = 0.016
M7_PITCH = 0.064
M7_OFFSET = 0.016
TOP_GRID = 0.432
# Partitions stand on the M4 pitch in y, so that FE's end pins share the top's M4 tracks.
TOP_GRID_Y = 0.048

# Global route tiles from the die origin (GCELLGRID STEP 570 in the detailed route log)
ROUTE_GCELL = 0.57
GCELL_PIN_CLEARANCE = 0.036


def snap(value, pitch, offset=0.0, up=False, down=False):
    steps = (value - offset) / pitch
    if up:
        steps = math.ceil(steps - 1e-9)
    elif down:
        steps = math.floor(steps + 1e-9)
    else:
        steps = round(steps)
    return round(offset + steps * pitch, 4)


def row_columns(core, macro_width):
    """Macro column x positions and channel spans of a ROW core (x0, y0, x1, y1) in um."""
    x0, _, x1, _ = core
    channel = (x1 - x0 - 6 * macro_width) / 3
    columns = []
    channels = []
    west = x0
    for index in range(3):
        east = snap(west + macro_width + channel, SITE_WIDTH, x0)
        if index == 2:
            east = x1 - macro_width
        columns.append((round(west, 3), "MY"))
        columns.append((round(east, 3), "R0"))
        channels.append((round(west + macro_width, 3), round(east, 3)))
        west = east + macro_width
    return columns, channels


def gcell_clearance(x):
    """Distance in um from x to the nearest global route tile edge."""
    offset = x % ROUTE_GCELL
    return min(offset, ROUTE_GCELL - offset)


def pins_off_gcell_edges(columns, macro_width, pin_offset):
    """Columns stepped by whole sites until every macro pin keeps clear of the global route tile edges.

    A back-to-back R0 and MY pair moves together, and the two outer columns move only inwards.
    pin_offset is the x of the pins from the macro's west edge, unmirrored.
    """

    def pin_x(x, orient):
        return x + (macro_width - pin_offset if orient == "MY" else pin_offset)

    last = len(columns) - 1
    groups = [([0], range(0, 20))]
    groups += [([index, index + 1], (0, 1, -1, 2, -2, 3, -3)) for index in range(1, last, 2)]
    groups.append(([last], range(0, -20, -1)))
    moved = list(columns)
    for members, steps in groups:
        for step in steps:
            shifted = [(round(columns[index][0] + step * SITE_WIDTH, 3), columns[index][1]) for index in members]
            if all(gcell_clearance(pin_x(x, orient)) >= GCELL_PIN_CLEARANCE for x, orient in shifted):
                for index, column in zip(members, shifted):
                    moved[index] = column
                break
        else:
            raise ValueError(f"no site near {columns[members[0]][0]:.3f} um keeps the macro pins off the route tiles")
    return moved


def top_outline(row_die, fe_die):
    """Top die and partition origins in um, from the ROW and FE die sizes (width, height)."""
    row_width, row_height = row_die
    fe_width, fe_height = fe_die
    width = 2 * TOP_EDGE_X + 2 * row_width + TOP_REGION_WIDTH
    height = max(width / TOP_ASPECT, 2 * row_height + fe_height + 2 * TOP_CHANNEL + 2 * TOP_MIN_EDGE_Y)
    height = snap(height, TOP_GRID, up=True)
    width = snap(max(width, height * TOP_ASPECT), TOP_GRID, up=True)
    fe_x = snap((width - fe_width) / 2, TOP_GRID)
    fe_y = snap((height - fe_height) / 2, TOP_GRID_Y)
    row_west = fe_x
    row_east = round(fe_x + fe_width - row_width, 3)

    # Keep the channels at their width or wider, and the edges clear
    north_y = snap(fe_y + fe_height + TOP_CHANNEL, TOP_GRID_Y, up=True)
    south_y = snap(fe_y - TOP_CHANNEL - row_height, TOP_GRID_Y, down=True)
    if min(south_y, height - north_y - row_height) < TOP_MIN_EDGE_Y - 1e-6:
        raise ValueError(f"the ROWs stand {south_y:.3f} and {height - north_y - row_height:.3f} um from the die's edges, "
                         f"under {TOP_MIN_EDGE_Y} um")
    return {
        "die": (width, height),
        "u_fe": (fe_x, fe_y, "R0"),
        "u_row0": (row_west, north_y, "R0"),
        "u_row1": (row_east, north_y, "R0"),
        "u_row2": (row_west, south_y, "MX"),
        "u_row3": (row_east, south_y, "MX"),
    }


def fe_core_rows(cell_area, core_width, row_die, margin_y):
    """FE's core rows for its synthesised cell area (um2) and core width (um)."""
    row_taps = FE_TAP_AREA * (2 + core_width / FE_TAP_SPACING)
    needed = cell_area * FE_ROUTED_GROWTH / (FE_UTILIZATION * core_width * ROW_HEIGHT - row_taps)
    rows = 2 * math.ceil(needed / 2 - 1e-9)

    # Check the height against the die that the ROWs set
    fe_width = 2 * row_die[0] + TOP_REGION_WIDTH
    unchanged = top_outline(row_die, (fe_width, 2 * margin_y))["die"]
    outline = top_outline(row_die, (fe_width, rows * ROW_HEIGHT + 2 * margin_y))
    if outline["die"] != unchanged:
        raise ValueError(f"FE's {rows} rows would make the die {outline['die'][0]:.3f} by {outline['die'][1]:.3f} um, "
                         f"not {unchanged[0]:.3f} by {unchanged[1]:.3f} um")
    return rows


def read_pins(path):
    with open(path) as handle:
        return json.load(handle)


def write_pins(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle, indent=1)


# Print a derived figure for make
if __name__ == "__main__":
    import os
    import sys

    if sys.argv[1] == "fe-core-width":
        if os.path.isfile(sys.argv[2]):
            row_width = read_pins(sys.argv[2])["die"][0]
            print(f"{2 * row_width + TOP_REGION_WIDTH - 2 * float(sys.argv[3]):.3f}")
    elif sys.argv[1] == "fe-core-rows":
        row_die = read_pins(sys.argv[2])["die"]
        print(fe_core_rows(float(sys.argv[3]), float(sys.argv[4]), row_die, float(sys.argv[5])))
    elif sys.argv[1] == "top-core":
        if os.path.isfile(sys.argv[2]) and os.path.isfile(sys.argv[3]):
            width, height = top_outline(read_pins(sys.argv[2])["die"], read_pins(sys.argv[3])["die"])["die"]
            print(f"{width - 2 * float(sys.argv[4]):.3f} {height - 2 * float(sys.argv[5]):.3f}")
