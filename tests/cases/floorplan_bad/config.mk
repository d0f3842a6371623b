# ===========================================================================
# config.mk  Bad floorplan case: routing layers up to met5
# ===========================================================================

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
