# ============================================================================
# floorplan.py
# Placement regions for nextpnr, run before placement
# ============================================================================

# Regions in tiles of the LFE5U-85F (X 0 to 125, Y 0 to 94), inclusive.
# Each transmit path takes the half of the device beside the bank of its
# own DAC. The halves are full width because the multiplier rows are at Y
# 10, 34 and 58 only, so the lower half has one row of 52 for the 30
# multipliers of a path. The other units are left to the placer.
REGIONS = [
    ("path1", "gen_path[1].", 0,  0, 125, 47),
    ("path0", "gen_path[0].", 0, 48, 125, 94),
]

for region, _, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

placed = {region: 0 for region, *_ in REGIONS}
for name, cell in ctx.cells:
    for region, prefix, *_ in REGIONS:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            placed[region] += 1
            break

for region, count in placed.items():
    print(f"floorplan: {count} cells constrained to {region}")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matched region {region}")
