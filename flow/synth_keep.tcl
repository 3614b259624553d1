# the clock gates are instantiated cells, keep them whatever their fanout
setattr -set keep 1 t:sg13g2_slgcp_1
