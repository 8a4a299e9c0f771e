# COMPACT OUTLINE
# Revision 1.1 at 100 MHz in a core sized for 70% of the standard cells and macros, with the constraints of 1.0
SDC_LEVEL := dcc_chip

# Outline and bands (um): the core is 65 x 30.24 um, the die adds the 362.88 um pad and seal rings. Each macro
# row snaps down to the 3.78 um row grid, so the bands come out at 49.33 (north strip), 140.05 (channel A),
# 41.77 (back gap, two 20 um halos), 140.05 (channel B) and 52.92 um (south strip).
export FLOORPLAN_CORE_SIDE := 1965.6
export FLOORPLAN_DIE_SIDE := 2691.36
export FLOORPLAN_NORTH_STRIP := 48.0
export FLOORPLAN_CHANNEL := 140.0
export FLOORPLAN_BACK_GAP := 41.0

# West strip, spine and east strip of about 105, 390 and 100 um, moved so that no pair of TopMetal1 straps
# (211.68 um pitch) crosses a macro's edge, where the SRAM grid's Metal5 straps would reach out under it
export FLOORPLAN_WEST_STRIP := 101.0
export FLOORPLAN_SPINE := 394.0
export UTILIZATION_TARGET := 69.3

# Spare cell groups, added after scan stitching
export SPARE_CELLS := 1

# Register clock pins far from their leaf get a leaf of their own in the routed ECO
export CLOCK_SLEW_ECO := 1

# After the routed ECO, one more round repairs capacitance and slew on the extracted layout
export ELECTRICAL_ECO := 1
