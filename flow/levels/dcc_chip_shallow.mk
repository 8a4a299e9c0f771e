# SHALLOW PART
# Revision 1.3 at 100 MHz with 256-word link FIFOs in 512x32 SRAMs, the constraints of 1.0 and the compact
# part's spare cells
SDC_LEVEL := dcc_chip
SRAM_NAME := RM_IHPSG13_2P_512x32_c2_bm_bist

# Outline and bands (um): the core is 57 x 30.24 um, the die adds the 362.88 um pad and seal rings. Each macro
# row snaps down to the 3.78 um row grid, so the bands come out at 48.61 (north strip), 139.33 (channel A),
# 411.49 (middle band, with rows across the core), 139.33 (channel B) and 105.84 um (south strip).
export FLOORPLAN_CORE_SIDE := 1723.68
export FLOORPLAN_DIE_SIDE := 2449.44
export FLOORPLAN_NORTH_STRIP := 48.0
export FLOORPLAN_CHANNEL := 138.0
export FLOORPLAN_BACK_GAP := 411.0

# West strip, spine and east strip of 100.8, 190.0 and 61.9 um. The TopMetal1 straps lie where the compact
# part has them, and these widths keep every macro edge clear of a strap pair.
export FLOORPLAN_WEST_STRIP := 101.0
export FLOORPLAN_SPINE := 190.0
export UTILIZATION_TARGET := 59.5

# The cmd_phase register stands beside its pad in the north strip. Left to the placer, it went to its loads
# in the middle band, 0.9 mm from its pad, and the output budget kept 0.075 ns at global route.
export EARLY_PORTS := cmd_phase

# ID block: the tie cells of the device ID in one row pair of the middle band, on the spine's axis beside the
# command decoder's status window, fixed before global placement
export ID_BLOCK := u_core.u_cmd_decoder.u_revision_id
export ID_BLOCK_PLACE := 1220.16 1251.18

# Spare cell groups, added after scan stitching, and held FIRM from then on
export SPARE_CELLS := 1
export SPARE_FIRM := 1

# Register clock pins far from their leaf get a leaf of their own in the routed ECO
export CLOCK_SLEW_ECO := 1

# After the routed ECO, one more round repairs capacitance and slew on the extracted layout
export ELECTRICAL_ECO := 1
