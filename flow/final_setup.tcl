# the platform leaves M8 and M9 without resistance, which the drop analysis
# needs for the mesh; values from the kit's extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
