# Resistance of M8 and M9
# The platform gives the top two metals none, and the drop analysis stops on them (PSM-0021).
# The values are those of the kit's extraction rules, in kilohm per micron.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
