# M8 AND M9 RESISTANCE
# The platform gives the two grid layers no resistance, and the drop
# analysis of the final report stops on them (PSM-0021). The values come
# from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
