# Flow settings with signals allowed on TopMetal1; the floorplan check must refuse them
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
