"""Floorplan and scan settings that the flow scripts and the floorplan check share."""

UTILIZATION = 0.52          # standard cells at synthesis plus macros, over the core
CORE_MARGIN = 1.08          # die edge to core edge, four rows
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

BANK_CHANNEL = 12.96        # logic channel in front of every bank pin edge
WINDOW_CHANNEL = 36.0       # twice the room from the corner square's middle to the completed bitmap's pin edge
MACRO_HALO_X = 2.16         # rows cut beside a macro
MACRO_HALO_Y = 1.08         # rows cut above and below a macro
MACRO_GAP = 2.16            # between macros that do not face each other

SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
POWER_ONLY_LAYERS = ("M8", "M9")
PIN_LAYER_VERTICAL_EDGE = "M4"
PIN_LAYER_HORIZONTAL_EDGE = "M5"

# Outline edges by port prefix: west and south are the die's own, notch_x is the notch's horizontal edge
# (top of the south arm) and notch_y its vertical edge (east of the west arm).
PIN_SIDES = {
    "ba_": "notch_x",
    "agg_": "notch_y",
    "enq_": "west",
    "rel_": "west",
    "ring_": "south",
    "time_": "south",
    "clk_": "south",
    "rst_": "south",
    "scan_": "south",
}

SCAN_CHAINS = 8
RING_CHAIN = 7


def outline(side, margin=CORE_MARGIN):
    """The L's corners, counter-clockwise from the origin, for a bounding square of this side and inset."""
    half = side / 2
    return [(margin, margin), (side - margin, margin), (side - margin, half - margin),
            (half - margin, half - margin), (half - margin, side - margin), (margin, side - margin)]


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2
