# cells that repair added since the floorplan get their supplies
global_connect
