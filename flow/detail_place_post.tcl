# the detailed placement step reads the platform's RC again
source $::env(LAYER_PARASITICS_FILE)

# cells that repair added since the floorplan get their supplies
global_connect
