# ============================================================================
# compact.mk -- the compact derivative's floorplan, over common.mk's settings
# ============================================================================

# The base revision's frozen RTL, synthesis settings and clocks in a 4:1
# outline of at most 61,942 um2 (specification, section 16). Included after
# the level's settings when GRADE=compact, and read last by the floorplan
# check, so that every value here replaces the base's.

# Engine core in sites and rows. The top's die follows from it with the
# floorplan script's rounding: 2,110 sites by 399 rows give 497.124 x
# 124.470 um, 61,877 um2; 2,116 sites would give 62,213 um2, over the cap
# (section 16.1).
export ENGINE_CORE_SITES = 2110 399

# The outline's flat utilization at the start, which the floorplan check
# holds the placed top to (section 16.1)
export CORE_UTILIZATION  = 64

# Placement density from the tile's free area net of macros, hold rooms and
# row halos, where the cells start at about 69%; the base kept 5 points over
# its 57% (section 16.2).
export PLACE_DENSITY     = 0.74

# Sign-off's die figure is the bounding box; the floorplan check holds the
# top to the cap as well.
export TOP_DIE_AREA_MAX  = 61942

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# The denser tile leaves the patch's cells farther from their anchors, so
# hold on the changed endpoints is timed at the fast corner before routing
# and the endpoints that miss get hold buffers (section 16.6).
export ECO_HOLD_BEFORE_ROUTE = 1
export ECO_HOLD_REPAIR       = 1
