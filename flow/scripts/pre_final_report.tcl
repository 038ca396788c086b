# Before the final report: resistance for M8 and M9, which the platform leaves at zero
# (the supply analysis stops on them otherwise). Values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
