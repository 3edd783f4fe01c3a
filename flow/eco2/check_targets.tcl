# ECO 2
# Read after the floorplan check's targets of the frozen design when LAYOUT_VARIANT is eco2. ECO 2
# keeps the outline, floorplan, pins and chains of releases 1.1 and 1.2, so the targets stay.
